# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r37, release 1.4 (clean checkout at 354b3ab), signed off](runs/layout.png)

**Signed off: release 1.4, a full-mask revision of release 1.3 that recovers power.** It keeps the
die, pads, pinout and macro placement. `rtl/` holds release 1.3's interrupt polarity bit
(`CONTROL.IRQ_ACTIVE_LOW`, bit 5) as ordinary RTL, synthesis gates the clocks of 1,311 `core_clk`
registers that share a load enable (114 new clock gates), the tree step builds the two half trees
to the same depth and hangs each clock gate at its registers' depth, a power recovery session sizes
1,614 cells down, and the routed balance brings every unit to the mean of the two halves. Run r37,
`make signoff RUN_NAME=r37 SIGNOFF_FLAGS=--record` from a clean checkout at 354b3ab with an empty
build folder and `HOME`, gave `SIGNOFF PASS` with all five goals: 113.31 mW on the workload against
114.6 mW (release 1.3: 122.0 mW), 17.55 mW of clock power against 18.4 mW (21.6 mW), and setup
+0.531 ns at slow against 0.185 ns. Every own check passed on its final database, the release bars
(`signoff run signoff/ahlen_vdec.toml --release`) passed on its build, and
`releases/release_1_4.fingerprint` was written from it (record `runs/r37_release_1_4.rst`, before
and after tables against release 1.3 in `runs/r37_release_1_4_tables.rst`, clock tree
`runs/clock_tree.png`).

