.. Tables written by scripts/release_compare.py from the builds and sign-offs of r37 and r38.

.. The tables after the run time table are written by scripts/clock_tree_report.py from the same builds and sign-offs.

.. list-table:: Power by group on the workload, typical, mode func, mW (r37 and r38, report.json of each sign-off)
   :header-rows: 1

   * - Group
     - r37
     - r38
     - Change
   * - Total
     - 113.31
     - 111.06
     - -2.25 (-2.0%)
   * - Internal
     - 70.63
     - 69.11
     - -1.52 (-2.2%)
   * - Switching
     - 42.66
     - 41.93
     - -0.73 (-1.7%)
   * - Leakage
     - 0.021
     - 0.021
     - -0.000 (-0.7%)
   * - Clock
     - 17.55
     - 15.13
     - -2.42 (-13.8%)
   * - Sequential
     - 44.68
     - 44.73
     - +0.05 (+0.1%)
   * - Combinational
     - 11.92
     - 12.04
     - +0.12 (+1.0%)
   * - Macro (SRAM, estimate from the kit's typical model)
     - 9.40
     - 9.40
     - +0.00 (+0.0%)
   * - Pad
     - 29.76
     - 29.76
     - -0.00 (-0.0%)
   * - Core (total less pad)
     - 83.55
     - 81.30
     - -2.25 (-2.7%)


.. list-table:: The ten largest units of each run, mW at typical on the workload (r37 and r38, power/instances.tsv of each sign-off; logic cells without hierarchy go to the unit that takes most of their loads)
   :header-rows: 1

   * - Unit
     - r37 rank
     - r37
     - r38 rank
     - r38
     - Change
   * - ``u_core.u_resampler``
     - 1
     - 10.98
     - 1
     - 10.95
     - -0.03 (-0.3%)
   * - ``u_core.u_chroma_demod.u_filter``
     - 2
     - 8.99
     - 2
     - 9.04
     - +0.05 (+0.5%)
   * - ``u_core.u_chroma_demod.u_burst``
     - 3
     - 8.46
     - 3
     - 8.48
     - +0.02 (+0.3%)
   * - ``u_core.u_comb``
     - 4
     - 6.79
     - 4
     - 6.79
     - -0.00 (-0.0%)
   * - ``u_core.u_frontend``
     - 5
     - 5.88
     - 5
     - 5.90
     - +0.02 (+0.4%)
   * - ``u_core.u_chroma_demod.u_mixer``
     - 6
     - 4.34
     - 6
     - 4.32
     - -0.02 (-0.5%)
   * - ``u_core.g_channel[0].u_line_store``
     - 7
     - 2.55
     - 7
     - 2.56
     - +0.01 (+0.5%)
   * - ``u_core.g_channel[3].u_line_store``
     - 8
     - 2.55
     - 10
     - 2.52
     - -0.03 (-1.1%)
   * - ``u_core.g_channel[2].u_line_store``
     - 9
     - 2.54
     - 11
     - 2.51
     - -0.03 (-1.3%)
   * - ``u_core.g_channel[4].u_line_store``
     - 10
     - 2.51
     - 12
     - 2.48
     - -0.03 (-1.3%)
   * - ``u_core.g_channel[5].u_line_store``
     - 12
     - 2.44
     - 8
     - 2.56
     - +0.12 (+5.1%)
   * - ``u_core.g_channel[1].u_line_store``
     - 11
     - 2.48
     - 9
     - 2.55
     - +0.07 (+2.9%)
   * - the other units (24 in r37, 24 in r38)
     - \-
     - 4.70
     - \-
     - 4.71
     - +0.01 (+0.1%)
   * - clock network
     - \-
     - 17.36
     - \-
     - 14.94
     - -2.42 (-13.9%)
   * - pads
     - \-
     - 29.89
     - \-
     - 29.89
     - +0.00 (+0.0%)
   * - spare cells
     - \-
     - 0.85
     - \-
     - 0.85
     - +0.00 (+0.3%)
   * - unattributed
     - \-
     - 0.00
     - \-
     - 0.00
     - -0.00 (-100.0%)


.. list-table:: Registers by clock and kind, and the clock gates (r37 and r38, traced in each final database; synth_clock_gates.txt of each build)
   :header-rows: 1

   * - Figure
     - r37
     - r38
     - Change
   * - core_clk: behind an RTL clock gate
     - 2,688
     - 2,688
     - +0
   * - core_clk: behind a synthesis clock gate
     - 1,311
     - 1,311
     - +0
   * - core_clk: load enable left (feedback multiplexer)
     - 73
     - 72
     - -1
   * - core_clk: context ring
     - 3,150
     - 3,150
     - +0
   * - core_clk: other, loaded every cycle
     - 2,822
     - 2,834
     - +12
   * - core_clk: all registers
     - 10,044
     - 10,055
     - +11
   * - afe_clk: registers by kind
     - load enable 488, other 68, all 556
     - load enable 488, other 68, all 556
     - load enable +0, other +0, all +0
   * - out_clk: registers by kind
     - load enable 162, other 204, all 366
     - load enable 162, other 204, all 366
     - load enable +0, other +0, all +0
   * - Unused spare flops (core_clk)
     - 188
     - 188
     - +0
   * - Clock gates (sg13g2_slgcp_1): RTL, synthesis (clock_gate_N)
     - RTL 108, synthesis 114
     - RTL 108, synthesis 114
     - RTL +0, synthesis +0
   * - RTL gates by registers gated (gates)
     - 8 to 15: 42, 16 to 31: 6, 32 to 63: 60
     - 8 to 15: 42, 16 to 31: 6, 32 to 63: 60
     - 8 to 15: +0, 16 to 31: +0, 32 to 63: +0
   * - Synthesis gates by registers gated (gates)
     - 1 to 7: 29, 8 to 15: 70, 16 to 31: 8, 32 to 63: 6, 64 up: 1
     - 1 to 7: 29, 8 to 15: 70, 16 to 31: 8, 32 to 63: 6, 64 up: 1
     - 1 to 7: +0, 8 to 15: +0, 16 to 31: +0, 32 to 63: +0, 64 up: +0
   * - Registers behind synthesis gates, traced in the final netlist
     - 1,311
     - 1,311
     - +0
   * - Registers of the synthesis gates as synthesis listed them (synth_clock_gates.txt)
     - 1,311 (114 gates)
     - 1,322 (114 gates)
     - +11


.. list-table:: core_clk tree per half (r37 and r38, final databases; arrivals on each sign-off's slow extraction; detours from the flow's clock route check)
   :header-rows: 1

   * - Figure
     - r37
     - r38
     - Change
   * - North: levels, the commonest count of cells from the spine buffer to a register
     - 11 (4,095 of 5,119 register clock pins)
     - 6 (4,844 of 5,136 register clock pins)
     - -5
   * - North: buffers by drive in the clock nets, dummy loads apart
     - buf_2 544, buf_4 10, buf_8 705, buf_16 5
     - buf_2 582, buf_4 28, buf_8 486, buf_16 80
     - buf_2 +38, buf_4 +18, buf_8 -219, buf_16 +75
   * - North: dummy loads
     - 191 (buf_8 19, inv_1 119, inv_2 13, inv_4 40)
     - 0
     - -191
   * - North: clock delay cells by kind
     - ahead of gates 74 (buf_2 7, dlygate4sd2_1 12, dlygate4sd3_1 55), balance 1 (buf_2 1), level 0
     - ahead of gates 0, balance 43 (buf_2 34, dlygate4sd1_1 9), level 0
     - ahead of gates -74, balance +42, level +0
   * - North: mean register arrival at slow (ns)
     - 2.559
     - 1.969
     - -0.589
   * - South: levels, the commonest count of cells from the spine buffer to a register
     - 11 (3,586 of 5,113 register clock pins)
     - 6 (4,421 of 5,107 register clock pins)
     - -5
   * - South: buffers by drive in the clock nets, dummy loads apart
     - buf_2 473, buf_4 10, buf_8 739, buf_16 39
     - buf_2 458, buf_4 49, buf_8 647, buf_16 54
     - buf_2 -15, buf_4 +39, buf_8 -92, buf_16 +15
   * - South: dummy loads
     - 292 (buf_4 3, buf_8 12, inv_1 212, inv_2 10, inv_4 55)
     - 0
     - -292
   * - South: clock delay cells by kind
     - ahead of gates 110 (buf_2 30, dlygate4sd2_1 80), balance 2 (buf_2 1, dlygate4sd1_1 1), level 1 (buf_4 1)
     - ahead of gates 0, balance 75 (buf_2 37, dlygate4sd1_1 38), level 0
     - ahead of gates -110, balance +73, level -1
   * - South: mean register arrival at slow (ns)
     - 2.567
     - 1.961
     - -0.606
   * - Hold repair delay cells on data paths (sg13g2_dlygate outside the clock nets)
     - 285 (595 with the lane, AFE and scan delays)
     - 234 (539 with the lane, AFE and scan delays)
     - -51
   * - Delay cells (sg13g2_dlygate) in the clock nets, both halves
     - 148 (dlygate4sd1_1 1, dlygate4sd2_1 92, dlygate4sd3_1 55)
     - 47 (dlygate4sd1_1 47)
     - -101
   * - Mean register arrival at slow, all core_clk registers (ns)
     - 2.563
     - 1.965
     - -0.598
   * - Halves, north less south (ns)
     - -0.008
     - 0.009
     - +0.017
   * - Macros' lead over the register mean at slow (ns)
     - 1.506
     - 0.893
     - -0.613
   * - Spread, latest less earliest register at slow (ns)
     - 0.626
     - 0.314
     - -0.312
   * - Worst clock route detour at global route (um)
     - 146.7 (global route)
     - 134.2 (global route)
     - -12.5
   * - Worst clock route detour, routed (um)
     - 135.3
     - 102.3
     - -33.0


.. list-table:: Setup and hold slack (r37 and r38, report.json of each sign-off)
   :header-rows: 1

   * - Check
     - r37
     - r38
     - Change
   * - Setup slack, func, slow (ns)
     - 0.531
     - 0.554
     - +0.023
   * - Hold slack, func, slow (ns)
     - 0.162
     - 0.246
     - +0.084
   * - Setup slack, func, typ (ns)
     - 3.402
     - 3.462
     - +0.060
   * - Hold slack, func, typ (ns)
     - 0.079
     - 0.150
     - +0.070
   * - Setup slack, func, fast (ns)
     - 4.715
     - 4.801
     - +0.086
   * - Hold slack, func, fast (ns)
     - 0.035
     - 0.055
     - +0.019
   * - Setup slack, shift, worst corner (ns)
     - 11.296 (slow)
     - 11.335 (slow)
     - +0.039
   * - Hold slack, shift, worst corner (ns)
     - 0.035 (fast)
     - 0.055 (fast)
     - +0.019
   * - Setup slack, bist, worst corner (ns)
     - 0.531 (slow)
     - 0.554 (slow)
     - +0.023
   * - Hold slack, bist, worst corner (ns)
     - 0.035 (fast)
     - 0.055 (fast)
     - +0.019

.. list-table:: Worst paths and the clock gates' enable paths, slack in ns (r37 and r38, timing/func/CORNER/setup.rpt, hold.rpt and sta.tsv of each sign-off)
   :header-rows: 1

   * - Path
     - r37
     - r38
     - Change
   * - Worst setup path, func, slow
     - 0.5306 (``u_core.u_chroma_demod.u_burst.g0_select[0]`` to ``u_core.u_chroma_demod.u_burst.g1_step_three_halves[23]/D``, core_clk)
     - 0.5539 (``u_core.u_chroma_demod.u_burst.context_ring[431]`` to ``u_core.u_chroma_demod.u_burst.context_ring[45]/D``, core_clk)
     - +0.0233
   * - Worst hold path, func, slow
     - 0.1623 (``u_core.g_channel[2].u_line_store.ofifo_wdata[2]`` to ``u_core.g_out_fifo[2].u_out_fifo.entries[7][2]/D``, core_clk)
     - 0.2459 (``u_core.g_out_lane[0].u_out_lane.u_even.lane_byte[5]`` to ``u_core.g_out_lane[0].u_out_lane.u_even.lane_byte[6]/SCD``, out_clk)
     - +0.0836
   * - Worst hold path, func, typ
     - 0.0791 (``u_core.g_channel[2].u_line_store.ofifo_wdata[2]`` to ``u_core.g_out_fifo[2].u_out_fifo.entries[7][2]/D``, core_clk)
     - 0.1496 (``u_core.u_chroma_demod.u_burst.g4_v[11]`` to ``u_core.u_chroma_demod.u_burst.g_accumulator[5].first_entry[4]/SCD``, core_clk)
     - +0.0705
   * - Worst hold path, func, fast
     - 0.0351 (``u_core.g_channel[2].u_line_store.ofifo_wdata[2]`` to ``u_core.g_out_fifo[2].u_out_fifo.entries[7][2]/D``, core_clk)
     - 0.0545 (``u_core.g_channel[4].u_line_store.read_stage[2]`` to ``u_core.u_chroma_demod.u_burst.g_accumulator[5].second_entry[24]/SCD``, core_clk)
     - +0.0194
   * - Gate enables (sg13g2_slgcp_1 GATE), worst setup, func, slow, RTL gates
     - 2.171 (``u_core.g_channel[3].u_line_store.u_address_gate.u_gate`` from ``u_core.g_channel[3].u_line_store.standard[1]/Q``)
     - 2.216 (``u_core.g_channel[3].u_line_store.u_data_gate.u_gate`` from ``u_core.g_channel[3].u_line_store.standard[1]/Q``)
     - +0.045
   * - Gate enables (sg13g2_slgcp_1 GATE), worst setup, func, slow, synthesis gates
     - 3.687 (``clock_gate_3`` from ``u_core.g_channel[0].u_line_store.read_pointer[0]/Q``)
     - 3.389 (``clock_gate_20`` from ``u_core.g_channel[3].u_line_store.read_pointer[0]/Q``)
     - -0.298
   * - Gate enables (sg13g2_slgcp_1 GATE), worst hold, func, slow, RTL gates
     - 0.627 (``u_core.g_channel[1].u_line_store.g_stored_gate[0].u_stored_gate.u_gate`` from ``u_core.g_channel[1].u_line_store.read_returning[0]/Q``)
     - 0.978 (``u_core.g_channel[3].u_line_store.u_pending_gate.u_gate`` from ``u_core.g_channel[3].u_line_store.count[1]/Q``)
     - +0.351
   * - Gate enables (sg13g2_slgcp_1 GATE), worst hold, func, slow, synthesis gates
     - 0.730 (``clock_gate_32`` from ``u_core.g_channel[5].u_line_store.check_valid[2]/Q``)
     - 0.752 (``clock_gate_26`` from ``u_core.g_channel[4].u_line_store.check_valid[2]/Q``)
     - +0.022
   * - Gate enables (sg13g2_slgcp_1 GATE), worst setup, func, fast, RTL gates
     - 6.380 (``u_core.g_channel[3].u_line_store.u_address_gate.u_gate`` from ``u_core.g_channel[3].u_line_store.standard[1]/Q``)
     - 6.352 (``u_core.g_channel[3].u_line_store.u_data_gate.u_gate`` from ``u_core.g_channel[3].u_line_store.standard[1]/Q``)
     - -0.028
   * - Gate enables (sg13g2_slgcp_1 GATE), worst setup, func, fast, synthesis gates
     - 6.916 (``clock_gate_3`` from ``u_core.g_channel[0].u_line_store.read_pointer[0]/Q``)
     - 6.818 (``clock_gate_20`` from ``u_core.g_channel[3].u_line_store.read_pointer[0]/Q``)
     - -0.098
   * - Gate enables (sg13g2_slgcp_1 GATE), worst hold, func, fast, RTL gates
     - 0.202 (``u_core.g_channel[1].u_line_store.g_stored_gate[0].u_stored_gate.u_gate`` from ``u_core.g_channel[1].u_line_store.read_returning[0]/Q``)
     - 0.369 (``u_core.g_channel[5].u_line_store.u_pending_gate.u_gate`` from ``u_core.g_channel[5].u_line_store.count[1]/Q``)
     - +0.167
   * - Gate enables (sg13g2_slgcp_1 GATE), worst hold, func, fast, synthesis gates
     - 0.271 (``clock_gate_32`` from ``u_core.g_channel[5].u_line_store.check_valid[2]/Q``)
     - 0.297 (``clock_gate_26`` from ``u_core.g_channel[4].u_line_store.check_valid[2]/Q``)
     - +0.026


.. list-table:: Scan, sizing, cells, layout, IR and EM (r37 and r38, report.json of each sign-off, the builds' logs and checks, make logs)
   :header-rows: 1

   * - Figure
     - r37
     - r38
     - Change
   * - Scan chains, flops in all (each chain), make check-scan
     - 10,966 (1,674, 1,674, 1,674, 1,674, 1,674, 1,674, 556, 366)
     - 10,977 (1,676, 1,676, 1,676, 1,676, 1,676, 1,675, 556, 366)
     - +11
   * - DRC: the kit's KLayout rules run (sign-off drc)
     - 591 (extra rules left out)
     - 863 (extra rules run)
     - +272
   * - DRC: time of the sign-off's drc check (s)
     - 1,870
     - 5,857
     - +3,987
   * - Cells sized down by power recovery (power_recovery.log)
     - 1,614
     - 1,607
     - -7
   * - Cells of synthesis (synth_cells)
     - 53,847
     - 53,997
     - +150 (+0.3%)
   * - Logic cells of synthesis (logic_cells)
     - 43,272
     - 43,447
     - +175 (+0.4%)
   * - Registers
     - 10,966
     - 10,977
     - +11
   * - Placed cells
     - 64,599
     - 63,887
     - -712 (-1.1%)
   * - Cell area (um2)
     - 1,228,166
     - 1,221,659
     - -6,506 (-0.5%)
   * - Utilization (%)
     - 59.23
     - 59.10
     - -0.13
   * - Wire length (um)
     - 3,676,762
     - 3,637,446
     - -39,317 (-1.1%)
   * - Vias
     - 447,602
     - 443,900
     - -3,702 (-0.8%)
   * - Static IR drop at the workload's power (%)
     - 0.293
     - 0.279
     - -0.014
   * - Static IR drop at the workload's power (mV)
     - 3.51
     - 3.35
     - -0.16
   * - Static IR drop at 1.25 x, worst rail (%), own check
     - 0.37
     - 0.35
     - -0.02
   * - EM, worst share of the derated limit at 1.25 x (%), own check
     - 32.41 (Metal1)
     - 53.08 (Metal1)
     - +20.67
   * - Trunk C V f current, share of the derated limit (%), own check
     - 1.08 (0.0052 of 0.480 mA)
     - 1.08 (0.0052 of 0.480 mA)
     - +0.00


.. list-table:: Run time by stage, s (r37 and r38, runtime.txt of each build)
   :header-rows: 1

   * - Stage
     - r37
     - r38
     - Change
   * - synth
     - 46.4
     - 58.5
     - +12.1
   * - floorplan
     - 4.5
     - 5.2
     - +0.7
   * - pdn
     - 8.3
     - 7.5
     - -0.8
   * - global_place
     - 54.6
     - 68.8
     - +14.2
   * - place
     - 76.1
     - 144.5
     - +68.4
   * - cts
     - 122.7
     - 130.4
     - +7.7
   * - power_recovery
     - 52.4
     - 73.5
     - +21.1
   * - lanes
     - 148.2
     - 195.1
     - +46.9
   * - inputs_slow
     - 27.7
     - 37.6
     - +9.9
   * - global_route
     - 77.7
     - 132.9
     - +55.2
   * - grt_repair
     - 103.7
     - 165.1
     - +61.4
   * - detail_route
     - 1,004.4
     - 1,465.5
     - +461.1
   * - eco_extract
     - 17.5
     - 27.5
     - +10.0
   * - eco_scan
     - 29.7
     - 40.1
     - +10.4
   * - eco
     - 639.7
     - 1,001.9
     - +362.2
   * - eco_hold
     - 368.9
     - 697.1
     - +328.2
   * - final
     - 56.9
     - 90.7
     - +33.8
   * - gds
     - 530.8
     - 845.7
     - +314.9
   * - views, models and their checks
     - 81.0 (14 runs)
     - 132.6 (14 runs)
     - +51.6
   * - all stages
     - 3,451.2
     - 5,320.2
     - +1,869.0 (+54.2%)



* Before (r37): database build/ahlen_vdec/6_final.odb, arrivals at slow on the sign-
  off's build/signoff/full/parasitics/slow_1p08V_125C.spef with the flow's slow
  Liberty, within 0.05 ps of the sign-off's own at every register clock pin.
* Before (r37): the switching of each of the 3,115 clock nets is shared out by capacitance, which makes it an
  estimate. The driver's switching power in instances.tsv is split in the ratio of the wire (the net's total
  in the sign-off's typ_1p20V_25C.spef, which holds no pin capacitance) and of each group of pins (the larger
  of rise and fall capacitance in the kit's typical Liberty) to their sum. Recomputed as half of C V² times
  the sign-off's toggle density at 1.20 V, the nets give +0.00% of instances.tsv's 9.505 mW, and the script
  fails beyond 0.5% (worst single net above 1 uW 0.3%, driven by ``clkbuf_leaf_9_core_clk_south``).
* Before (r37): the parts add up to 17.3607 mW against 17.3607 mW for the clock cells in instances.tsv, and
  the script fails beyond 0.001 mW. The sign-off's clock group (clock_power_mw) is 17.549 mW, +0.189 mW from
  that total. The sign-off groups cells its own way, and which cells make the difference was not examined.
* After (r38): database build/ahlen_vdec/6_final.odb, arrivals at slow on the sign-
  off's build/signoff/full/parasitics/slow_1p08V_125C.spef with the flow's slow
  Liberty, within 0.05 ps of the sign-off's own at every register clock pin.
* After (r38): the switching of each of the 2,880 clock nets is shared out by capacitance, which makes it an
  estimate. The driver's switching power in instances.tsv is split in the ratio of the wire (the net's total
  in the sign-off's typ_1p20V_25C.spef, which holds no pin capacitance) and of each group of pins (the larger
  of rise and fall capacitance in the kit's typical Liberty) to their sum. Recomputed as half of C V² times
  the sign-off's toggle density at 1.20 V, the nets give +0.00% of instances.tsv's 8.700 mW, and the script
  fails beyond 0.5% (worst single net above 1 uW 0.3%, driven by ``clock_north_level3_buffer_0``).
* After (r38): the parts add up to 14.9435 mW against 14.9435 mW for the clock cells in instances.tsv, and the
  script fails beyond 0.001 mW. The sign-off's clock group (clock_power_mw) is 15.132 mW, +0.189 mW from that
  total. The sign-off groups cells its own way, and which cells make the difference was not examined.
* The clock cells are the buffers, inverters, delay cells and clock gates traced from the three clock pads, so
  the pads themselves are left out. A repeater is such a buffer or delay cell whose output drives exactly one
  pin, the input of another buffer or delay cell, so it adds a stage without a branch. Registers are the flops
  (cells sg13g2_df* and sg13g2_sdf*), with the unused spare flops counted apart.

.. list-table:: core_clk tree, north half (r37 and r38; a level counts the cells from ``u_clock_spine_north`` down, so the plan's level-5 buffers stand at level 1 and its leaves at level 6; arrivals at slow)
   :header-rows: 1

   * - Figure
     - r37
     - r38
     - Change
   * - Half root ``u_clock_spine_north``, input arrival (ns)
     - 0.574
     - 0.589
     - +0.015
   * - Level 1: cells by kind
     - buf_2 1, buf_8 1
     - buf_16 1
     - buf_2 -1, buf_8 -1, buf_16 +1
   * - Level 1: mean input arrival of its buffers (ns)
     - 0.737
     - 0.748
     - +0.011
   * - Level 2: cells by kind
     - buf_8 3
     - buf_16 3
     - buf_8 -3, buf_16 +3
   * - Level 2: mean input arrival of its buffers (ns)
     - 0.894
     - 0.947
     - +0.053
   * - Level 3: cells by kind
     - buf_8 6
     - buf_16 14, clock gates 9
     - buf_8 -6, buf_16 +14, clock gates +9
   * - Level 3: mean input arrival of its buffers (ns)
     - 1.045
     - 1.201
     - +0.156
   * - Level 4: cells by kind
     - buf_2 27, buf_8 2
     - buf_2 39, buf_4 3, buf_8 21, dlygate4sd1_1 9, clock gates 42
     - buf_2 +12, buf_8 +19, buf_4 +3, dlygate4sd1_1 +9, clock gates +42
   * - Level 4: mean input arrival of its buffers (ns)
     - 1.263
     - 1.386
     - +0.123
   * - Level 5: cells by kind
     - buf_8 4, dlygate4sd3_1 55, dummy loads 1
     - buf_2 37, buf_4 21, buf_8 63, buf_16 57, clock gates 43
     - buf_8 +59, dlygate4sd3_1 -55, dummy loads -1, buf_2 +37, buf_4 +21, buf_16 +57, clock gates +43
   * - Level 5: mean input arrival of its buffers (ns)
     - 1.465
     - 1.614
     - +0.149
   * - Level 6: cells by kind
     - buf_2 1, buf_8 4, clock gates 54
     - buf_2 506, buf_4 4, buf_8 316, buf_16 4
     - buf_2 +505, buf_8 +312, clock gates -54, buf_4 +4, buf_16 +4
   * - Level 6: mean input arrival of its buffers (ns)
     - 1.630
     - 1.790
     - +0.160
   * - Level 7: cells by kind
     - buf_2 1, buf_4 9, buf_8 48, buf_16 4, dlygate4sd2_1 12, clock gates 1
     - buf_8 86
     - buf_2 -1, buf_4 -9, buf_8 +38, buf_16 -4, dlygate4sd2_1 -12, clock gates -1
   * - Level 7: mean input arrival of its buffers (ns)
     - 2.130
     - 1.861
     - -0.269
   * - Level 8: cells by kind
     - buf_2 7, buf_8 169, clock gates 14
     - none
     - buf_2 -7, buf_8 -169, clock gates -14
   * - Level 8: mean input arrival of its buffers (ns)
     - 2.370
     - no buffer
     - \-
   * - Level 9: cells by kind
     - buf_2 1, buf_4 1, buf_8 174, clock gates 25, dummy loads 40
     - none
     - buf_2 -1, buf_4 -1, buf_8 -174, clock gates -25, dummy loads -40
   * - Level 9: mean input arrival of its buffers (ns)
     - 2.389
     - no buffer
     - \-
   * - Level 10: cells by kind
     - buf_2 2, buf_8 180, dummy loads 20
     - none
     - buf_2 -2, buf_8 -180, dummy loads -20
   * - Level 10: mean input arrival of its buffers (ns)
     - 2.273
     - no buffer
     - \-
   * - Level 11: cells by kind
     - buf_2 502, buf_8 114, dummy loads 14
     - none
     - buf_2 -502, buf_8 -114, dummy loads -14
   * - Level 11: mean input arrival of its buffers (ns)
     - 2.371
     - no buffer
     - \-
   * - Level 12: cells by kind
     - buf_2 2, dummy loads 116
     - none
     - buf_2 -2, dummy loads -116
   * - Level 12: mean input arrival of its buffers (ns)
     - 2.634
     - no buffer
     - \-
   * - Plan buffers (``clock_<half>_level<N>_buffer_*``) by the level where they stand
     - none
     - plan level 5 at level 1: 1, plan level 4 at level 2: 3, plan level 3 at level 3: 14, plan level 2 at level 4: 20, plan level 1 at level 5: 100
     - plan level 5 at level 1: +1, plan level 4 at level 2: +3, plan level 3 at level 3: +14, plan level 2 at level 4: +20, plan level 1 at level 5: +100
   * - Level count, the commonest count of cells from the half root to a register
     - 11 (4,006 of 5,025 register clock pins)
     - 6 (4,750 of 5,042 register clock pins)
     - -5
   * - Register clock pins by level count
     - level 8: 556, level 9: 370, level 10: 91, level 11: 4,006, level 12: 2
     - level 6: 4,750, level 7: 292
     - level 8: -556, level 9: -370, level 10: -91, level 11: -4,006, level 12: -2, level 6: +4,750, level 7: +292
   * - Register clock pins, gated and ungated, unused spare flops apart
     - 5,025
     - 5,042
     - +17
   * - Unused spare flops
     - 94
     - 94
     - +0
   * - Register arrival at slow, mean (ns)
     - 2.559
     - 1.969
     - -0.590
   * - Register arrival at slow, min (ns)
     - 2.241
     - 1.886
     - -0.355
   * - Register arrival at slow, max (ns)
     - 2.867
     - 2.082
     - -0.785
   * - Dummy loads (``clkload*``), gated trees included
     - 191 (buf_8 19, inv_1 119, inv_2 13, inv_4 40)
     - 0
     - -191
   * - Clock delay cells (``sg13g2_dlygate*``, ``clock_balance*``, ``clock_gate_delay*``), gated trees included
     - clock_balance buf_2 1, clock_gate_delay buf_2 7, clock_gate_delay dlygate4sd2_1 12, clock_gate_delay dlygate4sd3_1 55
     - clock_balance buf_2 34, clock_balance dlygate4sd1_1 9
     - clock_balance buf_2 +33, clock_gate_delay buf_2 -7, clock_gate_delay dlygate4sd2_1 -12, clock_gate_delay dlygate4sd3_1 -55, clock_balance dlygate4sd1_1 +9
   * - Repeaters, gated trees included (see the notes)
     - 16 (buf_2 11, buf_8 4, dlygate4sd3_1 1)
     - 1 (buf_16 1)
     - -15
   * - Macros on ``u_clock_macro_upper``
     - 6
     - 6
     - +0
   * - Their mean A_CLK arrival at slow (ns)
     - 1.132
     - 1.152
     - +0.020
   * - Their lead over the half's register mean (ns)
     - 1.427
     - 0.817
     - -0.610

.. list-table:: core_clk tree, south half (r37 and r38; a level counts the cells from ``u_clock_spine_south`` down, so the plan's level-5 buffers stand at level 1 and its leaves at level 6; arrivals at slow)
   :header-rows: 1

   * - Figure
     - r37
     - r38
     - Change
   * - Half root ``u_clock_spine_south``, input arrival (ns)
     - 0.573
     - 0.587
     - +0.014
   * - Level 1: cells by kind
     - buf_4 1
     - buf_16 1
     - buf_4 -1, buf_16 +1
   * - Level 1: mean input arrival of its buffers (ns)
     - 0.718
     - 0.744
     - +0.026
   * - Level 2: cells by kind
     - buf_8 2
     - buf_16 3
     - buf_8 -2, buf_16 +3
   * - Level 2: mean input arrival of its buffers (ns)
     - 0.910
     - 0.924
     - +0.014
   * - Level 3: cells by kind
     - buf_8 3
     - buf_16 18, dlygate4sd1_1 1, clock gates 5
     - buf_8 -3, buf_16 +18, dlygate4sd1_1 +1, clock gates +5
   * - Level 3: mean input arrival of its buffers (ns)
     - 1.071
     - 1.168
     - +0.097
   * - Level 4: cells by kind
     - buf_8 6
     - buf_2 42, buf_8 15, dlygate4sd1_1 37, clock gates 49
     - buf_8 +9, buf_2 +42, dlygate4sd1_1 +37, clock gates +49
   * - Level 4: mean input arrival of its buffers (ns)
     - 1.223
     - 1.354
     - +0.131
   * - Level 5: cells by kind
     - buf_8 10
     - buf_2 40, buf_4 42, buf_8 29, buf_16 22, clock gates 74
     - buf_8 +19, buf_2 +40, buf_4 +42, buf_16 +22, clock gates +74
   * - Level 5: mean input arrival of its buffers (ns)
     - 1.385
     - 1.553
     - +0.168
   * - Level 6: cells by kind
     - buf_2 34, buf_8 4
     - buf_2 376, buf_4 7, buf_8 443, buf_16 9
     - buf_2 +342, buf_8 +439, buf_4 +7, buf_16 +9
   * - Level 6: mean input arrival of its buffers (ns)
     - 1.577
     - 1.768
     - +0.192
   * - Level 7: cells by kind
     - buf_2 6, buf_8 4, dlygate4sd2_1 80
     - buf_8 160
     - buf_2 -6, buf_8 +156, dlygate4sd2_1 -80
   * - Level 7: mean input arrival of its buffers (ns)
     - 1.771
     - 1.873
     - +0.102
   * - Level 8: cells by kind
     - buf_2 24, buf_8 8, clock gates 86
     - none
     - buf_2 -24, buf_8 -8, clock gates -86
   * - Level 8: mean input arrival of its buffers (ns)
     - 1.822
     - no buffer
     - \-
   * - Level 9: cells by kind
     - buf_2 7, buf_4 4, buf_8 72, buf_16 20, dlygate4sd1_1 1, clock gates 40
     - none
     - buf_2 -7, buf_4 -4, buf_8 -72, buf_16 -20, dlygate4sd1_1 -1, clock gates -40
   * - Level 9: mean input arrival of its buffers (ns)
     - 2.242
     - no buffer
     - \-
   * - Level 10: cells by kind
     - buf_2 16, buf_4 5, buf_8 414, buf_16 18, clock gates 2
     - none
     - buf_2 -16, buf_4 -5, buf_8 -414, buf_16 -18, clock gates -2
   * - Level 10: mean input arrival of its buffers (ns)
     - 2.410
     - no buffer
     - \-
   * - Level 11: cells by kind
     - buf_2 382, buf_8 212, dummy loads 138
     - none
     - buf_2 -382, buf_8 -212, dummy loads -138
   * - Level 11: mean input arrival of its buffers (ns)
     - 2.371
     - no buffer
     - \-
   * - Level 12: cells by kind
     - buf_2 4, buf_8 4, dummy loads 154
     - none
     - buf_2 -4, buf_8 -4, dummy loads -154
   * - Level 12: mean input arrival of its buffers (ns)
     - 2.561
     - no buffer
     - \-
   * - Plan buffers (``clock_<half>_level<N>_buffer_*``) by the level where they stand
     - none
     - plan level 5 at level 1: 1, plan level 4 at level 2: 3, plan level 3 at level 3: 18, plan level 2 at level 4: 15, plan level 1 at level 5: 74
     - plan level 5 at level 1: +1, plan level 4 at level 2: +3, plan level 3 at level 3: +18, plan level 2 at level 4: +15, plan level 1 at level 5: +74
   * - Level count, the commonest count of cells from the half root to a register
     - 11 (3,497 of 5,019 register clock pins)
     - 6 (4,327 of 5,013 register clock pins)
     - -5
   * - Register clock pins by level count
     - level 10: 1,506, level 11: 3,497, level 12: 16
     - level 6: 4,327, level 7: 686
     - level 10: -1,506, level 11: -3,497, level 12: -16, level 6: +4,327, level 7: +686
   * - Register clock pins, gated and ungated, unused spare flops apart
     - 5,019
     - 5,013
     - -6
   * - Unused spare flops
     - 94
     - 94
     - +0
   * - Register arrival at slow, mean (ns)
     - 2.568
     - 1.961
     - -0.607
   * - Register arrival at slow, min (ns)
     - 2.276
     - 1.862
     - -0.414
   * - Register arrival at slow, max (ns)
     - 2.855
     - 2.072
     - -0.783
   * - Dummy loads (``clkload*``), gated trees included
     - 292 (buf_4 3, buf_8 12, inv_1 212, inv_2 10, inv_4 55)
     - 0
     - -292
   * - Clock delay cells (``sg13g2_dlygate*``, ``clock_balance*``, ``clock_gate_delay*``), gated trees included
     - clock_balance buf_2 1, clock_balance dlygate4sd1_1 1, clock_gate_delay buf_2 30, clock_gate_delay dlygate4sd2_1 80
     - clock_balance buf_2 37, clock_balance dlygate4sd1_1 38
     - clock_balance buf_2 +36, clock_balance dlygate4sd1_1 +37, clock_gate_delay buf_2 -30, clock_gate_delay dlygate4sd2_1 -80
   * - Repeaters, gated trees included (see the notes)
     - 22 (buf_2 14, buf_8 7, buf_16 1)
     - 1 (buf_16 1)
     - -21
   * - Macros on ``u_clock_macro``
     - 6
     - 6
     - +0
   * - Their mean A_CLK arrival at slow (ns)
     - 0.982
     - 0.992
     - +0.010
   * - Their lead over the half's register mean (ns)
     - 1.586
     - 0.969
     - -0.617

.. list-table:: core_clk registers and macros, both halves (r37 and r38, slow)
   :header-rows: 1

   * - Figure
     - r37
     - r38
     - Change
   * - core_clk register clock pins, unused spare flops apart
     - 10,044
     - 10,055
     - +11
   * - Mean register arrival at slow (ns)
     - 2.563
     - 1.965
     - -0.598
   * - Halves, north less south (ns)
     - -0.008
     - 0.009
     - +0.017
   * - Spread, latest less earliest register (ns)
     - 0.626
     - 0.221
     - -0.405
   * - Macros' mean A_CLK arrival at slow, all 12 (ns)
     - 1.057
     - 1.072
     - +0.015
   * - Macros' lead over the register mean (ns)
     - 1.506
     - 0.893
     - -0.613

.. list-table:: Buffers and dummy loads by clock tree (r37 and r38, final databases)
   :header-rows: 1

   * - Tree
     - r37
     - r38
     - Change
   * - core_clk north register tree, below ``u_clock_spine_north``, gated trees apart: buffers and delay cells by cell
     - buf_2 539, buf_8 236, dlygate4sd2_1 12, dlygate4sd3_1 55
     - buf_2 567, buf_4 15, buf_8 35, buf_16 56, dlygate4sd1_1 9
     - buf_2 +28, buf_8 -201, dlygate4sd2_1 -12, dlygate4sd3_1 -55, buf_4 +15, buf_16 +56, dlygate4sd1_1 +9
   * - core_clk north register tree, below ``u_clock_spine_north``, gated trees apart: dummy loads
     - 98 (buf_8 19, inv_1 26, inv_2 13, inv_4 40)
     - 0
     - -98
   * - core_clk south register tree, below ``u_clock_spine_south``, gated trees apart: buffers and delay cells by cell
     - buf_2 449, buf_4 1, buf_8 117, dlygate4sd1_1 1, dlygate4sd2_1 80
     - buf_2 444, buf_4 30, buf_8 24, buf_16 23, dlygate4sd1_1 38
     - buf_2 -5, buf_4 +29, buf_8 -93, dlygate4sd1_1 +37, dlygate4sd2_1 -80, buf_16 +23
   * - core_clk south register tree, below ``u_clock_spine_south``, gated trees apart: dummy loads
     - 123 (buf_4 3, buf_8 12, inv_1 43, inv_2 10, inv_4 55)
     - 0
     - -123
   * - core_clk clock gates
     - 222 (slgcp_1 222)
     - 222 (slgcp_1 222)
     - +0
   * - core_clk gated trees, below the clock gates: buffers and delay cells by cell
     - buf_2 29, buf_4 19, buf_8 1,091, buf_16 42
     - buf_2 29, buf_4 32, buf_8 1,074, buf_16 53
     - buf_2 +0, buf_4 +13, buf_8 -17, buf_16 +11
   * - core_clk gated trees, below the clock gates: dummy loads
     - 262 (inv_1 262)
     - 0
     - -262
   * - core_clk macro tree: buffers and delay cells by cell
     - buf_16 12
     - buf_16 12
     - buf_16 +0
   * - core_clk macro tree: dummy loads
     - 0
     - 0
     - +0
   * - core_clk trunk, spine and the two half roots: buffers and delay cells by cell
     - buf_16 4
     - buf_16 4
     - buf_16 +0
   * - core_clk trunk, spine and the two half roots: dummy loads
     - 0
     - 0
     - +0
   * - afe_clk tree: buffers and delay cells by cell
     - buf_2 74, buf_8 35, inv_8 1
     - buf_2 76, buf_8 35, inv_8 1
     - buf_2 +2, buf_8 +0, inv_8 +0
   * - afe_clk tree: dummy loads
     - 33 (buf_8 3, inv_1 14, inv_2 9, inv_4 7)
     - 38 (buf_8 2, inv_1 18, inv_2 9, inv_4 9)
     - +5
   * - out_clk tree: buffers and delay cells by cell
     - buf_2 69, buf_8 26, inv_8 1
     - buf_2 70, buf_8 30, inv_8 1
     - buf_2 +1, buf_8 +4, inv_8 +0
   * - out_clk tree: dummy loads
     - 25 (buf_8 1, inv_1 10, inv_2 2, inv_4 12)
     - 24 (buf_8 2, inv_1 8, inv_2 1, inv_4 13)
     - -1
   * - All clock trees: buffers and delay cells
     - 2,893
     - 2,658
     - -235
   * - All clock trees: dummy loads
     - 541
     - 62
     - -479

.. list-table:: Clock power on the workload at typical, mW (r37 and r38, power/instances.tsv of each sign-off)
   :header-rows: 1

   * - Part
     - r37
     - r38
     - Change
   * - Tree buffers, internal: core_clk register trees
     - 4.923
     - 3.955
     - -0.968 (-19.7%)
   * - Tree buffers, internal: gated trees
     - 0.910
     - 0.993
     - +0.083 (+9.1%)
   * - Tree buffers, internal: macro tree
     - 0.190
     - 0.190
     - +0.000 (+0.1%)
   * - Tree buffers, internal: trunk, spine and half roots
     - 0.064
     - 0.064
     - +0.000 (+0.2%)
   * - Tree buffers, internal: afe_clk and out_clk trees
     - 0.270
     - 0.283
     - +0.013 (+4.9%)
   * - Clock gates, internal
     - 0.460
     - 0.461
     - +0.001 (+0.3%)
   * - Delay cells in the clock nets, internal
     - 0.620
     - 0.273
     - -0.347 (-56.0%)
   * - Dummy loads, internal
     - 0.417
     - 0.023
     - -0.394 (-94.5%)
   * - Leakage of the clock cells
     - 0.002
     - 0.001
     - -0.000 (-9.6%)
   * - Switching of the clock nets: wires
     - 4.642
     - 4.264
     - -0.379 (-8.2%)
   * - Switching of the clock nets: register clock pins
     - 3.205
     - 3.210
     - +0.005 (+0.2%)
   * - Switching of the clock nets: tree cells' input pins (buffers, gates, delay cells, dummy loads)
     - 1.636
     - 1.204
     - -0.432 (-26.4%)
   * - Switching of the clock nets: macro clock pins
     - 0.014
     - 0.014
     - -0.000 (-0.0%)
   * - Switching of the clock nets: other pins
     - 0.008
     - 0.008
     - -0.001 (-6.2%)
   * - Sum of the parts
     - 17.361
     - 14.943
     - -2.417 (-13.9%)
   * - Clock cells' total in instances.tsv
     - 17.361
     - 14.943
     - -2.417 (-13.9%)
   * - Sign-off's clock group (report.json clock_power_mw)
     - 17.549
     - 15.132
     - -2.417 (-13.8%)

