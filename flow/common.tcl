set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Placement times the slow corner alone; a stage that sets stage_corners first times several
if {![info exists ::stage_corners]} {
  set ::stage_corners slow
}
if {[llength $::stage_corners] > 1} {
  define_corners {*}$::stage_corners
}
foreach corner $::stage_corners {
  set suffix [string toupper $corner]
  foreach lib [list $::env(STDCELL_LIB_$suffix) $::env(IO_LIB_$suffix) $::env(SRAM_LIB_$suffix)] {
    if {[llength $::stage_corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

proc load_checkpoint {name} {
  read_db $::flow_dir/$name.odb
  read_constraints
}

proc read_constraints {} {
  # Pads and the kit's test and gating cells never serve as buffers or repair cells
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

  read_sdc $::env(SDC_FILE)

  # Repair keeps slews far below the kit's limits. Under estimated wires, chains of buf_1 at up to
  # 1.2 ns of slew met timing, and the routed wires then cost those paths up to 2.7 ns.
  set_max_transition $::env(FLOW_MAX_SLEW_NS) [current_design]

  # The flow leaves scan_en free so that shift paths get hold repair. Its paths go to the scan
  # multiplexers of every flop and are bounded like the other asynchronous inputs.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock core_clk [get_ports scan_en]
  set_max_delay 9.0 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_checkpoint {name} {
  write_db $::flow_dir/$name.odb
  write_sdc -no_timestamp $::flow_dir/$name.sdc
  write_def $::flow_dir/$name.def
}

