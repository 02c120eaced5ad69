Implementation flow
===================

Ahlen-VDEC is built by its own Yosys and OpenROAD scripts, one script per stage, driven by the
top-level Makefile. Each stage reads the previous checkpoint and writes its own database and SDC
under ``build/ahlen_vdec/`` (``FLOW_DIR``). Settings are grouped by stage in ``flow/config.mk``, and a file named by
``SETTINGS=`` on the make command line overrides them.

Stages
------

========================  ===========================  =================================================
Target                    Script                       Result
========================  ===========================  =================================================
``make synth``            ``flow/synth.tcl``           ``1_synth.v``, cell statistics
``make floorplan``        ``flow/floorplan.tcl``,      ``2_1_floorplan.odb`` (die, pads, macros,
                          ``flow/pads.tcl``,           keep-outs, scan flops, clock root buffer)
                          ``flow/scan_replace.tcl``
\                         ``flow/pdn.tcl``             ``2_floorplan.odb`` (power grid)
``make place``            ``flow/global_place.tcl``,   ``3_1_global_place.odb`` (placement, chains)
                          ``flow/scan_stitch.tcl``
\                         ``flow/place.tcl``           ``3_place.odb``, ``3_place.rpt``, ``3_place.png``
``make cts``               ``flow/cts.tcl``             ``4_1_cts.odb`` (spine, trees, setup and hold repair)
\                         ``flow/lanes.tcl``           ``4_cts.odb`` (lane output delays), reports, picture
``make route``            ``flow/global_route.tcl``    ``5_1_grt.odb``, congestion report, antenna repair
\                         ``flow/detail_route.tcl``    ``5_route.odb`` (fill cells, detailed route)
``make final``            ``flow/final.tcl``           ``6_final.odb``, ``6_final.v``, reports
``make gds``              ``flow/gds.py``              ``6_final.gds`` with seal ring and metal fill
``make signoff``          all of the above             full sign-off run in ``build/signoff/full``
``make ci``               ``flow/ci_check.tcl``,       function sign-off, flow through placement, early
                          ``scripts/check_floorplan.tcl`` sign-off, floorplan checks
========================  ===========================  =================================================

A stage runs again when the content of one of its inputs changes: its scripts, the constraints,
the libraries, the previous checkpoint or its settings. Make compares SHA-256 sums kept in
``build/ahlen_vdec/<stage>.inputs``, so a rebuilt netlist that is identical to the last one does not
start a new floorplan. OpenROAD runs on ``NUM_CORES`` threads (8 by default), and every stage
appends its wall time to ``runtime.txt`` in that folder. The RTL file list comes from the ``files``
entry of ``design.json``.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and treats the pads, the line store macros and the
instantiated clock gates as black boxes from their Liberty views, so ABC never uses a pad as a
buffer. The design is flattened (``SYNTH_KEEP_MODULES`` can keep units whole). Flip-flops are
named after the register they drive (``splitnets`` and ``rename -wire`` before ``dfflibmap``),
which equivalence checking and the scan scripts rely on. ABC maps for delay at the slow corner
with area recovery. The floorplan step removes ABC's buffers again and prints the logic cell
count without buffers and ties.

Floorplan
---------

The core width is set by the macro columns. Four macros of 416.64 um, 80 um at each side, 40 um
inside each pair and a 200 um centre channel give 2106.56 um, rounded up to the 0.48 um site to
2106.72 um. The core height is chosen so that macros and cells cover 56% of the core:

.. math::

   h = \frac{A_\mathrm{macro} + g \cdot A_\mathrm{cells}}{0.56 \cdot w}

where :math:`A_\mathrm{macro}` is 1.682 mm², :math:`A_\mathrm{cells}` the synthesized cell area
after buffer removal and :math:`g` = 1.25 the growth that scan, repair and the clock tree add
(``CELL_GROWTH``). The height is then raised, if needed, so that the 24 east pads fit: 24 pads of
80 um, two 180 um corners, the bond pad and seal ring offsets of 140 um on each end and one pad
pitch of spacing need 2.56 mm of die. Between the core and the inner pad edge we leave 50 um for
the supply ring (two 12 um rings with 3 um spacing, 4 um from the core) and the pad connections.
The core origin lies on the 0.48 um site grid in x and the 3.78 um row grid in y, so cell pins
line up with the 0.48 um by 0.42 um routing tracks.

With the stand-in netlist of the first pass (462,000 um² of cells) the core is 2106.72 um by
1916.46 um and the die 2847 um by 2658 um, bound by the east pads.

The twelve macros are found by master name and placed from the channel and memory index in their
instance names. Rows stand flush with the north and south core edges and across the middle,
columns line up through the rows, and the orientations follow the table in the plan's Floorplan
section. The macro pins lie on its lower edge in R0, so R0 faces the band below a macro and MX
the band above it. Rows are cut 10 um around each macro and a hard placement blockage fills the
40 um gap inside each pair.

