yosys -import

set top $::env(DESIGN)
set out $::env(ENABLES_DIR)

# LIBRARIES
foreach lib [concat $::env(STDCELL_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIB_SLOW)] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
# The steps of flow/synth.tcl up to its coarse synthesis, so that each register bit keeps the
# name that its flop carries in the final netlist
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i
opt_dff a:keep
techmap t:\$*dff a:keep %i
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i
memory_collect
memory_map
setattr -set separate 1 t:\$*dff* a:keep %d
setattr -set keep 1 a:separate
setattr -set keep 1 t:sg13g2_IOPad*

# COARSE SYNTHESIS
# Register bits with a load enable are $dffe, $adffe, $sdffe or $sdffce cells from here on
synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean
write_json $out/coarse.json
