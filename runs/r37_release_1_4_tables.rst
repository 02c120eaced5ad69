.. Tables written by scripts/release_compare.py from the builds and sign-offs of r24b and r37.

.. list-table:: Power by group on the workload, typical, mode func, mW (r24b and r37, report.json of each sign-off)
   :header-rows: 1

   * - Group
     - r24b
     - r37
     - Change
   * - Total
     - 122.02
     - 113.31
     - -8.71 (-7.1%)
   * - Internal
     - 77.76
     - 70.63
     - -7.13 (-9.2%)
   * - Switching
     - 44.23
     - 42.66
     - -1.57 (-3.6%)
   * - Leakage
     - 0.021
     - 0.021
     - -0.000 (-0.8%)
   * - Clock
     - 21.57
     - 17.55
     - -4.02 (-18.6%)
   * - Sequential
     - 49.26
     - 44.68
     - -4.57 (-9.3%)
   * - Combinational
     - 12.03
     - 11.92
     - -0.11 (-0.9%)
   * - Macro (SRAM, estimate from the kit's typical model)
     - 9.40
     - 9.40
     - -0.00 (-0.0%)
   * - Pad
     - 29.76
     - 29.76
     - -0.00 (-0.0%)
   * - Core (total less pad)
     - 92.26
     - 83.55
     - -8.71 (-9.4%)


.. list-table:: The ten largest units of each run, mW at typical on the workload (r24b and r37, power/instances.tsv of each sign-off; logic cells without hierarchy go to the unit that takes most of their loads)
   :header-rows: 1

   * - Unit
     - r24b rank
     - r24b
     - r37 rank
     - r37
     - Change
   * - ``u_core.u_resampler``
     - 1
     - 11.01
     - 1
     - 10.98
     - -0.04 (-0.3%)
   * - ``u_core.u_chroma_demod.u_filter``
     - 2
     - 9.02
     - 2
     - 8.99
     - -0.03 (-0.3%)
   * - ``u_core.u_chroma_demod.u_burst``
     - 3
     - 8.48
     - 3
     - 8.46
     - -0.02 (-0.2%)
   * - ``u_core.u_comb``
     - 4
     - 6.82
     - 4
     - 6.79
     - -0.03 (-0.5%)
   * - ``u_core.u_frontend``
     - 5
     - 6.39
     - 5
     - 5.88
     - -0.51 (-8.0%)
   * - ``u_core.u_chroma_demod.u_mixer``
     - 6
     - 4.38
     - 6
     - 4.34
     - -0.04 (-0.8%)
   * - ``u_core.g_channel[0].u_line_store``
     - 7
     - 2.73
     - 7
     - 2.55
     - -0.18 (-6.6%)
   * - ``u_core.g_channel[2].u_line_store``
     - 8
     - 2.71
     - 9
     - 2.54
     - -0.17 (-6.2%)
   * - ``u_core.g_channel[3].u_line_store``
     - 9
     - 2.69
     - 8
     - 2.55
     - -0.14 (-5.4%)
   * - ``u_core.g_channel[1].u_line_store``
     - 10
     - 2.68
     - 11
     - 2.48
     - -0.20 (-7.5%)
   * - ``u_core.g_channel[4].u_line_store``
     - 11
     - 2.66
     - 10
     - 2.51
     - -0.14 (-5.4%)
   * - the other units (25 in r24b, 25 in r37)
     - \-
     - 10.30
     - \-
     - 7.14
     - -3.16 (-30.7%)
   * - clock network
     - \-
     - 21.37
     - \-
     - 17.36
     - -4.01 (-18.8%)
   * - pads
     - \-
     - 29.92
     - \-
     - 29.89
     - -0.03 (-0.1%)
   * - spare cells
     - \-
     - 0.85
     - \-
     - 0.85
     - -0.00 (-0.2%)
   * - unattributed
     - \-
     - 0.00
     - \-
     - 0.00
     - +0.00


.. list-table:: Registers by clock and kind, and the clock gates (r24b and r37, traced in each final database; synth_clock_gates.txt of each build)
   :header-rows: 1

   * - Figure
     - r24b
     - r37
     - Change
   * - core_clk: behind an RTL clock gate
     - 2,688
     - 2,688
     - +0
   * - core_clk: behind a synthesis clock gate
     - 0
     - 1,311
     - +1,311
   * - core_clk: load enable left (feedback multiplexer)
     - 1,384
     - 73
     - -1,311
   * - core_clk: context ring
     - 3,150
     - 3,150
     - +0
   * - core_clk: other, loaded every cycle
     - 2,822
     - 2,822
     - +0
   * - core_clk: all registers
     - 10,044
     - 10,044
     - +0
   * - afe_clk: registers by kind
     - load enable 488, other 68, all 556
     - load enable 488, other 68, all 556
     - load enable +0, other +0, all +0
   * - out_clk: registers by kind
     - load enable 162, other 204, all 366
     - load enable 162, other 204, all 366
     - load enable +0, other +0, all +0
   * - Unused spare flops (core_clk)
     - 187
     - 188
     - +1
   * - Clock gates (sg13g2_slgcp_1): RTL, synthesis (clock_gate_N)
     - RTL 108, synthesis 0
     - RTL 108, synthesis 114
     - RTL +0, synthesis +114
   * - RTL gates by registers gated (gates)
     - 8 to 15: 42, 16 to 31: 6, 32 to 63: 60
     - 8 to 15: 42, 16 to 31: 6, 32 to 63: 60
     - 8 to 15: +0, 16 to 31: +0, 32 to 63: +0
   * - Synthesis gates by registers gated (gates)
     - 1 to 7: 0, 8 to 15: 0, 16 to 31: 0, 32 to 63: 0, 64 up: 0
     - 1 to 7: 29, 8 to 15: 70, 16 to 31: 8, 32 to 63: 6, 64 up: 1
     - 1 to 7: +29, 8 to 15: +70, 16 to 31: +8, 32 to 63: +6, 64 up: +1
   * - Registers behind synthesis gates, traced in the final netlist
     - 0
     - 1,311
     - +1,311
   * - Registers of the synthesis gates as synthesis listed them (synth_clock_gates.txt)
     - not read (r24b's synthesis made no gates, no synth_clock_gates.txt)
     - 1,311 (114 gates)
     - not read


.. list-table:: core_clk tree per half (r24b and r37, final databases; arrivals on each sign-off's slow extraction; detours from the flow's clock route check)
   :header-rows: 1

   * - Figure
     - r24b
     - r37
     - Change
   * - North: levels, the commonest count of cells from the spine buffer to a register
     - 11 (4,339 of 5,125 register clock pins)
     - 11 (4,095 of 5,119 register clock pins)
     - +0
   * - North: buffers by drive in the clock nets, dummy loads apart
     - buf_2 76, buf_4 612, buf_8 436, buf_16 11
     - buf_2 544, buf_4 10, buf_8 705, buf_16 5
     - buf_2 +468, buf_4 -602, buf_8 +269, buf_16 -6
   * - North: dummy loads
     - 180 (buf_4 48, buf_8 13, inv_1 63, inv_2 13, inv_4 43)
     - 191 (buf_8 19, inv_1 119, inv_2 13, inv_4 40)
     - +11
   * - North: clock delay cells by kind
     - ahead of gates 0, balance 68 (buf_2 68), level 0
     - ahead of gates 74 (buf_2 7, dlygate4sd2_1 12, dlygate4sd3_1 55), balance 1 (buf_2 1), level 0
     - ahead of gates +74, balance -67, level +0
   * - North: mean register arrival at slow (ns)
     - 2.382
     - 2.559
     - +0.177
   * - South: levels, the commonest count of cells from the spine buffer to a register
     - 11 (3,187 of 5,106 register clock pins)
     - 11 (3,586 of 5,113 register clock pins)
     - +0
   * - South: buffers by drive in the clock nets, dummy loads apart
     - buf_2 128, buf_4 509, buf_8 693, buf_16 20
     - buf_2 473, buf_4 10, buf_8 739, buf_16 39
     - buf_2 +345, buf_4 -499, buf_8 +46, buf_16 +19
   * - South: dummy loads
     - 257 (buf_4 50, buf_8 10, inv_1 136, inv_2 16, inv_4 45)
     - 292 (buf_4 3, buf_8 12, inv_1 212, inv_2 10, inv_4 55)
     - +35
   * - South: clock delay cells by kind
     - ahead of gates 0, balance 121 (buf_2 121), level 0
     - ahead of gates 110 (buf_2 30, dlygate4sd2_1 80), balance 2 (buf_2 1, dlygate4sd1_1 1), level 1 (buf_4 1)
     - ahead of gates +110, balance -119, level +1
   * - South: mean register arrival at slow (ns)
     - 2.389
     - 2.567
     - +0.177
   * - Hold repair delay cells on data paths (sg13g2_dlygate outside the clock nets)
     - 550 (846 with the lane, AFE and scan delays)
     - 285 (595 with the lane, AFE and scan delays)
     - -265
   * - Delay cells (sg13g2_dlygate) in the clock nets, both halves
     - 0
     - 148 (dlygate4sd1_1 1, dlygate4sd2_1 92, dlygate4sd3_1 55)
     - +148
   * - Mean register arrival at slow, all core_clk registers (ns)
     - 2.385
     - 2.563
     - +0.177
   * - Halves, north less south (ns)
     - -0.007
     - -0.008
     - -0.001
   * - Macros' lead over the register mean at slow (ns)
     - 1.145
     - 1.506
     - +0.361
   * - Spread, latest less earliest register at slow (ns)
     - 0.517
     - 0.626
     - +0.109
   * - Worst clock route detour at global route (um)
     - 113.0 (global route, r24b's base build)
     - 146.7 (global route)
     - +33.7
   * - Worst clock route detour, routed (um)
     - 151.1
     - 135.3
     - -15.8


.. list-table:: Setup and hold slack (r24b and r37, report.json of each sign-off)
   :header-rows: 1

   * - Check
     - r24b
     - r37
     - Change
   * - Setup slack, func, slow (ns)
     - 0.435
     - 0.531
     - +0.096
   * - Hold slack, func, slow (ns)
     - 0.117
     - 0.162
     - +0.045
   * - Setup slack, func, typ (ns)
     - 3.250
     - 3.402
     - +0.152
   * - Hold slack, func, typ (ns)
     - 0.081
     - 0.079
     - -0.002
   * - Setup slack, func, fast (ns)
     - 4.657
     - 4.715
     - +0.059
   * - Hold slack, func, fast (ns)
     - 0.032
     - 0.035
     - +0.003
   * - Setup slack, shift, worst corner (ns)
     - 10.962 (slow)
     - 11.296 (slow)
     - +0.334
   * - Hold slack, shift, worst corner (ns)
     - 0.032 (fast)
     - 0.035 (fast)
     - +0.003
   * - Setup slack, bist, worst corner (ns)
     - 0.435 (slow)
     - 0.531 (slow)
     - +0.096
   * - Hold slack, bist, worst corner (ns)
     - 0.032 (fast)
     - 0.035 (fast)
     - +0.003

.. list-table:: Worst paths and the clock gates' enable paths, slack in ns (r24b and r37, timing/func/CORNER/setup.rpt, hold.rpt and sta.tsv of each sign-off)
   :header-rows: 1

   * - Path
     - r24b
     - r37
     - Change
   * - Worst setup path, func, slow
     - 0.4348 (``u_core.u_chroma_demod.u_burst.g0_select[1]`` to ``u_core.u_chroma_demod.u_burst.g1_step_three_halves[23]/D``, core_clk)
     - 0.5306 (``u_core.u_chroma_demod.u_burst.g0_select[0]`` to ``u_core.u_chroma_demod.u_burst.g1_step_three_halves[23]/D``, core_clk)
     - +0.0958
   * - Worst hold path, func, slow
     - 0.1172 (``u_core.u_chroma_demod.u_mixer.s0_std[0]`` to ``u_core.g_channel[3].u_line_store.g_assembly[1].value[4]/SCD``, core_clk)
     - 0.1623 (``u_core.g_channel[2].u_line_store.ofifo_wdata[2]`` to ``u_core.g_out_fifo[2].u_out_fifo.entries[7][2]/D``, core_clk)
     - +0.0451
   * - Worst hold path, func, typ
     - 0.0807 (``u_core.u_chroma_demod.u_mixer.s0_std[0]`` to ``u_core.g_channel[3].u_line_store.g_assembly[1].value[4]/SCD``, core_clk)
     - 0.0791 (``u_core.g_channel[2].u_line_store.ofifo_wdata[2]`` to ``u_core.g_out_fifo[2].u_out_fifo.entries[7][2]/D``, core_clk)
     - -0.0016
   * - Worst hold path, func, fast
     - 0.0325 (``u_core.g_out_fifo[3].u_out_fifo.lane_data[3]`` to ``u_core.g_out_fifo[3].u_out_fifo.u_write_sync.meta[1]/SCD``, out_clk)
     - 0.0351 (``u_core.g_channel[2].u_line_store.ofifo_wdata[2]`` to ``u_core.g_out_fifo[2].u_out_fifo.entries[7][2]/D``, core_clk)
     - +0.0026
   * - Gate enables (sg13g2_slgcp_1 GATE), worst setup, func, slow, RTL gates
     - 2.456 (``u_core.g_channel[3].u_line_store.g_assembly[2].u_byte_gate.u_gate`` from ``u_core.g_channel[3].u_line_store.write_pointer[0]/Q``)
     - 2.171 (``u_core.g_channel[3].u_line_store.u_address_gate.u_gate`` from ``u_core.g_channel[3].u_line_store.standard[1]/Q``)
     - -0.285
   * - Gate enables (sg13g2_slgcp_1 GATE), worst setup, func, slow, synthesis gates
     - not read (r24b has no synthesis gate)
     - 3.687 (``clock_gate_3`` from ``u_core.g_channel[0].u_line_store.read_pointer[0]/Q``)
     - not read
   * - Gate enables (sg13g2_slgcp_1 GATE), worst hold, func, slow, RTL gates
     - 0.973 (``u_core.g_channel[5].u_line_store.g_stored_gate[0].u_stored_gate.u_gate`` from ``u_core.g_channel[5].u_line_store.read_returning[0]/Q``)
     - 0.627 (``u_core.g_channel[1].u_line_store.g_stored_gate[0].u_stored_gate.u_gate`` from ``u_core.g_channel[1].u_line_store.read_returning[0]/Q``)
     - -0.345
   * - Gate enables (sg13g2_slgcp_1 GATE), worst hold, func, slow, synthesis gates
     - not read (r24b has no synthesis gate)
     - 0.730 (``clock_gate_32`` from ``u_core.g_channel[5].u_line_store.check_valid[2]/Q``)
     - not read
   * - Gate enables (sg13g2_slgcp_1 GATE), worst setup, func, fast, RTL gates
     - 6.493 (``u_core.g_channel[1].u_line_store.g_assembly[2].u_byte_gate.u_gate`` from ``u_core.g_channel[1].u_line_store.read_pointer[1]/Q``)
     - 6.380 (``u_core.g_channel[3].u_line_store.u_address_gate.u_gate`` from ``u_core.g_channel[3].u_line_store.standard[1]/Q``)
     - -0.112
   * - Gate enables (sg13g2_slgcp_1 GATE), worst setup, func, fast, synthesis gates
     - not read (r24b has no synthesis gate)
     - 6.916 (``clock_gate_3`` from ``u_core.g_channel[0].u_line_store.read_pointer[0]/Q``)
     - not read
   * - Gate enables (sg13g2_slgcp_1 GATE), worst hold, func, fast, RTL gates
     - 0.364 (``u_core.g_channel[5].u_line_store.g_stored_gate[0].u_stored_gate.u_gate`` from ``u_core.g_channel[5].u_line_store.read_returning[0]/Q``)
     - 0.202 (``u_core.g_channel[1].u_line_store.g_stored_gate[0].u_stored_gate.u_gate`` from ``u_core.g_channel[1].u_line_store.read_returning[0]/Q``)
     - -0.162
   * - Gate enables (sg13g2_slgcp_1 GATE), worst hold, func, fast, synthesis gates
     - not read (r24b has no synthesis gate)
     - 0.271 (``clock_gate_32`` from ``u_core.g_channel[5].u_line_store.check_valid[2]/Q``)
     - not read


.. list-table:: Scan, sizing, cells, layout, IR and EM (r24b and r37, report.json of each sign-off, the builds' logs and checks, make logs)
   :header-rows: 1

   * - Figure
     - r24b
     - r37
     - Change
   * - Scan chains, flops in all (each chain), make check-scan
     - 10,966 (1,674, 1,674, 1,674, 1,675, 1,674, 1,673, 556, 366)
     - 10,966 (1,674, 1,674, 1,674, 1,674, 1,674, 1,674, 556, 366)
     - +0
   * - Cells sized down by power recovery (power_recovery.log)
     - not read (r24b's flow has no power recovery stage)
     - 1,614
     - not read
   * - Cells of synthesis (synth_cells)
     - 57,077
     - 53,847
     - -3,230 (-5.7%)
   * - Logic cells of synthesis (logic_cells)
     - 45,404
     - 43,272
     - -2,132 (-4.7%)
   * - Registers
     - 10,966
     - 10,966
     - +0
   * - Placed cells
     - 66,343
     - 64,599
     - -1,744 (-2.6%)
   * - Cell area (um2)
     - 1,244,633
     - 1,228,166
     - -16,467 (-1.3%)
   * - Utilization (%)
     - 59.57
     - 59.23
     - -0.34
   * - Wire length (um)
     - 3,728,583
     - 3,676,762
     - -51,820 (-1.4%)
   * - Vias
     - 464,040
     - 447,602
     - -16,438 (-3.5%)
   * - Static IR drop at the workload's power (%)
     - 0.338
     - 0.293
     - -0.045
   * - Static IR drop at the workload's power (mV)
     - 4.05
     - 3.51
     - -0.54
   * - Static IR drop at 1.25 x, worst rail (%), own check
     - 0.42
     - 0.37
     - -0.05
   * - EM, worst share of the derated limit at 1.25 x (%), own check
     - 43.93 (Metal1)
     - 32.41 (Metal1)
     - -11.52
   * - Trunk C V f current, share of the derated limit (%), own check
     - 1.08 (0.0052 of 0.480 mA)
     - 1.08 (0.0052 of 0.480 mA)
     - +0.00


.. list-table:: Run time by stage, s (r24b and r37, runtime.txt of each build, with the base build of r24b)
   :header-rows: 1

   * - Stage
     - r24b
     - r37
     - Change
   * - synth
     - 79.9 (2 runs)
     - 46.4
     - -33.5
   * - floorplan
     - 3.8
     - 4.5
     - +0.7
   * - pdn
     - 6.8
     - 8.3
     - +1.5
   * - global_place
     - 53.9
     - 54.6
     - +0.7
   * - place
     - 109.9
     - 76.1
     - -33.8
   * - cts
     - 119.3
     - 122.7
     - +3.4
   * - lanes
     - 121.5
     - 148.2
     - +26.7
   * - inputs_slow
     - 22.7
     - 27.7
     - +5.0
   * - global_route
     - 124.0
     - 77.7
     - -46.3
   * - grt_repair
     - 192.2
     - 103.7
     - -88.5
   * - detail_route
     - 6,227.1
     - 1,004.4
     - -5,222.7
   * - eco_extract
     - 39.8 (2 runs)
     - 17.5
     - -22.3
   * - eco_scan
     - 53.4 (2 runs)
     - 29.7
     - -23.7
   * - eco
     - 4,277.5 (2 runs)
     - 639.7
     - -3,637.8
   * - eco_hold
     - 315.9
     - 368.9
     - +53.0
   * - final
     - 64.1
     - 56.9
     - -7.2
   * - gds
     - 627.3
     - 530.8
     - -96.5
   * - eco_1_3
     - 578.0
     - not read (no such stage)
     - \-
   * - gds_compose
     - 38.6
     - not read (no such stage)
     - \-
   * - views, models and their checks
     - 90.5 (14 runs)
     - 81.0 (14 runs)
     - -9.5
   * - power_recovery
     - not read (no such stage)
     - 52.4
     - \-
   * - all stages
     - 13,146.2
     - 3,451.2
     - -9,695.0 (-73.7%)

