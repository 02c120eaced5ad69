source flow/common.tcl
load_checkpoint 2_floorplan

source flow/spares.tcl

# GLOBAL PLACEMENT
# Timing-driven placement stays off: with scan flops it fails on this kit
set options {}
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -skip_io -density $::env(PLACE_DENSITY) {*}$options

# MODULE SIDES
# The registers of each module that PLACE_NORTH names go north of the middle macro row, and the
# placer places the rest again round them. In r17 and in the first layout of release 1.2 the
# placer split the resampler's pipeline across the middle row, and its adder chains crossed the
# row two to four times, about 0.35 ns of buffered wire each: the worst path of both layouts.
# With its registers on one side, the resampler meets the units south of the row at its own
# registers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend row_tops [[$inst getBBox] yMax]
  }
}
set row_tops [lsort -unique -integer $row_tops]
if {[llength $row_tops] != 3} {
  error "expected three macro rows, found [llength $row_tops]"
}
set north_edge [expr {[lindex $row_tops 1] + round(($::env(MACRO_HALO) + 4.0) * $dbu)}]
set moved {}
foreach inst [$block getInsts] {
  foreach prefix $::env(PLACE_NORTH) {
    if {[string match "$prefix.*" [$inst getName]] && ![$inst isFixed]} {
      lassign [$inst getLocation] x y
      if {$y < $north_edge} {
        $inst setLocation $x $north_edge
        $inst setPlacementStatus FIRM
        lappend moved $inst
      }
    }
  }
}
puts "module sides: [llength $moved] registers moved north of the middle macro row"

# PAD REGISTERS
# The SPI read timing bounds the wire from the spi_sclk pad to its first synchronizer stage and from
# the spi_miso register to its pad (constraints/func.sdc). Left to the placer, both registers sat
# 300 to 600 um from their pads behind two buf_16 wire buffers each. The south macro row covers
# those pads, so each register goes to the nearest free point beside the row's west end, in the
# second and fourth rows above the core edge.
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set west_end [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
    set west_end [expr {min($west_end, [$box xMin] - $halo)}]
  }
}
foreach {port pin row} {spi_sclk p2c 2 spi_miso c2p 4} {
  set pad [$block findInst u_pad_$port]
  set net [[$pad findITerm $pin] getNet]
  set register ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} {
    error "no register on the core pin of u_pad_$port"
  }
  set width [[$register getMaster] getWidth]
  $register setLocation [expr {$west_end - $width - round(2.0 * $dbu)}] [expr {[$core yMin] + round($row * 3.78 * $dbu)}]
  $register setPlacementStatus FIRM
  lappend moved $register
  puts "pad registers: [$register getName] beside u_pad_$port"
}
if {[llength $moved]} {
  global_placement -skip_io -density $::env(PLACE_DENSITY) {*}$options
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
}

# PARTIAL BLOCKAGES
# The channel mouths' partial blockages have done their work in global placement. The detailed
# placer takes any blockage as full: over the mouths it moved cells up to 495 um and found 90 spare
# cells off its rows. Soft, they stay in the database for the floorplan check and bind no later step.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    $blockage setSoft
  }
}

# SCAN STITCHING
source flow/scan_stitch.tcl
puts [exec cat $flow_dir/scan_chains.txt]

save_checkpoint 3_1_global_place
