==================
Otranto floorplan
==================

The block ``otranto`` is one flat level with ``LANES`` + 5 SRAM macros: the channelizer's two
512x32 banks and 256x32 twiddle table, the detector's 512x64 power memory and 64x64 candidate
memory, and one 512x32 buffer in each of the ``LANES`` lanes. The floorplan script derives the outline, the macro
rows and the placement regions from the synthesized netlist and ``LANES``, so the same script serves
every lane count from 4 to 10 and stops when the macros cannot fit.

Outline
=======

The core holds the standard cells and the macros at 62% utilization, without padding, as a 1.5 to
1 rectangle with the long side east-west. The cell area is read from the synthesized netlist with
every flip-flop counted at the area of its scan equivalent, because the scan swap follows the
floorplan and the outline is meant for the scan netlist.

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.62}, \qquad
   W = \sqrt{1.5 \, A_{core}}, \qquad H = A_{core} / W

W is rounded up to the 0.48 um site and H to the 3.78 um row. The core starts at (10.08, 11.34) um
in the die. Both offsets are multiples of the Metal5 track pitch of 0.42 um and of the site or row,
so every rail lies on a Metal5 track and the reserved tracks fall in the same place in every row
pair. The routing tracks are 0.48 um apart in x and 0.42 um in y on Metal1 to Metal5.

The outline is fixed at the RTL freeze. The core of 2,505.12 x 1,670.76 um that release 1.1's scan
netlist gave stands in the flow settings, and later netlists are placed in it: release 1.4's scan
netlist of 122,394 cells fills it to 63.3%. ``FROZEN_CORE=derive`` sizes the core from the netlist
again.

The synthesized netlists give these outlines. The rows for 4 and 8 lanes are floorplan reports of
the RTL frozen at commit ``5715607`` (the 4-lane row is that of the release 1.1 layout), and the
row for 10 lanes is from the RTL of release 1.0:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - standard cells with scan (mm2)
     - macros (mm2)
     - core (um)
     - die (mm2)
   * - 4
     - 117,983
     - 1.865
     - 0.728
     - 2505.12 x 1670.76
     - 4.276
   * - 8
     - 213,714
     - 3.298
     - 1.047
     - 3242.40 x 2162.16
     - 7.128
   * - 10
     - 274,378
     - 4.119
     - 1.207
     - 3589.92 x 2396.52
     - 8.734

At 8 lanes and more the die breaks the 7 mm2 outline limit, which the check script reports.

Macro rows
==========

Every macro keeps a halo of 40 um in which no standard cell is placed, and two macros in a row are
one halo apart. No SRAM is rotated: their supply pins run upright on Metal4 and are crossed by
horizontal Metal5 straps. Their signal pins lie on the bottom edge, so a macro on the north edge is
placed at R0 with its pins facing south and a macro on the south edge at MX with its pins facing
north.

The north row holds the power memory and the lane buffers of lanes 0 to ceil(``LANES``/2) - 1. The
south row holds the candidate memory and the buffers of the remaining lanes. The north row starts
one halo (40.32 um, on the site grid) from the west end of the core, above the channelizer column,
so the strip west of the power memory lies inside its halo and holds no cells, and the ring pins sit
on the north edge above that strip. The south row starts 80 um from the west end, which keeps the
southwest corner free for the clock entry, and its candidate memory is placed as near to the region
boundary as the lane buffers allow. Each buffer is placed as near to the centre of its lane column
as it can be. A row of n lane buffers needs

.. math::

   L_{row} = s + 784.48 + n \, (416.64 + 40) \ \mathrm{um}

with s = 40.32 um for the north row and 80 um for the south row, which is the longer one:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - buffers in the north row
     - south row length (um)
   * - 4
     - 2
     - 1777.8
   * - 6
     - 3
     - 2234.4
   * - 8
     - 4
     - 2691.0
   * - 10
     - 5
     - 3147.7

The floorplan script stops with ``FIT FAILED`` and a non-zero exit when a row is longer than the
core. It also stops when the channelizer column does not fit the west region or leaves too little of
the west edge for its pins.

