set corner $::env(SPI_TIMING_CORNER)
set design $::env(SPI_TIMING_DESIGN)
set spef $::env(SPI_TIMING_SPEF)
set bound $::env(SPI_TIMING_BOUND_NS)
set min_bound $::env(SPI_TIMING_MIN_NS)
set output $::env(SPI_TIMING_OUTPUT)
proc fail {message} {
  puts "spi timing $::corner: FAIL $message"
  file delete $::output
  exit 1
}
if {$corner ni {slow typ fast}} {
  fail "the corner '$corner' is none of slow, typ and fast"
}
if {![string is double -strict $bound] || $bound <= 0} {
  fail "the bound '$bound' is not a positive number of ns"
}
if {![string is double -strict $min_bound] || $min_bound <= 0 || $min_bound >= $bound} {
  fail "the minimum '$min_bound' is not a positive number of ns below the bound"
}
if {![file readable $design]} {
  fail "cannot read $design"
}

# DESIGN AND PARASITICS
# A routed database is extracted here, with the sign-off's wire capacitance scale for the corner, as
# in the stage timing. A netlist takes a SPEF named for the sign-off's corner, {corner} in the path,
# or none: a synthesized netlist is timed with pin loads alone and ideal clocks.
set stage_corners $corner
set is_database [string match *.odb $design]
set signoff_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set spef [string map [list "{corner}" $signoff_corner] $spef]
set clock_tree_built [expr {$is_database || $spef ne ""}]
source flow/common.tcl
if {$is_database} {
  read_db $design

  # A net without wires would be timed with its pin loads alone
  set bare 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr bare
    }
  }
  if {$bare} {
    fail "$bare signal nets of $design have no wires, so it is not a routed database"
  }
} else {
  foreach lef [list $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
  }
  read_verilog $design
  link_design $::env(DESIGN)
}
read_constraints

if {$spef ne ""} {
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  set parasitics "SPEF [file tail $spef]"
  read_spef $spef
} elseif {$is_database} {
  set parasitics extracted
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set extracted [file rootname $output].spef
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
} else {
  set parasitics "pin loads, ideal clocks"
}

# PATHS
# Path ends last only until the next search, so each is read at once
proc late_path {args} {
  lindex [find_timing_paths -path_delay max -sort_by_slack {*}$args] 0
}
proc point_arrival {path index} {
  get_property [lindex [get_property $path points] $index] arrival
}
proc full_pin {path key} {
  get_full_name [get_property $path $key]
}
proc instance_pin {pin name} {
  get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins $pin]] -filter "lib_pin_name==$name"
}

# CLOCK ARRIVALS
# The early or late core_clk arrival at a pin, in ns, for the clock edge named by the tag's mark,
# with the pins of that clock path from its source. An ideal clock arrives at zero, while the
# timer's arrivals at the pins still hold the unbuffered net's delay.
proc clock_path {pin side {mark ""}} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ core_clk ([v^]) \(clock prop\)} [$path tag] -> edge]} {
        continue
      }
      if {($mark eq "" && $transition ne "rise") || ($mark ne "" && $edge ne $mark)} {
        continue
      }
      set source_edge [expr {$edge eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock core_clk] time $source_edge]}]
      if {$found eq "" || ($side eq "max" ? $time > [lindex $found 1] : $time < [lindex $found 1])} {
        set found [list $edge $time [lreverse [lmap point [$path pins] { get_full_name $point }]]]
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    fail "no propagated core_clk arrival at [get_full_name [get_pins $pin]]"
  }
  lset found 1 [sta::time_sta_ui [lindex $found 1]]
  return $found
}

