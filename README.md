# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r33, release 1.4 in progress (clean checkout at 71eb076, not signed off). Release 1.3, the signed-off release, is release 1.2's layout of run r20 with Metal1 to Metal3 changed round one spare group](runs/layout.png)

**Release 1.4 is in progress and not signed off.** It is a full-mask revision of release 1.3 on the
same die, pads, pinout and macro placement that recovers power: `rtl/` holds release 1.3's
interrupt polarity change, synthesis gates the clocks of 1,311 `core_clk` registers in 114 banks,
the tree step builds the two half trees to the same depth and hangs each clock gate at its
registers' depth, and the routed balance aims at the mean of the halves. Its last run, r33 (record
`runs/r33_release_1_4.rst`, clock tree `runs/clock_tree.png`), reached GDS past a failed clock route
check, and its sign-off fails: a name clash of the gates' delay elements stops the netlist and
power checks, a gate's tree buffer drives 32 loads, and six clock pins see 155.5 ps of slew. The
power goals (114.6 mW, clock 18.4 mW) are therefore not yet measured. The figures below are
release 1.3's.

**Signed off: release 1.3, the metal-only revision of release 1.2.** It adds `CONTROL.IRQ_ACTIVE_LOW`
(bit 5), which makes `irq` active low, from eight spare cells of one group wired on Metal1 to Metal3,
with every cell, its place and the fill of release 1.2 unchanged (interface note, Interrupt polarity;
specification, Release 1.3). Run r24, from a clean checkout at 7348ee6 with an empty build folder and
`HOME`, rebuilt release 1.2's base, whose fingerprint equals release 1.2's (`releases/release_1_2.fingerprint`,
written from r20's own build) and whose sign-off gave `SIGNOFF PASS`; on it the revision gave
`SIGNOFF PASS` with `signoff/ahlen_vdec_1_3.toml` (30 checks passed, `frozen` among them: no cell
added, removed, resized or moved, 22 nets rerouted, the layers above Metal3 unchanged), the setup
goal met with +0.435 ns, hold met at slow, typical and fast, and every own check passed on its final
database. In r24, `make release-1.3` stopped once both sign-offs had started, on a race between its
two makes (fixed in 99aaf39), and its remaining steps ran by hand in the same clone (record
`runs/r24_release_1_3.rst`); run r25, `make release-1.3 RUN_NAME=r25` in one command from a clean
checkout at 99aaf39, passed every step and rebuilt the same revision. The release bars on r24's revision build, `signoff run signoff/ahlen_vdec_1_3.toml --release`, gave `SIGNOFF PASS` too (31 checks passed, `record` comparing 16 figures with the revision's in `runs/signoff.csv`). Release 1.3's fingerprint is `releases/release_1_3.fingerprint`, from r24's revision build: it differs from release 1.2's only in Metal1, Via1, Metal2, Via2 and Metal3 and their fill, and its placed cells are the same.

