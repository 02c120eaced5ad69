read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# USED SPARES
# With USED_SPARES, the spares that a metal-only change has used lose their exemption. The list has
# a line for each, its instance, master and pins as PIN=NET, and comment lines that start with #.
set listing [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""}]
set used [dict create]
if {$listing} {
  if {[catch {open $::env(USED_SPARES)} file]} {
    puts "loads: FAIL cannot read the used spares list $::env(USED_SPARES)"
    exit 1
  }
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[llength $fields] < 2 || [llength [lsearch -all -not -regexp [lrange $fields 2 end] {^[^=]+=[^=]+$}]]} {
      puts "loads: FAIL cannot read line $number of $::env(USED_SPARES): [string trim $line]"
      exit 1
    }
    dict set used [lindex $fields 0] [lindex $fields 1]
  }
  close $file
  set missing {}
  foreach name [dict keys $used] {
    if {[$block findInst $name] eq "NULL"} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "loads: FAIL listed spares not in $::env(CHECK_ODB): [join $missing {, }]"
    exit 1
  }
}

# CELLS THAT DRIVE NOTHING
# Every output of a logic cell reaches a load or a port. Two kinds stand apart by name: the tree
# builder's dummy loads (clkload*), which balance its leaves and drive nothing by design, and the
# spare cells (spare_*), whose outputs stay open for a later metal-only change.
set dummies 0
set spares 0
set used_driving 0
set unloaded {}
set checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]] ||
      [string match sg13g2_decap* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} {
    continue
  }
  set outputs 0
  set driving 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      incr driving
    }
  }
  if {$outputs == 0} {
    continue
  }
  incr checked
  if {$driving > 0} {
    if {[dict exists $used [$inst getName]]} {
      incr used_driving
    }
    continue
  }
  if {[string match clkload* [$inst getName]]} {
    incr dummies
  } elseif {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
    incr spares
  } else {
    lappend unloaded "[$inst getName] ([$master getName])"
  }
}
if {$checked == 0} {
  puts "loads: FAIL no logic cell in $::env(CHECK_ODB)"
  exit 1
}
puts "loads: $checked logic cells, $dummies clock tree dummy loads and $spares spare cells drive nothing by design"
if {$listing} {
  puts "loads: $used_driving of [dict size $used] used spares in $::env(USED_SPARES) drive a load"
}
if {[llength $unloaded]} {
  foreach line [lrange $unloaded 0 19] {
    puts "loads: drives nothing: $line"
  }
  puts "loads: FAIL [llength $unloaded] other cells drive nothing"
  exit 1
}
puts "loads: every other logic cell drives a load or a port"
