# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r09 before its ECO (branch r09 at 87684d4)](runs/layout.png)

**Not signed off.** The state of each target is in the table below and in `signoff/pending`.
The RTL is frozen at commit 088a94e: from there an RTL change needs a reason from a report, a
review or a failing test. Two changes have been made since, each listed with its reason in the
specification's RTL freeze section: 4e311f7 (unit reset release registers, for a recovery miss)
and d9a0006 (each macro's BIST fail bit, found by `make check-bist`). No routed layout of d9a0006
exists yet.

## Targets and results

Figures are from the runs named in the last column; `runs/index.rst` lists every run. Run r09
carries the closure fixes (read data registers at the macro pins, buffers beside far macro inputs,
buffers on sparse clock leaves, two-step placement repair). Its ECO stage, which held the clock
nets, crashed in the router. The ECO of 3b954e4 with the margins of 7ceb6e2 then ran on r09's
routed database as a trial, and the figures marked "r09 with its trial ECO" come from the
sign-off's layout and timing checks on that result. No GDS or deck ran on it. Run r07 is the last `make signoff` from a clean
checkout (f091cc4) and gives the power, IR, EM and deck figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack | met in every mode at every corner: core_clk WNS +0.597 ns at slow in func and in bist; the AFE scan branches and the bist lane pins met under their 27.777 ns bounds | r09 with its trial ECO |
| Recovery and hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met in every mode at every corner; worst hold +0.023 ns at fast, recovery +3.804 ns at slow | r09 with its trial ECO |
| AFE inputs and lane outputs, both edges, at the pins | 6.0 ns of 13.9 ns, zero hold | met; lane setup 1.425 / 3.696 / 4.940 ns and hold 1.768 / 0.880 / 0.459 ns at slow / typical / fast | r09 with its trial ECO |
| Port register skew | 3% of the period (0.83 ns) | afe_clk 0.442 ns, out_clk 0.095 ns at slow | r09, before the ECO |
| Clock slew at typical | 150 ps | 66.9 ps (r08: 289 ps) | r09, before the ECO |
| Slew and load at pins, macros included | Liberty limits | 0 pins over at every corner (r08: 27 macro inputs and one macro output over) | r09, before the ECO |
| Parasitics | complete for every net | complete before the ECO; after it the same 8 clock nets are partial | r09 with its trial ECO |
| Utilization (cells and macros over core) | 56% | 57.5% at placement | r09 |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,700 um2 | r09 |
| Cell count | locked limit 64,000 (about 32,000 planned) | 45,653 logic cells after synthesis (size check: 45,339 in r07); 64,850 standard cells after r08's ECO | r09; r07; r08 |
| Power on the workload | (for IR and EM) | 118.7 mW | r07, f091cc4 |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.42% (0.34% at the workload) | r07, f091cc4 |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 33.5% of the derated limit | r07, f091cc4 |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit | 0.0052 mA against 0.240 mA | r07, f091cc4 |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s | function sign-off at d9a0006 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass at d9a0006 (gate simulation last passed in r07) | function sign-off at d9a0006; r07 |
| Memory BIST on the netlist | done, no fail bit, no reserved byte on the lanes; a stuck macro on its own bit | normal run passes in 20,506 cycles (189.9 us); on r08's netlist 11 of 12 stuck macros reported on the wrong bit, fixed in d9a0006 and passing on its synthesized netlist | `make check-bist` on r08; d9a0006 synthesized |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass (8 chains, 10,946 flops); pass on the synthesized and r08's final netlist | r07; r08 |
| Routing and antennas | clean | antennas clean; after the trial ECO the 8 macro clock nets with the non-default rule are open (the router rewired them), with 36 minimum-area shapes on them; the run's own ECO, holding those nets, kept 2 Metal2 violations and crashed | r09 |
| DRC and LVS, seal ring and fill | clean | on r07's layout with the own metal fill: LVS passes, density 2 windows of Metal2 at 24.5% and 24.9% against 25%; the denser fill since 87684d4 has not been checked | r07 layout, GDS of b3d51e0 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off, the floorplan target check, the chroma-in-luma check and the whole-field bench run |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off, the project's own checks, the views and the pinout check |
| `make picture` | draws `runs/layout.png` from the final layout |
| `make check-scan`, `check-reset`, `check-reset-final`, `check-bist`, `check-em`, `check-trunk`, `check-layers`, `check-ir`, `check-chroma`, `check-field` | the project's own checks |
| `make views` | the hand-off views (abstract LEF, netlists, Liberty per corner, SPEF, SDC) in `build/ahlen_vdec/views`, each read back |
| `make pinout` | the pad table of `doc/pinout.rst` from the final database, checked against the pad plan |
| `python3 -m model.make_cases` | regenerates the bench's stimulus and expected outputs in `tests/cases` |

The test command is `make ci` (CI runs it through `.ci/run`). Stages rerun when the content of
their inputs changes. `build/` may be a link to a cache folder.

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, `jq`, Python 3 with docutils and NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ahlen_vdec` is the chip top with its pads |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-accurate reference model, the stimulus generator and the case generator |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification plan, flow and integration notes |
| `runs/` | the run table, run records and layout pictures |
