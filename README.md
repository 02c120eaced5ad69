# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout at ddab70b](runs/layout.png)

**Not signed off.** The state of each target is in the table below and in `signoff/pending`.
The RTL is frozen at commit 088a94e: from there an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures are from the runs named in the last column, at the commit given there; `runs/index.rst`
lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack | WNS -2.733 ns after routing (52 endpoints, line store outputs into the comb) | r06, ddab70b |
| Recovery and hold at slow and fast, 50 ps uncertainty | no negative slack | recovery -0.845 ns; hold -0.401 ns (slow), -0.184 ns (fast) on AFE inputs; -0.110 ns in shift | r06, ddab70b |
| AFE inputs and lane outputs, both edges, at the pins | 6.0 ns of 13.9 ns, zero hold | setup met; AFE hold as above; lane hold met | r06, ddab70b |
| Port register skew | 3% of the period (0.83 ns) | 1.30 ns on `afe_clk`, 1.08 ns on `out_clk` | r06, ddab70b |
| Utilization (cells and macros over core) | 56% | 58.6% at sign-off (56.9% at placement) | r06, ddab70b |
| Cell count | about 32,000 | 45,339 logic cells at synthesis (`CHROMA_TAPS` 7) | r06, ddab70b |
| Power on the workload | (for IR and EM) | 119.9 mW | r06, ddab70b |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.45% (0.36%, 4.3 mV, at the workload) | r06, ddab70b |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 41.4% of the derated limit | r06, ddab70b |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit | 59.9 um, TopMetal1 57.3 um at 3.28 um, 0.0052 mA against 0.240 mA | r06, ddab70b |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.006 MSa/s | r06, ddab70b |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass; 28 of 30 and 18 of 20 mutants caught | r06, ddab70b |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass (8 chains, 10,854 flops); pass | r06, ddab70b |
| Routing and antennas | clean | router 0 violations, 0 antenna nets | r06, ddab70b |
| DRC and LVS, seal ring and fill | clean | LVS passes; DRC stopped after two hours without a verdict | r05, 5a49c1b |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off and the floorplan target check |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off and the project's own checks |
| `make picture` | draws `runs/layout.png` from the final layout |
| `make check-scan`, `check-reset`, `check-em`, `check-trunk`, `check-layers`, `check-ir`, `check-chroma`, `check-field` | the project's own checks |
| `python3 -m model.make_cases` | regenerates the bench's stimulus and expected outputs in `tests/cases` |

The test command is `make ci` (CI runs it through `.ci/run`). Stages rerun when the content of
their inputs changes. `build/` may be a link to a cache folder.

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, `jq`, Python 3 with docutils, and the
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
