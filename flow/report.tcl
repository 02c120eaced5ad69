set stage_corners $::env(REPORT_CORNER)
set clock_tree_built [expr {$::env(REPORT_STAGE) ne "3_place"}]
source flow/common.tcl
load_checkpoint $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)

# PARASITICS
# Routed stages are extracted with the kit's rules, earlier ones estimated from placement. The
# extraction reaches the timer only through a SPEF: without it, the routed report timed pin loads
# alone and showed 1 ns of setup slack where the sign-off found -1.9 ns.
if {[string match {[56]_*} $::env(REPORT_STAGE)]} {
  set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules

  # Wire capacitance scaled per corner as the sign-off scales it
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set spef $flow_dir/$::env(REPORT_STAGE)_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# REPORTS
set report $flow_dir/$::env(REPORT_STAGE)_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -to [get_ports lane*_d*] -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -to [get_ports lane*_d*] -format full_clock_expanded -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK} || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set used [expr {$used + $area}]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * [$core dy] / double($dbu * $dbu))}]
set summary [format "%s %s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.2f ns, cell area %.0f um2, utilization %.1f%%" \
  $::env(REPORT_STAGE) $corner [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] $cell_area $utilization]
set file [open $report a]
puts $file $summary
close $file
set file [open $flow_dir/summary.txt a]
puts $file $summary
close $file
puts $summary
