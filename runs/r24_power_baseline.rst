Run r24: power baseline of release 1.3
======================================

Release 1.3 was signed off in r24 (``make release-1.3`` at 7348ee6) at 122.0 mW on the workload.
Before release 1.4 changes the clock tree, the synthesis or the sizing, we broke that figure down on
r24's own build and sign-off: power by kind and by group, the units that take the most, the
registers by kind, the load enable banks with their duty on the workload, and the clock tree per
half and per gated tree. From these we estimated the saving of each of release 1.4's levers. Every
figure below is r24's, from the build that the flow at 7348ee6 made; nothing was rebuilt.

How the figures were made
-------------------------

The tables are written by ``scripts/power_baseline.py`` and copied here unchanged. It ran on 4
threads in 113 s from an empty work folder, and gave the same tables again from that folder::

  python3 scripts/power_baseline.py --run r24 --target-mw 114.6 \
    --build R24/ahlen_vdec_1_3 --base R24/ahlen_vdec --signoff R24/signoff_1_3/full \
    --source R24/release_1_3/source --work WORK --out EXCERPT

where ``R24`` is r24's build folder. It reads:

* the sign-off's power figures and its power per instance at typical (1.20 V, 25 C), mode func,
  with the activity of its own simulation of the final netlist on the workload;
* the revision's final database in OpenROAD (``scripts/power_baseline.tcl``) with the slow Liberty
  and the sign-off's slow SPEF: every cell and net, the clock arrival at slow of every register,
  clock gate and macro clock pin (midway between early and late, as the sign-off's clock latency),
  and the worst setup slack through every logic cell;
* release 1.2's routed database before the ECO (``5_route.odb`` of r24's base build), for the tree
  as the clock balance found it. The revision changed metal only, so its tree is that one plus the
  ECO;
* release 1.3's RTL through the steps of ``flow/synth.tcl`` up to its coarse synthesis
  (``scripts/power_baseline_enables.tcl``), where each register bit with a load enable is a
  ``$dffe`` or ``$adffe`` cell whose enable input names its enable.

