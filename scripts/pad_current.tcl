read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output $::env(PAD_TABLE)
file delete $output

# PADS AND BOND PADS
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  } elseif {[string match bondpad_* [$master getName]]} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] == 0 || [llength $bond_pads] == 0} {
  puts "pad current: FAIL $::env(CHECK_ODB) has [llength $pads] pads and [llength $bond_pads] bond pads"
  exit 1
}

# SIDE AND ORDER
# As in the pinout: the die edge nearest the pad's centre, each side counted counter-clockwise
# from the corner where it starts
set die [$block getDieArea]
set side_pads [dict create]
foreach inst $pads {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list \
    [list west [expr {$x - [$die xMin]}]] \
    [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $y}]]]
  set side [lindex [lsort -integer -index 1 $edges] 0 0]
  set along [dict get {west yMax south xMin east yMin north xMax} $side]
  set along [expr {[dict get {west -1 south 1 east 1 north -1} $side] * [$box $along]}]
  dict lappend side_pads $side [list $along $inst]
}

# CORE SUPPLY PADS
# The sign-off feeds each core grid at the bond pads of its supply pads, so the table gives each
# bond pad's outline
set file [open $output w]
set count 0
foreach side {west south east north} {
  if {![dict exists $side_pads $side]} continue
  set order 0
  foreach entry [lsort -integer -index 0 [dict get $side_pads $side]] {
    incr order
    set inst [lindex $entry 1]
    set cell [[$inst getMaster] getName]
    if {$cell ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set box [$inst getBBox]
    set bonds {}
    foreach bond $bond_pads {
      set bond_box [$bond getBBox]
      if {[$bond_box xMin] <= [$box xMax] && [$bond_box xMax] >= [$box xMin] &&
          [$bond_box yMin] <= [$box yMax] && [$bond_box yMax] >= [$box yMin]} {
        lappend bonds $bond
      }
    }
    set net NULL
    if {[llength $bonds] == 1} {
      set pin [[lindex $bonds 0] findITerm pad]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set net [[$pin getNet] getName]
      }
    }
    if {$net eq "NULL"} {
      close $file
      file delete $output
      puts "pad current: FAIL [$inst getName] has [llength $bonds] bond pads, none on a net of its own"
      exit 1
    }
    set bond_box [[lindex $bonds 0] getBBox]
    set corners [lmap value [list [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]] {
      expr {double($value) / $dbu}
    }]
    puts $file "$net $side $order $cell [$inst getName] $corners"
    incr count
  }
}
close $file
puts "pad current: $count core supply pads with their bond pads in $output"