The channelizer's memories stand in a column one halo in from the west edge of the core, below the
power memory: bank 0 at R0, then the channelizer logic, bank 1 at MX with its pins facing bank 0,
and the twiddle table at R0 two halos below bank 1. The strip between the column and the die edge
is the halo, so no cell is placed beside a bank and the strip is a routing channel about 50 um wide
along the whole column. Bank 0 stands 120 um below the power memory, which leaves one halo of rows
between the two halos for the registers at the power memory's data outputs; those rows open to the
east, so no cell is shut in between a macro and the die edge. The gap between the banks is the
channelizer's cell area at 62% over the width of the west region, and at least two halos.

Regions
=======

The west region holds the input stage, the channelizer, the detector and the ring interface. The
east region holds the lanes and the band between the lane rows. Its boundary is found by bisection
so that both regions come out equally full, counting the free area outside macros and halos. The
boundary cannot move west of the channelizer column (40.32 um, 416.64 um and a halo).

The band carries the lane bus, the scheduler, the BCH decoder and the record output. Its height is
the area of those units at 55% over the width of the east region, and at least 80 um, centred on
the middle of the core. The band is filled less than the regions because the lane bus and the
lanes' records also cross it on their way east. At 62% its horizontal layers ran one or two tracks
over capacity where they pass a TopMetal1 strap's via stacks near the middle of the band. In the
smaller outline of release 1.1, with stacks under every strap, the decoder's part of the band kept
one to 16 tracks over capacity at every fill tried. With stacks under every other strap and the
routability pass described under Placement repair, the global route leaves no overflow at band
fills of 35%, 50%, 55% and 75% (``make band-margin``, run 19). The lanes stand in ceil(``LANES``/2) columns above the band and the rest
below it. The columns of each row are cut so that they hold equal free area, which compensates for
the detector macros that reach into the first column.

Cells are assigned to their unit by instance name. A cell without a unit name takes the unit of the
nearest named cell through the netlist, skipping nets with more than 40 pins.

Placement uses the regions as guides. A first global placement fences each lane into its column,
the west units into the west region, the scheduler into the west end of the band and the decoder
and record output into its east end. The fences are then removed and a second global placement
starts from that result, so the units stay near their macros without a hard boundary. The
placement report gives the utilization of each region and the share of each unit's cells that
ended inside it.

Pins
====

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``clk``
     - west, 20 um above the southwest corner
     - Metal3
   * - ``rst_n``, ``smp_valid``, ``smp_i``, ``smp_q``, ``time_count``
     - west, between the corner and the channelizer column
     - Metal3
   * - ``rec_valid``, ``rec_data``, ``rec_last``, ``rec_ready``
     - east, between the lane buffers
     - Metal3
   * - ``ring_in``, ``ring_in_frame``, ``ring_out``, ``ring_out_frame``, ``ring_clk``, ``ring_rst_n``
     - north, west of the power memory
     - Metal2
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, west of the candidate memory
     - Metal2
   * - ``VDD``, ``VSS``
     - TopMetal1 straps over the whole core
     - TopMetal1

Power grid
==========

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which are the
block's supply pins. One Metal5 track in four, counted from the die origin, is reserved and carries
no shape. The Metal5 straps are 0.96 um wide on the middle free track between two reserved tracks,
one pair every 30.24 um (72 tracks), which crosses the VDD! part of every SRAM (38.8 um tall) at
least once. TopMetal1 straps are 2.2 um wide, one pair every 75.6 um.

Rails repeat every nine tracks, so the rails of one net lie next to a reserved track and those of
the other net alternate between a reserved track and a middle track. Each rail reaches every other
TopMetal1 strap of its net through its own stack: Via1 to Via3 on the rail, a Metal4 jog to the
nearest middle track, then Via4 and TopVia1. ``VDD`` stacks under the first, third and later odd
straps of its net from the west, and ``VSS`` under the second, fourth and later even ones, so only
one strap column in two gives horizontal tracks to stacks. The Metal2 and Metal3 pads and the jog are at least
0.56 um long, for the layers' minimum area. Each Metal5 strap sits on a middle track that only its
own net's stacks land on, and where a stack lands on such a strap the strap's own TopVia1 array
serves it. At the ends of a TopMetal1 strap a landing whose TopVia1 would reach past the strap
moves four tracks toward the middle of the strap, so the last rail of a core whose top edge lies
just above a middle track is still served. Row pieces too short to be crossed by a TopMetal1 strap of each net
(77.8 um) are removed from the floorplan.

