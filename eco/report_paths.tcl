set stage_corners $::env(REPORT_CORNER)
set clock_tree_built 1
source flow/common.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
read_db $::env(REPORT_ODB)
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit's rules with the sign-off's wire capacitance scale for the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef $::env(REPORT_DIR)/${mode}_$corner.spef
write_spef $spef
read_spef $spef

# PATHS THROUGH THE CHANGED NETS
# Worst setup and hold path through each net that the change joined, broke or added. A net that
# only one of the two databases holds, or that carries no timed path, is said so.
set block [ord::get_db_block]
set output [open $::env(REPORT_DIR)/${mode}_$corner.txt w]
puts $output [format "%-48s %10s %10s  %s" net setup_ns hold_ns "worst setup endpoint"]
foreach name [split [string trim [read [open $::env(REPORT_NETS)]]] "\n"] {
  if {[string match #* $name] || $name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    puts $output [format "%-48s %10s %10s" $name absent absent]
    continue
  }
  set net [get_nets -quiet [string map {\\ {}} $name]]
  set slacks {}
  set endpoint ""
  foreach check {max min} {
    set paths [find_timing_paths -through $net -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend slacks untimed
      continue
    }
    lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    if {$check eq "max"} {
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
  }
  puts $output [format "%-48s %10s %10s  %s" $name {*}$slacks $endpoint]
}

# WORST PATHS OF THE MODE
puts $output ""
puts $output [format "worst setup %.3f ns, worst hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $output
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(REPORT_DIR)/${mode}_${corner}_worst.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $::env(REPORT_DIR)/${mode}_${corner}_worst.rpt

# SCAN PINS
# In shift, the worst setup and hold from the scan inputs and to the scan outputs (lane 0's data),
# with the worst pin of each, for the integration notes' table of shift-mode pins
if {$mode eq "shift"} {
  set pins [open $::env(REPORT_DIR)/${mode}_${corner}_pins.txt w]
  set scan_inputs [get_ports {afe_ch0_d[0] afe_ch0_d[1] afe_ch0_d[2] afe_ch0_d[3] afe_ch0_d[4] afe_ch1_d[0] afe_ch1_d[1] afe_ch1_d[2]}]
  set scan_outputs [get_ports {lane0_d[*]}]
  foreach {group option ports} [list inputs -from $scan_inputs outputs -to $scan_outputs] {
    foreach check {max min} {
      set paths [find_timing_paths $option $ports -path_delay $check -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "report: no $check path $option the scan $group"
      }
      set path [lindex $paths 0]
      set pin [expr {$group eq "inputs" ? [get_full_name [get_property $path startpoint]] : [get_full_name [get_property $path endpoint]]}]
      puts $pins [format "%s %s %.3f %s" $group [dict get {max setup min hold} $check] [get_property $path slack] $pin]
    }
  }
  close $pins
}
