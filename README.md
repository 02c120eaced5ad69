# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r20, the release 1.2 run: a clean checkout at cf9fc37](runs/layout.png)

**Signed off: release 1.2.** Run r20, one `make signoff RUN_NAME=r20` from a clean checkout at cf9fc37
with an empty build folder and `HOME`, gave `SIGNOFF PASS` for `ahlen_vdec` (29 checks passed, five had
nothing to judge), among them the goal of at least 0.185 ns of setup slack, met with +0.435 ns, and
every own check passed, `check-spares` and the clock route check among them. The release run,
`signoff run signoff/ahlen_vdec.toml --release` on the same build at 3257a6e, gave `SIGNOFF PASS` too (30 checks passed, with `record` comparing 16 figures).
The commits after cf9fc37 change only `runs/`, `doc/`, this README, the comments of
`signoff/ahlen_vdec.toml` and the optional group table of `make check-spares` (`SPARES_TABLE`), which
leaves the check as it was. Release 1.2 keeps the RTL of release 1.1 and changes the layout: 94 groups of
spare cells for metal-only changes, the two clock tree halves balanced on the routed database, the
resampler's registers kept north of the middle macro row, and the six line stores' reset release
registers kept apart at synthesis (record `runs/r20_release_1_2.rst`). The RTL is frozen at commit
088a94e: from there an RTL change needs a reason from a report, a review or a failing test. Two
changes have been made since, each listed with its reason in the specification's RTL freeze
section: 4e311f7 (unit reset release registers, for a recovery miss) and d9a0006 (each macro's BIST
fail bit, found by `make check-bist`).

## Releases

| Release | Commit | Run it rests on | Verdict |
|---|---|---|---|
| 1.0 | a829678 | r14 (`make signoff` from a clean checkout at 1963740) and the release run on its build | `SIGNOFF PASS`, and `SIGNOFF PASS` with `--release` |
| 1.1 | 36fe84b (flow), 9e93b62 (figures) | r17 (`make signoff` from a clean checkout at 36fe84b) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |
| 1.2 | cf9fc37 (flow), 3257a6e (figures) | r20 (`make signoff` from a clean checkout at cf9fc37) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |

## Targets and results

Every figure is from run r20: `NUM_CORES=13 make signoff RUN_NAME=r20 SIGNOFF_FLAGS=--record` from a
clean checkout at cf9fc37 (record `runs/r20_release_1_2.rst`, figures in `runs/signoff.csv`, stage
table `runs/r20_stage_timing.txt`). `runs/index.rst` lists every run.

