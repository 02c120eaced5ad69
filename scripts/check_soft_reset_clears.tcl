# SOFT RESET CLEARS
# The AFE and lane soft resets are core_clk registers. Their assertion may reach another core_clk
# register only through timed paths, or through the clear of a synchronizer's first stage, which
# takes any phase. The sign-off times recovery and removal but not clear-to-output arcs, so a
# register reached through such an arc alone has its delay bounded by nothing.
read_liberty $::env(STDCELL_LIB_SLOW)
read_liberty $::env(IO_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set soft [get_pins -quiet -of_objects [get_cells -quiet {u_core.u_spi_regs.afe_reset* u_core.u_spi_regs.lane_reset*}] \
  -filter "lib_pin_name==CLK"]
if {[llength $soft] != 4} {
  puts "soft reset clears: FAIL found [llength $soft] soft reset registers, not 4"
  exit 1
}
set core_d [all_registers -clock core_clk -data_pins]

proc reached {} {
  set ends [dict create]
  foreach path [find_timing_paths -from $::soft -to $::core_d -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# REACHED WITH AND WITHOUT CLEAR ARCS
set timed [reached]
set sta_preset_clear_arcs_enabled 1
set through [reached]
set sta_preset_clear_arcs_enabled 0
if {[dict size $timed] == 0} {
  puts "soft reset clears: FAIL no timed path from the soft reset registers"
  exit 1
}
set first_stages 0
set faults {}
foreach pin [dict keys $through] {
  if {[dict exists $timed $pin]} {
    continue
  }
  if {[string match {*.meta*} $pin]} {
    incr first_stages
  } else {
    lappend faults $pin
  }
}
puts [format "soft reset clears: %d core_clk D pins reached by timed paths, %d more through clear arcs, %d of them synchronizer first stages" \
  [dict size $timed] [expr {$first_stages + [llength $faults]}] $first_stages]
if {[llength $faults]} {
  foreach pin [lrange [lsort $faults] 0 9] {
    puts "  untimed: $pin"
  }
  puts "soft reset clears: FAIL [llength $faults] core_clk registers reached through clear arcs alone"
  exit 1
}
puts "soft reset clears: no core_clk register but a synchronizer's first stage is reached through a clear arc alone"
