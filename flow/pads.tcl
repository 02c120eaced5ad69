# PAD ORDER
# North and south run west to east, east and west run south to north.
proc bus_pads {prefix bits} {
  set names {}
  foreach bit $bits {
    lappend names u_pad_${prefix}$bit
  }
  return $names
}

set west_pads [concat \
  u_pad_vdd_west2 [bus_pads afe_ch2_d {0 1 2}] u_pad_iovss_west [bus_pads afe_ch2_d {3 4}] \
  [bus_pads afe_ch1_d {0 1}] u_pad_vss_west1 [bus_pads afe_ch1_d {2 3 4}] \
  [bus_pads afe_ch0_d {0 1}] u_pad_iovdd_west [bus_pads afe_ch0_d {2 3 4}] u_pad_afe_clk u_pad_vdd_west0]

set north_pads [concat \
  u_pad_vss_north0 [bus_pads afe_ch3_d {4 3 2}] u_pad_iovdd_north [bus_pads afe_ch3_d {1 0}] \
  [bus_pads afe_ch4_d {4 3}] u_pad_vdd_north1 [bus_pads afe_ch4_d {2 1 0}] \
  [bus_pads afe_ch5_d {4 3}] u_pad_iovss_north [bus_pads afe_ch5_d {2 1 0}] u_pad_vss_north2]

set east_pads [concat \
  u_pad_vdd_east2 [bus_pads lane1_d {0 1 2}] u_pad_iovss_east [bus_pads lane1_d {3 4 5 6 7}] \
  u_pad_lane1_clk u_pad_vss_east1 u_pad_out_clk u_pad_lane0_clk \
  [bus_pads lane0_d {0 1 2 3 4}] u_pad_iovdd_east [bus_pads lane0_d {5 6 7}] u_pad_vdd_east0]

# core_clk is the twelfth of 23 pads, below the centre channel
set south_pads [concat \
  u_pad_vss_south0 u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_iovdd_south \
  u_pad_irq u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_vdd_south1 u_pad_core_clk \
  u_pad_lane2_clk [bus_pads lane2_d {0 1 2}] u_pad_iovss_south [bus_pads lane2_d {3 4 5 6 7}] u_pad_vss_south2]

set pad_count [expr {[llength $west_pads] + [llength $north_pads] + [llength $east_pads] + [llength $south_pads]}]
set ring_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    incr ring_count
  }
}
if {$pad_count != 88 || $ring_count != 88} {
  error "pad order lists $pad_count pads and the netlist has $ring_count, both should be 88"
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PLACEMENT
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

place_pads -row IO_NORTH {*}$north_pads
place_pads -row IO_EAST {*}$east_pads
place_pads -row IO_SOUTH {*}$south_pads
place_pads -row IO_WEST {*}$west_pads
place_corners sg13g2_Corner

# Supply pads that abut another pad break the kit's rules, so every pair keeps a filler between
proc pad_gaps {pads} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $pads {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set minimum {}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] a ax0 ay0 ax1 ay1
    lassign [lindex $boxes $i] b bx0 by0 bx1 by1
    set gap [expr {max($bx0 - $ax1, $by0 - $ay1)}]
    if {[string match *vdd* $a$b] || [string match *vss* $a$b]} {
      if {$gap <= 0} {
        error "supply pad abuts its neighbour: $a $b"
      }
    }
  }
}
foreach pads [list $west_pads $north_pads $east_pads $south_pads] {
  pad_gaps $pads
}

place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# PORT TERMINALS
# place_bondpad puts each port on its bond pad's TopMetal2. The bond pad is a full plate on every
# metal from Metal2 to TopMetal2, joined by via arrays, so a signal port moves to the TopMetal1
# plate beneath, the highest layer that signals may use. Supply ports stay on TopMetal2.
set signal_top [[ord::get_db_tech] findLayer TopMetal1]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $signal_top {*}$box
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "signal port terminals on TopMetal1: $moved"