Release 1.3 (runs r24 and r25) is release 1.2's layout of run r20 with the interrupt polarity bit
made from spare cells on Metal1 to Metal3, signed off with its own configuration at 7348ee6
(record `runs/r24_release_1_3.rst`). Release 1.2 (run r20, flow cf9fc37) added the spare cell
groups and the routed clock balance (record `runs/r20_release_1_2.rst`). The RTL is frozen at
commit 088a94e: from there an RTL change needs a reason from a report, a review or a failing test.
Four changes have been made since, each listed with its reason in the specification's RTL freeze
section: 4e311f7 (unit reset release registers), d9a0006 (each macro's BIST fail bit), 0212fe8
(release 1.3's interrupt polarity bit, then a patch on a copy) and b10c098 (release 1.4: that patch
applied to `rtl/`, which `make check-release-source` compares with release 1.3's patched copy).

## Releases

| Release | Commit | Run it rests on | Verdict |
|---|---|---|---|
| 1.0 | a829678 | r14 (`make signoff` from a clean checkout at 1963740) and the release run on its build | `SIGNOFF PASS`, and `SIGNOFF PASS` with `--release` |
| 1.1 | 36fe84b (flow), 9e93b62 (figures) | r17 (`make signoff` from a clean checkout at 36fe84b) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |
| 1.2 | cf9fc37 (flow), 3257a6e (figures) | r20 (`make signoff` from a clean checkout at cf9fc37) and the release run on its build | `SIGNOFF PASS` with the setup goal, and `SIGNOFF PASS` with `--release` |
| 1.3 | 7348ee6 (flow), 99aaf39 (one-command target), b4e4a72 and 41cb727 (figures) | r24 (release 1.2's base and the revision from a clean checkout at 7348ee6) and the release run on its build; r25 (`make release-1.3` from a clean checkout at 99aaf39) | `SIGNOFF PASS` for the base and for the revision with the setup goal, and `SIGNOFF PASS` with `--release` on the revision, in both runs |
| 1.4, full-mask revision of 1.3 (every mask new) | 354b3ab (flow), b0f3916 and 0f88203 (figures) | r37 (`make signoff` from a clean checkout at 354b3ab) and the release run on its build | `SIGNOFF PASS` with the setup and both power goals, and `SIGNOFF PASS` with `--release` |

## Targets and results

The figures are release 1.4's, from run r37 (record `runs/r37_release_1_4.rst`, figures in
`runs/signoff.csv`, stage timing in `runs/r37_stage_timing.txt`). `runs/index.rst` lists every run.

| Target | Specification | Measured in r37 (release 1.4) |
|---|---|---|
| Power on the workload (release 1.4) | at most 114.6 mW at typical, mode func, the workload of r24 | 113.31 mW (release 1.3: 122.02 mW); pads 29.76 mW, SRAMs 9.40 mW (estimate on the kit's typical model), core logic 74.15 mW |
| Clock power (release 1.4) | at most 18.4 mW, the new gates included | 17.55 mW (release 1.3: 21.57 mW) |
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack; goal of 2% of the period (0.185 ns) at slow | met in every mode at every corner: core_clk WNS +0.531 ns at slow in func and in bist, +3.402 ns at typical and +4.715 ns at fast in func |
| Hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met: +0.162 / +0.079 / +0.035 ns |
| Clock gate enables (release 1.4) | setup at the gate, hold timed in every mode | worst setup +2.171 ns at slow (an RTL gate), +3.687 ns on a synthesis gate; worst hold +0.202 ns at fast (RTL gate), +0.271 ns (synthesis gate) |
| Recovery and removal | no negative slack | met; recovery +3.654 ns at slow, removal +0.217 ns at fast |
| Lane outputs, both edges, at the pins | 6.0 ns of each 13.9 ns half-period, zero hold | met; setup +0.984 / +3.402 / +4.715 ns (`lane2_d[2]`) and hold +1.964 / +1.016 / +0.553 ns (`lane0_d[0]`) at slow / typical / fast |
| AFE inputs, both edges, at the pins | change up to 6.0 ns after each edge | met; setup +3.560 / +5.044 / +5.896 ns and hold +1.300 / +0.751 / +0.486 ns |
| Clock tree halves | mean register clock arrival of the north and south halves within 50 ps at slow | north 2.558 ns, south 2.566 ns: 8 ps |
| Register clock arrival spread at slow | at most 0.65 ns, gated registers included | 0.626 ns (2.241 to 2.866 ns); `report_clock_skew` 2.402 ns, which counts the macros, clocked about 1.5 ns early by design |
| Macros' input hold | met with no delay cell at a macro pin | met; the macros lead the registers' mean by 1.506 ns at slow |
| Port register skew | 3% of the period (0.83 ns) | 0.448 ns at slow |
| Clock slew at typical | 150 ps | 115.9 ps |
| Slew, load and fanout at pins, macros included | Liberty limits, fanout 8 | no pin over at any corner in any mode |
| Parasitics | complete for every net | complete at every corner |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass |
| core_clk clock routes (own check) | no net more than 400 um over the spanning tree of its pins | worst 146.7 um at global routing, 135.3 um on the final database |
| Spare cells (own check) | about 1.5 to 2% of the standard cells, every register within 200 um of a group, each spare fixed, tied and kept out of repair and scan | 94 groups of 16 cells, 24,048 um2, 1.96% of the standard-cell area; farthest register 188.8 um; none used |
| Utilization (cells and macros over core) | 56% | 59.2% after the ECO (sign-off's figure) |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,678 um2 (as release 1.3) |
| Cell count | locked limit 64,000 (about 32,000 planned) | 53,847 cells in synthesis, 43,272 of them logic cells, as the sign-off counts them (`synth_cells`, `logic_cells`); 10,966 registers on chains; 64,599 placed cells and 1,228,166 um2 |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.37% (0.29% at the workload); VDD 4.36 mV, VSS 4.39 mV |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 32.4% of the derated limit |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit, two cuts on every via level | 59.9 um, 0.0052 mA against 0.480 mA |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | 15 runs pass, the `irq_polarity` case among the regular ones; lines 99.4%, branches 98.5%; mutants 93.3% and 90.0%; gate simulation 20 of 20 |
| Memory BIST on the final netlist | done, no fail bit, no reserved byte on the lanes; a stuck macro on its own bit | pass: 20,506 cycles (189.9 us); each of the 12 stuck macros fails the run on its own bit |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,966 flops, 366 to 1,674 bits, at 20 MHz, through the new gates held open by `test_mode`; reset: 29 control output bits known at all 674 strobes on the synthesized and final netlists |
| Cells that drive nothing (own check) | none but the tree builder's dummy loads and the unused spares | none: 541 dummy loads and 1,128 unused spare cells |
| DRC and LVS, seal ring and fill | clean | DRC clean, LVS passes (24 of 24 items) |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all read-back checks pass, written from r37's final database |

## Closed and open

Closed in release 1.4 (r37); `signoff/pending` is empty. Open or noted:

- The routed balance brings both halves to their mean, but the tree meets later than release 1.3's:
  the registers' mean clock arrival at slow is 2.563 ns (2.385 ns in release 1.3), and the spread,
  0.626 ns, is 24 ps under its bound (integration notes, Known limits).
- The BIST check starts every signal at one: the cells' models take an asynchronous reset at an
  edge, and with random starting values a register behind a shut clock gate kept its value in r35.
  Registers without a reset so start at one in every BIST run.
- The power recovery lever came in well under its 0.51 mW estimate (the combinational group fell by
  0.11 mW in all); gating and the tree gave the rest (record, Levers against their estimates).
- Hold at fast is +0.035 ns, on an output FIFO's write data from channel 2's line store.
- Release 1.2's margins that release 1.4 does not change stand as in the integration notes' Known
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
| `make signoff ... CLOCK_ROUTES_STOP=0` | goes on past a failed clock route check at global routing, to gather the later stages' figures; the failure stays in the log (not used for a release) |

Releases 1.2 and 1.3 are rebuilt at their own commits: release 1.2 by `make signoff` at cf9fc37 and
release 1.3 by `make release-1.3` at 99aaf39 (run r25; run r24b rebuilt its base and revision at
99aaf39, equal to both releases' fingerprints, for release 1.4's tables). Since release 1.4 holds release 1.3's change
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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `eco/` | release 1.3's record: the RTL, model and case patch that release 1.4 applies to the source, and the spares that release 1.3 used |
| `releases/` | each release's fingerprint (digests of its GDS layers and placed cells) |
| `doc/` | specification, interface, design review, verification plan, flow and integration notes |
| `runs/` | the run table, run records and layout pictures |
