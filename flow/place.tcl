source flow/common.tcl
load_checkpoint 3_1_global_place

# REPAIR
# Synthesis leaves one tie cell for each constant; every load gets its own beside it
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# MACRO PINS
# The line store macros allow 0.595 ns of slew at their inputs at slow and 64 fF at their outputs,
# below the flow's own limits, and a long routed wire to a pin exceeds them after the ECO. Each
# read data register is placed at its A_DOUT pin, and each input whose driver lies farther than
# MACRO_PIN_REACH_UM gets a buffer beside the macro for that macro's pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {$::env(MACRO_PIN_REACH_UM) * $dbu}]
set clearance [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]

proc beside_macro {macro x y} {
  set box [$macro getBBox]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $::clearance}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $::clearance}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $::clearance}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $::clearance}] $y]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

set registers 0
set buffers 0
foreach macro [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] {
  set macro_inst [sta::sta_to_db_inst $macro]
  set groups [dict create]
  foreach pin [get_pins -of_objects $macro] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match "A_*CLK" [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Read data register
    if {[$iterm getIoType] eq "OUTPUT"} {
      set loads [lsearch -all -inline -not [$net getITerms] $iterm]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set register [[lindex $loads 0] getInst]
        lassign [beside_macro $macro_inst $x $y] x y
        set master [$register getMaster]
        $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $register setPlacementStatus PLACED
        incr registers
      }
      continue
    }

    # Inputs of this macro, by net
    dict lappend groups [$net getName] [list $pin $x $y]
  }

  dict for {net_name pins} $groups {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y

    # The kit's fanout limit of 8 binds the buffer too
    set pins [lsort -integer -index 1 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set members [lrange $pins $first [expr {$first + 7}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
      if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
        continue
      }
      lassign [beside_macro $macro_inst $x $y] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set loads [lmap member $members {lindex $member 0}]
      if {[llength $loads] > 1} {
        insert_buffer -buffer_cell $::env(MACRO_PIN_BUFFER) -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
          -location $location -buffer_name macro_pin_buffer -net_name macro_pin
      } else {
        insert_buffer -buffer_cell $::env(MACRO_PIN_BUFFER) -load_pins $loads -location $location \
          -buffer_name macro_pin_buffer -net_name macro_pin
      }
      incr buffers
    }
  }
}
puts "macro pins: $registers read data registers placed at their pins, $buffers input buffers beside the macros"
estimate_parasitics -placement

# Repair skips nets under case analysis, so test_mode is freed while its long net is buffered.
# Repair to the kit's limits first, since meeting the flow's 0.6 ns from the unrepaired netlist
# takes repair_design about seven times as long.
unset_case_analysis [get_ports test_mode]
set_max_transition 100 [current_design]
repair_design
set_max_transition $::env(FLOW_MAX_SLEW_NS) [current_design]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Setup repair leaves a margin for the tree and the routed wires. Ten percent of the failing
# endpoints are enough to reach the worst ones; the rest follow at the clock tree stage.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $flow_dir/3_place.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec tail -20 $report]

save_checkpoint 3_place
