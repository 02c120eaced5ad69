Implementation flow
===================

Ahlen-VDEC is built by its own Yosys and OpenROAD scripts, one script per stage, driven by the
top-level Makefile. Each stage reads the previous checkpoint and writes its own database and SDC
under ``build/ahlen_vdec/`` (``FLOW_DIR``). Settings are grouped by stage in ``flow/config.mk``, and a file named by
``SETTINGS=`` on the make command line overrides them.

Stages
------

========================  ================================  =======================================================
Target                    Script                            Result
========================  ================================  =======================================================
``make synth``            ``flow/synth.tcl``                ``1_synth.v``, cell statistics
``make floorplan``        ``flow/floorplan.tcl``,           ``2_1_floorplan.odb`` (die, pads, macros,
                          ``flow/pads.tcl``,                keep-outs, scan flops, clock root buffer)
                          ``flow/scan_replace.tcl``
\                         ``flow/pdn.tcl``                  ``2_floorplan.odb`` (power grid)
``make place``            ``flow/global_place.tcl``,        ``3_1_global_place.odb`` (placement, chains)
                          ``flow/scan_stitch.tcl``
\                         ``flow/place.tcl``                ``3_place.odb``, ``3_place.rpt``, ``3_place.png``
``make cts``              ``flow/cts.tcl``                  ``4_1_cts.odb`` (spine, trees, setup and hold repair)
\                         ``flow/lanes.tcl``,               ``4_cts.odb`` (lane and input delays), reports,
                          ``flow/input_hold.tcl``,          picture
                          ``flow/inputs_slow.tcl``
``make route``            ``flow/global_route.tcl``         ``5_1_grt.odb``, congestion report, antenna repair
\                         ``flow/detail_route.tcl``         ``5_route.odb`` (fill cells, detailed route)
``make eco``              ``flow/eco_extract.tcl``,         ``5_2_1_eco.odb`` (repair on extracted wires,
                          ``flow/eco_scan.tcl``,            scan input hold, stronger clock drivers)
                          ``flow/eco.tcl``,
                          ``flow/eco_common.tcl``
\                         ``flow/eco_hold.tcl``,            ``5_2_eco.odb`` (hold misses left by the first
                          ``flow/eco_setup.tcl``            round's routing, setup on the second round's
                                                            extraction)
``make final``            ``flow/final.tcl``                ``6_final.odb``, ``6_final.v``, reports
``make gds``              ``flow/gds.py``                   ``6_final.gds`` with seal ring and fill
``make signoff``          all of the above                  full sign-off run in ``build/signoff/full``
``make ci``               ``flow/ci_check.tcl``,            function sign-off, flow through placement, early
                          ``scripts/check_floorplan.tcl``   sign-off, floorplan checks
========================  ================================  =======================================================

A stage runs again when the content of one of its inputs changes: its scripts, the constraints,
the libraries, the previous checkpoint or its settings. Make compares SHA-256 sums kept in
``build/ahlen_vdec/<stage>.inputs``, so a rebuilt netlist that is identical to the last one does not
start a new floorplan. OpenROAD runs on ``NUM_CORES`` threads. The Makefile pins it to
``RELEASE_THREADS``, 13, the count that built release 1.2 (run r20), so that a release is rebuilt
at the count that made it; a shell variable does not change it, and ``make gds NUM_CORES=8`` on the
command line does, for a build that is not a release. (Run r22t2, on 2 threads, gave release 1.2's
layout exactly, so the count has not been seen to change it.) Two makes may share a build folder:
each writes its stage input lists to a file of its own and renames it into place. Every stage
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

Register arrays are mapped to flip-flops right after elaboration, one element per register, and
every flip-flop carries ``keep`` until ``dfflibmap``. Yosys would otherwise merge registers that are
equal from reset, such as a Gray pointer's top bit and its binary copy, ``core_pop2`` and
``st_rot_run`` in the front end, or ``slot[0]`` and ``issue_ch[0]``, and it would name array
elements after a widened memory word. Either way an RTL register loses its partner in the netlist,
and the comparison with the RTL fails on the registers that read it. This costs about 90 flip-flops.
Flip-flops that nothing reads are still removed after mapping.

From release 1.4, synthesis gates the clock of ``core_clk`` registers that share a load enable.
Yosys's ``clockgate`` pass takes ``sg13g2_slgcp_1`` by name (the kit's gates are on the don't-use
list, so the pass would find none in the Liberty) and converts every set of at least
``CLOCK_GATE_MIN_BANK`` flip-flops with one clock and one enable, which drops their feedback
multiplexers. The pass gates every clock it finds, so the enables of ``afe_clk`` and ``out_clk``
registers and of registers behind the RTL's own gates are first turned back into multiplexers
(``dffunmap -ce-only``). The ``afe_clk`` and ``out_clk`` trees are not balanced against gated
branches, and the AFE budgets and the port register skew count from their registers' arrival.
The pass ties each new gate's scan enable low. Every new gate's ``SCE`` is then moved onto
``test_mode``, which holds the gate open in shift and capture, as the RTL's gates are. Synthesis
stops if the pass converts no register or if any gate's ``SCE`` is on another net, and it writes
``synth_clock_gates.txt``, each new gate with its registers, the first register's name and its
scan enable net. ``make check-clock-gates-fault`` runs synthesis once with banks larger than any
and once with the new gates' scan enables left tied low, and fails unless both stop.

On release 1.3's workload a register's clock pin and its share of the leaf net took 5.4 uW, and a
gate 1.6 uW plus 8.9 uW per unit of its enable's duty (record of the power baseline, r24). Every
bank of two or more registers there saved more than its gate costs, most of them with enables
active in under 1% of the cycles, so ``CLOCK_GATE_MIN_BANK`` is 2. In release 1.4's netlist the pass
converts 1,311 registers in 114 banks of 2 to 120; 72 enabled registers of ``core_clk`` have an
enable of their own and keep their multiplexers.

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
columns line up through the rows, and the orientations follow the table in the specification's Floorplan
section. The macro pins lie on its lower edge in R0, so R0 faces the band below a macro and MX
the band above it. Rows are cut 10 um around each macro and a hard placement blockage fills the
40 um gap inside each pair. A further blockage keeps the centre channel free of cells beside the
middle row, for the wires that cross the row (see Clock tree).

From release 1.4 a partial blockage of 50% lies over each mouth of that channel, 75 um wider than
the channel on each side and 156 um deep. The mouths hold the clock spine, the half roots and the
macro clock roots, and in release 1.4's first layouts about 2,700 cells stood round them (37,000
um2 of cells in each 350 by 156 um window, 68%). Global routing led the clock nets that start there
hundreds of um round: ``core_clk_macro`` 561 to 1,495 um in r27 to r33, and in r34, with the macro
roots moved 120 um away, the spine and the north half's root 413 and 443 um. With the partial
blockages, global placement of the same netlist put 19,400 um2 of cells in each window. The spare
groups may stand in them. The detailed placer takes any blockage as full (over the mouths it moved
cells up to 495 um and found 90 spare cells off its rows), so global placement makes the two soft
once it is done, and they bind no later step. ``scripts/check_floorplan.tcl`` wants both partial
blockages (it fails on r34's placement, which has none).

Pad ring
--------

``flow/pads.tcl`` writes the pad order of each side out by name and places it with the kit's pad
commands. The sides follow the pin table in the Pins section of the interface specification. ``afe_clk`` sits
at the north end of the west side next to channel 0, and ``core_clk`` is the middle pad of the
south side, below the centre channel. Each side carries three core supply pads in its order
(VDD VSS VDD west and east, VSS VDD VSS north and south) and one IOVDD and one IOVSS pad,
spread along the side. Supply pads that abut another pad break the kit's rules, so the script
fails if one has no I/O filler beside it.

``place_bondpad`` puts each port's terminal on its bond pad's TopMetal2. The bond pad is a full
70 um plate on every metal from Metal2 to TopMetal2, joined by via arrays, and the pad cell's own
``pad`` pin has the same stack. ``flow/pads.tcl`` therefore moves the terminal of each of the 68
signal ports to the TopMetal1 plate beneath, the highest layer that signals may use, so that the
ports keep to the routing limit. The 20 supply ports stay on TopMetal2.

Power grid
----------

The grid is a ring on TopMetal2 (horizontal edges) and TopMetal1 (vertical edges), TopMetal1
straps running north, TopMetal2 straps running east, and Metal1 rails along the rows. Each
macro gets Metal5 straps across its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``),
connected up to TopMetal1.

