read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CELLS THAT DRIVE NOTHING
# Every output of a logic cell reaches a load or a port. Two kinds stand apart by name: the tree
# builder's dummy loads (clkload*), which balance its leaves and drive nothing by design, and the
# spare cells (spare_*), whose outputs stay open for a later metal-only change.
set dummies 0
set spares 0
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
    continue
  }
  if {[string match clkload* [$inst getName]]} {
    incr dummies
  } elseif {[string match spare_* [$inst getName]]} {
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
if {[llength $unloaded]} {
  foreach line [lrange $unloaded 0 19] {
    puts "loads: drives nothing: $line"
  }
  puts "loads: FAIL [llength $unloaded] other cells drive nothing"
  exit 1
}
puts "loads: every other logic cell drives a load or a port"