Release 1.2 (run r20, flow cf9fc37) was signed off with `SIGNOFF PASS` and the setup goal, and its
release run passed. Release 1.2 keeps the RTL of release 1.1 and changes the layout: 94 groups of
spare cells for metal-only changes, the two clock tree halves balanced on the routed database, the
resampler's registers kept north of the middle macro row, and the six line stores' reset release
registers kept apart at synthesis (record `runs/r20_release_1_2.rst`). The RTL is frozen at commit
088a94e: from there an RTL change needs a reason from a report, a review or a failing test. Three
changes have been made since, each listed with its reason in the specification's RTL freeze
section: 4e311f7 (unit reset release registers, for a recovery miss), d9a0006 (each macro's BIST
fail bit, found by `make check-bist`) and 0212fe8 (release 1.3's interrupt polarity bit, as a patch
in `eco/` that `make` applies to a copy, so that release 1.2's RTL stays as it is).

## Releases

| Release | Commit | Run it rests on | Verdict |
|---|---|---|---|
| 1.0 | a829678 | r14 (`make signoff` from a clean checkout at 1963740) and the release run on its build | `SIGNOFF PASS`, and `SIGNOFF PASS` with `--release` |
| 1.1 | 36fe84b (flow), 9e93b62 (figures) | r17 (`make signoff` from a clean checkout at 36fe84b) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |
| 1.2 | cf9fc37 (flow), 3257a6e (figures) | r20 (`make signoff` from a clean checkout at cf9fc37) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |
| 1.3 | 7348ee6 (flow), 99aaf39 (one-command target), b4e4a72 and 41cb727 (figures) | r24 (release 1.2's base and the revision from a clean checkout at 7348ee6) and the release run on its build; r25 (`make release-1.3` from a clean checkout at 99aaf39) | `SIGNOFF PASS` for the base and for the revision with the setup goal, and `SIGNOFF PASS` with `--release` on the revision, in both runs |
| 1.4 (in progress) | 71eb076 (r33) | r33, `make signoff ... CLOCK_ROUTES_STOP=0` from a clean checkout | not signed off: the clock route check at global routing and the sign-off fail (record `runs/r33_release_1_4.rst`) |

## Targets and results

The figures are release 1.3's, from run r24: release 1.2's base by `make release-1.3 RUN_NAME=r24` and the revision by `make signoff-1.3 RUN_NAME=r24 SIGNOFF_FLAGS=--record` in the same clean clone of 7348ee6 (record
`runs/r24_release_1_3.rst`, figures in `runs/signoff.csv`). Release 1.3's layout is release 1.2's
(r20) with the change on Metal1 to Metal3, so every figure that the change does not reach equals
r20's; the rows that differ say so. `runs/index.rst` lists every run.

| Target | Specification | Measured in r24 (release 1.3) |
|---|---|---|
| Metal-only revision (release 1.3) | base layers, placement, clock tree, pins and the layers above Metal3 as in release 1.2; no cell added, removed, resized or moved | `frozen` passes: 0 cells added, removed, resized or moved, 22 nets rerouted, all on Metal1 to Metal3; masks remade: Metal1, Via1, Metal2, Via2, Metal3 (25 layers equal to release 1.2's GDS, fill included); base equal to release 1.2's fingerprint |
| Spare cells used (release 1.3) | the change from spares alone, the new register on a chain | 8 cells of `spare_g052` (`eco/used_spares.txt`), the flop stitched into chain 3; every other spare tied, open and unmoved |
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack; goal of 2% of the period (0.185 ns) at slow | met in every mode at every corner: core_clk WNS +0.435 ns at slow in func and in bist, +3.785 ns at typical and +5.684 ns at fast in func (as r20) |
| Hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met: +0.117 / +0.081 / +0.032 ns (as r20); through the nets of the change at least +0.195 ns at fast |
| Recovery and removal | no negative slack | met; recovery +4.315 ns at slow, removal +0.191 ns at fast |
| Lane outputs, both edges, at the pins | 6.0 ns of each 13.9 ns half-period, zero hold | met; setup +0.679 / +3.250 / +4.657 ns (`lane2_d[2]`) and hold +1.745 / +0.866 / +0.448 ns (`lane1_d[0]`) at slow / typical / fast |
| AFE inputs, both edges, at the pins | change up to 6.0 ns after each edge | met; setup +3.487 / +5.006 / +5.878 ns and hold +1.353 / +0.792 / +0.519 ns (r20; the change reaches no input path) |
| Clock tree halves (release 1.2) | mean register clock arrival of the north and south halves within 50 ps at slow | north 2.381 ns, south 2.389 ns: 8 ps (r20; the tree is frozen) |
| Register clock arrival spread at slow (release 1.2) | at most 0.65 ns | 0.517 ns (r20; the tree is frozen); `report_clock_skew` 2.055 ns, which counts the macros, clocked about 1.1 ns early by design |
| Port register skew | 3% of the period (0.83 ns) | 0.489 ns at slow (`afe_clk`, r20) |
| Clock slew at typical | 150 ps | 69.9 ps (r20) |
| Slew, load and fanout at pins, macros included | Liberty limits, fanout 8 | no pin over at any corner in any mode; the largest fanout of a tapped net is 7 |
| Parasitics | complete for every net | complete at every corner |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass |
| core_clk clock routes (own check) | no net more than 400 um over the spanning tree of its pins | worst 151.1 um on the final database |
| Spare cells (own check) | about 1.5 to 2% of the standard cells, every register within 200 um of a group, each unused spare fixed, tied and kept out of repair and scan | 94 groups of 16 cells, 24,048 um2, 1.93% of the standard-cell area; farthest register 188.8 um; 8 used, the rest tied |
| Utilization (cells and macros over core) | 56% | 57.5% at placement without the spares, 58.0% with them (59.5% after the ECO, sign-off's figure) |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,678 um2 |
| Cell count | locked limit 64,000 (about 32,000 planned) | 57,077 cells in the revision's synthesis, 45,404 of them logic cells, as the sign-off counts them (`synth_cells`, `logic_cells`, r24); 10,966 registers on chains, 187 spare flops unused; 66,343 placed cells and 1,244,633 um2 |
| Power on the workload | (for IR and EM) | 122.0 mW (pads 29.8 mW, clock 21.6 mW, SRAMs 9.4 mW) |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.42% (0.34% at the workload); VDD 4.94 mV, VSS 5.07 mV |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 43.9% of the derated limit, a Metal1 rail |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit, two cuts on every via level | 59.9 um, 0.0052 mA against 0.480 mA |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass on the revision's RTL with the new `irq_polarity` case (15 runs); coverage and mutants at their bars; gate simulation 20 of 20 |
| Memory BIST on the final netlist | done, no fail bit, no reserved byte on the lanes; a stuck macro on its own bit | pass: 20,506 cycles (189.9 us); each of the 12 stuck macros fails the run on its own bit |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,966 flops, 366 to 1,675 bits, at 20 MHz; reset: 29 control output bits known at all 674 strobes on the synthesized and final netlists |
| Cells that drive nothing (own check) | none but the tree builder's dummy loads and the unused spares | none: 497 dummy loads and 1,121 unused spare cells, counted by name; the 8 used spares drive loads |
| DRC and LVS, seal ring and fill | clean | DRC clean, LVS passes (24 of 24 items) |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass, written from the revision's database |

## Closed and open

Closed in release 1.3 (r24): the interrupt polarity bit in metal alone, signed off with its own
configuration; `signoff/pending` is empty. Against the plan of the change, and open or noted:

- The plan joined new loads to existing nets by branches that left the nets' wires as they were. In
  r22 the merged branches left overlapping Via1 cuts on four pins, which the sign-off's `routing` and
  `drc` found, so every net that gains or loses a load is routed again whole, on Metal1 to Metal3
  only (22 nets); release 1.2's address decode, which reaches Metal4, is repeated from its inputs
  with a spare NOR instead of tapped. `make eco-paths` times every such net; no slack is negative.
- `make release-1.3` as one command: r24 stopped on the race between its two makes (fixed in
  99aaf39). r25 then ran the whole target in one command from a clean checkout at 99aaf39 and passed every step (both sign-offs, the paths, the fill tile check and the release bars), with a revision equal to r24's and to release 1.3's fingerprint.
- The fingerprint was to show the ECO stage refusing a base built at another thread count; a base
  built on 2 threads (r22t2) came out equal to release 1.2 in every GDS layer and placed cell, so the
  refusal is shown on a base with one fill tile moved (`make check-base-fault`).
- An active-low host sees `irq` low, that is pending, from `rst_n` until it writes bit 5; the
  interface note says to keep it masked until then.
- Release 1.2's margins stand, as in its integration notes' Known limits: hold at fast +0.032 ns on a
  scan input of an output FIFO, setup +0.435 ns on the chroma burst accumulator, the clock balance's
  cost (mean register clock arrival 2.120 to 2.385 ns, 846 delay cells, 21.6 mW of clock power, with
  the remedies listed there), RSZ-0074 in the second ECO round on another layout, the kit's SRAM
  Liberty and black-box macros and pads in DRC and LVS, glitch power and the pads' own current left
  out of power and IR.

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
| `make check-release-source`, `check-release-source-fault`, `check-cases` | `rtl/` and `model/` against release 1.3's commit with `eco/irq_active_low.patch` applied, the same check failing on a changed line, and the model writing every case of `tests/cases` again byte for byte |
| `make check-clock-gates-fault` | synthesis stopping when clock gating converts no register and when a new gate's scan enable is left off `test_mode` |
| `make clock-tree-picture` | the core_clk tree of the final database, its halves, gated trees and macro tree by colour |
| `make release-fingerprint`, `check-fingerprint` | a release's fingerprint (a digest of each GDS layer and of the placed cells) from its final build, and a build compared with a committed one |
| `make signoff ... CLOCK_ROUTES_STOP=0` | goes on past a failed clock route check at global routing, to gather the later stages' figures; the failure stays in the log |

Releases 1.2 and 1.3 are rebuilt at their own commits: release 1.2 by `make signoff` at cf9fc37 and
release 1.3 by `make release-1.3` at 99aaf39 (run r25). Since release 1.4 holds release 1.3's change
in `rtl/`, the repository at its commits rebuilds neither.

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
| `signoff/` | the sign-off configurations (release 1.2's and the revision's), the locked limits and the pending list |
| `eco/` | release 1.3: the RTL, model and case patch, the ECO stage, its used spares, the GDS composition and their make files |
| `releases/` | each release's fingerprint (digests of its GDS layers and placed cells) |
| `doc/` | specification, interface, design review, verification plan, flow and integration notes |
| `runs/` | the run table, run records and layout pictures |
