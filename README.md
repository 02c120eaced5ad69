# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r46, release 1.9 (clean checkout at d95c78b), signed off](runs/layout.png)

**Signed off: release 1.9, a full-mask revision of release 1.8.** The front end takes a camera's
blanking and sync tip levels only in the range that a camera at the expected AFE codes can give, so
a camera changed under any picture can no longer lift the slicing level into the picture and leave
the channel locked to an edge of its own picture: it is relocked about ten lines after the change. A
hunt restart's clear of the front end now waits while the channel may still relock on an H sync
already sliced, so a relock in the restart's turn, or the turn after, holds for a camera 1% off. The
second ECO round only sizes and swaps, and a third round repairs setup on the second round's
extraction (d95c78b). Run r46, `make signoff RUN_NAME=r46 SIGNOFF_FLAGS=--record` from a clean
checkout at d95c78b, gave `SIGNOFF PASS` with all five goals and the kit's extra DRC rules (29
checks, 863 rules): 104.57 mW on the workload against 112.0 mW, 14.02 mW of clock power against 15.8
mW, setup +0.226 ns at slow against 0.185 ns, and hold +0.059 ns at fast. Every own check passed.
Its build folder held the stages up to detailed routing from run r45 at 33c30a9 (stopped in the
second ECO round), whose flow inputs are the same, and the ECO, final and GDS stages ran again. The
release bars (`signoff run signoff/ahlen_vdec.toml --release`) passed on its build (30 checks,
record 16 of 16), and `releases/release_1_9.fingerprint` was written from it (record
`runs/r46_release_1_9.rst`). The core has 626 rows and the die is 2,847 x 3,108 um.

Release 1.8 (run r44, flow 031651b), a full-mask revision of release 1.7, measures the camera again
at every hunt restart and runs the ten-line workload (record `runs/r44_release_1_8.rst`).

Release 1.7 (run r43, flow 7a9817f), a full-mask revision of release 1.6, measures the camera's
levels after a reset before the relock, so that the relock edge is sliced midway between the
camera's own levels (record `runs/r43_release_1_7.rst`).

Release 1.6 (run r42, flow 3eae4cb), a full-mask revision of release 1.5, mends nine decoder defects
seen at the pins, bounds the SPI read path to the interface's 40 ns valid and 18 ns earliest change
at 10 pF, clears the FIFOs' core sides synchronously on the soft resets, and keeps the comb's
histories and the chroma low-pass's delay lines as per-channel entries (record
`runs/r42_release_1_6.rst`). The specification lists each change with its reason (RTL freeze).

Release 1.5 (run r38, flow 3ae9b85), a full-mask revision of release 1.4, built each half's
`core_clk` register tree to the specification's clock tree plan and ran the kit's extra DRC rules
for the first time (record `runs/r38_release_1_5.rst`, before and after tables against release 1.4
in `runs/r38_release_1_5_tables.rst`, clock tree `runs/clock_tree.png`).

