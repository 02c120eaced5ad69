yosys -import

set top $::env(DESIGN)
set out $::env(FLOW_DIR)

# LIBRARIES
# Pads, macros and the instantiated clock gate stay black boxes
foreach lib [concat $::env(STDCELL_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIB_SLOW)] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Registers that the RTL marks keep are fanout copies: their flops must not merge back
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# A kept register of several bits becomes a flop for each bit, since width reduction otherwise
# drives its equal bits from one flop, as it did the six line stores' reset release registers
opt_dff a:keep
techmap t:\$*dff a:keep %i
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Register arrays become flops of one element each, and equal registers stay apart until they are
# mapped, so that every RTL register keeps a flop of its own name
memory_collect
memory_map
setattr -set separate 1 t:\$*dff* a:keep %d
setattr -set keep 1 a:separate

# Pads whose core side nothing reads yet (scan_en before scan insertion) stay
setattr -set keep 1 t:sg13g2_IOPad*

foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module
}

# COARSE SYNTHESIS
# The coarse steps of synth are written out so that wreduce leaves the kept registers whole. It cut
# the copied sign bit of the burst unit's sine and cosine registers, and the 8 by 7 products that
# followed could not be proved against the RTL's 8 by 8 ones: 14 compare points of r37's RTL
# equivalence rested on random cycles.
hierarchy -check -top $top
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce t:* t:\$*dff* a:keep %i %d
peepopt
opt_clean
alumacc
share
opt
memory -nomap
opt_clean
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# Flops take the name of the RTL register they drive
splitnets
yosys rename -wire t:*DFF*
opt -purge

# CLOCK GATES
# The pass gates every clock it finds, so the load enables of afe_clk and out_clk registers and of
# registers behind the RTL's own gates go back to multiplexers first. It ties each new gate's scan
# enable low, so every new gate's SCE is then moved onto test_mode, which holds the gate open in
# shift and capture.
proc selected {args} {
  set file $::env(FLOW_DIR)/synth_select.txt
  tee -q -o $file select -list {*}$args
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      lappend names [regsub {^[^/]*/} $line {}]
    }
  }
  close $handle
  file delete $file
  return $names
}
set core_clock [lindex [selected c:u_pad_core_clk %x:+\[p2c\] c:u_pad_core_clk %d] 0]
set test_mode [lindex [selected c:u_pad_test_mode %x:+\[p2c\] c:u_pad_test_mode %d] 0]
select -set core_enabled w:$core_clock %x:+\[C\] t:\$_DFFE_* %i
dffunmap -ce-only t:\$_DFFE_* @core_enabled %d
setattr -set rtl_gate 1 t:sg13g2_slgcp_1
set rtl_gates [llength [selected t:sg13g2_slgcp_1]]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_BANK)
set new_gates [selected t:sg13g2_slgcp_1 a:rtl_gate %d]
if {![llength $new_gates]} {
  error "clock gating converted no register"
}

# GATE TABLE
set file [open $out/synth_clock_gates.txt w]
puts $file "gate\tregisters\tfirst_register\tscan_enable"
set index 0
foreach gate $new_gates {
  set name clock_gate_$index
  yosys cd $::env(DESIGN)
  yosys rename $gate $name
  yosys cd ..
  yosys connect -port $name SCE \\$test_mode
  set registers [lsort [selected c:$name %x:+\[GCLK\] %x:+\[C\] t:\$_DFF* %i]]
  puts $file "$name\t[llength $registers]\t[regsub {\$_DFF.*$} [lindex $registers 0] {}]\t$test_mode"
  incr index
}
close $file
select -assert-count [expr {$rtl_gates + $index}] w:$test_mode %x:+\[SCE\] t:sg13g2_slgcp_1 %i
setattr -unset rtl_gate t:sg13g2_slgcp_1
puts "clock gates: $index added, $rtl_gates from the RTL, every scan enable on $test_mode"

# MAPPING
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(STDCELL_LIB_SLOW) {*}$dont_use
setattr -unset keep a:separate
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $::env(STDCELL_LIB_SLOW) {*}$dont_use -constr $constraints -D [expr {int($::env(ABC_PERIOD_NS) * 1000)}]

# The keep on RTL wires has held their flops apart and is dropped now. Otherwise a kept wire that
# nothing reads keeps its driver, such as the inverter behind a flop that resets to one.
setattr -unset keep w:*
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $::env(STDCELL_LIB_SLOW)
write_verilog -noexpr -nohex -nodec $out/1_synth.v
