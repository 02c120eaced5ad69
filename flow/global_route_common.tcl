# Layers, repair procedures and exceptions of the two global route sessions

# LAYERS
# Signals stay on Metal1 to Metal5. Metal2 carries most pin access, so it keeps the most reserve.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_[string toupper $layer])
}

# REPAIR PROCEDURES
# Slew, capacitance, fanout and timing are repaired again on global-route parasitics, which come
# closer to the routed wires than the placement estimates. Moved and new cells are legalized and
# their nets routed again. Repair skips nets under case analysis, so test_mode is freed for it.
# The lane outputs stay with the lanes step, as hold at the AFE inputs does. With two corners
# loaded their forwarded clocks mix the corners' latencies: lane2_d[2] showed -2.95 ns of setup at
# slow here and +0.19 ns in the sign-off, which times one corner a session.
proc repair_electrical {} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports test_mode]
}
# After a repair the cells are legalized and every net is routed again. Routing only the nets of
# moved cells took seconds in r09, where legalizing 201 hold buffers moved cells by 0.1 um on
# average; in run r10 about 3,300 hold cells moved the cells by 2.1 um on average, and routing
# the moved nets again had not ended after 60 minutes, where a whole global route takes 6.
proc reroute_moved {} {
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $::flow_dir/5_1_congestion_repair.rpt
}

# Rebuffer cells chained to one another
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend neighbours [[$other getInst] getName]
        }
      }
    }
    if {[llength [lsearch -all -glob $neighbours rebuffer*]]} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}

# EXCEPTIONS
set_false_path -to [get_ports lane*_d*]
set_false_path -hold -from [get_ports afe_ch*_d*]

# The lanes step's delay cells and pad buffers set the hold at the lane outputs and the AFE inputs,
# and setup repair would resize or remove them, so repair leaves them alone
set lane_cells [get_cells -quiet {u_lane_delay_* u_input_delay_* u_input_buffer_*}]
set_dont_touch $lane_cells
# Their nets too: repair stops with RSZ-3006 when it wants a buffer in front of a dont_touch load
set lane_nets [get_nets -of_objects [get_pins -of_objects $lane_cells]]
set_dont_touch $lane_nets
