# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r17, the release 1.1 run: a clean checkout at 36fe84b](runs/layout.png)

**Signed off: release 1.1.** Run r17, one `make signoff` from a clean checkout at 36fe84b with an
empty build folder and `HOME`, gave `SIGNOFF PASS` for `ahlen_vdec` (29 checks passed, five had
nothing to judge), among them the goal of at least 0.185 ns of setup slack, met with +0.356 ns, and
every own check passed. The release run, `signoff run signoff/ahlen_vdec.toml --release` on the same
build at 9e93b62, gave `SIGNOFF PASS` too (30 checks passed, with `record` comparing 16 figures).
The commits after 36fe84b change only `runs/`, this README and `doc/`. Release 1.1 keeps the RTL of release 1.0 and changes the
layout: the clock tree is built for each half of the core, the centre channel beside the middle macro
row carries no cells, hold repair before routing keeps setup slack, and the setup repair at global
route leaves no rebuffer chains (record `runs/r16_clock_halves.rst`). The RTL is frozen at commit
088a94e: from there an RTL change needs a reason from a report, a review or a failing test. Two
changes have been made since, each listed with its reason in the specification's RTL freeze
section: 4e311f7 (unit reset release registers, for a recovery miss) and d9a0006 (each macro's BIST
fail bit, found by `make check-bist`).

## Releases

| Release | Commit | Run it rests on | Verdict |
|---|---|---|---|
| 1.0 | a829678 | r14 (`make signoff` from a clean checkout at 1963740) and the release run on its build | `SIGNOFF PASS`, and `SIGNOFF PASS` with `--release` |
| 1.1 | 36fe84b (flow), 9e93b62 (figures) | r17 (`make signoff` from a clean checkout at 36fe84b) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |

## Targets and results

Every figure is from run r17: `NUM_CORES=14 make signoff SIGNOFF_FLAGS=--record` from a clean
checkout at 36fe84b (record `runs/r16_clock_halves.rst`, figures in `runs/signoff.csv`).
`runs/index.rst` lists every run.

| Target | Specification | Measured in r17 |
|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack; goal of 2% of the period (0.185 ns) at slow | met in every mode at every corner: core_clk WNS +0.356 ns at slow in func and in bist, +3.603 ns at typical and +4.866 ns at fast in func |
| Hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met: +0.147 / +0.072 / +0.047 ns |
| Recovery and removal | no negative slack | met; recovery +3.590 ns at slow, removal +0.186 ns at fast |
| Lane outputs, both edges, at the pins | 6.0 ns of each 13.9 ns half-period, zero hold | met; setup +1.266 / +3.603 / +4.866 ns and hold +1.769 / +0.889 / +0.463 ns at slow / typical / fast |
| AFE inputs, both edges, at the pins | change up to 6.0 ns after each edge | met; setup +3.534 / +5.021 / +5.875 ns and hold +1.188 / +0.690 / +0.458 ns |
| Port register skew | 3% of the period (0.83 ns) | 0.383 ns at slow |
| Clock slew at typical | 150 ps | 80.3 ps |
| Slew, load and fanout at pins, macros included | Liberty limits | no pin over at any corner in any mode |
| Parasitics | complete for every net | complete at every corner |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass |
| core_clk clock routes (own check) | no net more than 400 um over the spanning tree of its pins | worst 233.8 um on the final database (1,612 um in r14) |
| Utilization (cells and macros over core) | 56% | 57.5% at placement (58.9% after the ECO, sign-off's figure) |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,678 um2 |
| Cell count | locked limit 64,000 (about 32,000 planned) | 45,499 logic cells, buffers and ties aside; 10,960 registers; 64,174 placed cells and 1,211,183 um2 after the ECO |
| Power on the workload | (for IR and EM) | 118.3 mW (pads 29.8 mW, clock 18.4 mW, SRAMs 9.4 mW) |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.39% (0.31% at the workload); VDD 4.66 mV, VSS 4.53 mV (`runs/r17_ir.txt`) |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 36.2% of the derated limit, a Metal1 rail (`runs/r17_em.txt`) |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit, two cuts on every via level | 59.9 um, 0.0052 mA against 0.480 mA; cuts Via3 4, Via4 4, TopVia1 2 at the pad and Via1 2, Via2 to Via4 4, TopVia1 2 at the buffer |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass: 99.4% lines, 98.5% branches, 93.3% and 90.0% of mutants; gate simulation of the synthesized and final netlists passes (18 of 18) |
| Memory BIST on the final netlist | done, no fail bit, no reserved byte on the lanes; a stuck macro on its own bit | pass: 20,506 cycles (189.9 us); each of the 12 stuck macros fails the run on its own bit |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,960 flops, 366 to 1,673 bits, at 20 MHz; reset: 29 control output bits known at all 674 strobes on the synthesized and final netlists |
| DRC and LVS, seal ring and fill | clean | every rule passes (591 rules and density), LVS passes (24 of 24 items) |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass |

## Closed and open

Closed in r17: every sign-off check, the setup goal and every own check above. `signoff/pending` is
empty. Against release 1.0, the worst setup path at slow went from +0.009 ns to +0.356 ns, the delay
cells from 1,309 to 582, the register clock arrival spread at slow from 1.579 ns to 0.800 ns, and none
of the ten worst setup paths carries a delay cell. What remains is margin, not a miss, and is listed
in the integration notes' Known limits:

- The worst setup paths at slow are the resampler's phase adder and its error ring (+0.356 ns).
- The SRAM timing comes from the kit's Liberty of the macro at each corner. The macros and pads are
  black boxes to DRC and LVS, and the RC rules are nominal, with max and min RC at 1.12 and 0.88 times.
- The power figure leaves out glitch power, and the IR drop leaves out the pads' own current, as the
  sign-off's notes say. We have made no transient supply analysis.
- The clock tree keeps 388 dummy loads that the tree builder adds to balance its branches; they
  drive nothing by design. No other cell of the final netlist drives nothing.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off, the floorplan target check, the chroma-in-luma check and the whole-field bench run |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off with the project's own checks beside it, then the EM, IR and view checks that read its results; `SIGNOFF_FLAGS=--record` makes a passing run write `runs/signoff.csv` |
| `make picture` | draws `runs/layout.png` from the final layout |
| `signoff run signoff/ahlen_vdec.toml --release --out build/signoff_release` | the release bars on the build that `make signoff` made, with `record` comparing `runs/signoff.csv` |
| `make check-scan`, `check-reset`, `check-reset-final`, `check-bist`, `check-em`, `check-trunk`, `check-layers`, `check-clock-routes`, `check-ir`, `check-chroma`, `check-field` | the project's own checks |
| `make stage-timing` | setup and hold, delay cells, clock arrivals and the worst paths of every stage's database, one corner a session |
| `make clock-picture`, `make pad-current` | the core_clk nets with the largest detours over the macros; the supply current of each core supply pad from the sign-off's grid currents |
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
