# Procedures of the two ECO rounds on the routed database (flow/eco.tcl and flow/eco_hold.tcl)

# Worst setup and hold slack at each loaded corner
proc report_eco {step} {
  foreach corner $::stage_corners {
    set slacks {}
    foreach check {max min} {
      set ends [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1 -sort_by_slack]
      lappend slacks [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
    }
    puts [format "eco %s %s: setup WNS %s ns, hold WNS %s ns" $step $corner {*}$slacks]
  }
}

# NET SIGNATURES
# A net whose pins change or move loses its detailed wires and is routed again; the rest keep theirs
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc placed_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# KEPT DELAY CELLS
# The lane outputs and AFE inputs keep the delay cells of the lanes step, and their hold is judged
# one corner a session there; with both corners loaded their forwarded clocks mix the corners. The
# scan input delay cells are kept too. Their nets as well: repair stops with RSZ-3006 when it wants
# a buffer in front of a dont_touch load.
proc keep_delay_cells {} {
  set ::kept_cells [get_cells -quiet {u_lane_delay_* u_input_delay_* u_input_buffer_* u_scan_delay_*}]
  set_dont_touch $::kept_cells
  set ::kept_nets [get_nets -of_objects [get_pins -of_objects $::kept_cells]]
  set_dont_touch $::kept_nets
}

proc release_delay_cells {} {
  unset_dont_touch $::kept_cells
  unset_dont_touch $::kept_nets
}

# LEGALIZATION AND GLOBAL ROUTE
# Only new and resized cells move when the repairs are legalized, and only nets whose pins changed
# or moved lose their wires before the incremental global route ends
proc eco_reroute {before placed_before congestion_report} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The router rewires the clock nets with a non-default rule wherever it repairs near them, and
  # joins its new wires badly to the wide ones that it keeps: r08 and r09 left six to eight of
  # those nets open, and with the rule taken off alone a trial on r09 still left the two longest
  # open. Holding them as special wiring kept them whole, but the router then crashed while
  # writing its pin access back to the database (r09). So they lose the rule and all their wires
  # here, and are routed again from end to end like any other net, at the minimum width and
  # spacing. The pad's trunk is special wiring and keeps its shapes.
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
      $net setNonDefaultRule NULL
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend ruled [$net getName]
    }
  }
  puts "eco: non-default rule and wires taken off [llength $ruled] nets: [join $ruled {, }]"

  set after [net_signatures]
  set touched [llength $ruled]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $placed_before [$inst getName]]} {
      incr added
    }
  }
  puts "eco: $added cells added, $touched nets to route again"
  global_route -end_incremental -congestion_report_file $congestion_report
}

# DETAILED ROUTE
# Fill, the incremental detailed route and the antenna loop of the routing step
proc eco_detailed_route {prefix} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose

  detailed_route -output_drc ${prefix}_drc.rpt -drc_report_iter_step 8 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
  for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
  }
  check_antennas -report_file ${prefix}_antenna.rpt
}

# EXTRACTION AFTER A ROUND
# As in flow/eco_extract.tcl: the kit's nominal rules, with 1.12 and 0.88 times the wire
# capacitance at slow and fast. Extraction reorders the wires, so a session routes nothing after it.
proc eco_extract_after {prefix} {
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_after_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_after_fast.spef
  foreach corner $::stage_corners {
    read_spef -corner $corner ${prefix}_after_$corner.spef
  }
  set_false_path -to [get_ports lane*_d*]
  set_false_path -hold -from [get_ports afe_ch*_d*]
}

# END OF A ROUND
# Legalize, route the changed nets, save the round's database and extract it
proc eco_finish {name before placed_before} {
  eco_reroute $before $placed_before $::flow_dir/${name}_congestion.rpt
  release_delay_cells
  unset_path_exceptions -to [get_ports lane*_d*]
  unset_path_exceptions -hold -from [get_ports afe_ch*_d*]
  eco_detailed_route $::flow_dir/$name
  save_checkpoint $name
  eco_extract_after $::flow_dir/$name
  report_eco after
}