The grid stage fails unless both supply nets pass the connectivity check, every SRAM supply pin
shape has a Via4 from a Metal5 strap, no stack lands on a strap of the other net, no shape lies on
a reserved track and the router's design rule check finds no marker on the grid.

Placement repair
================

After the second global placement the scan chains are stitched and the ``scan_en`` tree is built,
as described below. Design repair then fixes slew, capacitance and fanout, and setup repair runs at
the slow corner with ideal clocks, scan flip-flops, clock gates, 5% OCV and 235 ps of setup
uncertainty. The repair's last step, which may change the clock tree, is skipped, because the tree
of the next stage is planned by hand. The second global placement is routability-driven and reads
congestion with the global router's layer adjustments. It swells cells until the busiest gcells
are estimated at 80% of their tracks, with an inflation coefficient of 3.

The placement report lists the 20 worst endpoints with the units of their start and end, and the
worst slack, failing endpoints and total negative slack of each unit before and after setup
repair. In the release 1.1 layout, at ``LANES`` = 4:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack before repair (ns)
     - failing endpoints
     - worst slack after repair (ns)
   * - lane 3
     - -0.459
     - 16
     - 0.494
   * - lane 1
     - -0.285
     - 3
     - 0.301
   * - record output
     - -0.261
     - 3
     - 0.879
   * - detector
     - -0.179
     - 2
     - 0.443
   * - lane 0
     - -0.173
     - 4
     - 0.444
   * - lane 2
     - -0.147
     - 4
     - 0.469
   * - channelizer
     - -0.075
     - 1
     - 0.451

Setup repair removes about 5,700 buffers, inserts 4,200 and resizes 18,200 cells.

Scan chains
===========

Every flip-flop is swapped for its scan equivalent after the floorplan, with its scan input on its
own output. The chains are stitched by location after the second global placement. Each scan
flip-flop is assigned to the clock port that its clock pin traces back to through clock gates and
buffers, so flip-flops behind a gate belong to ``clk``. The flip-flops of a domain are ordered along
a Hilbert curve over the core and cut into equal consecutive pieces, which keeps every chain in a
compact area. The ``clk`` flip-flops form chains 0 to K-2 and the ``ring_clk`` flip-flops chain
K-1, as the constraints of both modes expect.

A chain must not end on the first stage of a synchronizer (``stage1`` of ``reset_sync``,
``clear_sync`` or ``sync_2ff``). Such a flip-flop is moved to the start of its chain instead. Each
``scan_in`` port reaches its chain through a buffer next to the port, and the last flip-flop drives
``scan_out`` through another buffer, which replaces the tie cell that synthesis put on the port.
Both buffers are kept from repair. The release 1.1 layout has these chains (placement stage report,
``build/otranto/reports/scan_chains.rpt``):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0, 1, 3, 5, 7, 9, 11
     - ``clk``
     - 1,061
   * - 2, 4, 6, 8, 10, 12
     - ``clk``
     - 1,062
   * - 13
     - ``ring_clk``
     - 312

The loads of ``scan_en`` (the scan enables and the clock gates' test enable, 14,112 in the release
1.1 layout) get their own tree. They are split by recursive bisection along the longer side into
groups of at most eight, the library's fanout limit, and each group is driven by a buffer at its
centre. The buffers are grouped the same way, level by level, until at most eight remain on the
port. At ``LANES`` = 4 the tree of the release 1.1 layout has 2,017 buffers in four levels. It is
kept from repair, which would otherwise rebuild it as a long string of buffers and inverters.

Clock tree
==========

The clock enters at the southwest corner. A root buffer beside the ``clk`` pin drives a trunk that
runs north through the free strip between the candidate memory and the channelizer column, east to
the region boundary, north to the band and east to a central tap in the middle of the band. Trunk
buffers stand every 600 um. From the tap, one branch runs to every region (the west region, each
lane and the band) and ends in a branch tap at the centre of the region's clock sinks. Every branch
has the same number of buffers, spaced evenly along its own length, so the branch taps are reached
within about 0.2 ns of one another. These buffers are placed by script, fixed and kept from repair.

