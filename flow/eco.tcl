set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
source flow/eco_common.tcl
load_checkpoint 5_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# PARASITICS
foreach corner $::stage_corners {
  read_spef -corner $corner $flow_dir/5_2_eco_before_$corner.spef
}

set_false_path -to [get_ports lane*_d*]
set_false_path -hold -from [get_ports afe_ch*_d*]
report_eco before

set before [net_signatures]
set placed_before [placed_masters]

# REPAIR
# The first of two rounds: slew, load, setup and hold on the extraction of the routed database.
# The second (flow/eco_hold.tcl) mends the hold misses that this round's routing leaves.
remove_fillers
global_route -start_incremental

# Delay cells in front of the first flops of the core_clk chains, as tried in shift mode
source $flow_dir/5_2_eco_scan_cells.tcl

# LONG CLOCK WIRES
# Repair leaves clock nets alone. In r11 two routed clock nets broke slew limits: lane 2's forwarded
# clock multiplexer (sg13g2_mux2_1) drives its pad 1.3 mm away (2.52 ns at the pad's input at slow,
# limit 2.5 ns), and a tree net with leaves on both sides of the middle macro row reached 0.375 ns
# at a register clock pin at slow (221 ps at typical, limit 150 ps). The driver of each clock net
# with a register clock pin over ECO_CLOCK_SLEW_NS, or a pad input over ECO_PAD_SLEW_NS, at the
# loaded corners becomes the next stronger cell of its kind; the repairs below then see the new
# clock arrivals. Clock gates are not counted as registers here. In a trial on r11's routed
# database that counted them, at 0.2 ns, six leaf buffers of the line store clock gates grew as
# well; the earlier capture clocks cost the line store's read data path 0.73 ns of setup, which
# the repairs could not win back, and one BIST fail bit 27 ps of hold. A gate's clock pin is held
# to the gate's own Liberty limit by repair and by the electrical check. The lane data nets count
# as clock nets here too, and their pads' inputs stayed under 1.2 ns in r11.
proc stronger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet ${kind}_*] {
    set name [get_name $cell]
    if {[regexp "^${kind}_(\\d+)\$" $name -> other] && $other > $drive && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other $name]
    }
  }
  return [lindex $best 1]
}
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set over {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {$pin_name eq "CLK" && ![string match *lgcp* [[$inst getMaster] getName]]} {
      set limit $::env(ECO_CLOCK_SLEW_NS)
    } elseif {$pin_name eq "c2p" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set limit $::env(ECO_PAD_SLEW_NS)
    } else {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin ne "" && [set slew [get_property $pin slew_max]] > $limit} {
      lappend over [format "%s/%s %.3f ns" [$inst getName] $pin_name $slew]
    }
  }
  if {$driver ne "" && [llength $over]} {
    dict set clock_drivers [[$driver getInst] getName] [list [$net getName] [lindex $over 0]]
  }
}
foreach {name entry} $clock_drivers {
  lassign $entry net_name worst
  set master [[[$block findInst $name] getMaster] getName]
  set cell [stronger_cell $master]
  if {$cell eq ""} {
    puts "eco: clock net $net_name ($worst), and $name has no stronger cell than $master"
    continue
  }
  replace_cell [get_cells $name] $cell
  puts "eco: clock net $net_name ($worst): $name from $master to $cell"
}

source flow/clock_balance.tcl

keep_delay_cells

# The buffers that repair adds here are routed after it, under estimated wires. In an earlier pass
# buf_1 cells so placed drove up to 1.3 mm to macro pins, at twice the macro's slew limit.
unset_case_analysis [get_ports test_mode]
set_dont_use sg13g2_buf_1
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
unset_dont_use sg13g2_buf_1
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# The second round (flow/eco_hold.tcl) reads this round's extraction
eco_finish 5_2_1_eco $before $placed_before