| Target | Specification | Measured in r20 |
|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack; goal of 2% of the period (0.185 ns) at slow | met in every mode at every corner: core_clk WNS +0.435 ns at slow in func and in bist, +3.785 ns at typical and +5.684 ns at fast in func |
| Hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met: +0.117 / +0.081 / +0.032 ns |
| Recovery and removal | no negative slack | met; recovery +4.315 ns at slow, removal +0.191 ns at fast |
| Lane outputs, both edges, at the pins | 6.0 ns of each 13.9 ns half-period, zero hold | met; setup +0.679 / +3.250 / +4.657 ns (`lane2_d[2]`) and hold +1.745 / +0.866 / +0.448 ns (`lane1_d[0]`) at slow / typical / fast |
| AFE inputs, both edges, at the pins | change up to 6.0 ns after each edge | met; setup +3.487 / +5.006 / +5.878 ns and hold +1.353 / +0.792 / +0.519 ns |
| Clock tree halves (release 1.2) | mean register clock arrival of the north and south halves within 50 ps at slow | north 2.381 ns, south 2.389 ns: 8 ps (r17: 53 ps) |
| Register clock arrival spread at slow (release 1.2) | at most 0.65 ns | 0.517 ns (r17: 0.800 ns); `report_clock_skew` 2.055 ns, which counts the macros, clocked about 1.1 ns early by design |
| Port register skew | 3% of the period (0.83 ns) | 0.489 ns at slow (`afe_clk`) |
| Clock slew at typical | 150 ps | 69.9 ps |
| Slew, load and fanout at pins, macros included | Liberty limits | no pin over at any corner in any mode |
| Parasitics | complete for every net | complete at every corner |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass |
| core_clk clock routes (own check) | no net more than 400 um over the spanning tree of its pins | worst 151.1 um on the final database, 113.0 um at global route |
| Spare cells (own check, release 1.2) | about 1.5 to 2% of the standard cells, every register within 200 um of a group, each spare fixed, tied and kept out of repair and scan | 94 groups of 16 cells, 24,048 um2, 1.97% of the other standard cells; farthest register 188.8 um; all fixed, `dont_touch` and tied |
| Utilization (cells and macros over core) | 56% | 57.5% at placement without the spares, 58.0% with them (59.5% after the ECO, sign-off's figure) |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,678 um2 |
| Cell count | locked limit 64,000 (about 32,000 planned) | 45,545 logic cells, buffers and ties aside; 10,965 registers and 188 spare flops; 66,343 placed cells and 1,244,633 um2 after the ECO |
| Power on the workload | (for IR and EM) | 122.0 mW (pads 29.8 mW, clock 21.6 mW, SRAMs 9.4 mW) |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.42% (0.34% at the workload); VDD 4.94 mV, VSS 5.07 mV (`runs/r20_ir.txt`) |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 43.9% of the derated limit, a Metal1 rail (`runs/r20_em.txt`) |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit, two cuts on every via level | 59.9 um, 0.0052 mA against 0.480 mA; cuts Via3 4, Via4 4, TopVia1 2 at the pad and Via1 2, Via2 to Via4 4, TopVia1 2 at the buffer |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass: 99.4% lines, 98.5% branches, 93.3% and 90.0% of mutants; gate simulation of the synthesized and final netlists passes (18 of 18) |
| Memory BIST on the final netlist | done, no fail bit, no reserved byte on the lanes; a stuck macro on its own bit | pass: 20,506 cycles (189.9 us); each of the 12 stuck macros fails the run on its own bit |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,965 flops, 366 to 1,674 bits, at 20 MHz; reset: 29 control output bits known at all 674 strobes on the synthesized and final netlists |
| Cells that drive nothing (own check) | none but the tree builder's dummy loads and the spares | none: 497 dummy loads and 1,128 spare cells, counted by name |
| DRC and LVS, seal ring and fill | clean | every rule passes (591 rules and density), LVS passes (24 of 24 items) |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass |

## Closed and open

Closed in r20: every sign-off check, the setup goal, both clock half targets and every own check
above. `signoff/pending` is empty. Against release 1.1, the worst setup path at slow went from
+0.356 ns to +0.435 ns, the halves' difference from 53 ps to 8 ps, the register arrival spread from
0.800 ns to 0.517 ns; the base layers gained 94 spare groups. What remains is margin, not a miss, and
is listed in the integration notes' Known limits:

- The worst setup paths at slow are the chroma burst accumulator's step (+0.435 ns) and lane 2's
  output (+0.679 ns). Hold at fast is +0.032 ns (r17 +0.047 ns), on a scan input of an output FIFO.
- The clock balance pulls every unit to the later half's register tree, so the registers' mean
  arrival at slow rose from 2.120 ns to 2.385 ns, with 846 delay cells (r17 582) and 21.6 mW of
  clock power (r17 18.4 mW).
- The second ECO round's setup repair stopped with RSZ-0074 twice on r18, a trial layout whose
  resampler straddled the middle macro row. It found nothing to repair in r20; on another layout it
  may stop the flow again.
- The SRAM timing comes from the kit's Liberty of the macro at each corner. The macros and pads are
  black boxes to DRC and LVS, and the RC rules are nominal, with max and min RC at 1.12 and 0.88 times.
- The power figure leaves out glitch power, and the IR drop leaves out the pads' own current, as the
  sign-off's notes say. We have made no transient supply analysis.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off, the floorplan target check, the chroma-in-luma check and the whole-field bench run |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff RUN_NAME=rNN` | rebuilds everything to GDS and runs the whole sign-off with the project's own checks beside it, then the EM, IR, view and pad current checks that read its results; `RUN_NAME` names the run in the tables' captions; `SIGNOFF_FLAGS=--record` makes a passing run write `runs/signoff.csv` |
| `make picture` | draws `runs/layout.png` from the final layout |
| `signoff run signoff/ahlen_vdec.toml --release --out build/signoff_release` | the release bars on the build that `make signoff` made, with `record` comparing `runs/signoff.csv` |
| `make check-scan`, `check-reset`, `check-reset-final`, `check-bist`, `check-em`, `check-trunk`, `check-layers`, `check-clock-routes`, `check-spares`, `check-loads`, `check-ir`, `check-chroma`, `check-field` | the project's own checks |
| `make stage-timing` | setup and hold, delay cells, clock arrivals (with the mean of each clock tree half) and the worst paths of every stage's database, one corner a session |
| `make net-detours` | the ten signal nets with the longest detour over the spanning tree of their pins, at global route and on the final database, with the worst setup slack through each |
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