============================  ==============================  ==========================================
Part                          Size                            Reason
============================  ==============================  ==========================================
Ring                          12 um, 3 um apart, 4 um         pad current along the edges
                              from the core
TopMetal1 straps              4 um, one per net every 28 um   Metal1 rail current at the clock buffers
                                                              and the multipliers
TopMetal2 straps              10 um, each net every 150 um    vertical spread of the TopMetal1 straps
Rail via stacks               at most 4 cuts a layer          fewer blocked Metal2 to Metal5 tracks
Pad straps                    one per core supply pad         feed from the pads
============================  ==============================  ==========================================

The Metal1 rails set the strap pitch. A rail of 0.44 um carries 0.264 mA at 60% of the LEF's
1 mA/um, and the rail segment next to a via stack carries the current of the cells out to half a
strap pitch on that side. With one strap per net every 150 um, the rows around the clock root
reached 472% of the derated limit with the earlier tree. The straps now stand every 28 um per
net, VDD and VSS alternating. The ``core_clk`` trunk rises on TopMetal1 between the pad and
``u_clock_root``, and the straps leave their gap centred on it, so it keeps 3.3 um from both
neighbours. The row pieces inside the 40 um pair gaps are removed at the floorplan, since they
carry no cells and their rails could miss every strap.

The ring stands 19 um inside the pads' core-side edge, and pdngen's ``-connect_to_pads`` joins no
pad to it. Without further straps the grid was fed through a few TopMetal2 strap ends on the east
side, and 13 mV of the drop lay between the pads and the ring. ``flow/pdn.tcl`` therefore draws a
strap from each core supply pad's pin to the far edge of its ring. VDD pads use their TopMetal2
pin and VSS pads their TopMetal1 pin, since each pad's other supply band lies on the other layer.
Where a strap crosses the other net's ring, it changes layer through TopVia2 arrays, and it takes
the widest gap between the other net's strap ends.

We judge the grid with ``analyze_power_grid -enable_em`` on the clock tree database, fed from the
bond pads, with the pads' own power left out, and with ``scripts/check_em.py`` on its current
files. Until the workload has been measured, the current comes from default activity, about
150 mW in the core. The worst rail segments then lie in the comb multipliers, where the
estimate gives single cells tens of microwatts.

On the clock tree database of one run, with default activity and at 1.25 times its current:

===============================================  ===========  ==========  ==========
Grid                                             Worst rail   VDD drop    VSS drop
===============================================  ===========  ==========  ==========
Straps every 150 um, no pad straps               222%         33.1 mV     48.7 mV
Straps every 50 um, no pad straps                116%         20.8 mV     16.5 mV
Straps every 28 um, pad straps                   130%         9.6 mV      8.7 mV
===============================================  ===========  ==========  ==========

The drop is at the corner's 1.08 V and stays within the 19.2 mV budget. Two Metal1 segments in
the comb multipliers at about (1891, 1765) still exceed the derated limit, and a shorter strap
pitch does not lower them, since the current comes from the few cells beside the via stack. The
sign-off current files of the workload decide whether they remain.

Clock root
----------

The ``core_clk`` pad's core-side pin allows 0.512 pF, so the first buffer tier, one
``sg13g2_buf_16`` named ``u_clock_root``, stands two rows inside the core directly above the pad,
with its input straight above the pad's ``p2c`` pin. The floorplan script moves every load of the
pad's net onto the buffer's output (``core_clk_root``), fixes the buffer and fails if the trunk
from the pad pin is longer than 300 um.

The trunk is drawn by ``flow/clock_trunk.tcl``, which ``flow/global_route.tcl`` sources before
global routing: a TopMetal1 wire at twice the minimum width (3.28 um) from above the pad pin to
above the buffer's input, with a via stack at each end and a short Metal3 stub out of the pad's
obstruction. The routers move regular wiring of a clock net, and FIXED wiring stalls them, so the
trunk net is made special for routing and its shapes are special wires, which global and detailed
routing keep and route around. ``flow/final.tcl`` turns them into regular wiring of the same
shapes under a non-default rule of twice the minimum width, so that extraction and
``scripts/check_trunk.tcl`` read the net as routed. The rule, like the clock tree's, names every
routing layer. A DEF reader rejects a rule that leaves one out and a wire on a layer that its rule
does not name, and the trunk's via stack reaches Metal1 at the buffer.

Every via level of both stacks has at least two cuts, so that a single failed cut cannot open the
clock of a part that runs sealed for ten years. Each level is one generated via, built from the
kit's via rule for its layer at the rule's cut pitch (0.48 um for Via1 to Via4, 0.84 um for
TopVia1). Via2 to Via4 take two by two cuts and TopVia1 one row of two, since with two by two its
Metal5 was 1.46 um wide, and the sign-off's router check flagged each cut of the Via4 and TopVia1
arrays under it against the Metal5 minimum cut rule for wires of 1.4 um and more (run r15). The buffer's A pin is 1.18 by 0.33 um, so Via1
takes one row of two cuts along the pin, and its Metal1 of 0.77 by 0.29 um stays inside the pin and
clear of the buffer's supply fingers. Each metal encloses the cuts by the larger of the rule's and
the cut layer's own enclosure on all four sides, because the TopVia1 rule leaves Metal5 at none
where the kit asks 0.1 um. The arrays' metal (0.77 um squares, 1.46 by 0.62 um on Metal5) meets the
minimum area, so the stacks have no landing pads. The trunk check lists the cuts of every level at
each end and fails below two. The trunk is about 60 um long and charges about 0.03 pF, a C V f
current of 5 uA at 1.25 times, against 0.48 mA after derating for its narrowest elements, the two
Via1 cuts and the 0.4 um Metal3 stub.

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

In the shift mode's constraints the tester's 10 ns before and after each edge count from the clock
at the pin, as at every pad. A ``core_clk`` chain's first flop sees its clock a whole tree latency
later, and the ECO stage puts delay cells in front of it (see the ECO section). Chains 6 and 7 shift
on ``afe_clk`` and ``out_clk``, whose pins the tester drives from the same source, so their scan
ports are timed against their own clock as well. Before that they were timed only across the
``core_clk`` crossing, which carries no hold check; on the r08 layout the new paths held with
0.91 ns at fast. The tester holds ``rst_n`` high through shift. With ``test_mode`` high it reaches
only the reset synchronizers' own flops, which lie on the chains, so it is held by case analysis in
that mode alone. The SPI inputs carry no scan data and enter through synchronizers, and paths
between the three clocks end only on functional D pins, since each chain keeps to one clock. Both
are bounded by one shift period without a hold check, as in functional mode.

A lockup latch at the head of each chain does not mend the input hold. A latch that is open while
the clock is low closes on the rising edge, so the scan input meets the same hold check there as
at the first flop.

Placement
---------

Before global placement ``flow/spares.tcl`` places the spare cell groups (see the specification,
Spare cells), fixed and ``dont_touch``, so that the placer fills round them; ``flow/scan_stitch.tcl``
leaves the spare flops out of the chains by name. Global placement runs with routability on and
timing off, since timing-driven placement fails with scan flops on this kit (in a trial of release
1.2 the option printed no timing-driven step and left every module's register count per band as it
was). In r17 and in r18 the placer split the resampler's
pipeline across the middle macro row, and its adder chains crossed the row two to four times, about
0.35 ns of buffered wire each: the worst path of both layouts (-0.494 ns in r18). The registers of
the modules that ``PLACE_NORTH`` names (the resampler) that global placement puts south of the middle
row's north edge are therefore moved just north of it and fixed, and global placement runs again
round them, so that the resampler meets the units south of the row at its own registers. On r18's
netlist that moved 87 of its 1,402 registers and gave +0.057 ns of setup at global route, against
-0.946 ns. A region (an inclusive fence over the north band) was tried first: the placer kept every
other cell out of the band. ``repair_design`` then fixes slew, capacitance and fanout, and
``repair_timing`` repairs setup at the slow corner with a margin of 0.1 ns (``SETUP_MARGIN``) on
the worst tenth of the failing endpoints (``REPAIR_TNS_PERCENT``). Detailed placement follows,
and ``check_placement`` must pass.