Each branch tap drives the clock gates of its region directly and the ungated sinks through a local
buffer. The tree builder then builds the local trees below the local buffers, the clock gates and
the ``ring_clk`` port, with clusters of eight sinks and a skew limit of 0.15 ns. SRAM clock pins
are sinks of these local trees like the flip-flops. Because the trees behind the gates are deeper,
each subtree is evened out by measurement: its sinks' mid arrival is compared with the latest one
and buffers are added ahead of its input, 0.1 ns each, in up to three rounds.

After the tree, every net from ``clk`` and ``ring_clk`` through buffers, inverters and clock gates is
found by query. A net that drives a clock buffer, inverter or gate must drive nothing else (a net
that also drives register or macro clock pins gets a buffer for those), so that the router's clock
layer rule holds exactly these nets to Metal4 and Metal5. The stage fails unless the nets above
the leaves and the leaf nets together number the tree's buffers and gates plus the two ports.

The constraints are then read again with ``::clock_tree_built`` set, so that port budgets count
from the mean clock arrival, and setup and hold are repaired. The clock uncertainty for hold at the
SRAM clock pins is raised by 0.1 ns for the repair only, because hold into these macros needs that
margin at sign-off.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ``LANES`` = 4, release 1.1 layout, placement wires)
     - value
   * - trunk length
     - 2,459 um
   * - branch taps (latency at the tap output)
     - 1.281 to 1.366 ns
   * - ``clk`` insertion delay, all 13,808 sinks
     - 2.672 ns
   * - ``clk`` skew, all sinks
     - 0.206 ns
   * - SRAM clock pins
     - 2.466 to 2.541 ns
   * - ``ring_clk`` insertion delay and skew
     - 1.038 ns, 0.008 ns
   * - clock nets above the leaves
     - 473

The clock figures are late arrivals at the sinks, which is what the skew limit is judged on. The
skew report of the timer also counts the clock gates' enable checks, and reads far higher.

Routing
=======

Global routing uses Metal2 to Metal5 for signals and Metal4 to Metal5 for the clock nets above the
leaves. The reserved Metal5 tracks are routing obstructions from the power grid stage on. The
layer adjustments are 0.4 on Metal2, 0.25 on Metal3 and 0.15 on Metal4 and Metal5. Setup and hold are repaired once more on the global routes, inside an
incremental route, and antenna violations are cured with diodes.

The detailed route follows only a global route without overflow, read from the router's
congestion report after the last incremental route (``ROUTE_OVERFLOW_LIMIT`` raises the limit for
a trial). Fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells) are placed first,
the router works from Metal1 to Metal5 and its violations are counted in the stage report. Every
stage writes its database and DEF, so each stage starts again from the one before it.

``make congestion-image`` draws the router's congestion map of the global route. Where cells were
shut in between the power memory, the first bank and the die edge, their nets to the channelizer
ran along the 10 um margin beside the bank and left three tracks of overflow there. The column's
inset and the rows under the power memory removed them, and the lower fill of the band removed the
last ones beside the TopMetal1 strap in the middle of the band (see the runs).

Checks
======

The check script reads the placed database and fails when one of these targets is missed:

* core ratio 1.5 within 0.03, die at most 7 mm2;
* the core at its frozen size, or, where the core is derived, starting utilization from the scan
  netlist within one point of 62%;
* every macro fixed, at R0 or MX, north-edge macros at R0, south-edge macros at MX, lane buffers on
  an edge, macros a halo apart and none in the southwest corner;
* every cell placed and none inside a macro halo;
* every port on its edge and layer as in the table above;
* signal layers ending at Metal5, clock trunks on Metal4 and Metal5, no signal wire above Metal5;
* one obstruction for each reserved Metal5 track and no shape on any of them;
* every flip-flop a scan flip-flop with its enable on the ``scan_en`` tree;
* exactly 3 ``LANES`` + 2 chains (14 at four lanes), each from ``scan_in[i]`` to ``scan_out[i]`` through buffers or pairs of
  inverters, with no tie left on ``scan_out``, every scan flip-flop in exactly one chain, one clock
  domain to a chain, 800 to 1,200 flip-flops in each ``clk`` chain, the ``ring_clk`` chain last and
  no chain ending on a synchronizer's first stage;
* no padded cell touching a neighbour;
* no design rule marker on the fixed shapes (cells, macros, grid and pins).
