set stage_corners slow
set clock_tree_built 1
source flow/common.tcl
load_checkpoint $::env(BASELINE_STAGE)
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(BASELINE_OUT)

# CELLS
set file [open $out/cells.tsv.new w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [$master getName] [$master getType] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]] \t]
}
close $file
file rename -force $out/cells.tsv.new $out/cells.tsv

# NETS
# Driver and loads of every signal net; a port shows as PIN:name
set file [open $out/nets.tsv.new w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers PIN:[$bterm getName]
    } else {
      lappend loads PIN:[$bterm getName]
    }
  }
  puts $file [join [list [$net getName] [$net getSigType] [join $drivers " "] [join $loads " "]] \t]
}
close $file
file rename -force $out/nets.tsv.new $out/nets.tsv

# A database before the clock balance is read for its cells and nets alone
if {$::env(BASELINE_SPEF) eq ""} {
  exit
}

# PARASITICS
# The sign-off's own extraction at slow, so that arrivals and slacks are those that it timed
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BASELINE_SPEF)] 1]
read_spef $::env(BASELINE_SPEF)
sta::set_path_divider /

# CLOCK ARRIVALS AT SLOW
# Each register's active edge, and the rising edge at clock gates and macro clock pins, midway
# between early and late as in the sign-off's clock latency figure
sta::worst_slack_cmd max
set file [open $out/arrivals.tsv.new w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master] || [[$inst getMaster] isBlock]} {
    set pins [lsearch -all -inline -regexp [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {^(A_CLK|A_BIST_CLK|CLK)$}]
    set edge rise
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    set pins CLK
    set edge ""
  } else {
    continue
  }
  foreach pin $pins {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} {
      error "no timing pin [$inst getName]/$pin"
    }
    set vertex [lindex [$sta_pin vertices] 0]
    set active $edge
    if {$active eq ""} {
      set active [::clock_arrival::active_edge $vertex]
    }
    if {$active eq ""} {
      puts $file [join [list [$inst getName]/$pin $master - - -] \t]
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $active]
    dict for {clock corners} $times {
      dict for {corner time} $corners {
        puts $file [join [list [$inst getName]/$pin $master $active $clock [format %.4f [sta::time_sta_ui $time]]] \t]
        incr count
      }
    }
  }
}
close $file
file rename -force $out/arrivals.tsv.new $out/arrivals.tsv
puts "arrivals: $count clock pins timed at slow"

# SETUP SLACK AT SLOW
# Worst slack through the output of every logic cell, for power recovery by downsizing
set file [open $out/slacks.tsv.new w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL" || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "no timing pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    puts $file [join [list [$inst getName] [[$iterm getMTerm] getName] [format %.4f $slack]] \t]
  }
}
close $file
file rename -force $out/slacks.tsv.new $out/slacks.tsv
