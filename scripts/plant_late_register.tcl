set stage_corners slow
set clock_tree_built 1
source flow/common.tcl
set spef $::env(SPREAD_SPEF)
set folder $::env(PLANTED_DIR)
set bound $::env(SPREAD_BOUND_NS)
set delay_cell sg13g2_dlygate4sd3_1
read_db $::env(CHECK_ODB)
read_constraints
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

proc arrival {pin} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set corners [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] core_clk]
  sta::time_sta_ui [lindex [dict values $corners] 0]
}

# REGISTER
# The register nearest the mean core_clk arrival, spare flops left out, so that the delay cells
# alone take it past the bound
lassign [::clock_arrival::measure core_clk] clock pins means
set times {}
dict for {pin corners} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![string match spare_* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend times [$inst getName] [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
set earliest [tcl::mathfunc::min {*}[dict values $times]]
set latest [tcl::mathfunc::max {*}[dict values $times]]
set register ""
dict for {name time} $times {
  if {$register eq "" || abs($time - $mean) < abs([dict get $times $register] - $mean)} {
    set register $name
  }
}
set inst [$block findInst $register]
set clock_pin [get_pins "$register/CLK"]
set start [arrival $clock_pin]

# DELAY CELLS
# One at a time in front of the clock pin, at the pin, until the register arrives 0.1 ns past both
# the bound over the earliest register and the latest register
set target [expr {max($earliest + $bound, $latest) + 0.1}]
set cells {}
lassign [[$inst findITerm CLK] getAvgXY] found x y
while {[arrival $clock_pin] <= $target} {
  if {[llength $cells] == 8} {
    error "planted spread: eight delay cells leave $register at [arrival $clock_pin] ns, short of $target ns"
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name clock_spread_delay -net_name clock_spread_net
  set net [[$inst findITerm CLK] getNet]
  $net setSigType CLOCK
  lappend cells [[$net getFirstOutput] getInst]
}
set finish [arrival $clock_pin]
puts [format "planted spread: %s from %.3f to %.3f ns at slow through %d %s, earliest register %.3f ns, bound %.3f ns" \
  $register $start $finish [llength $cells] $delay_cell $earliest $bound]

# DATABASE AND PARASITICS
# The first delay cell's input takes the register's clock pin on the leaf net, so the leaf net's
# extracted network moves to it unchanged. The new nets between the cells have no wires.
write_db $folder/6_final.odb
set first [[lindex $cells 0] getName]
set plain [string map {\\ {}} $register]
set file [open $spef]
set text [read $file]
close $file
set map_start [string first "\n*NAME_MAP\n" $text]
set map_end [string first "\n*D_NET " $text]
if {$map_start < 0 || $map_end < 0} {
  error "planted spread: $spef has no name map or no net"
}
set index ""
foreach {line number name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} [string range $text $map_start $map_end]] {
  if {[string map {\\ {}} $name] eq $plain} {
    set index $number
    break
  }
}
if {$index eq ""} {
  error "planted spread: $register is not in the name map of $spef"
}
set master [[$inst getMaster] getName]
set edited [string map [list "*I *$index:CLK I *D $master" "*I $first:A I *D $delay_cell" \
  "*$index:CLK " "$first:A " "*$index:CLK\n" "$first:A\n"] $text]
if {$edited eq $text} {
  error "planted spread: $spef holds no pin *$index:CLK"
}
set file [open $folder/6_final_slow.spef w]
puts -nonewline $file $edited
close $file
set file [open $folder/register.txt w]
puts $file $register
close $file