Every repair in the flow works to a slew limit of 0.6 ns (``FLOW_MAX_SLEW_NS``), set on top of the
SDC when a stage reads it, in place of the kit's 2.5 ns. Under the kit's limit, repair built reset
and select trees of ``sg13g2_buf_1`` with 0.8 to 1.2 ns of slew that met timing on estimated
wires, and the routed wires of ddab70b cost such paths up to 2.7 ns. On the placed database of
4e311f7 the tighter limit repaired 1,062 more nets for 0.9% more cell area.

``repair_design`` first meets the kit's limits and only then the flow's 0.6 ns. Meeting 0.6 ns
straight from the unrepaired netlist took 22 minutes in run r08. In two steps the whole placement
stage takes under four minutes on ten threads (run r09), for 5,845 buffers in the first step and
1,694 in the second.

The line store macros allow 0.595 ns of slew at their inputs at slow and 64 fF at their outputs, both
below the flow's own limits. In the sign-off of r08, 27 macro inputs were over that slew limit (worst
``A_REN`` of channel 2's second macro at 1.143 ns) and one ``A_DOUT`` pin drove 72 fF. Their drivers
were ``sg13g2_buf_1`` cells that the ECO's repair had put up to 1.3 mm from the pins, on nets that
run from one register to both macros of a pair, and a buffer that repair had put between an
``A_DOUT`` pin and its register 520 um away. Before any repair the placement step therefore places
each read data register at its ``A_DOUT`` pin, 12 um outside the macro's edge, and gives each macro
its own ``sg13g2_buf_2`` beside the pins for every input net whose driver lies more than 60 um away
(``MACRO_PIN_REACH_UM``), with at most eight pins a buffer. In run r09 that placed 384 registers and
582 buffers.

In run r03, before the flow's slew limit, setup repair took the slow-corner WNS from -7.3 ns to -0.95 ns and the TNS from -4,644 ns to -125 ns, for 112
buffers and 392 resized cells. Most of the remaining paths lie in the chroma burst accumulator.

Clock tree
----------

The ``core_clk`` pad drives ``u_clock_root`` through its trunk. The clock tree step adds a second
``sg13g2_buf_16``, ``u_clock_spine``, in the centre channel just south of the middle macro row, so
the net between the two is the spine up the centre channel. From it two ``sg13g2_buf_16`` at the
channel's ends beside the middle row, ``u_clock_spine_north`` and ``u_clock_spine_south``, each take
the register and clock gate pins of their half of the core. The pad's trunk carries a non-default
rule of twice the minimum width and spacing. Until run r10 the spine and the macro clock nets
carried it too; in r10's global route the two middle macro pair nets counted 200 tracks each in
gcells of 3, which made 60% of the first overflow (17 extra rounds to clear it, 7 without the
rule), and the ECO's router left the ruled nets open in r08 and r09 (see the ECO section).

Until r14 one tree grew from the core centre over the whole core. The tree builder placed branch
buffers that fell on the middle macro row at the row's nearer edge, often the one away from their
sinks, so those nets had to cross the row. The centre channel beside the middle row held 2,934 cells
whose own nets took 363 of the 377 crossings of the row's centre line there, and the global router
led the crossing clock nets round the row's ends, up to 2.7 mm for 0.3 mm of pins (record of runs
r15 and r16). With a tree for each half of the core, no net below the spine has to cross the row, and a hard
placement blockage keeps the centre channel beside the row free of cells, so that the few clock nets
that do cross it find its tracks free; from release 1.4 only the spine does.
The tree builder then builds one tree for every net that
reaches a register or a clock gate: the net of ``u_clock_spine``, each of the gated branches and
the ``afe_clk`` and ``out_clk`` nets of either polarity. Leaves take at most 8 sinks, because the
kit's fanout limit of 8 binds clock nets too. The tree uses ``sg13g2_buf_8`` and
``sg13g2_buf_4`` with repeaters up to 200 um apart. Leaves are ``sg13g2_buf_2`` from release 1.4
(``CTS_SINK_BUFFER``): a leaf drives up to eight clock pins within 60 um, about 0.03 pF, where a
``buf_2`` gives about 0.07 ns of slew at typical, and release 1.3's 1,201 ``buf_4`` leaves took
4.4 mW of internal power. Level balancing (``-balance_levels``) changed nothing measurable and is
not used.

Synthesis gives the falling-edge flops of ``afe_clk`` and of ``out_clk`` one inverter, which hangs
on the pad net among the rising-edge flops. The tree builder took that inverter for a leaf and built
a second tree below it, so in the routed layout of ddab70b the falling-edge port flops came 1.30 ns
(``afe_clk``) and 1.08 ns (``out_clk``) after the mean register, against the sign-off's 0.83 ns. The
clock tree step therefore gives each of the two pads a ``sg13g2_buf_8`` for the rising-edge loads and
the DDR multiplexers' selects, makes the inverter a ``sg13g2_inv_8``, and places both beside the pad,
so that the two trees start together.

The macros' ``A_CLK`` and ``A_BIST_CLK`` pins are moved onto a tree of their own, which the script
builds and the tree builder leaves alone. Each macro row buffer, one for the north and one for
the south row and one beside each pair of the middle row, whose pairs face opposite bands, is a
``sg13g2_buf_16``. The two south of the middle row's centre line hang on ``u_clock_macro``, a
``sg13g2_buf_16`` 120 um south of ``u_clock_spine`` on the same net from ``u_clock_root``; the two
north of it hang on ``u_clock_macro_upper``, a ``sg13g2_buf_16`` 120 um north of the channel's north
end on the spine, so that no macro clock net crosses the middle row. Until r33 ``u_clock_macro`` drove all four, and from r27
on global routing led that net 561 to 1,495 um round the middle row (a Metal1 run of 540 um along
the row's south edge to the 40 um gap of the west pair in r30); a two-pin net from there to the
channel's north end went 1,256 um round in r32, while the spine, a straight two-pin run up the
channel, was never led round. With the tree split in two but both roots at the channel's mouths,
where the spine, the half roots and about 2,700 cells in 400 by 160 um crowd the tracks, a trial
global route on r33's placement still led the two macro nets 567 and 276 um round; with each root
120 um farther out along the spine's line, no macro net went more than 85 um round and no clock
net more than 265 um. The north macros so come one ``buf_16`` later than before. Each of those
drives a ``sg13g2_buf_16`` beside each macro pair on its side, and that one the four clock pins of its
pair. A middle row buffer in the centre channel, 530 um from its one load along the row's edge, was
led up to 515 um round in a trial global route, so those two stand beside their pairs. When the row buffer drove all eight pins across the row, the far pins saw
0.48 ns of slew at fast after routing, against the macro's limit of 0.38 ns. The macros are so
clocked about 1.1 ns ahead of the mean register at slow, which covers their input hold of 0.85 ns.

Where registers lie sparse, the tree builder hangs register pins up to 950 um apart on one leaf
net, and in the sign-off of r08 the far pins saw up to 289 ps of slew at typical against 150 ps. Each
register or clock gate pin farther than 150 um (``CLOCK_LEAF_REACH_UM``) from its leaf driver now
joins a group of neighbours within 75 um of the farthest one, and each group gets a ``sg13g2_buf_4``
of its own. In run r09 that took 59 buffers, and the registers' mean clock arrival at slow moved
from 2.305 ns (r08) to 2.345 ns. Only register and clock gate pins count, since the tree's own
branches lie far apart by design. A first version that counted every input doubled up 268 branches
and added 0.67 ns to the mean arrival. Behind the leaf driver such a buffer added a stage, and in r17 its 635
registers came 0.27 ns after the others at slow, the top of the arrival spread. Since release 1.2
the group's buffer takes its input from the net that feeds the leaf driver, as a second leaf of
the same level, wherever that net has room under the fanout limit. From release 1.4 it takes the
nearest net with room at that level of the half's tree, so fewer groups fall a stage behind (14 of
62 in release 1.4's tree, against 18 of 55 in release 1.3's). A tree buffer that this leaves
without a load is removed, up the tree (four in r18, which ``make check-loads`` found).

