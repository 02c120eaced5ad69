if {!$::env(RECOVER_POWER)} {
  puts "power recovery: off"
  exit
}
set stage_corners slow
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 4_1_cts
estimate_parasitics -placement

# POWER RECOVERY
# Cells on paths with more than RECOVER_POWER_MARGIN of setup slack at slow are sized down. Sizing
# down slows a path, so the hold repair of the tree step stands. The resizer stops with a
# segmentation fault when two corners are loaded, so this session times the slow corner alone.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The lane and AFE paths are held: the next step times their hold at the pins against the forwarded
# clocks at fast, and in the first trial a slower lane path left lane2_d[3] at 0.640 ns after the
# 14 delay cells that the step allows
set port_cells {}
foreach cell [concat [get_fanin -flat -only_cells -to [get_ports {lane*_d* lane*_clk}]] \
  [get_fanout -flat -only_cells -from [get_ports afe_ch*_d*]]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend port_cells $inst
  }
}
report_worst_slack -max
# Recovery would otherwise turn repair buffers into delay cells, which stay kept for hold
set_dont_use {sg13g2_dlygate*}
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_POWER_MARGIN)
unset_dont_use {sg13g2_dlygate*}
report_worst_slack -max
foreach inst $port_cells {
  $inst setDoNotTouch 0
}

# Recovery takes slews up to their limits. In r29 global routing then found 914 slew violations
# (151 in r24), and the repair's 397 buffers sent their nets along the centre channel, where the
# macro clock net then went 561 um round the middle row. The tree step's reserve is restored here.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
puts "power recovery: [llength $port_cells] cells of the lane and AFE paths held"
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "power recovery: $resized cells sized down"
detailed_placement
check_placement -verbose
save_checkpoint 4_1_cts
