# SCAN CHAINS
# Eight chains by location, one clock each: six on core_clk, one on afe_clk, one on out_clk.
# Negative-edge flops lead their chain, and each synchronizer's first stage is followed by its
# own second stage, so no chain ends on a first stage and no first stage feeds anything else.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_pads {u_pad_core_clk core u_pad_afe_clk afe u_pad_out_clk out}
set chain_plan {
  core u_pad_afe_ch0_d0 u_pad_lane0_d0
  core u_pad_afe_ch0_d1 u_pad_lane0_d1
  core u_pad_afe_ch0_d2 u_pad_lane0_d2
  core u_pad_afe_ch0_d3 u_pad_lane0_d3
  core u_pad_afe_ch0_d4 u_pad_lane0_d4
  core u_pad_afe_ch1_d0 u_pad_lane0_d5
  afe u_pad_afe_ch1_d1 u_pad_lane0_d6
  out u_pad_afe_ch1_d2 u_pad_lane0_d7
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock pad and polarity at a flop's clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* {
        return [list [$inst getName] $inverted]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        error "clock of [[$iterm getInst] getName] passes $master"
      }
    }
  }
}

proc pad_net {name pin} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_$pin]
    $iterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_Q]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY DOMAIN
# Spare flops stay out of the chains
set domain_flops [dict create core {} afe {} out {}]
set negative [dict create]
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] pad inverted
  if {![dict exists $clock_pads $pad]} {
    error "[$inst getName] is clocked from $pad"
  }
  dict lappend domain_flops [dict get $clock_pads $pad] $inst
  dict set negative $inst $inverted
  if {[regexp {\.meta(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    dict set first_stage $inst 1
  }
}

puts "scan flops: [join [lmap d {core afe out} {format "%s %d" $d [llength [dict get $domain_flops $d]]}] {, }], synchronizer first stages [dict size $first_stage]"

# Each first stage takes its second stage along
set second_stage [dict create]
dict for {inst unused} $first_stage {
  set follower ""
  foreach load [[output_net $inst] getITerms] {
    if {[[$load getMTerm] getName] eq "D"} {
      set follower [$load getInst]
    }
  }
  if {$follower eq "" || [dict exists $first_stage $follower]} {
    error "synchronizer stage [$inst getName] has no second stage"
  }
  dict set second_stage $inst $follower
}

# Serpentine order through bands of the core, alternating direction
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Groups of flops that must stay together: a first stage and its second stage
proc chain_groups {ordered} {
  upvar 1 second_stage second_stage
  set followers [dict create]
  dict for {first second} $second_stage {
    dict set followers $second 1
  }
  set groups {}
  foreach inst $ordered {
    if {[dict exists $followers $inst]} {
      continue
    }
    if {[dict exists $second_stage $inst]} {
      lappend groups [list $inst [dict get $second_stage $inst]]
    } else {
      lappend groups [list $inst]
    }
  }
  return $groups
}

set band [expr {round(3 * 3.78 * $dbu)}]
set chains {}
foreach domain {core afe out} {
  set count [llength [lsearch -all -exact [lmap {d s o} $chain_plan {set d}] $domain]]
  set groups [chain_groups [serpentine [dict get $domain_flops $domain] $band]]
  set total [llength [dict get $domain_flops $domain]]
  set target [expr {double($total) / $count}]
  set current {}
  set filled 0
  foreach group $groups {
    lappend current {*}$group
    if {$filled < $count - 1 && [llength $current] >= $target} {
      lappend chains [list $domain $current]
      set current {}
      incr filled
    }
  }
  lappend chains [list $domain $current]
}

# STITCHING
set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach {domain scan_in scan_out} $chain_plan {
  lassign [lindex $chains $index] chain_domain flops
  if {$chain_domain ne $domain} {
    error "chain $index holds $chain_domain flops, planned for $domain"
  }

  # Negative-edge flops first, keeping each synchronizer pair together
  set falling {}
  set rising {}
  foreach group [chain_groups $flops] {
    if {[dict get $negative [lindex $group 0]]} {
      lappend falling {*}$group
    } else {
      lappend rising {*}$group
    }
  }
  set flops [concat $falling $rising]

  set previous [pad_net $scan_in p2c]
  foreach inst $flops {
    foreach pin {SCD SCE} {
      [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net $inst]
  }
  set last [lindex $flops end]
  if {[dict exists $first_stage $last]} {
    error "chain $index ends on synchronizer stage [$last getName]"
  }

  # Test-mode multiplexer ahead of the scan output pad
  set pad [$block findInst $scan_out]
  set pad_input [$pad findITerm c2p]
  set functional [$pad_input getNet]
  set mux [odb::dbInst_create $block $mux_master u_scan_out_mux_$index]
  set mux_net [odb::dbNet_create $block scan_out_$index]
  $pad_input disconnect
  $pad_input connect $mux_net
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $mux_net
  set core [$block getCoreArea]
  set pin_box [$pad_input getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$mux_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$mux_master getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED

  puts $report [format "chain %d %-4s %4d flops, %3d falling, in %s, out %s, first %s, last %s" \
    $index $domain [llength $flops] [llength $falling] $scan_in $scan_out \
    [[lindex $flops 0] getName] [$last getName]]
  incr index
}
close $report
global_connect
