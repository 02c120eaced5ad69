source flow/common.tcl

# NETLIST
foreach lef [list $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN)
read_constraints

# ABC's buffers go; repair puts back those that timing needs
remove_buffers

# AREA
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $::env(SRAM)} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 12} {
  error "expected 12 line store macros of $::env(SRAM), found [llength $macros]"
}
set logic_cells [llength [get_cells -filter "ref_name!~sg13g2_buf_* && ref_name!~sg13g2_tie* && ref_name=~sg13g2_*" *]]
set logic_cells [expr {$logic_cells - [llength [get_cells -quiet -filter "ref_name=~sg13g2_IOPad*" *]]}]
puts [format "logic cells %d, cell area %.0f um2, macros %.0f um2" $logic_cells $cell_area $macro_area]

# CORE AND DIE
# Four macro columns with their channels set the width; utilization sets the height.
set site_width 0.48
set row_height 3.78
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set side $::env(MACRO_SIDE_MARGIN)
set pair_gap $::env(MACRO_PAIR_GAP)
set centre $::env(MACRO_CENTRE_CHANNEL)
set core_width [expr {2 * $side + 4 * $macro_width + 2 * $pair_gap + $centre}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set planned_area [expr {($macro_area + $cell_area * $::env(CELL_GROWTH)) / $::env(CORE_UTILIZATION)}]
set core_height [expr {ceil($planned_area / $core_width / $row_height) * $row_height}]

# A revision on the same die keeps its release's rows, so the die, the pads and the macros stay put
if {$::env(CORE_ROWS) ne ""} {
  set kept_height [expr {$::env(CORE_ROWS) * $row_height}]
  if {$kept_height < $core_height} {
    error "the cells need $core_height um of core height, more than the $::env(CORE_ROWS) rows kept"
  }
  puts [format "core height %.2f um from the %d rows kept, %.2f um planned" $kept_height $::env(CORE_ROWS) $core_height]
  set core_height $kept_height
}

# The pads of the longest side bound the die from below
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set ring_depth [expr {$io_offset + $::env(IO_LENGTH) + $::env(CORE_TO_PAD)}]
set pads_per_side {west 21 north 20 east 24 south 23}
set pad_span [expr {2 * ($io_offset + $::env(IO_LENGTH))}]
set min_die_height [expr {[dict get $pads_per_side east] * 80 + $pad_span + 80}]
set min_die_width [expr {[dict get $pads_per_side south] * 80 + $pad_span + 80}]
set min_core_height [expr {ceil(($min_die_height - 2 * $ring_depth) / $row_height) * $row_height}]
if {$core_height < $min_core_height} {
  puts "core height raised from $core_height to $min_core_height by the east pads"
  set core_height $min_core_height
}

set core_x [expr {ceil($ring_depth / $site_width) * $site_width}]
set core_y [expr {ceil($ring_depth / $row_height) * $row_height}]
set die_width [expr {ceil(2 * $core_x + $core_width)}]
set die_height [expr {ceil(2 * $core_y + $core_height)}]
set die_width [expr {max($die_width, $min_die_width)}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x $core_y]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top] -site CoreSite

# TRACKS
# Cell pins sit on a 0.48 by 0.42 grid; Metal1 to Metal5 tracks follow it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
source flow/pads.tcl

# LINE STORE MACROS
# Rows of four: channels 0 and 1 north, 2 and 3 across the middle, 4 and 5 south.
# Pins lie on the macro's lower edge in R0, so MX turns them north.
set column_x [list [expr {$core_x + $side}]]
lappend column_x [expr {[lindex $column_x 0] + $macro_width + $pair_gap}]
lappend column_x [expr {[lindex $column_x 1] + $macro_width + $centre}]
lappend column_x [expr {[lindex $column_x 2] + $macro_width + $pair_gap}]
set row_y [list [expr {$core_top - $macro_height}] \
  [expr {$core_y + round(($core_height - $macro_height) / 2 / $row_height) * $row_height}] \
  $core_y]
set row_orient {{R0 R0} {MX R0} {MX MX}}

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_channel\\?\[(\d)\\?\]\.u_line_store\.u_memory(\d)\.} $name -> channel index]} {
    error "macro $name is not in a line store"
  }
  set row [expr {$channel / 2}]
  set column [expr {2 * ($channel % 2) + $index}]
  set x [expr {round([lindex $column_x $column] / $site_width) * $site_width}]
  set y [lindex $row_y $row]
  $inst setOrient [lindex $row_orient $row [expr {$channel % 2}]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-50s channel %d row %d column %d at (%.2f, %.2f) %s" \
    $name $channel $row $column $x $y [$inst getOrient]]
}