Pad ring
--------

``flow/pads.tcl`` writes the pad order of each side out by name and places it with the kit's pad
commands. The sides follow the pinout in the plan's Ports and pad ring section. ``afe_clk`` sits
at the north end of the west side next to channel 0, and ``core_clk`` is the middle pad of the
south side, below the centre channel. Each side carries three core supply pads in its order
(VDD VSS VDD west and east, VSS VDD VSS north and south) and one IOVDD and one IOVSS pad,
spread along the side. Supply pads that abut another pad break the kit's rules, so the script
fails if one has no I/O filler beside it.

Power grid
----------

The grid is a ring on TopMetal2 (horizontal edges) and TopMetal1 (vertical edges) joined to the
twelve core supply pads, TopMetal1 straps running north and TopMetal2 straps running east, and
Metal1 rails along the rows. The straps are placed symmetrically about the centre channel so that
none lies where the ``core_clk`` trunk rises. Each macro gets Metal5 straps across its Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), connected up to TopMetal1.

Until the workload has been measured we size the grid for 150 mW, which is 125 mA at 1.2 V and
156 mA at 1.25 times that. The drop budget at the workload's power is 1.6%, or 19.2 mV a rail.

* Straps of 10 um at 150 um per net on both top layers give effective sheet resistances of
  0.021 x 150 / 10 = 0.32 ohm and 0.0145 x 15 = 0.22 ohm. A square mesh fed at its edges drops
  about 0.074 x I x R in its centre, which is 2.5 mV for 0.27 ohm.
* The 12 um ring has 1.2 mohm/um on TopMetal2. Between two pads 700 um apart, each segment carries
  about 10 mA over 350 um, about 4 mV.
* Rails and via stacks add about 1 mV. The estimate is 8 mV of the 19.2 mV budget.

For electromigration we allow 60% of the technology LEF's DC current density: 9 mA/um on
TopMetal1, 9.6 mA/um on TopMetal2 and 1.2 mA/um on Metal5. A strap carries at most about 11 mA
(156 mA over 14 straps) against 90 mA, and a ring segment next to a pad at most that pad's 26 mA
against 115 mA. The Metal5 macro straps are 4 um wide (4.8 mA each). These are estimates, and the
sign-off drop and current reports replace them.

Clock root
----------

