# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r14, the release run: a clean checkout at 1963740](runs/layout.png)

**Signed off: release 1.0.** Run r14, one `make signoff` from a clean checkout at 1963740 with an
empty build folder and `HOME`, gave `SIGNOFF PASS` for `ahlen_vdec` (29 checks passed, five had
nothing to judge), and every own check passed. The release run, `signoff run signoff/ahlen_vdec.toml
--release` on the same build at 4b55347, gave `SIGNOFF PASS` too (30 checks passed, with `record`
comparing 16 figures). The commits from 1963740 to a829678 change only `runs/`, this README
and `doc/`. The RTL is frozen at commit 088a94e: from there an RTL change needs a reason
from a report, a review or a failing test. Two changes have been made since, each listed with its
reason in the specification's RTL freeze section: 4e311f7 (unit reset release registers, for a
recovery miss) and d9a0006 (each macro's BIST fail bit, found by `make check-bist`).

## Releases

| Release | Commit | Run it rests on | Verdict |
|---|---|---|---|
| 1.0 | a829678 | r14 (`make signoff` from a clean checkout at 1963740) and the release run on its build | `SIGNOFF PASS`, and `SIGNOFF PASS` with `--release` |

## Targets and results

Every figure is from run r14: `NUM_CORES=14 make signoff SIGNOFF_FLAGS=--record` from a clean
checkout at 1963740 (record `runs/r14_release.rst`, figures in `runs/signoff.csv`).
`runs/index.rst` lists every run.

| Target | Specification | Measured in r14 |
|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack | met in every mode at every corner: core_clk WNS +0.009 ns at slow in func and in bist, +3.237 ns at typical and +4.680 ns at fast in func |
| Hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met: +0.050 / +0.042 / +0.021 ns |
| Recovery and removal | no negative slack | met; recovery +3.226 ns at slow, removal +0.187 ns at fast |
| Lane outputs, both edges, at the pins | 6.0 ns of each 13.9 ns half-period, zero hold | met; setup +0.592 / +3.237 / +4.681 ns and hold +1.671 / +0.826 / +0.421 ns at slow / typical / fast |
| AFE inputs, both edges, at the pins | change up to 6.0 ns after each edge | met; setup +3.651 / +5.100 / +5.931 ns and hold +1.210 / +0.702 / +0.469 ns |
| Port register skew | 3% of the period (0.83 ns) | 0.408 ns at slow |
| Clock slew at typical | 150 ps | 79.8 ps |
| Slew, load and fanout at pins, macros included | Liberty limits | no pin over at any corner in any mode |
| Parasitics | complete for every net | complete at every corner |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass |
| Utilization (cells and macros over core) | 56% | 57.5% at placement (59.3% after the ECO, sign-off's figure) |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,678 um2 |
| Cell count | locked limit 64,000 (about 32,000 planned) | 45,503 logic cells, buffers and ties aside; 10,960 registers; 65,487 placed cells and 1,231,852 um2 after the ECO |
| Power on the workload | (for IR and EM) | 121.9 mW (pads 29.8 mW, clock 21.2 mW, SRAMs 9.4 mW) |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.45% (0.36% at the workload); VDD 5.39 mV, VSS 5.33 mV (`runs/r14_ir.txt`) |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 45.4% of the derated limit, a Metal1 rail (`runs/r14_em.txt`) |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit | 59.9 um, 0.0052 mA against 0.240 mA |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass: 99.4% lines, 98.5% branches, 93.3% and 90.0% of mutants; gate simulation of the synthesized and final netlists passes (18 of 18) |
| Memory BIST on the final netlist | done, no fail bit, no reserved byte on the lanes; a stuck macro on its own bit | pass: 20,506 cycles (189.9 us); each of the 12 stuck macros fails the run on its own bit |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,960 flops, 366 to 1,673 bits, at 20 MHz; reset: 29 control output bits known at all 674 strobes on the synthesized and final netlists |
| DRC and LVS, seal ring and fill | clean | every rule passes (591 rules and density), LVS passes (24 of 24 items) |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass |

## Closed and open

Closed in r14: every sign-off check and every own check above. `signoff/pending` is empty. What
remains is margin, not a miss, and is listed in the integration notes' Known limits:

- Setup at slow has +0.009 ns: the worst path (a line store read path of channel 1) carries five
  hold delay cells from the repair at global route, made while clock leaves behind detoured nets
  looked late. The router's cause for those detours round the middle macro row is not found.
- Lane 2's setup at the receiver has 0.592 ns at slow, since the ECO gave its forwarded clock
  multiplexer a stronger cell (1.710 ns in r11).
- The SRAM timing comes from the kit's Liberty of the macro at each corner. The macros and pads are
  black boxes to DRC and LVS, and the RC rules are nominal, with max and min RC at 1.12 and 0.88 times.
- The power figure leaves out glitch power, and the IR drop leaves out the pads' own current, as the
  sign-off's notes say. We have made no transient supply analysis.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off, the floorplan target check, the chroma-in-luma check and the whole-field bench run |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off with the project's own checks beside it, then the EM, IR and view checks that read its results; `SIGNOFF_FLAGS=--record` makes a passing run write `runs/signoff.csv` |
| `make picture` | draws `runs/layout.png` from the final layout |
| `signoff run signoff/ahlen_vdec.toml --release --out build/signoff_release` | the release bars on the build that `make signoff` made, with `record` comparing `runs/signoff.csv` |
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