Release 1.4 (run r37, flow 354b3ab) recovered power on release 1.3's layout: clock gating by
synthesis, equal half trees, power recovery and the routed balance (record
`runs/r37_release_1_4.rst`). Release 1.3 (runs r24 and r25) is release 1.2's layout of run r20 with the interrupt polarity bit
made from spare cells on Metal1 to Metal3, signed off with its own configuration at 7348ee6
(record `runs/r24_release_1_3.rst`). Release 1.2 (run r20, flow cf9fc37) added the spare cell
groups and the routed clock balance (record `runs/r20_release_1_2.rst`). The RTL is frozen at
commit 088a94e: from there an RTL change needs a reason from a report, a review or a failing test.
The changes since are listed with their reasons in the specification's RTL freeze section:
4e311f7 (unit reset release registers), d9a0006 (each macro's BIST fail bit), 0212fe8 (release 1.3's
interrupt polarity bit, then a patch on a copy), b10c098 (release 1.4: that patch applied to `rtl/`,
which `make check-release-source` compares with release 1.3's patched copy) and release 1.6's
repairs (cedc743, b1005e3, 06b4a5b, 0a168b9, bd12100, a1a0765, 64b56d7 and 3eae4cb) with the
per-channel comb and low-pass entries (fa72991, 0c664a9), release 1.7's level measurement
before the relock (7a9817f), release 1.8's measurement again at every restart of a hunt
(a4957f4) and release 1.9's level range and restart clear (33c30a9).

## Releases

| Release | Commit | Run it rests on | Verdict |
|---|---|---|---|
| 1.0 | a829678 | r14 (`make signoff` from a clean checkout at 1963740) and the release run on its build | `SIGNOFF PASS`, and `SIGNOFF PASS` with `--release` |
| 1.1 | 36fe84b (flow), 9e93b62 (figures) | r17 (`make signoff` from a clean checkout at 36fe84b) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |
| 1.2 | cf9fc37 (flow), 3257a6e (figures) | r20 (`make signoff` from a clean checkout at cf9fc37) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |
| 1.3 | 7348ee6 (flow), 99aaf39 (one-command target), b4e4a72 and 41cb727 (figures) | r24 (release 1.2's base and the revision from a clean checkout at 7348ee6) and the release run on its build; r25 (`make release-1.3` from a clean checkout at 99aaf39) | `SIGNOFF PASS` for the base and for the revision with the setup goal, and `SIGNOFF PASS` with `--release` on the revision, in both runs |
| 1.4, full-mask revision of 1.3 (every mask new) | 354b3ab (flow), b0f3916 and 0f88203 (figures) | r37 (`make signoff` from a clean checkout at 354b3ab) and the release run on its build | `SIGNOFF PASS` with the setup and both power goals, and `SIGNOFF PASS` with `--release` |
| 1.5, full-mask revision of 1.4 (every mask new) | 3ae9b85 (flow), 79c1514 and the commit that follows it (figures) | r38 (`make signoff` from a clean checkout at 3ae9b85, the kit's extra DRC rules run) and the release run on its build; release 1.4 rebuilt by `make signoff` at 354b3ab (r37) | `SIGNOFF PASS` with the setup and both power goals, and `SIGNOFF PASS` with `--release` |
| 1.6, full-mask revision of 1.5 (decoder repairs, die 2,847 x 3,108 um) | 3eae4cb (flow), the commit that records r42 (figures) | r42 (`make signoff` from a clean checkout at 3eae4cb) and the release run on its build; before it r39 to r41, not signed off | `SIGNOFF PASS` with the setup and both power goals, and `SIGNOFF PASS` with `--release` |
| 1.7, full-mask revision of 1.6 (level measurement before the relock) | 7a9817f (flow), the commit that records r43 (figures) | r43 (`make signoff` from a clean checkout at 7a9817f) and the release run on its build | `SIGNOFF PASS` with the setup and both power goals, and `SIGNOFF PASS` with `--release` |
| 1.8, full-mask revision of 1.7 (measurement again at each hunt restart, ten-line workload) | 031651b (flow), the commit that records r44 (figures) | r44 (`make signoff` from a clean checkout at 031651b, on a build whose stages up to detailed routing came from 28b03a6) and the release run on its build | `SIGNOFF PASS` with the setup and both power goals, and `SIGNOFF PASS` with `--release` |
| 1.9, full-mask revision of 1.8 (level range, restart clear that a relock drops, third ECO round) | d95c78b (flow), the commit that records r46 (figures) | r46 (`make signoff` from a clean checkout at d95c78b, on a copy of r45's build, whose stages up to detailed routing came from 33c30a9) and the release run on its build | `SIGNOFF PASS` with the setup and both power goals, and `SIGNOFF PASS` with `--release` |

## Targets and results

The figures are release 1.9's, from run r46 (record `runs/r46_release_1_9.rst`, figures in
`runs/signoff.csv`), the last signed-off layout. They come from its sign-off's report and own
checks, and the record has the before-and-after table against r44. `runs/index.rst` lists every run.

| Target | Specification | Measured in r46 (release 1.9) |
|---|---|---|
| Power on the workload | at most 112.0 mW | 104.57 mW on ten lines of every channel; pads 28.81 mW, SRAMs 9.12 mW, an estimate on the kit's typical model |
| Clock power | at most 15.8 mW | 14.02 mW |
| Core clock, setup at slow | goal 0.185 ns | +0.226 ns in func and bist; +0.888 ns at typical and +1.210 ns at fast |
| Hold at slow, typical and fast | no negative slack | +0.243 / +0.138 / +0.059 ns, worst of the three modes |
| SPI read, `spi_sclk` falling to `spi_miso` at 10 pF (own check) | valid at most 40 ns, change at least 18 ns | valid 38.765 / 34.667 / 32.493 ns, change 28.294 / 24.482 / 22.600 ns at slow / typical / fast |
| Soft reset clears (own check) | no `core_clk` register reached through a clear arc alone but a synchronizer's first stage | none (32 first stages, 96 pins by timed paths) |
| Register clock arrival spread at slow (own check) | at most 0.55 ns | 0.247 ns over 10,573 registers |
| Port register skew, clock slew at typical | 0.83 ns, 150 ps | 0.363 ns, 121.4 ps |
| core_clk clock routes (own check) | no net more than 400 um over the spanning tree of its pins | worst 134.6 um at global routing, 125.0 um on the final database |
| Spare cells (own check) | about 1.5 to 2% of the standard cells, every register within 200 um of a group | 96 groups, 1.90%; farthest register 186.4 um |
| Utilization | 56% | 58.2% placed, 59.7% after the ECO |
| Die | at most 9,115,000 um2 | 2,847 x 3,108 um, 8,848,476 um2 |
| Cell count | locked limit 64,000 | 57,611 in synthesis, 11,495 registers, 68,455 placed cells, 1,293,861 um2 |
| IR and EM at 1.25x | under 2% and 60% | IR 0.35% (0.28% at the workload); EM worst 30.4% of the derated limit |
| DRC and LVS | clean with the kit's whole deck | DRC clean with the extra rules (863 rules), LVS passes (25 of 25 items); the release run's DRC (591 rules, the command leaves the extra rules out of a release run over 10,000 cells) clean too |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass, written from r46's final database |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s |
| Bench, coverage, mutants, gate simulation | all runs pass; 90%; 85% and 70% | 12 runs pass; lines 99.4%, branches 98.6%; mutants 93.3% and 90.0%; gate simulation 24 of 24 |
| Scan shift through every chain (own check) | every bit after its chain length | 8 chains, 11,495 flops, 366 to 1,763 bits, at 20 MHz |

Release 1.5's figures, from r38:

| Target | Specification | Measured in r38 (release 1.5) |
|---|---|---|
| Power on the workload (release 1.5) | at most 112.0 mW at typical, mode func, the workload of r37 | 111.06 mW (release 1.4: 113.31 mW); pads 29.76 mW, SRAMs 9.40 mW (estimate on the kit's typical model) |
| Clock power (release 1.5) | at most 15.8 mW, 10% below release 1.4 | 15.13 mW (release 1.4: 17.55 mW; estimated 15.9 mW by the clock tree plan) |
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack; goal of 2% of the period (0.185 ns) at slow | met in every mode at every corner: core_clk WNS +0.554 ns at slow in func and in bist, +3.462 ns at typical and +4.801 ns at fast in func |
| Hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met: +0.246 / +0.150 / +0.055 ns |
| Recovery and removal | no negative slack | met; recovery +3.670 ns at slow, removal +0.240 ns at fast |
| Lane outputs, both edges, at the pins | 6.0 ns of each 13.9 ns half-period, zero hold | met; setup +1.024 / +3.462 / +4.801 ns (`lane2_d[5]`) and hold +1.775 / +0.896 / +0.475 ns (`lane1_d[0]`) at slow / typical / fast |
| AFE inputs, both edges, at the pins | change up to 6.0 ns after each edge | met; setup +3.510 / +5.016 / +5.878 ns (`afe_ch3_d[3]`); port paths' hold +1.237 / +0.723 / +0.475 ns (stage timing) |
| Clock tree plan | six levels below each half's root, built within one level of the plan | 6 and 6 at the tree step (release 1.4: 11 and 11) |
| Clock tree halves | mean register clock arrival of the north and south halves within 50 ps at slow | north 1.969 ns, south 1.961 ns: 9 ps |
| Register clock arrival spread at slow (own check) | at most 0.55 ns over the registers that the balance owns, gated ones included | 0.221 ns (1.862 to 2.082 ns, 10,055 registers; release 1.4: 0.626 ns); `report_clock_skew` 0.644 ns, which counts the macros |
| Macros' input hold | met with no delay cell at a macro pin | met; no delay cell drives a macro pin, the macros lead the registers' mean by 0.893 ns at slow |
| Port register skew | 3% of the period (0.83 ns) | 0.423 ns at slow |
| Clock slew at typical | 150 ps | 112.3 ps |
| Slew, load and fanout at pins, macros included | Liberty limits, fanout 8 | no pin over at any corner in any mode |
| Parasitics | complete for every net | complete at every corner |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass |
| core_clk clock routes (own check) | no net more than 400 um over the spanning tree of its pins | worst 134.2 um at global routing, 102.3 um on the final database |
| Spare cells (own check) | about 1.5 to 2% of the standard cells, every register within 200 um of a group, each spare fixed, tied and kept out of repair and scan | 94 groups of 16 cells, 24,048 um2, 1.97% of the standard-cell area; farthest register 188.4 um; none used |
| Utilization (cells and macros over core) | 56% | 59.1% after the ECO (sign-off's figure). The die was sized for 56% with 1.25 times run r09's synthesized cell area (1.068 mm2 of cells); the built design holds 1.222 mm2, the spare cells, scan, tree and repair included, so the same core shows 59.1% |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,678 um2 (as release 1.4) |
| Cell count | locked limit 64,000 (about 32,000 planned) | 53,997 cells in synthesis, 43,447 of them logic cells, as the sign-off counts them; 10,977 registers on chains; 63,887 placed cells and 1,221,659 um2 |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.35% (0.28% at the workload); VDD 4.14 mV, VSS 4.19 mV |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 53.1% of the derated limit, a VSS Metal1 rail at (1973.3, 1353.2) um (release 1.4: 32.4%) |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit, two cuts on every via level | 59.9 um, 0.0052 mA against 0.480 mA |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | 15 runs pass; lines 99.4%, branches 98.5%; mutants 93.3% and 90.0%; gate simulation 20 of 20 |
| RTL equivalence | the final netlist proved equal to the RTL | every compare point proved, none left on random cycles (release 1.4: 14 of 34,851) |
| Memory BIST on the final netlist (own check) | done, no fail bit, no reserved byte; a stuck macro on its own bit; random starts at three seeds | 39 of 39 runs pass at seeds 1 to 3 (run alone at f156788; in the make signoff run the seed-1 normal run failed to build, see above); the planted `regs_held` case fails with lane 0 at 1,440 bytes a line |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,977 flops, 366 to 1,676 bits, at 20 MHz; reset: 29 control output bits known at all 674 strobes on the synthesized and final netlists |
| Cells that drive nothing (own check) | none but the port trees' dummy loads and the unused spares | none: 62 dummy loads and 1,128 unused spare cells |
| DRC and LVS, seal ring and fill | clean with the kit's whole deck | DRC clean with the extra rules (863 rules), LVS passes (24 of 24 items) |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass, written from r38's final database |

## Closed and open

Closed in release 1.9 (r46): a camera change under a colour picture that left the channel locked
to an edge in its own picture, and a relock in the turn of a hunt restart that the restart's clear
undid, so that a camera 1% off lost the lock again (record `runs/r46_release_1_9.rst`). Release 1.8
(r44) closed the camera change that kept the channel hunting, and release 1.7 (r43) the relock edge
timed against the reset levels. Open or noted:

- One mutant of the lane reset's repair survives (the tag clear while a lane is held), and the bench
  case of the increment repair never shows the lasting offset that the defect report describes
  (record `runs/r39_decoder_repairs.rst`).
- The case generator's lane reset rule expects a line whose start tag came before the hold and still
  waited for its line-start level, which the line store drops. Every run passes, but a window's skip
  may absorb such a line (verification plan, Generating the cases).
- The bench's twelve runs simulate 25.9 ms and took 62 s in r46's sign-off, above the 40 s that the
  command advises.
- The model takes a restart's clear before the second turn after the one that sent it, and the RTL
  at the head load two ring passes later. The RTL's look-ahead sees a skipped rotation as a turn
  without an H sync, the model the next valid turn. The two agree only when no rotation is skipped
  in between. The bench skips single rotations only in `formats` (`afe_clk` 500 ppm slow), where
  no hunt restarts.
- In the camera change part of `bist`, no vertical sync comes between the change and the relock, so
  F and V of the lines after the relock continue the old camera's line count until the next one, as
  the interface allows, and are held only to the model.
- With the front end's level range removed from the RTL, `bist` fails first at channel 3, the grey
  camera change, and the test chart channels behind it are not reached in that run. They fail in
  the case generator's own check with the range removed from the model.
- r46 is not an empty-build run: its stages up to detailed routing were kept from r45 (33c30a9),
  whose flow inputs hash the same.

Closed in release 1.5 (r38). Release 1.4's open items on the tree (a mean
arrival of 2.563 ns and a spread of 0.626 ns at slow), the BIST start at all ones, the 14 RTL compare
points on random cycles and the FAIL text of passing checks are closed (record
`runs/r38_release_1_5.rst`). Open or noted:

- Hold at fast is +0.0545 ns (+0.035 ns in release 1.4), on paths into the burst accumulators'
  gated registers: the balance brings each gate's registers to the mean at slow, and at fast they
  capture about 0.19 ns after the ungated registers that feed them.
- The macros now lead the register mean by 0.893 ns at slow (1.506 ns): hold at their pins is met
  with no delay cell there, and the read path keeps 1.62 ns of setup slack.
- The routed balance resizes most level-1 buffers of the plan and adds 118 delay elements, so below
  level 2 the built cells differ from the plan's.
- The planted BIST case fails on channels 0, 1, 4 and 5 where the review expected lane 0 alone.
- Release 1.2's margins that release 1.5 does not change stand as in the integration notes' Known
  limits: the kit's SRAM Liberty and black-box macros and pads in DRC and LVS, glitch power and the
  pads' own current left out of power and IR.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off, the floorplan target check, the chroma-in-luma check and the whole-field bench run |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff RUN_NAME=rNN` | rebuilds everything to GDS and runs the whole sign-off with the project's own checks beside it, then the EM, IR, view and pad current checks that read its results; `RUN_NAME` names the run in the tables' captions; `SIGNOFF_FLAGS=--record` makes a passing run write `runs/signoff.csv` |
| `make picture` | draws `runs/layout.png` from the final layout |
| `signoff run signoff/ahlen_vdec.toml --release --out build/signoff_release` | the release bars on the build that `make signoff` made, with `record` comparing `runs/signoff.csv` |
| `make check-scan`, `check-reset`, `check-reset-final`, `check-bist`, `check-bist-synth`, `check-bist-planted`, `check-em`, `check-trunk`, `check-layers`, `check-clock-routes`, `check-spares`, `check-loads`, `check-spread`, `check-spread-planted`, `check-spi-timing`, `check-soft-reset-clears`, `check-ir`, `check-chroma`, `check-field` | the project's own checks |
| `make stage-timing` | setup and hold, delay cells, clock arrivals (with the mean of each clock tree half) and the worst paths of every stage's database, one corner a session |
| `make net-detours` | the ten signal nets with the longest detour over the spanning tree of their pins, at global route and on the final database, with the worst setup slack through each |
| `make clock-picture`, `make pad-current` | the core_clk nets with the largest detours over the macros; the supply current of each core supply pad from the sign-off's grid currents |
| `make views` | the hand-off views (abstract LEF, netlists, Liberty per corner, SPEF, SDC) in `build/ahlen_vdec/views`, each read back |
| `make pinout` | the pad table of `doc/pinout.rst` from the final database, checked against the pad plan |
| `python3 -m model.make_cases` | regenerates the bench's stimulus and expected outputs in `tests/cases` |
| `make check-release-source`, `check-release-source-fault`, `check-cases` | `rtl/` and `model/` against release 1.3's commit with `eco/irq_active_low.patch` applied (run at 9b3f4bc or earlier, since the decoder repairs change both; outside CI and the sign-off), the same check failing on a changed line, and the model writing every case of `tests/cases` again byte for byte |
| `make check-clock-gates-fault` | synthesis stopping when clock gating converts no register and when a new gate's scan enable is left off `test_mode` |
| `make clock-tree-picture` | the core_clk tree of the final database, its halves, gated trees and macro tree by colour |
| `python3 scripts/clock_tree_report.py --before-build ... --after-run ...` | two runs' core_clk trees level by level, buffers and dummy loads per tree, and the clock power split |
| `make release-fingerprint`, `check-fingerprint` | a release's fingerprint (a digest of each GDS layer and of the placed cells) from its final build, and a build compared with a committed one |
| `make signoff ... CLOCK_ROUTES_STOP=0` | goes on past a failed clock route check at global routing, to gather the later stages' figures; the failure stays in the log (not used for a release) |

Releases 1.2 to 1.4 are rebuilt at their own commits: release 1.2 by `make signoff` at cf9fc37,
release 1.3 by `make release-1.3` at 99aaf39 (run r25; run r24b rebuilt its base and revision at
99aaf39, equal to both releases' fingerprints, for release 1.4's tables) and release 1.4 by
`make signoff` at 354b3ab (run r37, whose build gave release 1.5's tables). Since release 1.4 holds
release 1.3's change in `rtl/`, the repository at its later commits rebuilds neither 1.2 nor 1.3, and
since release 1.5 changes synthesis and the tree, it does not rebuild 1.4 either.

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
| `eco/` | release 1.3's record: the RTL, model and case patch that release 1.4 applies to the source, and the spares that release 1.3 used |
| `releases/` | each release's fingerprint (digests of its GDS layers and placed cells) |
| `doc/` | specification, interface, design review, verification plan, flow and integration notes |
| `runs/` | the run table, run records and layout pictures |
