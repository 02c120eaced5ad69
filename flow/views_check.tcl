set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set check $::env(VIEW_CHECK)
source $views/check/reference.tcl
set failures {}

proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 50} {
    puts "FAIL $text"
  } elseif {[llength $::failures] == 51} {
    puts "FAIL and more, which are only counted"
  }
}

# Warnings and errors that a command prints. A Tcl error still ends the session.
proc messages_of {command} {
  tee -quiet -variable output [list uplevel #0 $command]
  return [lsearch -all -inline -regexp [split $output "\n"] {^\[(WARNING|ERROR|CRITICAL)|^(Warning|Error)}]
}

proc compare_names {what expected found} {
  foreach name $expected {
    if {$name ni $found} {
      fail "$what: $name is missing"
    }
  }
  foreach name $found {
    if {$name ni $expected} {
      fail "$what: $name is not a port of the design"
    }
  }
}

proc read_netlist {file corner} {
  foreach lef [list $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
  }
  if {$corner ne ""} {
    set ::stage_corners $corner
    uplevel #0 source flow/common.tcl
  }
  foreach line [messages_of [list read_verilog $file]] {
    fail "read_verilog $file: $line"
  }

  # With timing models loaded, only pad fill, corners and bond pads may lack one
  foreach line [messages_of [list link_design $::design]] {
    if {[regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]
        && ($corner eq "" || [[[ord::get_db] findMaster $name] getType] in {PAD_SPACER COVER})} {
      continue
    }
    fail "link_design: $line"
  }
}

switch $check {
  lef {
    # ABSTRACT
    read_lef $::env(TECH_LEF)
    foreach line [messages_of [list read_lef $views/$design.lef]] {
      fail "read_lef: $line"
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$design.lef holds no macro $design"
    } else {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set width [expr {double([$master getWidth]) / $dbu}]
      set height [expr {double([$master getHeight]) / $dbu}]
      if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fail "SIZE $width by $height differs from the die, $die_width by $die_height"
      }
      if {[$master getType] ne "BLOCK"} {
        fail "class [$master getType], not BLOCK"
      }
      if {[llength [$master getObstructions]] == 0} {
        fail "no obstructions"
      }
      set pins {}
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend pins $name
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        if {[dict exists $port_layers $name] && [lsort -unique $layers] ne [dict get $port_layers $name]} {
          fail "pin $name on [lsort -unique $layers], the port on [dict get $port_layers $name]"
        }
      }
      compare_names "LEF pins" [concat $signal_ports $supply_ports] $pins
      puts "views: macro $design $width by $height um, [llength $pins] pins, [llength [$master getObstructions]] obstructions"
    }
  }

  netlist {
    # NETLIST
    set kind $::env(VIEW_NETLIST)

    # The physical netlist names supply pins, which only the LEF knows, so it links without timing models
    if {$kind eq "logical"} {
      read_netlist $views/$design.v slow
    } else {
      read_netlist $views/${design}_physical.v ""
    }
    set block [ord::get_db_block]
    set expected [expr {$kind eq "logical" ? $instances_logical : $instances_physical}]
    set count [llength [$block getInsts]]
    if {$count != $expected} {
      fail "$kind netlist links $count instances, the database has $expected"
    }
    set ports [lmap bterm [$block getBTerms] {$bterm getName}]
    compare_names "$kind netlist ports" [expr {$kind eq "logical" ? $signal_ports : [concat $signal_ports $supply_ports]}] $ports
    if {$kind eq "physical"} {
      set open 0
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
          }
        }
      }
      if {$open > 0} {
        fail "$open supply pins are on no net"
      }
    }
    puts "views: $kind netlist links $count instances and [llength $ports] ports"
  }

  liberty {
    # TIMING MODELS
    set corners $::env(VIEW_CORNERS)
    foreach corner $corners {
      set library ${design}_$corner
      set file $views/$library.lib
      unset -nocomplain take
      foreach line [messages_of [list read_liberty $file]] {
        fail "read_liberty $file: $line"
      }
      if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
        fail "$file holds no cell $design in library $library"
      }

      # Pins, and the clock-to-output of the lane data at the smallest load
      set stream [open $file]
      set text [read $stream]
      close $stream
      set pins {}
      set delays {}
      foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
          lappend pins $pin
        }
        regexp {timing_type : (\S+);} $line -> type
        if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
          set take 1
        } elseif {[info exists take] && [regexp {^\s*values\("([^,"]+)} $line -> value]} {
          unset take
          if {[string match lane*_d* $pin] && $type in {rising_edge falling_edge}} {
            lappend delays $value
          }
        }
      }
      compare_names "$library pins" [concat $signal_ports $supply_ports] $pins
      if {[llength $delays] == 0} {
        fail "$library has no clock-to-output arc on the lane data"
        continue
      }
      set delays [lsort -real $delays]
      dict set earliest $corner [lindex $delays 0]
      dict set latest $corner [lindex $delays end]
      if {[lindex $delays 0] < 0} {
        fail "$library has a negative clock-to-output on the lane data"
      }
      puts [format "views: %s lane data clock-to-output %.3f to %.3f ns over %d arcs" $library \
        [lindex $delays 0] [lindex $delays end] [llength $delays]]
    }

    # Each model comes from its own corner only if the delays fall from slow to fast
    foreach table {earliest latest} {
      if {![info exists $table] || [dict size [set $table]] != [llength $corners]} {
        continue
      }
      set values [dict values [set $table]]
      if {$values ne [lsort -real -decreasing $values] || [llength [lsort -unique $values]] != [llength $values]} {
        fail "$table lane data clock-to-output does not fall from [lindex $corners 0] to [lindex $corners end]: $values"
      }
    }
  }

  spef {
    # PARASITICS
    set view_corner $::env(VIEW_CORNER)
    read_netlist $views/$design.v [lindex [split $view_corner _] 0]
    set file $views/${design}_$view_corner.spef
    foreach line [messages_of [list read_spef $file]] {
      fail "read_spef: $line"
    }

    # A driver may go without parasitics only where no wire exists: it drives no load, or its net
    # joins a port to the bond pad and pad cell that lie under the port
    tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
    set block [ord::get_db_block]
    set dangling 0
    set at_pads 0
    set summaries 0
    set partial ""
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count partial]} {
        incr summaries
        if {$partial ne "" && $count > 0} {
          fail "$count drivers are partially annotated"
        }
        continue
      }

      # Drivers whose parasitics leave out some of their loads, each followed by those loads
      if {$partial ne ""} {
        fail "partially annotated: $name"
        continue
      }

      # The database keeps the escapes of brackets in instance names, not in port names
      set plain [string map {\\ {}} $name]
      set term [$block findBTerm $plain]
      set slash [string last / $plain]
      foreach inst_name [list [string range $plain 0 $slash-1] [string map {[ \\[ ] \\]} [string range $plain 0 $slash-1]]] {
        set inst [$block findInst $inst_name]
        if {$term eq "NULL" && $slash > 0 && $inst ne "NULL"} {
          set term [$inst findITerm [string range $plain $slash+1 end]]
        }
      }
      if {$term eq "NULL"} {
        fail "unannotated driver $name is not in the netlist"
        continue
      }
      set net [$term getNet]
      set loads 0
      set pads 1
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] in {INPUT INOUT}} {
            incr loads
          }
          set type [[[$iterm getInst] getMaster] getType]
          if {![string match PAD* $type] && $type ne "COVER"} {
            set pads 0
          }
        }
        incr loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
      }
      if {$loads == 0} {
        incr dangling
      } elseif {$pads && [llength [$net getBTerms]] == 1} {
        incr at_pads
      } else {
        fail "driver $name of net [$net getName] has no parasitics"
      }
    }
    if {$summaries != 2} {
      fail "report_parasitic_annotation printed $summaries summary lines, not 2"
    }
    puts "views: $file leaves $dangling drivers without load and $at_pads port nets at the pads unannotated"
  }

  sdc {
    # CONSTRAINTS
    set mode $::env(VIEW_MODE)
    read_netlist $views/$design.v slow
    set clock_tree_built 1
    if {[llength $::env(VIEW_SDC)] == 0} {
      fail "the sign-off configuration lists no constraints for $mode"
    }
    foreach file $::env(VIEW_SDC) {
      foreach line [messages_of [list read_sdc $views/sdc/$file]] {
        fail "read_sdc $file: $line"
      }
    }
    if {[llength [all_clocks]] == 0} {
      fail "$mode defines no clock"
    }
    puts "views: $mode constraints read with [llength [all_clocks]] clocks"
  }

  default {
    error "unknown view check $check"
  }
}

if {[llength $failures] > 0} {
  error "[llength $failures] failures in the $check view"
}
