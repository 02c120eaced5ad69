set stage_corners slow
set clock_tree_built 1
source flow/common.tcl
read_db $flow_dir/5_route.odb
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
read_sdc constraints/shift.sdc
read_spef $flow_dir/5_2_eco_before_slow.spef

# SCAN INPUT HOLD IN SHIFT MODE
# A chain's scan input shares its pad with the AFE capture flops, and its tester budget counts from
# the pin of the chain's own clock, so the chain's first flop sees the data change a whole tree
# latency before its clock edge. Functional mode never times this branch for hold. Here, with the
# shift constraints at slow, delay cells go in front of the first flop of every chain until the
# hold slack from its scan input reaches SCAN_INPUT_HOLD_NS. Only paths into scan data pins count,
# so that no cell lands in front of an AFE capture flop's D pin. The cells are tried in this
# session only: the insertions are written out for the ECO session, which makes them inside its
# incremental routing. Shift runs at 20 MHz, so setup has tens of nanoseconds to spare.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_data_pins [get_pins */SCD]
set commands {}
for {set round 0} {1} {incr round} {
  set late 0
  foreach port [get_ports afe_ch*_d*] {
    set ends [find_timing_paths -from $port -to $scan_data_pins -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$slack >= $::env(SCAN_INPUT_HOLD_NS)} {
      continue
    }
    set name [get_full_name $port]
    if {$round >= $::env(SCAN_INPUT_DELAY_MAX)} {
      error "$name still has $slack ns of hold slack in shift after $round delay cells"
    }
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    lassign [[sta::sta_to_db_pin [get_pins $endpoint]] getAvgXY] found x y
    regsub {\[(\d+)\]} $name {\1} pad_name
    puts [format "round %d: %s hold slack %.3f ns in shift at slow to %s" $round $name $slack $endpoint]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set command "insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins \[get_pins [list $endpoint]\]"
    append command " -location [list $location] -buffer_name u_scan_delay_${pad_name}_$round"
    append command " -net_name scan_delay_${pad_name}_$round"
    eval $command
    lappend commands $command
    incr late
  }
  if {!$late} {
    break
  }
}
foreach port [get_ports afe_ch*_d*] {
  set ends [find_timing_paths -from $port -to $scan_data_pins -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    puts [format "%-14s hold slack %.3f ns in shift at slow" [get_full_name $port] [get_property [lindex $ends 0] slack]]
  }
}
puts "scan input delay cells: [llength $commands]"

set file [open $flow_dir/5_2_eco_scan_cells.tcl w]
foreach command $commands {
  puts $file $command
}
close $file
