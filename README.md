# Ahlen-VDEC

Ahlen-VDEC is a six-channel composite video decoder for hybrid DVRs, in IHP SG13G2. Six cameras,
960H or 720H in NTSC or PAL, arrive as 10-bit samples at 36 MSa/s from an external AFE, and leave
as BT.656-style 4:2:2 byte streams on three double-data-rate lanes, two channels a lane. One
two-sample datapath at 108 MHz serves the channels in rotation: clamp and sync detection,
line-locked resampling, an adaptive three-line comb over twelve 1024x32 SRAMs, burst-locked
chroma demodulation and BT.656 packing. The chip has 88 pads, an SPI register port and memory BIST.

![Routed layout at f091cc4 (run r07)](runs/layout.png)

**Not signed off.** The state of each target is in the table below and in `signoff/pending`.
The RTL is frozen at commit 088a94e: from there an RTL change needs a reason from a report, a
review or a failing test. One change has been made since, at 4e311f7, for a recovery miss in the
sign-off (the specification's RTL freeze section lists it).

## Targets and results

Figures are from the runs named in the last column; `runs/index.rst` lists every run. Run r07 is
`make signoff` from a clean checkout at f091cc4. Run r08 carries the fixes that r07 called for
(its layout is that of 80e9d83, its sign-off that of a4f0dc7) and was still in its sign-off when
these figures were written. HEAD adds two SDC bounds after r08 (the AFE pins' scan branches in
func, the lane pins in bist) and a denser metal fill of the core in the GDS step; the early
sign-off has checked the SDC, and no routed run has taken either yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.28 ns uncertainty | 108 MHz in func and bist, no negative slack | every core_clk path met; -2.244 ns on a non-functional scan branch against the AFE crossing bound and -2.49 ns on lane pins in bist, both bounded by one slow-clock period in the SDC since (not yet signed off) | r08, 80e9d83 layout |
| Recovery and hold at slow, typical and fast, 50 ps uncertainty | no negative slack | met in every mode at every corner, AFE inputs and scan inputs in shift included (r07 had -0.442 ns and -1.808 ns there) | r08, 80e9d83 layout |
| AFE inputs and lane outputs, both edges, at the pins | 6.0 ns of 13.9 ns, zero hold | met | r08, 80e9d83 layout |
| Port register skew | 3% of the period (0.83 ns) | passes on every clock at every corner (r07 had 1.30 ns on `afe_clk`, 1.06 ns on `out_clk`) | r08, 80e9d83 layout |
| Utilization (cells and macros over core) | 56% | 59.1% after routing (57.4% at placement) | r08, 80e9d83 layout |
| Cell count | about 32,000 | 57,307 cells as the sign-off counts them, 45,339 logic cells without buffers and ties (`CHROMA_TAPS` 7) | r07, f091cc4 |
| Power on the workload | (for IR and EM) | 118.7 mW | r07, f091cc4 |
| Static IR drop at 1.25x the workload's power | under 2% per rail | 0.42% (0.34% at the workload) | r07, f091cc4 |
| Supply EM at 1.25x current | under 60% of the LEF's DC limits | worst at 33.5% of the derated limit | r07, f091cc4 |
| core_clk trunk | twice minimum width on Metal5 and TopMetal1, C·V·f under the EM limit | 59.9 um, TopMetal1 57.3 um at 3.28 um, 0.0052 mA against 0.240 mA | r07, f091cc4 |
| Throughput (`FIGURE throughput_msps`) | 216 MSa/s | 216.006 MSa/s | r07, f091cc4 |
| Bench, coverage, mutants, gate simulation | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass; 99.4% lines, 98.5% branches; 28 of 30 and 18 of 20 mutants caught (the four survivors are listed in the verification plan) | r07, f091cc4; coverage figures from the function sign-off at 1e759da |
| Lines per field, chroma left in luma | BT.656 line counts; comb separation at 100 ppm | 263 lines a field (NTSC), 313 (PAL); at most 2.8% of the subcarrier left in luma | `make check-field`, `make check-chroma` at 1e759da |
| Scan shift through every chain, four-state reset | every bit after its chain length; no unknown control output | pass (8 chains, 10,946 flops); pass | r07, f091cc4 |
| Routing and antennas | clean | router 0 violations, 0 antenna nets; six clock nets rewired by the ECO have partial parasitics | r07, f091cc4; r08 |
| DRC and LVS, seal ring and fill | clean | LVS passes (24 of 24); DRC fails on 45 density windows under 25% metal in the core (MFil.h), nothing else counted | r07, f091cc4 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI chain: lock, design and bench sign-off, the flow through placement with its checks, the early sign-off, the floorplan target check, the chroma-in-luma check and the whole-field bench run |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, in `build/ahlen_vdec` |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off and the project's own checks |
| `make picture` | draws `runs/layout.png` from the final layout |
| `make check-scan`, `check-reset`, `check-em`, `check-trunk`, `check-layers`, `check-ir`, `check-chroma`, `check-field` | the project's own checks |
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
