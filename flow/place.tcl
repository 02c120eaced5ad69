source flow/common.tcl
load_checkpoint 3_1_global_place

# REPAIR
# Synthesis leaves one tie cell for each constant; every load gets its own beside it
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
estimate_parasitics -placement

# Repair skips nets under case analysis, so test_mode is freed while its long net is buffered
unset_case_analysis [get_ports test_mode]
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
