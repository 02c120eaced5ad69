set stage_corners fast
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 4_1_cts
estimate_parasitics -placement

# LANE OUTPUT DELAY
# Each lane data bit changes with its forwarded clock at the DDR multiplexer. Pad rise and fall
# differ by about 0.3 ns, so delay cells after the multiplexer make the bit change at least
# LANE_HOLD_NS after its clock edge at the pins. This corner is timed alone, since with two
# corners loaded the forwarded clock's latency mixes them.

# Delay cells with their fast-corner delay at a light load, longest first. Each step takes the
# longest cell that still leaves a gap, so the last cell overshoots by a buffer's delay at most
# and the slow-corner change time stays low.
set delay_cells {sg13g2_dlygate4sd3_1 0.30 sg13g2_dlygate4sd2_1 0.19 sg13g2_dlygate4sd1_1 0.13 sg13g2_buf_1 0.0}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc hold_slack {port} {
  set ends [find_timing_paths -to $port -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no hold path to [get_full_name $port]"
  }
  return [get_property [lindex $ends 0] slack]
}

set inserted 0
set chains {}
foreach port [get_ports lane*_d*] {
  set name [get_full_name $port]
  regsub {\[(\d+)\]} $name {\1} pad_name
  set pad_pin [get_pins u_pad_$pad_name/c2p]
  set box [[[$block findInst u_pad_$pad_name] findITerm c2p] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set count 0
  while {[set slack [hold_slack $port]] < $::env(LANE_HOLD_NS)} {
    if {$count >= $::env(LANE_DELAY_MAX)} {
      error "$name still has $slack ns of hold slack after $count delay cells"
    }
    foreach {delay_master delay} $delay_cells {
      if {$::env(LANE_HOLD_NS) - $slack > $delay} {
        break
      }
    }
    insert_buffer -buffer_cell $delay_master -load_pins $pad_pin -location [list $x $y] \
      -buffer_name u_lane_delay_${pad_name}_$count -net_name lane_delay_${pad_name}_$count
    incr count
    incr inserted
  }
  lappend chains $port $count
}

# The short nets between delay cells are estimated once at the end
estimate_parasitics -placement
foreach {port count} $chains {
  puts [format "%-10s %d delay cells, hold slack %.3f ns at fast" [get_full_name $port] $count [hold_slack $port]]
}
puts "lane delay cells: $inserted"

# INPUT HOLD
source flow/input_hold.tcl

detailed_placement
check_placement -verbose
save_checkpoint 4_cts
