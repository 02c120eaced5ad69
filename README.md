# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r09 before its ECO (branch r09 at 87684d4)](runs/layout.png)

**Not signed off.** The state of each target is in the table below, in `signoff/pending` and in
"Closed and open" further down. The RTL is frozen at commit 088a94e: from there an RTL change needs
a reason from a report, a review or a failing test. Two changes have been made since, each listed
with its reason in the specification's RTL freeze section: 4e311f7 (unit reset release registers,
for a recovery miss) and d9a0006 (each macro's BIST fail bit, found by `make check-bist`). The
first layout of d9a0006 (run r10) stopped in global route; no layout of it has been signed off.

## Targets and results

Figures are from the runs named in the last column; `runs/index.rst` lists every run. Run r09
carries the closure fixes (read data registers at the macro pins, buffers beside far macro inputs,
buffers on sparse clock leaves, two-step placement repair) but not d9a0006. Its own ECO crashed in
the router. The ECO of beebb78 then ran on r09's routed database as a trial, and the figures
marked "r09, ECO of beebb78" come from the sign-off's layout and timing checks on that result
(`signoff run --only`, not a whole sign-off). Run r07 is the last `make signoff` from a clean
checkout (f091cc4) and gives the power, IR and EM figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack | met in every mode at every corner: core_clk WNS +0.597 ns at slow in func and in bist; the AFE scan branches and the bist lane pins met under their 27.777 ns bounds | r09, ECO of beebb78 |
| Recovery and hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met in every mode at every corner; worst hold +0.023 ns at fast, recovery +3.827 ns at slow | r09, ECO of beebb78 |
| AFE inputs and lane outputs, both edges, at the pins | 6.0 ns of 13.9 ns, zero hold | met; lane setup 1.427 / 3.697 / 4.940 ns and hold 1.767 / 0.879 / 0.459 ns at slow / typical / fast | r09, ECO of beebb78 |
| Port register skew | 3% of the period (0.83 ns) | 0.442 ns at slow (afe_clk; out_clk 0.095 ns before the ECO) | r09, ECO of beebb78 |
| Clock slew at typical | 150 ps | 66.3 ps (r08: 289 ps) | r09, ECO of beebb78 |
| Slew and load at pins, macros included | Liberty limits | 0 pins over at every corner (r08: 27 macro inputs and one macro output over) | r09, ECO of beebb78 |
| Parasitics | complete for every net | complete at every corner (the ECO of 3b954e4 left 8 clock nets partial) | r09, ECO of beebb78 |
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
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,954 flops, 366 to 1,672 bits, at 20 MHz; reset: 29 control output bits known at all 674 strobes on the final netlist | r09, ECO of beebb78 |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass (the ECO of 3b954e4 left the 8 macro clock nets with the non-default rule open) | r09, ECO of beebb78 |
| DRC and LVS, seal ring and fill | clean | every rule but density passes; density: 2 Metal2 windows at 24.84% and 24.85% against 25% (MFil.h) with the fill of 87684d4; the 2 um squares of 1636482 are not yet through the deck. LVS passed on r07's filled layout, and on the layout of the 3b954e4 ECO it found the 8 open clock nets | r09, ECO of 3b954e4, GDS of 87684d4; r07 |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass | r09, ECO of beebb78 |

## Closed and open

Closed on a layout, though not yet in one clean-checkout run: setup and hold in every mode at
every corner, the pin timing at the AFE inputs and lane outputs, macro pin slew and load, clock slew
and port skew, complete parasitics and clean routing after the ECO, and on the same database
`make views` (all 10 read-back checks), scan shift through all 8 chains, the reset simulation on the
final netlist, the trunk and layer checks and the pinout (r09, ECO of beebb78). Open:

- No clean-checkout `make signoff` has passed. The first pass of d9a0006 (r10) stopped in global
  route: the repair after it moved every cell, and the incremental route that followed did not end.
  Since 8371120 each repair there is followed by a whole global route, and the spine and macro clock
  nets no longer carry the non-default rule that took 60% of the first overflow.
- Clock leaf nets that the global route leads around the middle macro row (up to 1.7 ns of wire
  delay in r10's probe) make hold misses that the flow then repairs with delay cells. Their cause
  in the router is not found; three settings tried on r10's database did not help (run r10's record).
- Metal density: see the DRC row. The 2 um fill squares of 1636482 are not yet through the deck.
- Power, IR drop, EM and the gate simulation were last measured on r07's layout, and the BIST
  check on the final netlist on r08's.
- `runs/signoff.csv` and the release 1.0 wait for a passing run.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off, the floorplan target check, the chroma-in-luma check and the whole-field bench run |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off with the project's own checks beside it, then the EM, IR and view checks that read its results |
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