Release 1.3's clock balance on the routed database (see the ECO section) padded the registers of
clock gates with strings of ``sg13g2_buf_2``, because the tree builder hangs each gate high in its
half's tree. Release 1.4 gave the halves equal levels and hung each gate at its registers' depth,
but kept the tree builder's binary register trees, 11 cells deep, with 2,525 buffers and 483 dummy
loads in the two of them (r37).

From release 1.5 the tree step rebuilds each half's register tree to the clocking plan of the
specification (Clock tree plan). The tree builder's leaves stay. Everything between them and the
half's root goes, the tree builder's dummy loads with it, in the register trees and in the gated
trees below the clock gates. The leaves are then grouped level by level, from the bottom up, by
position: each group is halved along its wider side until it holds at most the level's fanout
(``CLOCK_TREE_FANOUT``, 5, 5, 8, 8 and 8), and gets a buffer of the level's cell
(``CLOCK_TREE_CELLS``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and three ``sg13g2_buf_16``) at its
centre. A clock gate joins the units of the level at which its registers come as deep as the ungated
ones, counted by the buffers below it: the tree builder gives every gated net a root buffer and
leaves, so the gates join level 3. Registers that the tree builder hung on a branch join the nearest
leaf with room. Both halves so have six cells below their root buffer by construction, and the level
buffer and level match of release 1.4 have nothing left to do. The step that hangs gates by depth
still runs after the sparse leaves; in the first build to the plan it moved 3 of the 222 gates.

The tree builder does not hold its branch buffers to the fanout limit: below ``clock_gate_1``,
the gate of the 120 registers of ``hold_word0`` and ``hold_word1``, it hung 32 buffers on one root
buffer in r33. The tree step now splits every tree buffer with more than 8 loads into buffers of
at most 8, grouped by position, before it counts levels. The delay elements' nets are named
``clock_gate_delay_netN``: in r33 they shared their names with the elements, which the sign-off's
Yosys and the project's Verilator and Icarus checks refuse to read.

Hold repair at the tree step then added 136 delay cells in r33, against 542 in release 1.3 (r24), since
the scan paths between gated and ungated registers no longer cross a skew of a stage or more.

A power recovery session follows the tree step (``flow/power_recovery.tcl``). It sizes down cells
on paths with more than 0.3 ns of setup slack at slow (``RECOVER_POWER_MARGIN``: the sign-off's
goal of 0.185 ns and about 0.1 ns of spread between placement estimates and the routed
extraction). Sizing down slows a path, so the hold repair before it stands, and the ECO repairs
setup on the extracted wires to its own margin. The resizer stopped with a segmentation fault in
the tree step's session, which has both corners loaded, so this session times the slow corner
alone. It holds the cells of the lane and AFE paths, whose hold at the pins the next step times
against the forwarded clocks: in a first build a slower lane path left ``lane2_d[3]`` 10 ps short
after the 14 delay cells allowed. Delay cells are kept out of the recovery, which otherwise turned
about 570 repair buffers into ``dlygate4sd3_1``. Recovery takes slews up to their limits, so the
session then repairs slew and capacitance with the tree step's reserve again: without it, global
routing found 914 slew violations in r29 against 151 in r24 (193 in r30). In r33 it sized down
1,608 cells.

The script connects the supplies of the buffers it adds before it makes ``u_clock_root`` and
``u_clock_spine`` dont_touch, since ``global_connect`` passes over dont_touch cells, and it fails if
any supply pin is then left without a net. ``flow/final.tcl`` makes the same check after its last
``global_connect``.

After the tree the SDC is read again with ``clock_tree_built`` set, so every clock is propagated
and port budgets count from the built tree. Slew, capacitance and fanout are repaired again with
20% of each limit in reserve (``SLEW_MARGIN``, ``CAP_MARGIN``), since the placement estimates fall
short of the routed wires. Setup is then repaired on every failing endpoint, the reset's recovery
paths among them, and the design repair runs once more, because the setup repair's buffer removal
can merge loads beyond the fanout limit. Hold is repaired last, and a delay cell goes only on a
path that keeps 0.2 ns of setup slack after it (``HOLD_SETUP_MARGIN``). All of this runs with the slow and
fast libraries loaded together, with a hold margin of 0.05 ns. Hold at the lane outputs and at the
AFE inputs is left out of this repair and mended by the next step at the fast corner alone. With
both corners loaded, the ``afe_clk`` tree mixes their latencies, and the repair started from
-2.116 ns at ``fall_bits[18]``, stopped at -1.121 ns after 21 buffers (RSZ-0064) and left the
other hold misses unrepaired. Without the AFE inputs it went from -0.299 ns to +0.050 ns with 470
buffers, most of them on scan paths.

The first tree used ``sg13g2_buf_16`` throughout, a repeater every 100 um and a macro tree below
the spine. Measured at the clock tree stage, one corner per session with placement parasitics:

==============================  =====================  =====================
Figure                          Earlier tree           Present tree
==============================  =====================  =====================
Register clock arrival, slow    1.13 to 2.82 ns,       1.55 to 2.51 ns,
                                mean 2.50 ns           mean 2.31 ns
Register clock arrival, fast    0.62 to 1.53 ns        0.75 to 1.23 ns
Macro clock arrival, slow       mean 2.35 ns           mean 1.09 ns
Tree buffers                    2,537 buf_16 and       1,232 buf_8 and
                                69 buf_8               1,378 buf_4
Hold buffers                    795                    352
Setup WNS, slow                 -1.99 ns               +0.13 ns
==============================  =====================  =====================

The earlier figures come from an earlier netlist. The tree builder still balances the gated
branches coarsely, so a register behind a clock gate can sit about 1 ns from an ungated one, and
most of the remaining hold buffers lie on scan paths between such registers.

Lane outputs
------------

Each lane data bit changes together with its forwarded clock at the DDR multiplexers, and the
pads' rise and fall delays differ by about 0.3 ns. ``flow/lanes.tcl`` therefore puts delay cells
between each data multiplexer and its pad until the bit changes at least 0.65 ns after its clock
edge at the pins at the fast corner (``LANE_HOLD_NS``), against the SDC's minimum output delay of
zero. Each step takes the longest of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_1`` that still leaves a gap, so the last cell overshoots
by at most a buffer's delay. The fast-corner hold slack then lies between 0.650 and 0.684 ns on
every bit, against up to 0.88 ns with ``sg13g2_dlygate4sd3_1`` alone. This step loads the fast
corner alone, because with two corners loaded the forwarded clock's latency mixes them. The
two-corner repair before it leaves the lane outputs out of hold repair for the same reason. The
slow-corner report of ``4_cts`` shows the other end of the window, planned at 7.0 ns. Lane 2
still changes about 7.6 ns after its clock at slow, since its delay chain is longest and the
chain's delay doubles from fast to slow.

Input hold
----------

Each AFE data bit is captured by a rising-edge flop and by a falling-edge flop, and both see their
clock through the ``afe_clk`` pad and a tree, while the data comes straight from its pad. The
pad's falling edge is about 0.36 ns slower than its rising edge at fast and 0.83 ns at slow, and the falling-edge flops sit
behind an inverter and a tree of their own. At the fast corner the data can therefore change
before the clock edge reaches the flops, against the SDC's minimum input delay of zero at the pin.

``flow/lanes.tcl`` times every input at the fast corner alone, after the lane outputs. A late
input first gets a ``sg13g2_buf_8`` beside its pad (``INPUT_PAD_BUFFER``) that drives the long
wire to its loads. Then the loads whose hold slack is under 0.6 ns (``INPUT_HOLD_NS``) get one
delay cell in front of just them, beside them. Each round gives every late input one cell, the
shortest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1`` that closes its gap, or the longest, and the parasitics are estimated
again before the next round. The step fails if an input is still late after nine rounds
(``INPUT_DELAY_MAX``). Delay cells at the pad itself took the long wire off the pad and gained
nothing, which is why they stand beside the loads.

The pad buffer keeps the placement estimate of the data path close to the routed one. In the
routed database of an earlier run, where a hold buffer hung on the pad's own long wire, the
estimate had given that buffer 0.9 ns of input slew and 1.94 ns of delay at slow, and the
extracted figure was 0.54 ns. ``afe_ch5_d[1]`` to ``fall_bits[26]`` then went from +0.188 ns of
hold slack at slow before routing to -1.083 ns after it.

