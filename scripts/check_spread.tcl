set stage_corners slow
set clock_tree_built 1
source flow/common.tcl
set bound $::env(SPREAD_BOUND_NS)
set spef $::env(SPREAD_SPEF)
set output $::env(SPREAD_REPORT)
proc fail {message} {
  puts "spread: FAIL $message"
  exit 1
}
foreach file [list $::env(CHECK_ODB) $spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[file mtime $spef] < [file mtime $::env(CHECK_ODB)]} {
  fail "$spef is older than $::env(CHECK_ODB), so it belongs to an earlier layout"
}
if {![string is double -strict $bound] || $bound <= 0} {
  fail "the bound '$bound' is not a positive number of ns"
}

read_db $::env(CHECK_ODB)
read_constraints
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# PARASITICS
# The slow extraction written beside the final database. Any message from the reader means that
# the file and the database disagree, so the arrivals would not be those of this layout.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::redirect_string_begin
read_spef $spef
set messages [string trim [sta::redirect_string_end]]
sta::set_path_divider /
if {$messages ne ""} {
  puts $messages
  fail "$spef does not match $::env(CHECK_ODB), as the reader's messages above show"
}

# REGISTERS THAT THE BALANCE OWNS
# As in the tree and balance steps: every register clock pin reached from the two spine buffers
# through buffers, inverters, delay cells and clock gates. Spare flops are kept apart, since no
# balance step moves them.
set owned [dict create]
foreach half {north south} {
  set spine [$block findInst u_clock_spine_$half]
  if {$spine eq "NULL" || [$spine findITerm X] eq "NULL" || [[$spine findITerm X] getNet] eq "NULL"} {
    fail "no driven u_clock_spine_$half in $::env(CHECK_ODB)"
  }
  set queue [list [list [[$spine findITerm X] getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set gate_output [$inst findITerm GCLK]
      if {[[$iterm getMTerm] getName] eq "CLK" && $gate_output eq "NULL"} {
        if {![string match spare_* $name]} {
          dict set owned $name/CLK [list $half $gate]
        }
      } elseif {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
        lappend queue [list [$gate_output getNet] $name]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set driven [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        if {$driven ne "NULL" && [$driven getNet] ne "NULL"} {
          lappend queue [list [$driven getNet] $gate]
        }
      }
    }
  }
}
foreach half {north south} {
  if {![llength [dict filter $owned value "$half *"]]} {
    fail "no register clock pin below u_clock_spine_$half"
  }
}

# ARRIVALS AT SLOW
# Each register's active edge, midway between early and late, as in the sign-off's clock latency
# figure
lassign [::clock_arrival::measure core_clk] clock pins means
if {![dict size $pins]} {
  fail "no propagated core_clk arrival at any register"
}
set arrival [dict create]
dict for {pin corners} $pins {
  if {[dict size $corners] != 1} {
    fail "[get_full_name $pin] has arrivals at [dict size $corners] corners, not at slow alone"
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set missing [lsearch -all -inline -not -exact [lmap pin [dict keys $owned] {
  expr {[dict exists $arrival $pin] ? "" : $pin}
}] ""]
if {[llength $missing]} {
  fail "[llength $missing] registers below the spines have no core_clk arrival, as [join [lrange $missing 0 4] {, }]"
}

set spare_times [dict filter $arrival key spare_*]
# Registers on core_clk that trace to neither spine belong to no balance unit
set other [dict filter $arrival script {pin time} {
  expr {![dict exists $owned $pin] && ![string match spare_* $pin]}
}]

proc summary {times} {
  set ranked [lsort -real -stride 2 -index 1 $times]
  set values [dict values $times]
  set lowest [lindex $ranked 1]
  set highest [lindex $ranked end]
  list [dict size $times] $lowest $highest [expr {[tcl::mathop::+ {*}$values] / [dict size $times]}] \
    [expr {$highest - $lowest}] [lindex $ranked 0] [lindex $ranked end-1]
}
proc line {label times} {
  if {![dict size $times]} {
    return [format "%-16s %6d" $label 0]
  }
  lassign [summary $times] count lowest highest mean spread earliest latest
  format "%-16s %6d %7.3f %7.3f %7.3f %7.3f  %s  %s" $label $count $lowest $highest $mean $spread $earliest $latest
}

set owned_times [dict create]
set gated_times [dict create]
set gate_names [dict create]
set half_times [dict create north {} south {}]
dict for {pin place} $owned {
  lassign $place half gate
  set time [dict get $arrival $pin]
  dict set owned_times $pin $time
  dict set half_times $half $pin $time
  if {$gate ne ""} {
    dict set gated_times $pin $time
    dict set gate_names $gate 1
  }
}
lassign [summary $owned_times] count lowest highest mean spread earliest latest
set outside [llength [lsearch -all -inline -not -exact [lmap time [dict values $spare_times] {
  expr {$time < $lowest || $time > $highest ? 1 : ""}
}] ""]]

# REPORT
set lines [list \
  "CORE_CLK REGISTER CLOCK ARRIVAL AT SLOW (ns) on $::env(CHECK_ODB) with $spef" \
  [format "%-16s %6s %7s %7s %7s %7s  %s  %s" registers count min max mean spread earliest latest] \
  [line "balance owns" $owned_times] \
  [line "  north half" [dict get $half_times north]] \
  [line "  south half" [dict get $half_times south]] \
  [line "  gated" $gated_times] \
  [line "spares apart" $spare_times] \
  [line "other, apart" $other] \
  "" \
  "The balance owns $count registers, [dict size $gated_times] of them behind [dict size $gate_names] clock gates." \
  "$outside of [dict size $spare_times] spare flops arrive outside the owned registers' range and are not counted." \
  [format "Spread %.3f ns, bound %.3f ns." $spread $bound]]
if {[dict size $other]} {
  lappend lines "Registers on core_clk below neither spine: [join [lrange [dict keys $other] 0 9] {, }]"
}
file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$spread > $bound} {
  fail [format "core_clk arrival spread %.3f ns over %d registers is above the %.3f ns bound: latest %s at %.3f ns, earliest %s at %.3f ns" \
    $spread $count $bound $latest $highest $earliest $lowest]
}
puts [format "spread: %.3f ns over %d registers, within the %.3f ns bound" $spread $count $bound]
