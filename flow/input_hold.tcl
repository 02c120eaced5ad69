# INPUT HOLD
# The AFE capture flops see afe_clk through its pad and a tree, the falling-edge ones also through
# the pad's slower falling edge and an inverter, while their data comes straight from its pad, so
# at the fast corner the data can change before the clock edge. Delay cells go between an input
# pad and those of its loads whose hold slack is under INPUT_HOLD_NS, which leaves the other loads
# of the pad as they were. They stand beside those loads, since a cell at the pad took the long
# wire off the pad and gained nothing. All ports take one cell a round, and the parasitics are
# estimated again after each round. The corner is the one loaded, fast and then slow.
set corner $::stage_corners
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc load_hold_slack {port load} {
  set ends [find_timing_paths -from $port -through $load -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Delay cells with their fast-corner delay beside the loads, shortest first. Each step takes the
# shortest cell that closes the gap, or the longest; an input has setup slack to spare. At the slow
# corner the cells are slower, so a step there overshoots.
set input_delay_cells {sg13g2_buf_1 0.05 sg13g2_dlygate4sd1_1 0.13 sg13g2_dlygate4sd2_1 0.19 sg13g2_dlygate4sd3_1 0.30}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}

set input_cells [dict create]
for {set round 0} {1} {incr round} {
  set late_ports 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    regsub {\[(\d+)\]} $name {\1} pad_name
    set fanout_pin [get_pins u_pad_$pad_name/p2c]
    set pad_loads [get_pins -of_objects [get_nets -of_objects $fanout_pin] -filter "direction == input"]

    # insert_buffer appends a number to the name, so the pad buffer is found by its place
    set pad_buffer ""
    if {[llength $pad_loads] == 1} {
      set instance [get_cells -of_objects [lindex $pad_loads 0]]
      if {[string match u_input_buffer_${pad_name}* [get_full_name $instance]]} {
        set pad_buffer $instance
        set fanout_pin [get_pins -of_objects $instance -filter "direction == output"]
      }
    }
    set loads [get_pins -of_objects [get_nets -of_objects $fanout_pin] -filter "direction == input"]
    set late {}
    set worst {}
    foreach load $loads {
      set slack [load_hold_slack $port $load]
      if {$slack ne "" && $slack < $::env(INPUT_HOLD_NS)} {
        lappend late $load
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {![llength $late]} {
      continue
    }
    if {$round >= $::env(INPUT_DELAY_MAX)} {
      error "$name still has $worst ns of hold slack after $round rounds of delay cells"
    }

    # Pad buffer
    # The pad first gets a buffer of its own for the long wire. Driven by the pad, that wire's
    # placement estimate gave the first delay cell an input slew of 0.9 ns and 1.9 ns of delay at
    # slow, which became 0.54 ns once routed, and the hold repaired so failed after routing.
    if {$pad_buffer eq ""} {
      set box [[[$block findInst u_pad_$pad_name] findITerm p2c] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      puts [format "round %d: %s hold slack %.3f ns at %s, pad buffer" $round $name $worst $corner]
      insert_buffer -buffer_cell $::env(INPUT_PAD_BUFFER) -load_pins $loads -location [list $x $y] \
        -buffer_name u_input_buffer_$pad_name -net_name input_buffer_$pad_name
      incr late_ports
      continue
    }
    foreach {delay_master delay} $input_delay_cells {
      if {$delay >= $::env(INPUT_HOLD_NS) - $worst} {
        break
      }
    }
    set x 0.0
    set y 0.0
    foreach load $late {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x / double($dbu) / [llength $late]}]
      set y [expr {$y + $load_y / double($dbu) / [llength $late]}]
    }
    set count [expr {[dict exists $input_cells $name] ? [dict get $input_cells $name] : 0}]
    puts [format "round %d: %s hold slack %.3f ns at $corner, %s for %d loads" $round $name $worst $delay_master [llength $late]]
    insert_buffer -buffer_cell $delay_master -load_pins $late -location [list $x $y] \
      -buffer_name u_input_delay_${pad_name}_${corner}_$count -net_name input_delay_${pad_name}_${corner}_$count
    dict set input_cells $name [incr count]
    incr late_ports
  }
  estimate_parasitics -placement
  if {!$late_ports} {
    break
  }
}

# Every input's hold slack at $corner, with the count of its delay cells
set input_total 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  set ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
  if {$name in $clock_ports || ![llength $ends]} {
    continue
  }
  set count [expr {[dict exists $input_cells $name] ? [dict get $input_cells $name] : 0}]
  incr input_total $count
  puts [format "%-14s %d delay cells, hold slack %.3f ns at $corner to %s" $name $count \
    [get_property [lindex $ends 0] slack] [get_full_name [get_property [lindex $ends 0] endpoint]]]
}
puts "input delay cells: $input_total"