The same loop (``flow/input_hold.tcl``) then runs again in a session of its own at the slow
corner (``flow/inputs_slow.tcl``), since the ``afe_clk`` tree's delay grows more from fast to slow
than the data's. After the fast pass, ``afe_ch5_d[0]`` and ``afe_ch5_d[2]`` missed hold at slow
by up to 0.248 ns and three more inputs had less than 0.1 ns, and five more cells mended them.
The legalization after the slow pass left the fast corner at +0.070 ns.

The scan input of a chain shares its pad with the AFE capture flops. With the 0.6 ns hold target
some scan branches fell into a group of late loads and took five delay cells, and in the layout of
80e9d83 the branch of ``afe_ch0_d[0]`` then missed the 9.259 ns bound of the AFE to core_clk
crossing by 2.35 ns in functional mode. That branch is not functional (scan_en is 0 there) and needs
its delay for hold in shift, so the functional SDC bounds the AFE pins' paths to core_clk
registers by one afe_clk period instead (27.777 ns).

Measured one corner a session with placement parasitics, on one run of the present flow:

======================================  ======================  ======================
Figure                                  Before                  After
======================================  ======================  ======================
Worst AFE input hold, fast, after the   -1.016 ns               +0.070 ns
two-corner repair without the AFE       (``afe_ch3_d[3]``)
inputs
Worst AFE input hold, slow              not measured            +0.112 ns
Cells on AFE inputs                     none                    30 pad buffers, 157 delay
                                                                cells at fast and 5 at slow
Worst setup from an AFE input, slow     +0.44 ns (scan branch)  +0.56 ns (scan branch)
======================================  ======================  ======================

With the earlier flow, whose two-corner repair still worked on the AFE inputs, the same check
found ``afe_ch5_d[0]`` to ``fall_bits[25]`` at -0.278 ns and four more inputs under 0.1 ns.

Routing
-------

Signals use Metal1 to Metal5. Global routing keeps 30% of Metal1, 65% of Metal2, 50% of Metal3
and 15% of Metal4 and Metal5 in reserve, since Metal2 carries most pin access. The flow stops if
global routing overflows and writes ``5_1_grt_failed.odb`` and its DEF, with the congestion report
``5_1_congestion.rpt``.

The design is then repaired once more on global-route parasitics, which come much closer to the
routed wires than the placement estimates. In the first full
sign-off, without this step, the extracted wires left 327 pins over the slew limit at slow, a
reset tree of ``sg13g2_buf_1`` that missed recovery by 1.73 ns, and setup misses of up to 1.89 ns
on paths with two or three wires of about 0.2 pF each. The step repairs slew, capacitance and
fanout with the same margins as after the tree, repairs setup on every failing endpoint and then
hold, again only where 0.2 ns of setup slack remains. Setup repair can isolate a side load behind
a new buffer again and again until the side path is the slow one. In r15 it left 31 ``rebuffer``
cells in a row, 4 ns, in front of ``phase_advanced_3[14]`` of the resampler, which missed setup by
0.64 ns after the ECO. Every ``rebuffer`` cell that drives or is driven by another is therefore
removed after the setup repair, and setup is repaired once more without new buffers. Removing a
buffer merges its nets, and on the first layout of release 1.2 the global router's callback for the
destroyed net stopped the flow with a segmentation fault (62 chained cells), also after a whole
global route just before. The stage therefore runs in two sessions: ``flow/global_route.tcl``
routes and repairs setup and saves ``5_1_1_grt``; ``flow/global_route_repair.tcl`` reads it, removes
the chains with no router in memory, routes again and goes on. In r14 this hold repair, made with setup
violations allowed, put five delay cells (3.5 ns) on a line store read path behind a detoured clock
leaf, and that path closed the sign-off by 9 ps. What it leaves, the ECO repairs on the extracted
wires, where the clock arrivals are those of the routed tree. After each repair the cells are legalized and the whole design is routed globally again.
Until run r10 only the nets of moved cells were routed again; in r10 about 3,300 hold cells moved
the cells by 2.1 um on average (clock nets that the global route led around the middle macro row
put up to 1.7 ns of wire delay in front of some leaves, and 1,644 endpoints missed hold), and that incremental route had not
ended after 60 minutes, where a whole global route takes about 6. The lane
outputs and hold at the AFE inputs are left to the lanes step here too, and its delay cells and
pad buffers are kept from the repair. ``5_1_grt.rpt`` gives each corner's worst slack and the
remaining slew, capacitance and fanout violations. Antennas are repaired with ``sg13g2_antennanp``
diodes after this repair. The other order stopped the repair with EST-0104 (inconsistent
parasitics state) once the diodes were in.

A clock net that the global router leads round a macro row delays its leaves by more than the tree
builder planned for, since it balanced the tree on placement estimates.
``scripts/check_clock_routes.tcl`` walks the ``core_clk`` network from the pad through buffers,
inverters and clock gates to the register and macro clock pins. It measures each net's route, from its
wires once it is routed and from the gcell steps of its guides before, and lists the ten nets whose
route most exceeds the rectilinear spanning tree of their pins. The global route stage runs it last,
and ``make signoff`` on the final database. It fails on a clock net without a route and on a detour
over 400 um. In r14's extracted slow corner, ``clknet_8_200_0_core_clk_spine_regs``, routed 2.17 mm
for a 0.74 mm tree, reaches its leaf buffers' outputs 0.72 to 0.74 ns after its driver, where nets of
the same level routed 0.58 to 0.74 mm take 0.30 ns. A detour thus costs about 0.3 ns per mm, and 400
um about 0.12 ns, more than twice the 50 ps hold uncertainty. Elmore's formula with the kit's clock
wire (2.49 ohm and 0.145 fF per um) behind a ``sg13g2_buf_4`` and eight register clock pins gives 0.12
to 0.13 ns. r14's own tree, globally routed without the signal nets, stays under the bound (worst 343
um, a net that passes the middle macro row in the centre channel), while r14's global route has 18
nets over it, up to 1.66 mm, 11 of them led round the east end of the middle row.

Plain fill cells go in before detailed routing, because the kit's decap cells break M1.b. Detailed
routing then runs on ``NUM_CORES`` threads for up to 64 iterations.

The routed wires differ from the global routes that the diodes were placed for. One run of the
present flow ended detailed routing with no DRC marker, but ``check_antennas`` found 38 nets and
40 pins over the ratio, most of them on the line store macros' inputs and one on
``core_clk_macro``. The routing step therefore checks the antennas again and, while any remain,
removes the fill cells, repairs the antennas with diodes, puts the fill cells back and routes
again, for at most ``ANTENNA_ITERATIONS`` rounds.

ECO on the routed database
--------------------------

``flow/eco_extract.tcl`` extracts the routed database with the kit's rules in a session of its own,
because extraction reorders every net's wire and the router then reads some of them as
non-orthogonal (DRT-1010). As in the sign-off, the wire capacitance is scaled by 1.12 for the slow
corner and by 0.88 for the fast one, and each corner's SPEF is written. ``flow/eco.tcl`` reads them
and repairs what the estimates missed: slew and capacitance against their limits
(``ECO_ELECTRICAL_MARGIN`` of 0%), fanout, setup with a margin of
0.25 ns (``ECO_SETUP_MARGIN``) and hold with 0.02 ns (``ECO_HOLD_MARGIN``). The setup margin was
0.2 ns up to r44's first ECO, whose second round reached 0.215 ns on its own estimate and whose final
extraction gave 0.180 ns, 5 ps under the sign-off's goal of 0.185 ns. With 15% and 0.1 ns, as
until r09, the repair sent 821 nets back to the router on r09's database; with the present margins
it sent 92, and the sign-off then passed every slack, slew and load item. On the layout of f091cc4 the
flow's nominal extraction gave the worst setup path +0.359 ns where the sign-off found -0.286 ns. The lane outputs and the AFE inputs keep
their delay cells and are left out, as in the earlier repairs. Existing cells are locked while the
new and resized ones are legalized, and only nets whose pins changed or moved lose their detailed
wires. Those are routed again incrementally, with the same antenna loop as the routing step, and
the first round writes ``5_2_1_eco.odb``.