# Skew from an early capture to a late launch, less the derates' spread on the clock path that both
# share, which one edge cannot take early and late at once
proc clock_skew {capture launch} {
  if {![[sta::find_clock core_clk] is_propagated]} {
    return {0.0 0.0 0.0 ""}
  }
  lassign [clock_path $capture min] capture_edge capture_time capture_pins
  lassign [clock_path $launch max] launch_edge launch_time launch_pins
  set common ""
  foreach a $capture_pins b $launch_pins {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  set shared 0.0
  if {$common ne "" && $capture_edge eq $launch_edge} {
    set late [lindex [clock_path $common max $launch_edge] 1]
    set early [lindex [clock_path $common min $launch_edge] 1]
    set shared [expr {$late - $early}]
  }
  list [expr {$launch_time - $capture_time - $shared}] $launch_time $shared $common
}

# INPUT
# From the spi_sclk pin to the first synchronizer stage's D, plus that stage's setup. The figure
# counts from the pad cell's pad pin, so the board driver's edge, which the timer puts on the port's
# net, is left out.
set input [late_path -fall_from [get_ports spi_sclk] -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {$input eq ""} {
  fail "no path from spi_sclk falling"
}
set first_d [full_pin $input endpoint]
if {[get_property [get_pins $first_d] lib_pin_name] ne "D"} {
  fail "spi_sclk ends at $first_d, not at a register's D pin"
}
set first_clock [instance_pin $first_d CLK]
if {$first_clock eq ""} {
  fail "$first_d belongs to no register with a CLK pin"
}
set pad_arrival ""
foreach point [get_property $input points] {
  if {![[get_property $point pin] is_top_level_port]} {
    set pad_arrival [get_property $point arrival]
    break
  }
}
if {$pad_arrival eq ""} {
  fail "the path from spi_sclk passes no pad cell"
}
set input_ns [expr {[point_arrival $input end] - $pad_arrival}]
set setup_ns [sta::time_sta_ui [$input margin]]

# OUTPUT
# From the spi_miso register's clock pin to the spi_miso pin: clock-to-output, wire and pad, for the
# later of a rising and a falling spi_miso
set output_arrival ""
foreach edge {-rise_to -fall_to} {
  set path [late_path $edge [get_ports spi_miso]]
  if {$path eq ""} {
    fail "no path to spi_miso ([string range $edge 1 end])"
  }
  set arrival [point_arrival $path end]
  if {$output_arrival eq "" || $arrival > $output_arrival} {
    set output_arrival $arrival
    set launch_start [full_pin $path startpoint]
  }
}
set launch_clock [instance_pin $launch_start CLK]
set launch_d [instance_pin $launch_start D]
if {$launch_clock eq "" || $launch_d eq ""} {
  fail "spi_miso starts at $launch_start, which is no register"
}
set launch_clock [get_full_name $launch_clock]

# REGISTERS BETWEEN
# The first stage feeds the second stage, whose output reaches the spi_miso register's D: two
# core_clk edges from the first stage's sample to the launch, and one more period for the phase at
# which the sample is taken
set second ""
set reached [lmap path [find_timing_paths -path_delay max -from [get_pins $first_clock] -group_path_count 20 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] { full_pin $path endpoint }]
foreach pin $reached {
  if {[get_property [get_pins $pin] lib_pin_name] ne "D"} {
    continue
  }
  set clock [instance_pin $pin CLK]
  if {$clock ne "" && [late_path -from $clock -to $launch_d] ne ""} {
    lappend second [get_full_name $clock]
  }
}
if {[llength $second] != 1} {
  fail "[llength $second] registers between [get_full_name $first_clock] and $launch_clock, not one"
}
set period [get_property [get_clocks core_clk] period]
set periods 3

# CLOCK SKEW
# Capture of the sample at its earliest, launch at its latest
lassign [clock_skew $first_clock $launch_clock] skew_ns launch_arrival shared_ns common_pin
set output_ns [expr {$output_arrival - $launch_arrival}]

# EARLIEST CHANGE
# spi_sclk falling to the first change of spi_miso: an edge that reaches the first stage's D up to
# its hold time after a core_clk edge can still be taken at that edge, and spi_miso changes after
# the launch register's next edge but one. So two periods, the input's earliest path less the first
# stage's hold time, the launch's early clock less the capture's late clock, and the earliest
# clock-to-output, wire and pad. The constraints make these paths false for hold, so the session
# lifts those two exceptions, as the functional constraints write them, to find them; the figure
# reads arrivals only, never a slack.
unset_path_exceptions -hold -from [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
unset_path_exceptions -hold -to [get_ports {spi_miso irq}]
proc early_path {args} {
  lindex [find_timing_paths -path_delay min -sort_by_slack {*}$args] 0
}
set early_input [early_path -fall_from [get_ports spi_sclk] -to [get_pins $first_d]]
if {$early_input eq ""} {
  fail "no early path from spi_sclk falling to $first_d"
}
set early_pad ""
foreach point [get_property $early_input points] {
  if {![[get_property $point pin] is_top_level_port]} {
    set early_pad [get_property $point arrival]
    break
  }
}
if {$early_pad eq ""} {
  fail "the early path from spi_sclk passes no pad cell"
}
set early_input_ns [expr {[point_arrival $early_input end] - $early_pad}]
set hold_ns [sta::time_sta_ui [$early_input margin]]
set early_output ""
foreach edge {-rise_to -fall_to} {
  set path [early_path -from [get_pins $launch_clock] $edge [get_ports spi_miso]]
  if {$path eq ""} {
    fail "no early path from $launch_clock to spi_miso ([string range $edge 1 end])"
  }
  set arrival [point_arrival $path end]
  if {$early_output eq "" || $arrival < $early_output} {
    set early_output $arrival
  }
}
if {[[sta::find_clock core_clk] is_propagated]} {
  lassign [clock_path $launch_clock min] launch_edge launch_early launch_pins
  lassign [clock_path $first_clock max] capture_edge capture_late capture_pins
  set common ""
  foreach a $capture_pins b $launch_pins {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  set early_shared 0.0
  if {$common ne "" && $capture_edge eq $launch_edge} {
    set early_shared [expr {[lindex [clock_path $common max $launch_edge] 1] - [lindex [clock_path $common min $launch_edge] 1]}]
  }
  set early_skew_ns [expr {$launch_early - $capture_late + $early_shared}]
} else {
  set launch_early 0.0
  set early_skew_ns 0.0
}
set early_output_ns [expr {$early_output - $launch_early}]
set early_figure [expr {$early_input_ns - $hold_ns + 2 * $period + $early_skew_ns + $early_output_ns}]
set early_verdict [expr {$early_figure >= $min_bound ? "PASS" : "FAIL"}]

# FIGURE
set figure [expr {$input_ns + $setup_ns + $periods * $period + $skew_ns + $output_ns}]
set verdict [expr {$figure <= $bound ? "PASS" : "FAIL"}]
set line [format "%-5s %-24s %7.3f %7.3f %2d x %6.3f %7.3f %7.3f %8.3f %8.3f  %s" $corner $parasitics $input_ns \
  $setup_ns $periods $period $skew_ns $output_ns $figure $bound $verdict]
puts "spi timing: $line"
puts "spi timing: first stage [get_full_name $first_clock], second [lindex $second 0], launch $launch_clock"
if {$common_pin ne ""} {
  puts [format "spi timing: clock paths part at %s, %.3f ns of shared derate removed" $common_pin $shared_ns]
}
set early_line [format "%-5s %-24s %7.3f %7.3f %2d x %6.3f %7.3f %7.3f %8.3f %8.3f  %s" $corner "earliest change" \
  $early_input_ns [expr {-$hold_ns}] 2 $period $early_skew_ns $early_output_ns $early_figure $min_bound $early_verdict]
puts "spi timing: $early_line"
set file [open $output w]
puts $file $line
puts $file $early_line
close $file
if {$verdict ne "PASS"} {
  fail [format "spi_sclk falling to spi_miso valid %.3f ns is above %.3f ns" $figure $bound]
}
if {$early_verdict ne "PASS"} {
  fail [format "spi_sclk falling to spi_miso change %.3f ns is below %.3f ns" $early_figure $min_bound]
}
