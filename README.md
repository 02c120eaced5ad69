# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout of run r11 after its ECO (branch r11 at 8371120, RTL of d9a0006)](runs/layout.png)

**Not signed off.** The state of each target is in the table below, in `signoff/pending` and in
"Closed and open" further down. The RTL is frozen at commit 088a94e: from there an RTL change needs
a reason from a report, a review or a failing test. Two changes have been made since, each listed
with its reason in the specification's RTL freeze section: 4e311f7 (unit reset release registers,
for a recovery miss) and d9a0006 (each macro's BIST fail bit, found by `make check-bist`).

## Targets and results

Figures are from the runs named in the last column; `runs/index.rst` lists every run. Run r11 is
the first layout of d9a0006 through its ECO (8371120): the flow ran from the clock tree step in a
clone that held r10's earlier stages, and the sign-off's layout, timing and supply checks then ran
with `signoff run --only`, so it is not a clean-checkout `make signoff`. The decks ran on a trial
of the same ECO on run r09's routed database (RTL before d9a0006) with the present fill. Run r07 is
the last `make signoff` from a clean checkout (f091cc4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack | met in every mode at every corner: core_clk WNS +0.004 ns at slow in func and in bist (r09 with the same ECO: +0.597 ns); the AFE scan branches and the bist lane pins met under their bounds | r11 |
| Recovery and hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met in every mode at every corner; worst hold +0.019 ns at fast, recovery +3.242 ns at slow | r11 |
| AFE inputs and lane outputs, both edges, at the pins | 6.0 ns of 13.9 ns, zero hold | met; lane setup 1.710 / 3.818 / 5.034 ns and hold 1.517 / 0.809 / 0.422 ns at slow / typical / fast | r11 |
| Port register skew | 3% of the period (0.83 ns) | 0.408 ns at slow | r11 |
| Clock slew at typical | 150 ps | **221 ps at one register clock pin** (r09 with the same ECO: 66.3 ps) | r11 |
| Slew and load at pins, macros included | Liberty limits | **1 pin over: `u_pad_lane2_clk/c2p` 2.515 ns at slow against 2.5 ns**; no macro pin over | r11 |
| Parasitics | complete for every net | complete at every corner | r11 |
| Routing and antennas | clean | clean: no open net, no router violation, antennas pass | r11 |
| Utilization (cells and macros over core) | 56% | 57.5% at placement (59.3% after the ECO, sign-off's figure) | r09; r11 |
| Die | at most 9,115,000 um2 | 2,847 x 3,074 um, 8,751,678 um2 | r11 |
| Cell count | locked limit 64,000 (about 32,000 planned) | 45,653 logic cells after synthesis (size check: 45,339 in r07); 65,491 placed cells and 1,231,851 um2 after the ECO | r09; r07; r11 |
| Power on the workload | (for IR and EM) | 121.9 mW (pads 29.8 mW) | r11 |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.46% (0.37% at the workload); VDD 5.50 mV, VSS 5.33 mV (`runs/r11_ir.txt`) | r11 |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 45.4% of the derated limit, a Metal1 rail (`runs/r11_em.txt`) | r11 |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit | 59.9 um, 0.0052 mA against 0.240 mA | r11 |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.01 MSa/s | function sign-off at d9a0006 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass at d9a0006 (gate simulation last passed in r07) | function sign-off at d9a0006; r07 |
| Memory BIST on the netlist | done, no fail bit, no reserved byte on the lanes; a stuck macro on its own bit | pass on the final netlist: 20,506 cycles (189.9 us); each of the 12 stuck macros fails the run on its own bit | r11 |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass: 8 chains, 10,960 flops, 366 to 1,673 bits, at 20 MHz; reset: 29 control output bits known at all 674 strobes on the final netlist | r11 |
| DRC and LVS, seal ring and fill | clean | every rule passes, density included, and LVS passes (24 of 24 items) | r09 with the ECO of beebb78, fill of 1636482 |
| Hand-off views | LEF, netlists, Liberty per corner, SPEF per corner, SDC per mode, each read back | all 10 read-back checks pass | r11 |

## Closed and open

Closed on a layout, though not yet in one clean-checkout run: setup and hold in every mode at
every corner, the pin timing at the AFE inputs and lane outputs, port skew, macro pin slew and
load, complete parasitics and clean routing after the ECO, IR and EM, BIST on the final netlist
(the first layout with d9a0006), scan, reset, trunk, layer, pinout and view checks (r11), and DRC
with density and LVS (r09 with the same ECO and the present fill). Open:

- No clean-checkout `make signoff` has passed. The first pass of d9a0006 (r10) stopped in global
  route; with 8371120 the same stage took 26 minutes (r11).
- Two long wires that no repair touches (r11): lane 2's forwarded clock multiplexer stands 1.3 mm
  from its pad (2.515 ns of slew at the pad's input against 2.5 ns), and one clock tree net crosses
  the middle macro row (221 ps at one register clock pin against 150 ps). Both are in
  `signoff/pending`.
- Setup at slow has +0.004 ns in r11, where r09 had +0.597 ns: the ECO reached only +0.016 ns of
  its 0.2 ns margin on a line store read path.
- Clock leaf nets that the global route leads around the middle macro row make hold misses that
  the flow repairs with delay cells; their cause in the router is not found (r10's record).
- Power, IR and EM are from r11 but the gate simulation from r07; the decks did not run on r11.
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