The router rewires nets near the changed ones too. In r08 it broke the clock nets that carry the
non-default rule (``core_clk_root``, ``core_clk_macro`` and its row and pair nets) into pieces, which
the sign-off read as partial parasitics. Run r09 tried to hold them: before detailed routing each
such net's wire was set aside and its shapes drawn as special wiring, which the router keeps, and
the cells that the ECO legalized were kept 1 um clear of their Metal1, Metal2 and Via1. The router
then kept two Metal2 spacing violations between ``A_MEN`` nets and held clock wires beside the
macros' clock pins through all 64 rounds, and crashed with signal 11 in ``updateDbAccessPoints`` as
it wrote its result back. Routed as before, on r09's routed database, all eight came out open,
although the ECO sent only 92 nets back to the router. With the rule taken off alone, two stayed
open where the router joined new minimum-width wires to kept wide ones. The ECO therefore takes
the rule and every wire off any ruled net that is not special wiring, and the incremental global
and detailed routes route it again from end to end. On r09's routed database that left no open net
and passed the sign-off's routing, parasitics, slack, electrical, clock and antenna checks (the
r09 record). Since the tree step no longer puts the rule on these nets, this now guards a database
of an older flow. The router writes its violation report every 8 rounds. Repair in the ECO uses no
``sg13g2_buf_1``, because its buffers are routed only afterwards, and in r08 such cells drove long
routed wires to the macros at twice their slew limit.

