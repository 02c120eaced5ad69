# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r12, the clean-checkout run at 6cbc6cb](runs/layout.png)

**Not signed off.** The clean-checkout run r12 (6cbc6cb) passed every own check and every
sign-off check but `slack`, where a single scan data input misses hold by 0.063 ns after the ECO.
The fix, a second ECO round (87dd4fd), passed every sign-off check but `record` in run r13, which
had no `runs/signoff.csv` to compare with; r13 reused r12's stages through detailed routing, so it
is not a clean checkout. The design waits for one clean-checkout `make signoff` at 87dd4fd or
later. The RTL is frozen at commit 088a94e: from there an RTL change needs a reason from a report, a review or a
failing test. Two changes have been made since, each listed with its reason in the specification's
RTL freeze section: 4e311f7 (unit reset release registers, for a recovery miss) and d9a0006 (each
macro's BIST fail bit, found by `make check-bist`).

## Targets and results

Figures are from run r12 unless the last column says otherwise: `NUM_CORES=10 make signoff` from a
clean checkout at 6cbc6cb, with an empty build folder and HOME (record `runs/r12_clean_checkout.rst`).
Run r13 ran 87dd4fd from the ECO on, with r12's stages through detailed routing (record
`runs/r13_two_round_eco.rst`). `runs/index.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack | met in every mode at every corner: core_clk WNS +0.009 ns at slow in func and in bist; the AFE scan branches and the bist lane pins met under their bounds | r12, r13 |
| Hold at slow, typical and fast, 50 ps uncertainty | no negative slack | **r12: one endpoint misses, -0.063 ns at fast** (`stored0[16]/SCD` in channel 3's line store, in every mode); r13: met, worst +0.021 ns at fast | r12; r13 |
| Recovery and removal | no negative slack | met; recovery +3.226 ns at slow, removal +0.187 ns at fast | r12 |
| AFE inputs and lane outputs, both edges, at the pins | 6.0 ns of 13.9 ns, zero hold | met; lane setup 0.588 / 3.235 / 4.679 ns and hold 1.672 / 0.826 / 0.422 ns at slow / typical / fast | r12 |
| Port register skew | 3% of the period (0.83 ns) | 0.408 ns at slow | r12 |
| Clock slew at typical | 150 ps | 79.8 ps | r12 |
| Slew and load at pins, macros included | Liberty limits | no pin over at any corner | r12 |
| Parasitics | complete for every net | complete at every corner | r12 |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass | r12 |
| Utilization (cells and macros over core) | 56% | 57.5% at placement (59.3% after the ECO, sign-off's figure) | r12 |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,678 um2 | r12 |
| Cell count | locked limit 64,000 (about 32,000 planned) | 45,503 logic cells, buffers and ties aside; 65,486 placed cells and 1,231,836 um2 after the ECO | r12 |
| Power on the workload | (for IR and EM) | 121.9 mW (pads 29.8 mW, clock 21.2 mW) | r12 |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.45% (0.36% at the workload); VDD 5.39 mV, VSS 5.33 mV (`runs/r12_ir.txt`) | r12 |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 45.4% of the derated limit, a Metal1 rail (`runs/r12_em.txt`) | r12 |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit | 59.9 um, 0.0052 mA against 0.240 mA | r12 |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s | r12 |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass: 99.4% lines, 98.5% branches, 93.3% and 90.0% of mutants; gate simulation of the synthesized and final netlists passes (18 of 18) | r12 |
| Memory BIST on the netlist | done, no fail bit, no reserved byte on the lanes; a stuck macro on its own bit | pass on the final netlist: 20,506 cycles (189.9 us); each of the 12 stuck macros fails the run on its own bit | r12 |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,960 flops, 366 to 1,673 bits, at 20 MHz; reset: 29 control output bits known at all 674 strobes on the synthesized and final netlists | r12 |
| DRC and LVS, seal ring and fill | clean | every rule passes (591 rules and density), LVS passes (24 of 24 items) | r12 |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass | r12 |

## Closed and open

Closed in the clean-checkout run r12: setup in every mode at every corner, recovery and removal,
the pin timing at the AFE inputs and lane outputs, port skew, clock slew, pin slew and load (the
two long clock wires of r11 now have stronger drivers), complete parasitics, clean routing and
antennas, power, IR and EM, DRC with density, LVS, the function, gate simulation and equivalence
checks, and the project's own checks (BIST, scan, reset, trunk, layers, pinout, views). Open:

- Hold in r12: one scan data input misses by 0.063 ns at fast. The ECO's stronger driver let a
  rerouted clock net lose its detour, and a leaf came 0.23 ns earlier after the hold repair had
  run. The second ECO round of 87dd4fd mends it: on r12's routed stages r13 met hold with +0.021 ns
  at fast and passed every sign-off check but `record`, and every own check.
- No clean-checkout `make signoff` has passed: one at 87dd4fd or later is the next run, with
  `SIGNOFF_FLAGS=--record` so that it writes `runs/signoff.csv`. `signoff/pending` lists the record.
  The release 1.0 waits for it.
- Setup at slow has +0.009 ns: the worst path (a line store read path of channel 1) carries five
  hold delay cells from the repair at global route, made while clock leaves behind detoured nets
  looked late. Lane 2's setup at the receiver has 0.588 ns at slow, since its clock multiplexer
  grew (1.710 ns in r11).
- Clock leaf nets that the global route leads around the middle macro row make those hold misses;
  their cause in the router is not found (r10's record).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off, the floorplan target check, the chroma-in-luma check and the whole-field bench run |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off with the project's own checks beside it, then the EM, IR and view checks that read its results; `SIGNOFF_FLAGS=--record` makes a passing run write `runs/signoff.csv` |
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
