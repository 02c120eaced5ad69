set start [clock milliseconds]
set stage $::env(STAGE_TIMING_STAGE)
set corner $::env(STAGE_TIMING_CORNER)
set output $::env(STAGE_TIMING_OUTPUT)
set stage_corners $corner
set clock_tree_built [expr {![string match 3_* $stage]}]
source flow/common.tcl
load_checkpoint $stage
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# PARASITICS
# As in flow/report.tcl: placement estimates before global route, the global router's guides at
# global route, and the kit's extraction rules once the nets are routed, with the sign-off's wire
# capacitance scale for the corner. Each way first checks that every signal net with two or more
# pins carries what it needs, so that no net is timed with its pin loads alone.
proc bare_nets {has_route} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![$has_route $net]} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "$::stage: [llength $bare] signal nets without routes, as [join [lrange $bare 0 4] {, }]"
  }
}
proc has_guides {net} {
  expr {[llength [$net getGuides]] > 0}
}
proc has_wire {net} {
  expr {[$net getWire] ne "NULL"}
}

if {[string match {[34]_*} $stage]} {
  set parasitics placement
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  set parasitics global_route
  bare_nets has_guides
  estimate_parasitics -global_routing
} else {
  set parasitics extracted
  bare_nets has_wire
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  set spef [file rootname $output].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# PATH CLASSES
# core_clk registers and macros to their like, and paths that start or end at a port
set core_ends [all_registers -clock core_clk]
proc worst {paths} {
  if {![llength $paths]} {
    error "$::stage: no core_clk path between registers"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}
proc total_negative {paths} {
  set total 0.0
  foreach path $paths {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
  }
  format %.2f $total
}
proc core_paths {check args} {
  find_timing_paths -path_delay $check -from $::core_ends -to $::core_ends -endpoint_path_count 1 -sort_by_slack {*}$args
}
# Path ends last only until the next search, so each is read at once
proc port_worst {check} {
  set slacks {}
  foreach side {-from -to} ports [list [all_inputs] [all_outputs]] {
    set paths [find_timing_paths -path_delay $check $side $ports -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      lappend slacks [get_property [lindex $paths 0] slack]
    }
  }
  if {![llength $slacks]} {
    error "$::stage: no $check path at a port"
  }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

# SLACKS
set setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set setup_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set core_setup_wns [worst [core_paths max -group_path_count 1]]
set core_setup_tns [total_negative [core_paths max -group_path_count 1000000 -slack_max 0.0]]
set core_hold_wns [worst [core_paths min -group_path_count 1]]
set port_setup_wns [port_worst max]
set port_hold_wns [port_worst min]

# DELAY CELLS
# Their names go to a list of their own, from which the stages' additions and removals are counted
set delay_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    lappend delay_names [$inst getName]
  }
}
set delay_cells [llength $delay_names]

# CORE_CLK ARRIVAL
# Register clock pins alone, macros and clock gates left out, as in the sign-off's clock latency
# figure. The skew line of report_clock_skew, as flow/report.tcl prints it, counts the macros too.
# Each register belongs to the half whose spine buffer its clock reaches through buffers,
# inverters and clock gates. Those that reach neither are counted in a column of their own.
proc clock_half {net} {
  set key [$net getId]
  if {![dict exists $::clock_halves $key]} {
    set half neither
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input ""
      if {[regexp {^u_clock_spine_(north|south)$} [$inst getName] -> half]} {
        break
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set input [$inst findITerm A]
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set half [clock_half [$input getNet]]
      }
    }
    dict set ::clock_halves $key $half
  }
  return [dict get $::clock_halves $key]
}

set arrival "ideal"
set skew_report "ideal"
set halves "ideal"
if {$clock_tree_built} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $pins]} {
    error "$stage: no propagated core_clk arrival at any register"
  }
  set times {}
  set clock_halves [dict create]
  set half_times [dict create north {} south {} neither {}]
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend times $time
    dict lappend half_times [clock_half [[sta::sta_to_db_pin $pin] getNet]] $time
  }
  set lowest [tcl::mathfunc::min {*}$times]
  set highest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set arrival [format "%7.3f %7.3f %7.3f %7.3f %6d" $lowest $mean $highest [expr {$highest - $lowest}] [llength $times]]

  set half_means {}
  foreach half {north south} {
    set values [dict get $half_times $half]
    if {![llength $values]} {
      error "$stage: no register clock traces to u_clock_spine_$half"
    }
    lappend half_means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  lassign $half_means north_mean south_mean
  set halves [format "%7.3f %7.3f %7.3f %6d %6d %7d" $north_mean $south_mean [expr {$north_mean - $south_mean}] \
    [llength [dict get $half_times north]] [llength [dict get $half_times south]] [llength [dict get $half_times neither]]]

  sta::redirect_string_begin
  report_clock_skew -setup -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {Clock core_clk\n(?:[^\n]+\n)*?\s*(-?[0-9.]+) setup skew} $text -> skew_report]} {
    error "$stage: no core_clk setup skew in report_clock_skew:\n$text"
  }
}

# WORST SETUP PATHS
# The ten worst endpoints at slow, with the delay cells on each data path and their delay
set path_lines {}
if {$corner eq "slow"} {
  set rank 0
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr rank] > 10} {
      break
    }
    set cells [dict create]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
      }
      dict lappend cells [$inst getName] [get_property $point arrival]
    }
    set cell_delay 0.0
    dict for {name arrivals} $cells {
      set cell_delay [expr {$cell_delay + [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    }
    lappend path_lines [format "path %-10s %2d %7.3f %3d %6.3f  %s -> %s" $stage $rank [get_property $path slack] \
      [dict size $cells] $cell_delay [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  if {$rank == 0} {
    error "$stage: no setup path at slow"
  }
}

# SUMMARY
set file [open [file rootname $output].cells w]
foreach name [lsort $delay_names] {
  puts $file $name
}
close $file
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set file [open $output.new w]
puts $file [format "timing %-10s %-5s %-12s %8s %9s %8s %9s %8s %9s %8s %8s %8s %6d %6.0f" $stage $corner $parasitics \
  $setup_wns $setup_tns $hold_wns $hold_tns $core_setup_wns $core_setup_tns $core_hold_wns $port_setup_wns \
  $port_hold_wns $delay_cells $seconds]
puts $file [format "arrival %-10s %-5s %s %8s %s" $stage $corner $arrival $skew_report $halves]
foreach line $path_lines {
  puts $file $line
}
close $file
file rename -force $output.new $output
puts [exec cat $output]