# KEEP-OUTS
# Rows stop a halo short of each macro, and the gap inside each pair carries no cells
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach y $row_y {
  foreach pair {0 2} {
    set x0 [expr {round(([lindex $column_x $pair] + $macro_width) / $site_width) * $site_width}]
    set x1 [expr {round([lindex $column_x [expr {$pair + 1}]] / $site_width) * $site_width}]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
      [expr {round(($y - $halo) * $dbu)}] [expr {round($x1 * $dbu)}] \
      [expr {round(($y + $macro_height + $halo) * $dbu)}]]
  }
}

# The centre channel beside the middle row carries no cells either. In run r14 its 2,934 cells took
# the channel's vertical tracks for their own nets, 363 of the 377 nets that crossed the row's
# centre line there, and global routing led clock nets that had to cross the row round its ends.
set x0 [expr {round(([lindex $column_x 1] + $macro_width) / $site_width) * $site_width}]
set x1 [expr {round([lindex $column_x 2] / $site_width) * $site_width}]
set y [lindex $row_y 1]
odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round(($y - $halo) * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round(($y + $macro_height + $halo) * $dbu)}]

# The channel's two mouths hold the clock spine, the half roots and the macro clock roots, and in
# release 1.4's layouts about 2,700 cells in 400 by 160 um round them (37,400 um2 of cells in each
# 350 by 156 um window, 68%). Global routing led the clock nets that start there hundreds of um
# round (core_clk_macro 561 to 1,495 um in r27 to r33; the spine and the north half's root 413 and
# 443 um in r34, once the macro roots stood 120 um away). A partial blockage of 50% over each mouth,
# 75 um wider than the channel on each side and 156 um deep, thins the cells there: global placement
# of r34's netlist then put 19,400 um2 in each window where it had put 37,000.
set mouth_margin 75.0
set mouth_depth 156.0
foreach {bottom top} [list [expr {$y - $halo - $mouth_depth}] [expr {$y - $halo}] \
    [expr {$y + $macro_height + $halo}] [expr {$y + $macro_height + $halo + $mouth_depth}]] {
  set mouth [odb::dbBlockage_create $block [expr {round(($x0 - $mouth_margin) * $dbu)}] \
    [expr {round($bottom * $dbu)}] [expr {round(($x1 + $mouth_margin) * $dbu)}] [expr {round($top * $dbu)}]]
  $mouth setMaxDensity 50.0
}

# The row pieces inside the pair gaps carry no cells, and their rails could miss every strap
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < round(2 * $pair_gap * $dbu / 3)} {
    odb::dbRow_destroy $row
  }
}

# SCAN FLOPS
# Replaced before the power grid: scan_replace fails on this kit once the grid exists
source flow/scan_replace.tcl

# CLOCK ROOT BUFFER
# One buf_16 just inside the core above the core_clk pad relieves the pad's p2c pin
set pad [$block findInst u_pad_core_clk]
set pad_pin [$pad findITerm p2c]
set trunk [$pad_pin getNet]
set pad_box [$pad_pin getBBox]
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set root [odb::dbInst_create $block $root_master u_clock_root]
set root_net [odb::dbNet_create $block core_clk_root]
foreach load [$trunk getITerms] {
  if {[$load getInst] ne $pad} {
    $load disconnect
    $load connect $root_net
  }
}
[$root findITerm A] connect $trunk
[$root findITerm X] connect $root_net
# The buffer's input stands straight above the pad pin, so the TopMetal1 trunk runs straight
# and fits between two supply straps
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set input_box [[$root_master findMTerm A] getBBox]
set input_x [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
set root_x [expr {round(($pad_x - $input_x) / double($dbu) / $site_width) * $site_width}]
set root_y [expr {$core_y + 2 * $row_height}]
$root setOrient R0
$root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$root setPlacementStatus FIRM
set_dont_touch [get_cells u_clock_root]
set trunk_length [expr {abs($root_y - [$pad_box yMax] / double($dbu)) + abs($root_x - $pad_x / double($dbu))}]
puts [format "core_clk trunk %.1f um from pad pin to u_clock_root" $trunk_length]
if {$trunk_length > $::env(CLOCK_TRUNK_MAX)} {
  error "core_clk trunk of $trunk_length um exceeds $::env(CLOCK_TRUNK_MAX) um"
}

save_checkpoint 2_1_floorplan