Repair leaves clock nets alone, so the ECO first gives a stronger driver to each clock net that
breaks a slew bound once routed: a register clock pin over 0.25 ns at slow
(``ECO_CLOCK_SLEW_NS``, about the sign-off's 150 ps at typical; r11's 221 ps at typical read
0.375 ns at slow), or a pad input over 2.0 ns (``ECO_PAD_SLEW_NS``, against the pad's 2.5 ns). The
driver becomes the next size of its own cell, and the repairs that follow see the new clock
arrivals. On r11's routed database this picks lane 2's forwarded clock multiplexer
(``sg13g2_mux2_1`` to ``sg13g2_mux2_2``; its pad input read 2.520 ns) and the chroma filter's tree
buffer above ``f5_switch`` (``sg13g2_buf_8`` to ``sg13g2_buf_16``). Clock gates are not counted as
registers: a trial that counted them, at 0.2 ns, grew six leaf buffers of the line store clock
gates as well, and the earlier capture clocks cost the line store's read data path 0.73 ns of
setup that the repairs could not win back (r11's record).

A second round (``flow/eco_hold.tcl``, in a session of its own, since a session that has
extracted routes nothing more) reads the first round's extraction and mends the hold misses that
its routing left. The nets that the first round sends back to the router get new wires, and a
clock net so rerouted can change its leaves' arrivals: on r11's routed database the chroma
filter's tree net, routed again after its driver grew, lost its detour round the middle macro row
(0.39 pF to 0.18 pF), a leaf in channel 3's line store was clocked 0.23 ns earlier, and a scan data
input there missed hold by 0.063 ns at fast after the first round's hold repair. Where a loaded
corner shows a hold miss, the second round repairs hold to ``ECO_HOLD_MARGIN`` again, without giving
up setup, legalizes and routes the changed nets as the first round does, and extracts once more;
without a miss the database passes through unchanged. Its setup repair only sizes cells and swaps
pins: removing or cloning a buffer, like adding one, builds the net's tree from the incremental
global routes, and on r45 that stopped the round with RSZ-0074 on a net whose route reached one of
its four pins. The first round writes ``5_2_1_eco.odb``, the second ``5_2_eco.odb``.

A third round (``flow/eco_setup.tcl``, again in a session of its own) reads the second round's
extraction. The second round times the nets that it changes on their global routes: on r45 its
repair reached 0.266 ns on that estimate, and the extraction of the routed nets read 0.143 ns on
the burst accumulator's path, under the sign-off's goal of 0.185 ns. The same repair with a 0.35 ns
margin ended at 0.144 ns. Where a path is under ``ECO_SETUP_MARGIN``, the third round sizes and
swaps once more on the extracted wires, repairs hold, and routes and extracts the changed nets as
before; otherwise the database passes through unchanged. It writes ``5_2_eco.odb`` again, which
the final stage reads. Run in the second round's own session, after that round's extraction, the
same repair left the path at 0.229 ns by the stage timing's own extraction, while the round's
report read -0.154 ns, so it runs in a session of its own.

Hold on the scan inputs is fixed here too. A chain's scan input shares its pad with the AFE capture
flops, and the tester's budget counts from the ``core_clk`` pin, so the first flop of a
``core_clk`` chain sees its data change a whole tree latency before its clock edge. Functional mode
never times that branch for hold, and the sign-off of f091cc4 found -1.808 ns at slow in shift
(``afe_ch1_d[0]`` to the chain's first flop). ``flow/eco_scan.tcl`` reads the shift SDC and the slow
SPEF, puts ``sg13g2_dlygate4sd3_1`` cells in front of each such flop until its hold slack reaches
0.3 ns (``SCAN_INPUT_HOLD_NS``), and writes the insertions out. The ECO session makes the same
insertions inside its incremental routing and keeps the cells from repair. On the f091cc4 layout
this took 25 cells on six chains. The log gives each corner's worst
slack before and after.

GDS
---

``flow/gds.py`` writes a run-time copy of the kit's ``sg13g2.lyt`` into the build folder with
every LEF named by its absolute path, because KLayout otherwise looks for the LEFs beside the DEF
and loses the vias with only a warning. It streams ``6_final.def`` with the kit's layer map, so
pin shapes land on datatype 2 of each metal and their labels on datatype 25, and replaces every
cell with its layout from the kit's GDS files. It fails if a cell that the DEF places has no
layout. Some of the SRAM's own subcells are empty in the kit's GDS and are not held to that.

The kit's seal ring PCell is then placed around the whole die in the top cell. The kit's
``sealring.py`` hands its width to the PCell's Y axis and its height to its X axis, so the two are
passed crossed for this die, which is taller than wide.

The kit's Activ and GatPoly fill ran for hours on a die of this size, so the script draws both
itself, in the kit's pattern, inside the seal ring and at least 1.5 um outside every cell's
outline. Each tile is a 3.4 um Activ square crossed by a GatPoly bar of 5 um by 1.4 um. Columns of
tiles stand 5 um apart, each 2.5 um above the last, as in the kit's own fill. The kit's
``filler.py`` with ``no_activ`` and ``no_metal`` then fills TopMetal1 and TopMetal2.

Metal1 to Metal5 are filled by the script too. The kit's metal fill steps its 1 um squares 2.5 um
apart, and between the routed wires of the core that left 45 windows of 800 um on Metal1 to Metal5
under the 25% minimum (MFil.h) in run r07. The script takes 3.5 um squares 5 um apart where they
fit, 2 um squares 2.45 um apart in what remains and 1 um squares 1.45 um apart in the rest, 0.43 um
from any metal of the layer (the rule's 0.42 um and 10 nm for the grid), the large squares 0.6 um
and the others 0.45 um from other fill, and leaves the macros out, since the kit's layout of them
is partly abstract. Each of the five layers is filled in a child process of its own, which writes
its fill to a file that the script reads back into the top cell. On the layout of r09's ECO trial
the whole GDS step took 5,467 s with the layers one after another and 1,408 s with them side by
side, and the fill came out the same square for square.

The decks ran on that fill of the r07 layout with ``signoff run --only drc,lvs`` (the small squares
then 1.6 um apart). LVS passed, and the density deck found one window under its minimum, Metal2 at
(1200, 800) um with 24.83%, where r07 had 45. The back-end deck found 3.0 million fill squares off
the 5 nm drawing grid (``metalN_filler_Offgrid``), because ``fill_region`` aligns each part of a
region to that part's own corner. The script now moves every fill instance onto the grid. With the
small squares 1.45 um apart the density deck on the GDS of r09's ECO trial found two Metal2 windows
short, (800, 800) and (1200, 800) um at 24.84% and 24.85%, and no other rule failed. A probe that
filled those two windows again with the 2 um squares between the large and small ones reached
26.6% and 26.8%; the deck on that fill is in the r09 record.

The kit's extra rules, first run on r37's GDS (r37x), found 195 pairs of fill squares closer than the
filler space of 0.42 um (M2Fil.b to M5Fil.b: 84, 82, 19 and 10). Each part of the free region is
filled from its own corner, so squares of two parts that meet at a corner or a narrow gap, and
squares of one pass next to those of the next, can stand that close. From release 1.5 the script
finds every such pair after the fill and removes both squares (r38: 138, 124, 38 and 6 on Metal2 to
Metal5, none on Metal1), and the sign-off runs the extra rules. They take the ``drc`` check from
about 31 minutes (r37) to 98 minutes (r38), most of it one front-end part that runs on one core.

We ran the kit's density deck (``run_drc.py --density_only``) on two GDS files streamed from
placed databases without routing. The first had neither fill cells nor GatPoly fill, the second
has both:

=========================  ==============================  ==============================
Rule                       No fill cells, no GatPoly fill  Fill cells and GatPoly fill
=========================  ==============================  ==============================
GFil.g, global GatPoly     6.18%                           passes (16.5%)
at least 15%
M1Fil.h, Metal1 in each    23.0% at (1600, 1600)           23.7% at (1600, 1600)
800 um window, 25%
M5Fil.h, Metal5 in each    not reached                     4 windows from 23.9% to 24.7%,
800 um window, 25%                                         all with y from 1600 to 2400 um
=========================  ==============================  ==============================

On the second file our own measurement gave 16.5% of GatPoly, of which the fill cells and other
cells make 13.7%, so the cells alone stay under the 15%. The fill passed the kit's Activ and
GatPoly filler rules, the main and the extra ones, in a 640 um square cut from the die's
south-west corner, apart from markers at the cut's edges. The Metal1 and Metal5 windows still
miss, and no routed database has been checked yet.

Clock balance
~~~~~~~~~~~~~

``flow/clock_balance.tcl`` runs in the first ECO round after the long clock wire repair and before
the other repairs, on the extraction of the routed database at slow. Each register clock pin belongs
to a unit: the clock gate above it, or its part of its half's register tree. Until release 1.3 the target was
the mean arrival of the later half's register tree, and a unit earlier than it got one
``sg13g2_buf_2`` in front of its root pin (the gate's clock pin, or the first load of the half's
root) for each 0.15 ns of the difference, at most three. In r20 the first round so inserted 189
buffers in front of 99 gates and resized 96 first buffers, the second resized 63, and the halves'
means at slow ended 8 ps apart with a spread of 0.517 ns.

From release 1.4 the tree step puts the gates at their registers' depth and matches the halves
(see Clock tree), so the balance has less to do, and it aims at the mean of the two halves'
register trees rather than the later one. First the first buffers of the two register trees (for
the south half the level buffer) take the pair of cells, of ``CLOCK_BALANCE_SIZES`` (``buf_2`` to
``buf_16``) or their own, that brings the two trees' means nearest each other, and the target is
their mean. Then each unit in turn, the two register trees first, since the gates hang inside
them, is measured on the netlist as it then stands: its first tree buffer takes the size nearest
the target, and a unit still earlier than the target by at least half of ``CLOCK_BALANCE_STEP_NS``
(0.15 ns) gets one delay element in front of its root pin, the cell of ``CLOCK_BALANCE_DELAYS``
(``buf_2``, ``dlygate4sd1_1`` or ``dlygate4sd2_1``) and the buffer's size chosen together. A resize
leaves the wires as they are, so the timer gives each trial's arrivals on the extracted wires, and
an incremental timing update after each trial keeps the step to minutes.

In r33 the balance still took each unit's offset from the means read before any change. The tree
step's level buffer (``dlygate4sd1_1``) had put the south register tree 0.279 ns after the north
one; the north tree got a delay element, the gates hung in it got their own on top, and the first
round ended with the north half 0.142 ns after the south one. Run on r33's routed database and
its extraction (the ECO's repairs before the balance left out), the balance as it now stands gave
the level buffer a ``buf_4`` (both register trees at 2.579 ns), a target of 2.579 ns where r33's
was 2.719 ns, 14 delay elements where r33's had 67, and half means of 2.610 ns north and 2.605 ns
south before the new wires are extracted. In r37 the first round found the register trees at 2.476
and 2.818 ns, gave both first buffers a ``buf_4`` (2.511 and 2.512 ns), added 3 delay elements and
resized 107 first buffers; the second resized 44, and on the final database the halves' means are
2.558 and 2.566 ns.
From release 1.5 the ungated registers of a half form one unit for each level-1 buffer of the
clock tree plan (``CLOCK_BALANCE_LEVEL``), about 40 registers each, whose first buffer is that
level-1 buffer; the halves' first buffers are the plan's level-5 buffers. On the tree step's
estimates most of the arrival spread lay between the level-1 subtrees, which a unit of a whole half
cannot touch. In r38 the first round found the halves at 1.960 and 1.931 ns, kept both level-5
buffers at ``buf_16``, added 118 delay elements and resized 280 first buffers; the second resized
129, and on the final database the halves' means are 1.969 and 1.961 ns with a spread of 0.221 ns.
The ECO round took 1,002 s in r38 against 640 s in r37, most of it routing the resized buffers.
The new elements' wires are not extracted then, so the second round (``flow/eco_hold.tcl``) sizes
the first buffers again on its own extraction, repairs setup to ``ECO_SETUP_MARGIN`` and hold as
before, and routes what changed. On r17's routed database one buffer moved the south register tree
by 0.159 ns where the timer without its wires gave 0.086 ns, which is why the second round sizes
again.
Spare flops belong to no unit.

Hand-off views
--------------

``make views`` writes the views that chip integration takes from ``6_final.odb`` into
``build/ahlen_vdec/views/`` and reads each one back with the tool that consumes it, in a fresh
session. The target fails when a view is missing or empty and when a read-back prints a warning or
an error. Each check keeps its log and a stamp in ``views/check/``, and each step appends its wall
time to ``runtime.txt``. The Liberty and SPEF views need a finished sign-off run.

=====================  ==================================  ==========================================
View                   File                                Read back and checked
=====================  ==================================  ==========================================
Abstract               ``ahlen_vdec.lef``                  ``read_lef`` after the technology LEF. The
                                                           macro exists, its size is the die's and
                                                           every port is a pin on its own layers.
Logical netlist        ``ahlen_vdec.v``                    ``read_verilog`` and ``link_design`` with
                                                           the LEFs and the slow Liberty files, with
                                                           the database's instance and port counts.
Physical netlist       ``ahlen_vdec_physical.v``           Linked with the LEFs alone. Every instance
                                                           is there and every supply pin is on a net.
Timing models          ``ahlen_vdec_<corner>.lib``         ``read_liberty``. Every port is a pin, and
                                                           the lane data clock-to-output falls from
                                                           slow to typical to fast.
Parasitics             ``ahlen_vdec_<corner>.spef``        ``read_spef`` on the logical netlist and
                                                           ``report_parasitic_annotation``.
Constraints            ``sdc/func.sdc``, ``shift.sdc``,    ``read_sdc`` of each mode on the logical
                       ``bist.sdc``, ``common.sdc``        netlist, with no object left unmatched.
=====================  ==================================  ==========================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, named as in the
sign-off configuration.

* The abstract blocks every layer that the die uses over the whole of it
  (``write_abstract_lef -bloat_occupied_layers``), since nothing is routed over a die. The plain
  abstract lists every shape of the layout in about 14,000 lines and leaves gaps that no tool needs.
* The logical netlist leaves out core fill, pad fill and corner cells, which join no signal.
  Antenna diodes and bond pads stay in it because the SPEF names their pins. The physical netlist
  has every instance and its supply pins, which only the LEF knows, so it is linked without
  Liberty.
* Each timing model is written by ``write_timing_model`` in a session of its own with only its
  corner's Liberty files and SPEF, in the functional mode. With several corners loaded, the fast
  model would carry the slow clock-to-output and hide hold. Slow and fast read the flow's Liberty
  files, and the typical corner reads the kit's typical files of the standard cells, pads and SRAM.
* ``constraints/common.sdc`` models the board's drivers with ``set_driving_cell``, and
  ``write_timing_model`` would add their delay to every input arc. The model session therefore
  reads ``func.sdc`` without the driving cells, and the integrator applies its own drive at the
  pins. The generated lane clocks are removed as well, since a clock defined on an output port
  would become the related pin of that port's own arcs. Lane clocks and lane data are then both
  related to ``out_clk``.
* A model holds one delay per arc, from the latest path, so hold at the lane pins is optimistic
  when taken from the models. The lane clock outputs also get a rise arc from the falling edge of
  ``out_clk`` and a fall arc from its rising edge, which no path in the netlist has. Timing
  sign-off therefore stays with the netlist and its SPEF.
* The SPEF views are copies of the files that the sign-off run writes into
  ``<run>/parasitics/``. ``SIGNOFF_DIR`` names the run folder, by default ``build/signoff/full``.
  The copy fails when the file is missing, empty or older than ``6_final.odb``, and each model is
  made only after its SPEF has passed.
* A SPEF passes only if ``read_spef`` prints nothing and no driver is partially annotated. A driver
  may lack parasitics in two cases, where no wire exists. Either it drives no load, as the clock
  tree's dummy loads do, or its net joins a port to the bond pad and pad cell under it.
* The constraint files are copied unchanged, because each mode's file sources ``common.sdc`` from
  its own folder. The modes and their files are read from ``signoff/ahlen_vdec.toml``.

Sign-off and CI
---------------

``make signoff`` builds every stage from the RTL to the GDS and runs the full sign-off into
``build/signoff/full`` (its output in ``build/signoff/full.log``, printed when it ends). The project
checks that read only the layout and the netlists (scan, reset, BIST, trunk, layers, clock routes,
chroma, field and pinout) run beside it, four at a time; the EM and IR checks, the hand-off views
and the supply current by pad read the sign-off's supply analysis and extraction and run after it. ``make ci`` runs the function checks of the sign-off, the flow through
global placement with its checks, placement, the early sign-off on ``3_place.odb`` and the
floorplan check.

Checks
------

Timing is reported one corner at a session for ``3_place``, ``4_cts`` and ``6_final``
(``make reports``), with placement estimates before routing and extracted parasitics after it.
The extraction reaches the timer through a SPEF in the build folder. Before it did, the routed
report timed pin loads alone and showed +1.03 ns of setup slack at slow where the sign-off found
-1.89 ns. With it, the same database shows -0.94 ns. The sign-off's slow corner also raises the
extracted resistance and capacitance by about 11%, which the flow's report does not.
Each stage's picture is ``<stage>.png`` in the build folder. ``make stage-timing`` times every stage's
database from placement to the final one in ``func``, one corner a session, and lists each stage's
delay cells, the register clock arrivals (over all registers and the mean of each clock tree half)
and the ten worst setup paths at slow with the delay cells on each. ``make net-detours`` lists the
ten signal nets whose routes run furthest over the spanning tree of their pins, at global route and
on the final database, with the worst setup slack through each. ``make check-spares`` counts the
spare groups and their cells on the final database, confirms that each spare is fixed, ``dont_touch``
and tied, that its outputs are open and its flops on the ``core_clk`` tree, and gives the farthest
register from a group (at most 200 um). ``make check-loads`` fails on any logic cell that drives
nothing, apart from the tree builder's dummy loads and the spares, which it counts. Both run in
``make signoff``. Given a list of used spares (``USED_SPARES=eco/used_spares.txt``, as the revision's
checks are), the spare check wants each listed spare placed as before and joined as the list says,
and still fails on any other spare that is connected, untied or moved; the load check counts the
listed ones as logic, and ``make check-scan`` counts a listed flop on the chain that shifts through it.

``make ci-place`` runs synthesis through global placement and then fails on any SDC query that
matches nothing, on any warning of ``check_setup`` (unconstrained endpoints, ports without delays,
unclocked registers, loops), on a macro that is not fixed, lies outside the core, is off the
manufacturing grid or overlaps another, and on an unconnected supply net or supply pin.
``scripts/check_floorplan.tcl`` then holds the database and the settings to the floorplan:
utilization within two points of 56% as placed (without the spare cells, which it gives beside),
the macro rows, orientations and channels, the keep-outs,
every pad's side and the supply order, signal layers Metal1 to Metal5 with only the ``core_clk``
trunk on TopMetal1, and the eight scan chains.

Release 1.3
-----------

Release 1.3 is made on release 1.2's final database (see the specification, Release 1.3). The
repository at release 1.4's commit does not rebuild it: its RTL already holds the change that the
release 1.3 targets patch into a copy, so those targets and their scripts are gone. Release 1.3 is
rebuilt by ``make release-1.3`` at its own commit, 99aaf39 (run r25), and release 1.2 by ``make
signoff`` at cf9fc37.

At release 1.4's commit ``make check-release-source`` extracts ``rtl/``, ``model/`` and
``design.json`` of 99aaf39 with ``git archive``, applies ``eco/irq_active_low.patch`` and compares the
result with the checkout, file for file. ``design.json`` may differ only in the path of the
``irq_polarity`` case, which the patched copy read from its build folder. The check needs the
repository's history and fails in a shallow clone. ``make check-release-source-fault`` shows it
failing on a copy of the source with one line of ``rtl/spi_regs.sv`` changed. ``make check-cases``
runs the case generator in a scratch folder and fails unless every case and stream equals
``tests/cases``. ``make release-fingerprint`` writes a release's fingerprint from a final build
(``FINGERPRINT_DIR``, by default the build folder), and ``make check-fingerprint`` compares a build
with a committed one.

The rest of this section describes the flow at 99aaf39. There the files of release 1.3 are in
``eco/``, and its targets build into ``build/release_1_3`` (the patched sources) and
``build/ahlen_vdec_1_3`` (the layout), beside release 1.2's ``build/ahlen_vdec``.

``make release-1.3-source`` copies the RTL, model and ``design.json`` and applies
``eco/irq_active_low.patch``; the patched model writes the new bench case, and the copy's
``design.json`` names its own RTL, model and case. ``make check-release-1.3-cases`` fails unless the
patched model, with the bit clear, writes each of release 1.2's cases byte for byte. Both steps redo
themselves when the content of their inputs changes.

The ECO stage needs ``build/ahlen_vdec_1_3/base.fingerprint``, which exists only once
``scripts/release_fingerprint.py`` finds the base's GDS (each layer and datatype) and its placed cells
equal to ``releases/release_1_2.fingerprint``. The release build's thread count is pinned in the
Makefile (13, as in run r20), in case the router's result depends on it; a base built at 2 threads
(run r22t2) came out equal to release 1.2, so on this flow it does not. ``make check-base`` runs the
comparison alone, and ``make check-base-fault`` shows the stage refusing a base whose GDS has one
fill tile moved.

``eco/irq_polarity.tcl`` then reads release 1.2's ``6_final.odb``, checks every tapped net against
its driver, picks the spare group, the reset and scan enable leaves and the chain link, joins the
pins, and routes every net that gained or lost a load again whole, alone, with a guide box round its
pins on Metal1 to Metal3 (``ECO_TOP_LAYER``), on four threads for at most twenty iterations. It
fails on any marker that the router leaves, and writes ``6_final.odb``, ``.def`` and ``.v``, the used
spares (``used_spares.txt``, which must equal the committed ``eco/used_spares.txt``), the taps with
their fanout before and after (``eco_taps.txt``) and the touched nets (``eco_nets.txt``). The stage
redoes itself when the base database, the script, the used spares or its settings change in content.

The revision's GDS is release 1.2's GDS with Metal1, Via1, Metal2, Via2 and Metal3 (with their fill)
taken from a fresh stream of the revision's DEF (``eco/gds.py``). ``make check-gds-layers``
compares the two GDS files layer by layer and datatype by datatype, fails on any difference outside
the changed layers, and writes the masks table (``checks/masks.rst``).

``make eco-paths`` times setup and hold through every touched net on both databases, in ``func`` and
``shift`` at each corner, one corner a session, and writes the table. ``make signoff-1.3`` runs the
full sign-off with ``signoff/ahlen_vdec_1_3.toml``, whose ``[frozen]`` table holds the base layers,
placement, clock tree, pins, pin order, outline and the layers above Metal3 to release 1.2's database,
and beside it every project check on the revision's database, netlist and RTL with the used spares,
then ``check-gds-layers``, EM, IR, the hand-off views and the pad current. ``make release-1.3
RUN_NAME=...`` does everything from an empty build folder: release 1.2's base and its sign-off, the
revision and its sign-off side by side, and the release bars on the revision.