The ``core_clk`` pad's core-side pin allows 0.512 pF, so the first buffer tier, one
``sg13g2_buf_16`` named ``u_clock_root``, stands two rows inside the core directly above the pad.
The floorplan script moves every load of the pad's net onto the buffer's output
(``core_clk_root``), fixes the buffer and fails if the trunk from the pad pin is longer than
300 um. It is 64 um. The trunk is to be routed at twice the minimum width on TopMetal1 (3.28 um)
under the ring's TopMetal2 edge, with Metal5 only for jogs, and its C V f current of about 5 uA
(the buffer's 0.016 pF and the wire) is far below the derated limit. From the buffer a spine at
twice the minimum width runs north on Metal4 and Metal5 up the centre channel to the core centre,
where the tree builder takes over. The trunk and spine routing come with the clock tree step.

Scan
----

Flip-flops are replaced by their scan twins before the power grid is built, since
``scan_replace`` fails on this kit once the grid exists. After global placement
``flow/scan_stitch.tcl`` builds eight chains by location.

======  =========  ================  ==============
Chain   Clock      Scan input        Scan output
======  =========  ================  ==============
0 to 4  core_clk   afe_ch0_d[0..4]   lane0_d[0..4]
5       core_clk   afe_ch1_d[0]      lane0_d[5]
6       afe_clk    afe_ch1_d[1]      lane0_d[6]
7       out_clk    afe_ch1_d[2]      lane0_d[7]
======  =========  ================  ==============

Each flop's clock is traced through buffers, inverters and clock gates back to its pad, so no
chain mixes clocks, and falling-edge flops lead their chain. The flops of a clock are ordered
along a serpentine through bands of three rows and cut into chains of equal length. A
synchronizer's first stage is always followed by its own second stage, so it feeds nothing else
and no chain ends on it. A ``sg13g2_mux2_1`` selected by ``test_mode`` is put ahead of each
``lane0_d`` pad to bring the chain out. The chains are listed in ``scan_chains.txt`` of the build folder.

Placement
---------

Global placement runs with routability on and timing off, since timing-driven placement fails
with scan flops on this kit. ``repair_design`` then fixes slew, capacitance and fanout, and
``repair_timing`` repairs setup at the slow corner with a margin of 0.1 ns (``SETUP_MARGIN``) on
the worst tenth of the failing endpoints (``REPAIR_TNS_PERCENT``). Detailed placement follows,
and ``check_placement`` must pass.

On the present RTL, placement with repair takes about two minutes on six threads. Setup repair
took the slow-corner WNS from -7.3 ns to -0.95 ns and the TNS from -4,644 ns to -125 ns, for 112
buffers and 392 resized cells. Most of the remaining paths lie in the chroma burst accumulator.

Clock tree
----------

The ``core_clk`` pad drives ``u_clock_root`` through a trunk of 64 um. The clock tree step adds a
second ``sg13g2_buf_16``, ``u_clock_spine``, at the core centre straight above it, so the net
between the two is the spine up the centre channel. Both nets carry a non-default rule of twice
the minimum width and spacing on Metal1 to Metal5. The tree builder then builds one tree for
every net that reaches a register or a clock gate: the net of ``u_clock_spine``, each of the 36
gated branches and the ``afe_clk`` and ``out_clk`` nets of either polarity. Leaves take at most
8 sinks, because the kit's fanout limit of 8 binds clock nets too, and repeaters stand at most
100 um apart on the root.

The macros' ``A_CLK`` and ``A_BIST_CLK`` pins are moved off the register tree onto a tree of
their own (``u_clock_macro``), fed from the spine. That tree has fewer levels, so the macros are
clocked 0.15 ns ahead of the mean register at the slow corner. This is far short of the 0.6 ns
that would cover the macros' input hold of 0.85 ns, so hold repair puts delay cells on the
macro inputs, as the cell budget counts them.

After the tree the SDC is read again with ``clock_tree_built`` set, so every clock is propagated
and port budgets count from the built tree. Setup and hold are then repaired with the slow and
fast libraries loaded together, with a hold margin of 0.05 ns.

Lane outputs
------------

Each lane data bit changes together with its forwarded clock at the DDR multiplexers, and the
pads' rise and fall delays differ by about 0.3 ns. ``flow/lanes.tcl`` therefore puts
``sg13g2_dlygate4sd3_1`` cells between each data multiplexer and its pad until the bit changes at
least 0.65 ns after its clock edge at the pins at the fast corner (``LANE_HOLD_NS``), against the
SDC's minimum output delay of zero. This step loads the fast corner alone, because with two
corners loaded the forwarded clock's latency mixes them. The two-corner repair before it leaves
the lane outputs out of hold repair for the same reason. The slow-corner report of ``4_cts``
shows the other end of the window, which must stay under 7.0 ns.

Routing
-------

Signals use Metal1 to Metal5. Global routing keeps 30% of Metal1, 65% of Metal2, 50% of Metal3
and 15% of Metal4 and Metal5 in reserve, since Metal2 carries most pin access. The flow stops if
global routing overflows and writes ``5_1_grt_failed.odb`` and its DEF, with the congestion report
``5_1_congestion.rpt``. Antennas are repaired with ``sg13g2_antennanp`` diodes after global
routing. Plain fill cells go in before detailed routing, because the kit's decap cells break
M1.b. Detailed routing then runs on ``NUM_CORES`` threads for up to 64 iterations.

GDS
---

``flow/gds.py`` writes a run-time copy of the kit's ``sg13g2.lyt`` into the build folder with
every LEF named by its absolute path, because KLayout otherwise looks for the LEFs beside the DEF
and loses the vias with only a warning. It streams ``6_final.def`` with the kit's layer map and
cell layouts, adds the kit's seal ring around the die and runs the kit's metal fill inside it.
The fill's Activ and poly step is left out, since it runs for hours on a die of this size.

Sign-off and CI
---------------

``make signoff`` builds every stage from the RTL to the GDS and runs the full sign-off into
``build/signoff/full``. ``make ci`` runs the function checks of the sign-off, the flow through
global placement with its checks, placement, the early sign-off on ``3_place.odb`` and the
floorplan check.

Checks
------

Timing is reported one corner at a session for ``3_place``, ``4_cts`` and ``6_final``
(``make reports``), with placement estimates before routing and extracted parasitics after it.
Each stage's picture is ``<stage>.png`` in the build folder.

``make ci-place`` runs synthesis through global placement and then fails on any SDC query that
matches nothing, on any warning of ``check_setup`` (unconstrained endpoints, ports without delays,
unclocked registers, loops), on a macro that is not fixed, lies outside the core, is off the
manufacturing grid or overlaps another, and on an unconnected supply net or supply pin.
``scripts/check_floorplan.tcl`` then holds the database and the settings to the floorplan:
utilization within two points of 56%, the macro rows, orientations and channels, the keep-outs,
every pad's side and the supply order, signal layers Metal1 to Metal5 with only the ``core_clk``
trunk on TopMetal1, and the eight scan chains.