The kind of a register is read from the final netlist. It is behind a clock gate when its clock pin
traces up through an ``sg13g2_slgcp_1``. It has a load enable when synthesis mapped its flop from an
enable flop (``$_DFFE_`` in the flop's name), which holds its value through a feedback multiplexer.
It is a context ring register when it belongs to the six-entry rings of the front end
(``ring_head`` to ``ring_6``), the resampler (the same), the comb (``history[0]`` to
``history[5]``), and the chroma demodulator's burst and mixer (``context_ring``) and filter
(``line_ring``). Every other register is loaded every cycle. Levels count the cells between a
half's spine buffer (``u_clock_spine_north`` or ``u_clock_spine_south``) and the register's clock
pin, the leaf buffer, gates and balance buffers included.

A bank is the registers of one clock whose enables are driven by equal logic. Nets alone do not
do: memory mapping leaves each bit of a register array's write enable on a net of its own, which
would split the input FIFO's word store into 480 banks of one. The enable duty is the share of the
clock's rising edges at which the enable is active. We simulated it: the coarse netlist, with one
enable net of each bank brought out to a port and mapped to generic gates, ran the bench's workload
case in Verilator with the kit's SRAM model, and a counter bound into the top counted the edges. The
bench and the workload case are unchanged since 7348ee6, and the bench passed on that netlist (build
59 s, run 4 s). Three comparisons tie the script's figures to the sign-off's:

* The 3,311 clock cells traced from the clock pads take 21.37 mW of the sign-off's 21.57 mW clock
  group.
* The clock arrivals at slow agree with the sign-off's within 0.05 ps on every register.
* The simulation counted 101,288 core_clk, 33,763 afe_clk and 33,763 out_clk cycles. On the 195
  registers whose feedback multiplexer is a kit multiplexer in the final netlist, the sign-off's
  activity on its select gives the enable duty within 0.00002 of the simulated one.

Power by group and by unit
--------------------------

.. list-table:: Power on the workload, typical corner, mode func (r24)
   :header-rows: 1

   * - Group
     - mW
     - %
   * - Total
     - 122.02
     - 100.0
   * - Internal
     - 77.76
     - 63.7
   * - Switching
     - 44.23
     - 36.3
   * - Leakage
     - 0.021
     - 0.0
   * - Clock
     - 21.57
     - 17.7
   * - Sequential
     - 49.26
     - 40.4
   * - Combinational
     - 12.03
     - 9.9
   * - Macro (SRAM, estimate)
     - 9.40
     - 7.7
   * - Pad
     - 29.76
     - 24.4
   * - Core (total less pads)
     - 92.26
     - 75.6


The pads' 29.76 mW are set by the board's loads and the SRAMs' 9.40 mW by the kit's typical model,
so both are out of reach and the SRAM figure is an estimate. Leakage is 0.02 mW at 25 C. The
core's 92.26 mW hold 82.86 mW of standard cells.

Synthesis names its logic cells without hierarchy and the flow names its repair buffers by kind,
so each such cell is counted in the unit that takes most of its output's loads. The clock network
(tree buffers, clock gates, balance buffers and the tree builder's dummy loads) is kept apart.

.. list-table:: The ten units that take the most, and the power outside the units (r24, typical, workload)
   :header-rows: 1

   * - #
     - Unit
     - Module
     - Registers
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Of which registers (mW)
     - Of which SRAMs (mW)
   * - 1
     - ``u_core.u_resampler``
     - resampler
     - 1402
     - 9241
     - 9.04
     - 1.97
     - 11.01
     - 8.91
     - 0.00
   * - 2
     - ``u_core.u_chroma_demod.u_filter``
     - chroma_demod_filter
     - 1269
     - 3370
     - 8.15
     - 0.87
     - 9.02
     - 8.36
     - 0.00
   * - 3
     - ``u_core.u_chroma_demod.u_burst``
     - chroma_demod_burst
     - 1600
     - 8114
     - 6.67
     - 1.80
     - 8.48
     - 6.30
     - 0.00
   * - 4
     - ``u_core.u_comb``
     - comb
     - 746
     - 5276
     - 5.19
     - 1.64
     - 6.82
     - 4.90
     - 0.00
   * - 5
     - ``u_core.u_frontend``
     - frontend
     - 894
     - 4499
     - 5.43
     - 0.96
     - 6.39
     - 5.37
     - 0.00
   * - 6
     - ``u_core.u_chroma_demod.u_mixer``
     - chroma_demod_mixer
     - 531
     - 3325
     - 3.37
     - 1.01
     - 4.38
     - 3.16
     - 0.00
   * - 7
     - ``u_core.g_channel[0].u_line_store``
     - line_store
     - 347
     - 2153
     - 2.43
     - 0.30
     - 2.73
     - 0.78
     - 1.60
   * - 8
     - ``u_core.g_channel[2].u_line_store``
     - line_store
     - 347
     - 2144
     - 2.37
     - 0.34
     - 2.71
     - 0.79
     - 1.56
   * - 9
     - ``u_core.g_channel[3].u_line_store``
     - line_store
     - 347
     - 2155
     - 2.36
     - 0.32
     - 2.69
     - 0.77
     - 1.56
   * - 10
     - ``u_core.g_channel[1].u_line_store``
     - line_store
     - 347
     - 2143
     - 2.39
     - 0.28
     - 2.68
     - 0.77
     - 1.57
   * - \-
     - 26 other units
     - \-
     - 3136
     - 18613
     - 11.76
     - 1.18
     - 12.95
     - 8.30
     - 3.11
   * - \-
     - clock network
     - \-
     - \-
     - 3311
     - 10.55
     - 10.82
     - 21.37
     - \-
     - \-
   * - \-
     - pads
     - \-
     - \-
     - 668
     - 7.19
     - 22.72
     - 29.92
     - \-
     - \-
   * - \-
     - spare cells
     - \-
     - \-
     - 1520
     - 0.85
     - 0.00
     - 0.85
     - \-
     - \-
   * - \-
     - physical cells
     - \-
     - \-
     - 147731
     - 0.00
     - 0.00
     - 0.00
     - \-
     - \-


* The six units with context rings take 46.1 mW, 37.0 mW of it in their registers.
* The clock network takes 21.37 mW. The other 0.20 mW of the sign-off's clock group was not
  located.
* The registers take 48.41 mW and the 187 unused spare flops 0.85 mW, together the sign-off's
  sequential group to the microwatt. The spare flops hang on the core_clk tree and their clock pins
  toggle every cycle.

Registers by kind
-----------------

.. list-table:: Registers by unit, clock and kind (r24; a unit of several instances counts them all)
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Behind a clock gate
     - Load enable
     - Context ring
     - Other, loaded every cycle
     - All
   * - ``u_core``
     - 1
     - afe_clk
     - 0
     - 0
     - 0
     - 2
     - 2
   * - ``u_core``
     - 1
     - core_clk
     - 0
     - 0
     - 0
     - 47
     - 47
   * - ``u_core``
     - 1
     - out_clk
     - 0
     - 0
     - 0
     - 6
     - 6
   * - ``u_core.g_channel[*].u_line_store``
     - 6
     - core_clk
     - 1608
     - 282
     - 0
     - 192
     - 2082
   * - ``u_core.g_out_fifo[*].u_out_fifo``
     - 6
     - core_clk
     - 0
     - 432
     - 0
     - 120
     - 552
   * - ``u_core.g_out_fifo[*].u_out_fifo``
     - 6
     - out_clk
     - 0
     - 54
     - 0
     - 102
     - 156
   * - ``u_core.g_out_lane[*].u_out_lane``
     - 3
     - out_clk
     - 0
     - 0
     - 0
     - 24
     - 24
   * - ``u_core.g_out_lane[*].u_out_lane.u_even``
     - 3
     - out_clk
     - 0
     - 54
     - 0
     - 36
     - 90
   * - ``u_core.g_out_lane[*].u_out_lane.u_odd``
     - 3
     - out_clk
     - 0
     - 54
     - 0
     - 36
     - 90
   * - ``u_core.u_afe_capture``
     - 1
     - afe_clk
     - 0
     - 0
     - 0
     - 60
     - 60
   * - ``u_core.u_afe_fifo``
     - 1
     - afe_clk
     - 0
     - 488
     - 0
     - 6
     - 494
   * - ``u_core.u_afe_fifo``
     - 1
     - core_clk
     - 0
     - 120
     - 0
     - 18
     - 138
   * - ``u_core.u_bt656_pack``
     - 1
     - core_clk
     - 0
     - 0
     - 0
     - 26
     - 26
   * - ``u_core.u_chroma_demod.u_angle``
     - 1
     - core_clk
     - 258
     - 193
     - 0
     - 0
     - 451
   * - ``u_core.u_chroma_demod.u_burst``
     - 1
     - core_clk
     - 822
     - 12
     - 456
     - 310
     - 1600
   * - ``u_core.u_chroma_demod.u_filter``
     - 1
     - core_clk
     - 0
     - 0
     - 942
     - 327
     - 1269
   * - ``u_core.u_chroma_demod.u_mixer``
     - 1
     - core_clk
     - 0
     - 6
     - 276
     - 249
     - 531
   * - ``u_core.u_comb``
     - 1
     - core_clk
     - 0
     - 0
     - 360
     - 386
     - 746
   * - ``u_core.u_frontend``
     - 1
     - core_clk
     - 0
     - 123
     - 300
     - 471
     - 894
   * - ``u_core.u_mbist``
     - 1
     - core_clk
     - 0
     - 34
     - 0
     - 22
     - 56
   * - ``u_core.u_resampler``
     - 1
     - core_clk
     - 0
     - 12
     - 816
     - 574
     - 1402
   * - ``u_core.u_spi_regs``
     - 1
     - core_clk
     - 0
     - 52
     - 0
     - 48
     - 100
   * - ``u_core.u_spi_regs.u_monitor``
     - 1
     - core_clk
     - 0
     - 89
     - 0
     - 24
     - 113
   * - ``u_core.u_spi_regs.u_serial``
     - 1
     - core_clk
     - 0
     - 29
     - 0
     - 8
     - 37
   * - all units
     - \-
     - core_clk
     - 2688
     - 1384
     - 3150
     - 2822
     - 10044
   * - all units
     - \-
     - afe_clk
     - 0
     - 488
     - 0
     - 68
     - 556
   * - all units
     - \-
     - out_clk
     - 0
     - 162
     - 0
     - 204
     - 366
   * - unused spare flops
     - \-
     - core_clk
     - \-
     - \-
     - \-
     - 187
     - 187


* The rings hold 3,150 registers (front end 300, resampler 816, comb 360, burst 456, mixer 276,
  filter 942), against at least 3,042 in the review of the release 1.4 plan (P1). None has a load
  enable or a gate. The script stops if one has, or if a ring's count does not divide by six.
* Of core_clk's 10,044 registers, 1,384 have a load enable and 2,688 sit behind the 108 gate cells
  of the RTL's 16 clock gate instances. The other 2,822 are pipeline and control registers loaded
  every cycle.
* On afe_clk, 488 of 556 registers have a load enable, 480 of them in the input FIFO's word store.
  On out_clk, 162 of 366.
* The spare flop of ``spare_g052`` is ``u_core.u_spi_regs.irq_active_low`` and is counted there.
* Coarse synthesis saw an enable on 48 bits of ``u_comb.one_middle`` and ``one_oldest`` that it later
  mapped without one, and none on one bit of ``u_mbist.phase`` that it later mapped with one. The
  final netlist decides, so the 48 count as loaded every cycle, and the one bit forms a bank of its
  own with no duty.

Load enable banks
-----------------

.. list-table:: Load enable banks of core_clk (r24, duty simulated on the workload)
   :header-rows: 1

   * - Unit
     - Enable
     - Registers
     - Banks
     - Registers a bank
     - Registers
     - Enable duty
   * - ``u_core.u_frontend``
     - ``u_core.u_frontend.core_pop2``
     - ``hold_word0[*]``, ``hold_word1[*]``
     - 1
     - 120
     - 120
     - 0.1664
   * - ``u_core.u_afe_fifo``
     - reduce_bool at afe_fifo.sv:104
     - ``core_word0[*]``
     - 1
     - 60
     - 60
     - 0.9987
   * - ``u_core.u_afe_fifo``
     - reduce_bool at afe_fifo.sv:107
     - ``core_word1[*]``
     - 1
     - 60
     - 60
     - 0.9987
   * - ``u_core.u_chroma_demod.u_angle``
     - reduce_bool of load
     - ``iteration[*]``, ``x[*]``, ``y[*]`` and 1 more
     - 1
     - 52
     - 52
     - 0.0195
   * - ``u_core.u_spi_regs.u_monitor``
     - reduce_bool of u_core.st_rot_run, u_core.u_spi_regs.monitor_clear
     - ``run_count[*]``, ``span_count[*]``, ``started``
     - 1
     - 49
     - 49
     - 0.1664
   * - ``u_core.u_chroma_demod.u_angle``
     - eq at chroma_demod_angle.sv:362
     - ``offset[*]``, ``offset_toggled[*]``, ``step[*]``
     - 1
     - 42
     - 42
     - 0.0009
   * - ``u_core.u_spi_regs.u_monitor``
     - ``u_core.u_spi_regs.u_monitor.capture``
     - ``held_run[*]``, ``held_span[*]``
     - 1
     - 40
     - 40
     - 0.0000
   * - ``u_core.u_chroma_demod.u_angle``
     - eq at chroma_demod_angle.sv:144
     - ``job_locked``, ``job_measured_line``, ``job_offset_line[*]`` and 3 more
     - 1
     - 29
     - 29
     - 0.0009
   * - ``u_core.u_chroma_demod.u_angle``
     - eq at chroma_demod_angle.sv:353
     - ``candidate[*]``
     - 1
     - 18
     - 18
     - 0.0009
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of clear
     - ``synced``, ``tag_flags[*]``, ``tag_pointer[*]``
     - 6
     - 16
     - 96
     - 0.0013
   * - ``u_core.u_chroma_demod.u_angle``
     - eq at chroma_demod_angle.sv:344
     - ``measured``, ``theta[*]``
     - 1
     - 13
     - 13
     - 0.0009
   * - ``u_core.u_chroma_demod.u_angle``
     - logic_and at chroma_demod_angle.sv:186
     - ``strong_first``, ``theta_first[*]``
     - 1
     - 13
     - 13
     - 0.0009
   * - ``u_core.u_mbist``
     - ``u_core.u_mbist.phase[*]``
     - ``mb_addr[*]``, ``mb_pattern[*]``, ``second``
     - 1
     - 13
     - 13
     - 0.0000
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of clear, accept
     - ``write_pointer[*]``
     - 6
     - 11
     - 66
     - 0.1209 to 0.1434
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of clear, push_byte
     - ``read_pointer[*]``
     - 6
     - 11
     - 66
     - 0.2019 to 0.2067
   * - ``u_core.u_mbist``
     - reduce_and of phase[*]
     - ``count[*]``
     - 1
     - 10
     - 10
     - 0.0000
   * - ``u_core.g_out_fifo[*].u_out_fifo``
     - write enable of entries[*]
     - ``entries[*][*]``
     - 48
     - 9
     - 432
     - 0.0251 to 0.0257
   * - ``u_core.u_chroma_demod.u_angle``
     - eq at chroma_demod_angle.sv:357
     - ``switch_now``, ``turns[*]``
     - 1
     - 8
     - 8
     - 0.0009
   * - ``u_core.u_spi_regs``
     - logic_and at spi_regs.sv:156
     - ``irq_enable[*]``
     - 1
     - 8
     - 8
     - 0.0000
   * - ``u_core.u_spi_regs``
     - logic_or at spi_regs.sv:251
     - ``preload_low[*]``
     - 1
     - 8
     - 8
     - 0.0001
   * - ``u_core.u_spi_regs``
     - logic_or at spi_regs.sv:254
     - ``preload_low[*]``
     - 1
     - 8
     - 8
     - 0.0001
   * - ``u_core.u_spi_regs``
     - logic_or at spi_regs.sv:257
     - ``preload_high[*]``
     - 1
     - 8
     - 8
     - 0.0001
   * - ``u_core.u_spi_regs.u_serial``
     - reduce_and of internal nets
     - ``shift_out[*]``
     - 1
     - 8
     - 8
     - 0.0012
   * - ``u_core.u_spi_regs.u_serial``
     - reduce_and of header_done
     - ``address[*]``
     - 1
     - 7
     - 7
     - 0.0005
   * - ``u_core.u_spi_regs.u_serial``
     - reduce_and of internal nets
     - ``shift_in[*]``
     - 1
     - 7
     - 7
     - 0.0081
   * - ``u_core.u_chroma_demod.u_angle``
     - reduce_and of start
     - ``job[*]``
     - 1
     - 6
     - 6
     - 0.0009
   * - ``u_core.u_spi_regs``
     - logic_and at spi_regs.sv:113
     - ``afe_reset``, ``irq_active_low``, ``lane_reset[*]``
     - 1
     - 5
     - 5
     - 0.0000
   * - ``u_core.u_spi_regs.u_serial``
     - reduce_bool of cs_n
     - ``bit_count[*]``
     - 1
     - 5
     - 5
     - 0.9172
   * - ``u_core.u_chroma_demod.u_angle``
     - reduce_and of internal nets
     - ``state[*]``
     - 1
     - 4
     - 4
     - 0.0093
   * - ``u_core.u_mbist``
     - reduce_and of internal nets
     - ``wait_count[*]``
     - 1
     - 4
     - 4
     - 0.0000
   * - ``u_core.u_mbist``
     - reduce_and of phase[*], element_end
     - ``element[*]``
     - 1
     - 3
     - 3
     - 0.0000
   * - ``u_core.u_spi_regs``
     - reduce_bool of internal nets
     - ``hold_count[*]``
     - 1
     - 3
     - 3
     - 0.0000
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_and of internal nets
     - ``lines_held[*]``
     - 6
     - 2
     - 12
     - 0.0013
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of check_valid[*], fail_clear
     - ``mb_fail[*]``
     - 6
     - 2
     - 12
     - 0.0000
   * - ``u_core.u_frontend``
     - eq at frontend.sv:72
     - ``ran_once``, ``started``
     - 1
     - 2
     - 2
     - 0.1665
   * - ``u_core.u_mbist``
     - reduce_and of internal nets
     - ``bist_busy``, ``bist_done``
     - 1
     - 2
     - 2
     - 0.0000
   * - ``u_core.u_spi_regs``
     - ``u_core.u_spi_regs.write_channel_control[*]``
     - ``standard[*]``
     - 6
     - 2
     - 12
     - 0.0000
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of clear
     - ``older``
     - 6
     - 1
     - 6
     - 0.0014
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of clear, backlog_read
     - ``read_memory``
     - 6
     - 1
     - 6
     - 0.0514 to 0.0526
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of clear, backlog_write, word_done
     - ``word_pending``
     - 6
     - 1
     - 6
     - 0.1019 to 0.1042
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of clear, last_byte, load_read
     - ``read_held``
     - 6
     - 1
     - 6
     - 0.1016 to 0.1040
   * - ``u_core.g_channel[*].u_line_store``
     - reduce_bool of clear, release_tag
     - ``tag_pending``
     - 6
     - 1
     - 6
     - 0.0014
   * - ``u_core.u_chroma_demod.u_angle``
     - eq at chroma_demod_angle.sv:349
     - ``both``
     - 1
     - 1
     - 1
     - 0.0009
   * - ``u_core.u_chroma_demod.u_angle``
     - reduce_and of internal nets
     - ``cancelled``
     - 1
     - 1
     - 1
     - 0.0009
   * - ``u_core.u_chroma_demod.u_angle``
     - reduce_bool of u_core.ch_clear_demod[*], u_core.u_chroma_demod.post[*]
     - ``pending[*]``
     - 6
     - 1
     - 6
     - 0.0015
   * - ``u_core.u_chroma_demod.u_burst``
     - reduce_bool of u_core.ch_clear_demod[*]
     - ``fresh[*]``
     - 6
     - 1
     - 6
     - 0.1676
   * - ``u_core.u_chroma_demod.u_burst``
     - reduce_bool of u_core.ch_clear_demod[*], g_channel[*].increment_enable
     - ``increment_set[*]``
     - 6
     - 1
     - 6
     - 0.0014
   * - ``u_core.u_chroma_demod.u_mixer``
     - reduce_bool of u_core.ch_clear_demod[*]
     - ``fresh[*]``
     - 6
     - 1
     - 6
     - 0.1037 to 0.1059
   * - ``u_core.u_frontend``
     - logic_not at frontend.sv:102
     - ``rotation_valid``
     - 1
     - 1
     - 1
     - 0.1677
   * - ``u_core.u_mbist``
     - reduce_and of internal nets
     - ``background``
     - 1
     - 1
     - 1
     - 0.0000
   * - ``u_core.u_mbist``
     - ``unresolved``
     - ``phase[*]``
     - 1
     - 1
     - 1
     - \-
   * - ``u_core.u_resampler``
     - eq at resampler.sv:644
     - ``st_locked[*]``
     - 5
     - 1
     - 5
     - 0.1664
   * - ``u_core.u_resampler``
     - logic_not at resampler.sv:644
     - ``st_locked[*]``
     - 1
     - 1
     - 1
     - 0.1678
   * - ``u_core.u_resampler``
     - reduce_bool of u_core.cfg_step_load[*]
     - ``step_pending[*]``
     - 6
     - 1
     - 6
     - 0.0000
   * - ``u_core.u_spi_regs.u_serial``
     - reduce_and of internal nets
     - ``spi_miso``
     - 1
     - 1
     - 1
     - 0.9172
   * - ``u_core.u_spi_regs.u_serial``
     - reduce_bool of cs_n, header_done
     - ``read_frame``
     - 1
     - 1
     - 1
     - 0.9097


.. list-table:: Load enable banks of afe_clk (r24, duty simulated on the workload)
   :header-rows: 1

   * - Unit
     - Enable
     - Registers
     - Banks
     - Registers a bank
     - Registers
     - Enable duty
   * - ``u_core.u_afe_fifo``
     - write enable of even_words[*]
     - ``even_words[*][*]``
     - 4
     - 60
     - 240
     - 0.1248 to 0.1261
   * - ``u_core.u_afe_fifo``
     - write enable of odd_words[*]
     - ``odd_words[*][*]``
     - 4
     - 60
     - 240
     - 0.1248
   * - ``u_core.u_afe_fifo``
     - ``u_core.u_afe_fifo.full``
     - ``write_gray[*]``, ``write_ptr[*]``
     - 1
     - 8
     - 8
     - 1.0000


.. list-table:: Load enable banks of out_clk (r24, duty simulated on the workload)
   :header-rows: 1

   * - Unit
     - Enable
     - Registers
     - Banks
     - Registers a bank
     - Registers
     - Enable duty
   * - ``u_core.g_out_lane[*].u_out_lane.u_even``
     - reduce_and of internal nets
     - ``position[*]``
     - 3
     - 11
     - 33
     - 0.6167 to 0.6552
   * - ``u_core.g_out_lane[*].u_out_lane.u_odd``
     - reduce_and of internal nets
     - ``position[*]``
     - 3
     - 11
     - 33
     - 0.6075 to 0.6459
   * - ``u_core.g_out_fifo[*].u_out_fifo``
     - ``u_core.g_out_fifo[*].u_out_fifo.available_next``
     - ``lane_data[*]``
     - 6
     - 9
     - 54
     - 0.6039 to 0.6177
   * - ``u_core.g_out_lane[*].u_out_lane.u_even``
     - reduce_and of state[*]
     - ``field``, ``vblank``, ``wide``
     - 3
     - 3
     - 9
     - 0.0003
   * - ``u_core.g_out_lane[*].u_out_lane.u_odd``
     - reduce_and of state[*]
     - ``field``, ``vblank``, ``wide``
     - 3
     - 3
     - 9
     - 0.0003
   * - ``u_core.g_out_lane[*].u_out_lane.u_even``
     - reduce_and of internal nets
     - ``code_index[*]``
     - 3
     - 2
     - 6
     - 0.0025 to 0.0027
   * - ``u_core.g_out_lane[*].u_out_lane.u_odd``
     - reduce_and of internal nets
     - ``code_index[*]``
     - 3
     - 2
     - 6
     - 0.0025 to 0.0027
   * - ``u_core.g_out_lane[*].u_out_lane.u_even``
     - reduce_and of internal nets
     - ``filling``
     - 3
     - 1
     - 3
     - 0.0003 to 0.0528
   * - ``u_core.g_out_lane[*].u_out_lane.u_even``
     - reduce_and of state[*]
     - ``blank_low``
     - 3
     - 1
     - 3
     - 0.3424 to 0.3811
   * - ``u_core.g_out_lane[*].u_out_lane.u_odd``
     - reduce_and of internal nets
     - ``filling``
     - 3
     - 1
     - 3
     - 0.0003 to 0.0437
   * - ``u_core.g_out_lane[*].u_out_lane.u_odd``
     - reduce_and of state[*]
     - ``blank_low``
     - 3
     - 1
     - 3
     - 0.3517 to 0.3903


* core_clk has 187 banks. Many enables never fire on the workload (configuration, monitor capture,
  BIST), and all but five of the rest fire on at most 21% of cycles.
* The input FIFO's two head word banks of 60 are active on 99.87% of cycles and the SPI bit counter
  on 92%, so a gate there costs more than it saves.
* The output FIFOs' 48 entry banks (9 registers at duty 0.025) and the input FIFO's word store (8
  banks of 60, P5) have their enables on one net per bit. Synthesis must merge equal enables before
  the gating pass, or it makes a gate for every register.

Clock power of a register and of a gate
---------------------------------------

.. list-table:: Clock power per register and per gate (r24, typical, workload)
   :header-rows: 1

   * - Item
     - uW
     - How
   * - Register clock pin, internal, data static
     - 4.63
     - median of the 603 ungated core_clk registers whose Q never toggles
   * - Leaf net switching per register clock pin
     - 0.73
     - switching of the ungated leaf drivers over their 6,838 register pins
   * - Clock power of a register, saved at duty 0
     - 5.36
     - sum of the two above
   * - Gate, internal at enable duty 0
     - 1.62
     - fit over the 108 sg13g2_slgcp_1 against their GATE duty (0.0001 to 0.2467)
   * - Gate, internal added per unit of duty
     - 8.90
     - slope of the same fit
   * - Gate, its clock pin on the tree
     - 0.73
     - taken as one register clock pin


A register's clock pin takes 4.63 uW with its data static (43 fJ a cycle) and its share of the
leaf net 0.73 uW. A gate costs 1.62 uW at duty 0, 8.9 uW more per unit of duty, and a clock pin on
the tree. So a gate saves more than it costs on one register while the duty stays below 0.21, on
two below 0.43 and on eight below 0.78. By power alone nearly every bank of the workload is worth a
gate.

.. list-table:: Gating the load enable banks of core_clk by minimum bank size (r24, estimate, typical)
   :header-rows: 1

   * - Minimum bank
     - Gates
     - Registers
     - Saved (mW)
     - Gates' cost (mW)
     - Net (mW)
   * - 1
     - 186
     - 1383
     - 6.37
     - 0.55
     - 5.82
   * - 2
     - 114
     - 1311
     - 6.02
     - 0.33
     - 5.69
   * - 4
     - 92
     - 1265
     - 5.77
     - 0.27
     - 5.50
   * - 8
     - 85
     - 1227
     - 5.59
     - 0.25
     - 5.35
   * - 9
     - 79
     - 1179
     - 5.34
     - 0.24
     - 5.10
   * - 10
     - 31
     - 747
     - 3.08
     - 0.11
     - 2.97
   * - 12
     - 18
     - 605
     - 2.44
     - 0.06
     - 2.38
   * - 16
     - 15
     - 566
     - 2.23
     - 0.06
     - 2.18
   * - 32
     - 7
     - 423
     - 1.47
     - 0.04
     - 1.43


We propose a minimum bank of 8 registers. Banks of 8 or more hold 1,227 of the 1,383 registers with
a duty and give 5.35 of the 5.82 mW. The 101 gates of the banks of one to seven would add 0.47 mW,
each with an enable path to time at a gate clocked earlier than its registers and a sink for the
tree builder. The estimate leaves out the feedback multiplexers that go and any tree buffer below a
gate, both of which would add to the saving.

Clock tree
----------

.. list-table:: core_clk register tree per half (r24, arrivals at slow on the sign-off's extraction)
   :header-rows: 1

   * - Figure
     - North
     - South
   * - Register clock pins (ungated, gated, unused spares among the ungated)
     - 5,125 (4,345, 780, 93)
     - 5,106 (3,198, 1,908, 94)
   * - Levels from the spine buffer to ungated registers (registers)
     - 10 (6), 11 (4,339)
     - 10 (11), 11 (3,187)
   * - Levels to gated registers, the gate counted (registers)
     - 7 (182), 8 (341), 9 (257)
     - 8 (604), 9 (1,145), 10 (159)
   * - Levels to the clock gates (gates)
     - 4 (1), 5 (8), 6 (17), 7 (10)
     - 5 (1), 6 (25), 7 (39), 8 (7)
   * - Levels to gated registers without the balance buffers (registers)
     - 6 (543), 7 (173), 8 (64)
     - 7 (1,593), 8 (303), 9 (12)
   * - Levels to the clock gates without the balance buffers (gates)
     - 4 (32), 5 (4)
     - 5 (69), 6 (3)
   * - Tree buffers by cell
     - buf_16 10, buf_2 8, buf_4 601, buf_8 436
     - buf_16 19, buf_2 7, buf_4 478, buf_8 693
   * - Sparse-leaf buffers by cell
     - buf_4 11
     - buf_4 31
   * - Balance buffers by cell
     - buf_2 68
     - buf_2 121
   * - Dummy loads by cell
     - buf_4 48, buf_8 13, inv_1 63, inv_2 13, inv_4 43
     - buf_4 50, buf_8 10, inv_1 136, inv_2 16, inv_4 45
   * - Clock gates (sg13g2_slgcp_1)
     - 36
     - 72
   * - Delay cells (sg13g2_dlygate) in the clock nets
     - 0
     - 0
   * - Power of the half's clock cells (mW, typical)
     - 10.50
     - 9.48
   * - Mean register arrival at slow, all (min to max, ns)
     - 2.382 (2.180 to 2.602)
     - 2.389 (2.164 to 2.681)
   * - Ungated registers (ns)
     - 2.377 (2.180 to 2.513)
     - 2.378 (2.164 to 2.496)
   * - Gated registers (ns)
     - 2.405 (2.297 to 2.602)
     - 2.408 (2.290 to 2.681)


.. list-table:: Gated trees by RTL clock gate (r24, slow)
   :header-rows: 1

   * - Gate
     - Gates
     - Half
     - Registers
     - Gate level (gates)
     - Register level (registers)
     - Balance buffers ahead
     - Buffers below
     - Gate clock arrival (ns)
     - Register arrival (ns)
   * - ``g_channel[*].u_line_store.g_assembly[*].u_byte_gate``
     - 18
     - north/south
     - 144
     - 6 (6), 7 (12)
     - 8 (48), 9 (96)
     - 39
     - 54
     - 1.865
     - 2.420
   * - ``g_channel[*].u_line_store.g_stored_gate[*].u_stored_gate``
     - 12
     - north/south
     - 384
     - 4 (1), 5 (4), 6 (6), 7 (1)
     - 7 (32), 8 (128), 9 (192), 10 (32)
     - 11
     - 132
     - 1.777
     - 2.404
   * - ``g_channel[*].u_line_store.u_address_gate``
     - 6
     - north/south
     - 60
     - 6 (3), 7 (3)
     - 8 (30), 9 (30)
     - 12
     - 18
     - 1.873
     - 2.368
   * - ``g_channel[*].u_line_store.u_data_gate``
     - 6
     - north/south
     - 192
     - 5 (1), 6 (4), 7 (1)
     - 7 (32), 8 (118), 9 (42)
     - 8
     - 60
     - 1.813
     - 2.432
   * - ``g_channel[*].u_line_store.u_input_gate``
     - 6
     - north/south
     - 246
     - 5 (1), 6 (4), 7 (1)
     - 7 (41), 8 (164), 9 (41)
     - 9
     - 54
     - 1.778
     - 2.402
   * - ``g_channel[*].u_line_store.u_pending_gate``
     - 6
     - north/south
     - 72
     - 6 (2), 7 (4)
     - 8 (24), 9 (48)
     - 13
     - 18
     - 1.867
     - 2.417
   * - ``g_channel[*].u_line_store.u_read_gate``
     - 6
     - north/south
     - 192
     - 5 (1), 6 (1), 7 (4)
     - 7 (32), 8 (32), 9 (128)
     - 11
     - 54
     - 1.836
     - 2.403
   * - ``g_channel[*].u_line_store.u_tag_gate``
     - 6
     - south
     - 48
     - 6 (3), 7 (1), 8 (2)
     - 8 (24), 9 (8), 10 (16)
     - 11
     - 18
     - 1.843
     - 2.408
   * - ``g_channel[*].u_line_store.u_test_gate``
     - 6
     - north/south
     - 78
     - 5 (1), 6 (3), 7 (1), 8 (1)
     - 7 (13), 8 (39), 9 (13), 10 (13)
     - 10
     - 18
     - 1.880
     - 2.374
   * - ``g_channel[*].u_line_store.u_word_gate``
     - 6
     - north/south
     - 192
     - 5 (1), 6 (5)
     - 7 (32), 8 (150), 9 (10)
     - 7
     - 59
     - 1.795
     - 2.424
   * - ``u_chroma_demod.u_angle.g_result[*].u_result_gate``
     - 6
     - south
     - 258
     - 6 (1), 7 (5)
     - 8 (43), 9 (213), 10 (2)
     - 11
     - 56
     - 1.777
     - 2.401
   * - ``u_chroma_demod.u_burst.g_accumulator[*].u_first_gate``
     - 6
     - south
     - 192
     - 7 (6)
     - 9 (192)
     - 12
     - 54
     - 1.805
     - 2.446
   * - ``u_chroma_demod.u_burst.g_accumulator[*].u_second_gate``
     - 6
     - south
     - 192
     - 6 (3), 7 (3)
     - 8 (96), 9 (96)
     - 9
     - 54
     - 1.749
     - 2.410
   * - ``u_chroma_demod.u_burst.g_channel[*].u_increment_gate``
     - 6
     - south
     - 144
     - 7 (2), 8 (4)
     - 9 (48), 10 (96)
     - 16
     - 30
     - 1.819
     - 2.389
   * - ``u_chroma_demod.u_burst.g_channel[*].u_line_gate``
     - 6
     - south
     - 294
     - 6 (1), 7 (5)
     - 8 (49), 9 (245)
     - 10
     - 54
     - 1.780
     - 2.388


.. list-table:: Arrival, spread, macros and the port clocks (r24, slow)
   :header-rows: 1

   * - Figure
     - Value
   * - Mean register arrival, all core_clk register clock pins (ns)
     - 2.385
   * - Halves, north less south (ns)
     - -0.007
   * - Spread, latest less earliest register (ns)
     - 0.517
   * - Macro A_CLK arrival, mean (min to max, ns)
     - 1.240 (1.042 to 1.333)
   * - Macros' lead over the register mean (ns)
     - 1.145
   * - Macro tree cells
     - buf_16 11
   * - afe_clk: registers, levels from the pad (registers)
     - 556, 4 (31), 5 (525)
   * - afe_clk: clock cells
     - 37 dummy loads (buf_4 2, buf_8 5, inv_1 11, inv_2 8, inv_4 11), 2 fixed buffers (buf_8 1, inv_8 1), 1 sparse-leaf buffer (buf_4 1), 111 tree buffers (buf_4 77, buf_8 34)
   * - out_clk: registers, levels from the pad (registers)
     - 366, 4 (24), 6 (3), 7 (339)
   * - out_clk: clock cells
     - 23 dummy loads (buf_4 3, buf_8 1, inv_1 7, inv_2 2, inv_4 10), 2 fixed buffers (buf_8 1, inv_8 1), 12 sparse-leaf buffers (buf_4 12), 80 tree buffers (buf_4 57, buf_8 23)


.. list-table:: Delay cells (sg13g2_dlygate) by purpose (r24)
   :header-rows: 1

   * - Purpose
     - Cells
     - By cell
     - mW (typical)
   * - AFE input delay
     - 152
     - dlygate4sd1_1 16, dlygate4sd2_1 5, dlygate4sd3_1 131
     - 0.134
   * - hold repair (data paths)
     - 550
     - dlygate4sd3_1 550
     - 0.052
   * - lane output delay
     - 132
     - dlygate4sd1_1 12, dlygate4sd2_1 10, dlygate4sd3_1 110
     - 0.074
   * - scan input delay
     - 12
     - dlygate4sd3_1 12
     - 0.012


* Both halves' ungated registers sit 11 levels below their spine buffer (17 registers at 10), and
  the halves' means are 7 ps apart. r17's north register tree was a level deeper than the south
  one (record of runs r18 to r20), but r24's is not.
* Without the balance buffers the gates hang mostly 4 (north) or 5 (south) levels below the spine
  buffer, with two or three levels below them, so the gated registers sit 6 to 9 levels down, four
  or five short of the ungated ones. The ECO's clock balance put 189 ``sg13g2_buf_2`` ahead of 99 of
  the 108 gates and left 61 tree buffers at another size than the tree step chose, which brings the
  gated registers to 2.405 and 2.408 ns, 28 and 30 ps after the ungated ones. The balance buffers are
  the only delay in the clock nets.
* The north's ungated tree has more ``buf_4`` and the south's more ``buf_8``. The north's clock
  cells take 10.50 mW for 5,125 register pins, the south's 9.48 mW for 5,106.
* The macro tree puts the 12 ``A_CLK`` pins 1.145 ns ahead of the register mean, which covers their
  0.85 ns input hold with no delay cell.
* The spread is 0.517 ns. The register mean (2.385 ns), the halves and the spread equal r20's stage
  timing of the same placement on the flow's own extraction (``runs/r20_stage_timing.txt``) within
  1 ps.
* None of the 846 delay cells is in a clock net. Hold repair placed 550 on data paths, which take
  0.05 mW. The lane output, AFE input and scan input delays are placed on purpose by their steps.

Estimated saving of each lever
------------------------------

.. list-table:: Estimated saving of each lever (r24, typical, workload)
   :header-rows: 1

   * - Lever
     - mW
     - How
   * - Clock tree: gated trees built to the registers' depth, no balance padding
     - 0.61
     - the 189 balance buffers' power (0.59 mW) and the net change of the 61 tree buffers that the ECO resized (+0.018 mW, from energy per toggle by cell). The 437 dummy loads (0.68 mW) are not counted.
   * - Clock gating of core_clk load enable banks of at least 8 registers
     - 5.35
     - 85 gates over 1,227 registers, each saving its clock power times one less its simulated enable duty, less each gate's cost at its duty
   * - Power recovery sizing, one drive step down where setup slack at slow is at least 1.0 ns
     - 0.51
     - 3,534 of the 4,020 logic cells above drive 1, internal power alone from energy per output toggle by cell. Input load is left out.
   * - All three
     - 6.46
     - against 7.42 mW to reach 114.6 mW


* The clock tree lever returns about 0.6 mW, not the 3.2 mW by which the clock group grew from r17
  to r20. In r24 the balance buffers take 0.59 mW and the ECO's resizing adds 0.02 mW. We did not
  find the rest of the 3.2 mW in r24's tree, and r17's build was not at hand to compare. The 437
  dummy loads of the core_clk trees take 0.68 mW more.
* Gating the core_clk banks of 8 or more returns about 5.35 mW, more than the 4.2 mW planned for
  gating and sizing together.
* Power recovery sizing returns about 0.5 mW on these terms.
* Together that is 6.46 mW against the 7.42 mW that 114.6 mW needs, 0.96 mW short. Not counted:
  the unused spare flops' 0.85 mW of clock power, the dummy loads' 0.68 mW, the banks below 8
  registers (0.47 mW), and gating the afe_clk word store, 480 registers at duty 0.125 (about 0.7 mW
  at a third of the core clock's rate), which stays ungated under P5 of the same review.

What was not checked
--------------------

* Power is the sign-off's, at typical on the workload, from a simulation without cell delays, so
  glitch power is left out.
* The gating estimate takes each gate as driving its bank directly. The enables' timing at gates
  clocked earlier than their registers may leave banks out, and the tree built below the gates may
  change the figure either way.
* The sizing estimate counts internal power alone, one drive step down, and checks no slew, load or
  hold limit. The smaller cells' lower input load is left out.
* r17's tree was not measured here.
* The script checks the clock arrivals against the sign-off's, the power per instance against its
  total and every instance of the database, the bench's pass on the simulated netlist, and the
  rings. It was seen to fail on a copy of the power per instance with one line removed
  (``leaves out 1 instances, as _44116_``).
