=====================
Otranto integration
=====================

The block ``otranto`` is placed in the chip as one hard macro of 2,525.28 x 1,693.44 um. Its signal
pins lie on the die edge on Metal2 and Metal3, its supplies are vertical TopMetal1 straps, and one
horizontal Metal5 track in four over its core is left empty for the chip's own wires. It has two
clocks, ``clk`` at 127.5 MHz and ``ring_clk`` at 25 MHz, which are asynchronous to each other, and
two timing modes: ``func`` for operation and ``shift`` for scan shift.

The figures are those of release 1.4, laid out from the RTL by the flow of this commit, and of the
views, checks and probes run on that layout. Each table names the target or report that gives its
figures. Figures marked [#rc]_ rest on the one extraction described under Parasitics.

Views
=====

``make views`` writes the views from the routed database into ``build/otranto/views``, each in a
router session of its own. ``make`` leaves the layout, netlist and parasitics in
``build/otranto``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``final.gds``
     - the block with the kit's cells and SRAMs merged in
   * - abstract
     - ``views/otranto.lef``
     - size, pins with their antenna data, and obstructions
   * - timing
     - ``views/otranto_MODE_CORNER.lib``, MODE ``func`` or ``shift``, CORNER ``slow``, ``typ`` or
       ``fast``
     - one cell at 1.08 V 125 C, 1.20 V 25 C or 1.32 V -40 C, with the clock trees inside
   * - netlist
     - ``final.v``
     - the routed netlist, scan chains and clock tree included
   * - parasitics
     - ``final.spef``
     - one extraction for all corners
   * - constraints
     - ``views/otranto_func.sdc``, ``views/otranto_shift.sdc``
     - each mode's constraints, with the reference register of every port budget resolved

The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner.

The abstract obstructs Metal1 to Metal4 and TopMetal1 over the whole die. Metal5 is obstructed
everywhere but along the reserved tracks. TopMetal2 holds nothing of the block and is free for the
chip. ``make views-check`` prints the die size and the obstructed layers (``views:`` lines).

Pins
====

The pins keep the sides given in the floorplan document (Otranto floorplan, section Pins). Each
signal pin is 0.2 um wide and reaches 0.72 um into the die. Positions are pin centres, with the
origin at the southwest corner of the die.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``clk``
     - west
     - Metal3
     - y 31.50
   * - ``time_count``, ``smp_q``, ``smp_i``, ``smp_valid``, ``rst_n``
     - west
     - Metal3
     - y 425.04 to 486.36
   * - ``rec_data``, ``rec_ready``, ``rec_valid``, ``rec_last``
     - east
     - Metal3
     - y 542.64 to 746.76
   * - ``ring_rst_n``, ``ring_out_frame``, ``ring_out``, ``ring_in_frame``, ``ring_in``,
       ``ring_clk``
     - north
     - Metal2
     - x 31.68 to 49.92
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - south
     - Metal2
     - x 10.56 to 188.16
   * - ``VDD``, ``VSS``
     - straps over the core
     - TopMetal1
     - see Supplies

``make views-check`` reads the pins from the abstract and prints one ``views: pin`` line for each
port or bus, with its edge, layer and the span of its centres, and the pin size on a
``views: signal pins`` line. Each row above spans the lines of its ports.

Clocks
======

``clk`` enters on the west edge 31.5 um above the southwest corner, beside the root buffer of the
block's tree, and ``ring_clk`` on the north edge among the ring pins. Both trees lie inside the
block and inside its timing views, which carry each tree's delay as clock tree path arcs and count
every other arc from the clock pin.

.. list-table:: Clock trees at the registers [#rc]_
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``ring_clk`` insertion (ns)
     - ``ring_clk`` skew (ns)
   * - slow
     - 2.717
     - 0.172
     - 0.925
     - 0.011
   * - typ
     - 1.748
     - 0.104
     - 0.612
     - 0.009
   * - fast
     - 1.214
     - 0.081
     - 0.431
     - 0.009

Insertion is the latest arrival over a clock's sinks, and skew the spread of their arrivals. Both
are printed by ``make clock-tree`` (``clock:`` lines, one corner a session), which
``make own-checks`` runs on the routed block with the wires extracted. The trees have 14,163 ``clk``
sinks and 311 ``ring_clk`` sinks. The mean arrival at the sinks is the reference of the port budgets
in the sign-off command's timing, and is given at each corner by the figures
``clock_arrival_clk_func_*`` of the sign-off report (``build/signoff/otranto/report.json``): in
run 23 2.637, 1.693 and 1.168 ns for ``clk`` and 0.939, 0.616 and 0.430 ns for ``ring_clk`` at
the slow, typ and fast corners. The chip's tree must deliver ``clk`` to the block's pin about one mean arrival ahead of the chip's
registers that exchange data with the block, so that both sides see the same edge.

Port budgets
============

Each port budget is the delay outside the block, counted from the mean ``clk`` or ``ring_clk``
arrival at the block's registers. The delivered constraints name the register nearest that mean as
the budget's reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - ``func`` max (ns)
     - ``shift`` max (ns)
     - min (ns)
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - ``clk``
     - in
     - 3.1
     - 3.1
     - 0
   * - ``time_count``
     - ``clk``
     - in
     - 3.5
     - 3.5
     - 0
   * - ``rec_ready``
     - ``clk``
     - in
     - 3.9
     - 3.9
     - 0
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - ``clk``
     - out
     - 3.9
     - 3.9
     - 0
   * - ``ring_in``, ``ring_in_frame``
     - ``ring_clk``
     - in
     - 20.0
     - 20.0
     - 0
   * - ``ring_out``, ``ring_out_frame``
     - ``ring_clk``
     - out
     - 20.0
     - 20.0
     - 0
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``clk``
     - in, out
     - 3.9215
     - 20.0
     - 0
   * - ``scan_in[13]``, ``scan_out[13]``
     - ``ring_clk``
     - in, out
     - 20.0
     - 20.0
     - 0
   * - ``scan_en``, ``test_mode``
     - none
     - in
     - held at 0
     - held at 1
     -
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - in
     - see Resets
     - see Resets
     -

``make views-check`` prints the budgets of the delivered constraints of both modes
(``views: budget`` lines, one for each port or bus), the held pins (``views: case``) and the clock
periods (``views: clock``).

In ``func`` ``clk`` has a period of 7.843 ns and ``ring_clk`` one of 40 ns. In ``shift`` both run at
40 ns. Setup uncertainty is 0.235 ns and hold uncertainty 0.05 ns, with 5% derates early and late,
and every output is loaded with 10 fF. These margins are set in the block's common constraints and
written unchanged into both delivered ones. The block's constraints drive every input with an
``sg13g2_buf_4``. The timing views are written without it, so the chip's own drivers are counted
instead.

Timing views
============

Each timing view is written with only its own corner's libraries loaded, from its mode's
constraints and the extracted wires [#rc]_. The ``func`` and ``shift`` views differ only at the
reset pins. With ``test_mode`` high the reset pins reach every flip-flop through the reset tree, so
the recovery before ``clk`` at the pin grows by about 5.7 ns at the slow corner. The views carry
these recovery checks as setup arcs (``setup_rising``) of the reset pins, and neither pin has a
hold or removal arc.

The minimum period of ``ring_clk`` is 6.783 ns at the slow corner, 4.387 ns at typ and 2.982 ns at
fast in both modes, far below its 40 ns period. The arc is the period less the smallest slack
between two ``ring_clk`` registers, recovery included. Both modes constrain ``ring_clk`` alike, at
40 ns with the same margins and budgets. The smallest slack is that of the data path from
``u_ring.u_crossing.request`` to ``u_ring.u_queue.slot[1][18]``, 33.217 ns at the slow corner in
both modes, so the arc is the same in both. The reset mux of ``u_ring_reset`` passes the
synchronizer's ``stage2`` to the ring's reset pins with ``test_mode`` low and ``ring_rst_n`` itself
with it high, so only ``func`` times a recovery from a ``ring_clk`` register. Its smallest slack,
from ``u_ring_reset.stage2`` to ``u_ring.u_node.data[17]``, is 36.535 ns, more than the data
path's. Both slacks are from ``report_checks`` on the views' own inputs.

Away from the reset pins every arc of the two modes agrees within 0.28 ps, every table has the same
shape in both, and every pin, the scan ports included, carries the same arcs in both.

.. list-table:: Recovery before the clock at the pin, largest value of the view's table [#rc]_
   :header-rows: 1

   * - Arc
     - Mode
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``rst_n`` to ``clk``
     - ``func``
     - -1.306
     - -0.824
     - -0.578
   * - ``rst_n`` to ``clk``
     - ``shift``
     - 4.404
     - 2.780
     - 1.825
   * - ``ring_rst_n`` to ``ring_clk``
     - ``func``
     - 0.781
     - 0.496
     - 0.336
   * - ``ring_rst_n`` to ``ring_clk``
     - ``shift``
     - 3.381
     - 2.143
     - 1.406

``make views-check`` prints this table from the timing views (``views: recovery`` lines), and the
comparison of the two modes away from the reset pins on the line that follows them.

A top therefore times scan shift, and the release of the resets in test, with the ``shift`` views.

Resets
======

Both resets are active low. Each pin resets its own domain asynchronously and releases it through a
two-flip-flop synchronizer in the domain's clock, so the domain leaves reset on the second rising
edge of its clock after the pin rises. Each pin also clears the other domain's side of the ring
crossing through a two-flip-flop synchronizer in that domain's clock, whose output is a synchronous
clear, so this clear starts and ends at the receiving clock's edges. With ``test_mode`` high each
pin acts on its own domain's flip-flops directly.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum assertion
     - Release
   * - ``rst_n``
     - core, and the crossing's ring side by a synchronous clear in ``ring_clk``
     - 4 ``ring_clk`` cycles (160 ns)
     - second ``clk`` edge after the pin rises
   * - ``ring_rst_n``
     - register ring, and the crossing's core side by a synchronous clear in ``clk``
     - 4 ``ring_clk`` cycles (160 ns)
     - second ``ring_clk`` edge after the pin rises

The minimum assertion covers the synchronizers on both sides of the ring crossing. The first ring
write after a core reset must follow its end by at least four ``ring_clk`` cycles (Otranto-SARP
interface, section Resets).

The block bounds each reset pin's path to the flip-flops it clears by 7.843 ns, with the pin's
input delay at 0 and clock latency ignored. The chip's path from its reset source to the pin must
fit in what the block leaves of that bound:

.. list-table:: Slack of the reset bound inside the block [#rc]_
   :header-rows: 1

   * - Pin
     - Mode
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``rst_n``
     - ``func``
     - 7.306
     - 7.514
     - 7.630
   * - ``rst_n``
     - ``shift``
     - 1.626
     - 3.922
     - 5.257
   * - ``ring_rst_n``
     - ``func``
     - 6.767
     - 7.165
     - 7.380
   * - ``ring_rst_n``
     - ``shift``
     - 4.170
     - 5.517
     - 6.307

Each timing view stage of ``make views`` prints its row of this table
(``views: MODE CORNER: PIN to the flip-flops it clears``), which stays in the stage's log,
``build/otranto/logs/9_views_MODE_CORNER.log``.

In ``func`` a pin clears its own domain's reset synchronizer and the first stage of the other
domain's clear synchronizer. The ``shift`` figures bind, because there each pin also reaches every
flip-flop of its domain directly. Note that a top that applies the same bound through a view reads
more slack than this table gives, 3.897 ns for ``rst_n`` in ``shift`` at the slow corner
(``make views-top``). The recovery arc of a view already has the clock insertion taken off, and
ignoring clock latency at the top drops it a second time, so the table is the figure to use.

Scan
====

The scan chains are stitched by location after placement. There are ``3*LANES + 2`` chains, 14 at
``LANES`` = 4, each from ``scan_in[i]`` to ``scan_out[i]``. Every ``scan_in`` reaches its first
flip-flop through a buffer beside the pin, and the last flip-flop of each chain drives ``scan_out``
through another buffer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0, 4, 8
     - ``clk``
     - 1,088
   * - 1, 2, 3, 5, 6, 7, 9, 10, 11, 12
     - ``clk``
     - 1,089
   * - 13
     - ``ring_clk``
     - 311

The placement stage writes the chains to ``build/otranto/reports/scan_chains.rpt``, one line a chain
with its clock and length.

In shift, ``scan_en`` and ``test_mode`` are high and both clocks run at 40 ns. In operation both are
low. ``scan_en`` drives a tree of 2,069 buffers to its 14,466 loads, the scan enables and the clock
gates' test enables, and neither pin is timed in any view. The tree is reported on the ``scan:``
lines of the placement stage's log (``build/otranto/logs/4_place.log``), and ``make scan`` prints
the number of scan flip-flops.

Exceptions left out of the views
================================

A timing view cannot carry a delay exception that names an end point, nor a case analysis. The
constraints of both modes hold these, and the top must put each one back in its own terms.

.. list-table::
   :header-rows: 1

   * - Constraint in the block
     - In the views
     - What the top constrains instead
   * - ``set_max_delay -ignore_clock_latency 7.843`` from ``ring_clk`` to ``clk`` and from ``clk``
       to ``ring_clk``
     - left out. The crossing's paths lie inside the block and are signed off there.
     - ``clk`` and ``ring_clk`` as asynchronous clock groups, so that no path through the block's
       pins is timed between them as synchronous
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - left out
     - covered by the asynchronous clock groups
   * - ``set_max_delay -ignore_clock_latency 7.843`` from ``rst_n`` and ``ring_rst_n``
     - recovery arcs against both clocks, which check each pin against ``clk`` and ``ring_clk`` as
       if it were synchronous
     - a maximum delay without clock latency from the chip's reset source to each pin, within the
       slack that the block leaves (see Resets), in place of a recovery check against the block's
       clocks
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - no removal arc
     - no removal check at the pins
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``, 0 in ``func`` and 1 in ``shift``
     - no arc on either pin
     - both pins held in each mode, and changed only with the clocks stopped, since the ``scan_en``
       tree is timed nowhere

Reserved tracks
===============

One horizontal Metal5 track in four is kept empty over the whole core for the chip's own wires, such
as those from the receive front end to the downlink formatter. The tracks lie on the Metal5 grid
from the die origin, every fourth track from the first, at y = 1.68 k um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - layer, direction
     - Metal5, horizontal
   * - track pitch, offset
     - 0.42 um, 0
   * - reserved
     - one track in 4 from track 0, 1.68 um apart
   * - wire width
     - 0.2 um
   * - reserved tracks over the core
     - 995, from y = 11.76 to 1,681.68 um
   * - opening in the abstract
     - 0.68 um, and 1.04 um at the first and last track

The layer, pitch, offset and width are those of the rules stage's report
(``build/rules/rules.rpt``). ``make views-check`` prints the number of reserved tracks over the core
and their span, and the abstract stage of ``make views`` prints the openings.

On the routed block, from which its GDS is streamed, the compliance check (``make compliance``)
finds no shape on any reserved track (0 of 49,924 Metal5 shapes). With a 0.2 um Metal5 wire on each
of the 995 tracks across the core, the router's design rule check finds no marker (``make
reserved-probe``). For the abstract, the router's check of a top with a wire on
each of the 995 tracks finds no marker (``abstract:`` line of ``make views-check``). The probe's
wires end at the core, and in the 10.08 um margins east and west of it only the compliance check
covers the tracks. The seven tracks of each die margin, south and north of the core, are not
reserved and stay obstructed.

The chip may route one minimum-width Metal5 wire on each reserved track, centred on it, from edge to
edge of the block. The wire must not be wider, leave the track or change layer inside the block's
outline, since Metal4 and TopMetal1 are obstructed there. In the abstract each track is open over
its wire and the spacing to the strips of obstruction beside it, which the layer's spacing table sets
at 0.24 um for the 1.0 um strips between tracks and at 0.6 um for the strips beyond the first and
last track, which are over 10 um high. So only a centred minimum-width wire fits.

The block was timed without these wires. A chip wire on a reserved track couples to the block's
Metal5 wires on the neighbouring tracks, 0.22 um away, and that coupling is in neither the block's
timing nor its views.

Supplies
========

``VDD`` and ``VSS`` are 33 vertical TopMetal1 straps each, 2.2 um wide, from y = 11.12 to
1,682.32 um. A ``VSS`` strap starts at x = 22.58 um and a ``VDD`` strap at x = 60.38 um, and each
repeats every 75.6 um (``views: supply`` lines of ``make views-check``). Below them the block has
its own grid of Metal5 straps and Metal1 rails.

The chip's grid reaches the straps from TopMetal2. Its horizontal TopMetal2 straps cross the block,
which has nothing on that layer, and TopVia2 arrays join them to each ``VDD`` and ``VSS`` strap where
they cross. In the chip's grid script this is a macro grid over the block with only a connection from
TopMetal2 to TopMetal1.

The block's static drop and its power in the workload, fed at all straps of each net, are given in
the README's targets table. They are the figures ``ir_drop_pct``, ``ir_drop_mv`` and ``power_mw`` of
the sign-off report (``build/signoff/otranto/report.json``). The limit of
3% holds from the chip's supply to the block's cells, and the chip's drop to the straps adds to the
block's, so the chip may drop up to the straps no more than 3% less the block's figure.

Reading the views in a top
==========================

``make views`` reads the abstract and every timing view into a bare top, ``otranto_top``, which a
script generates from the abstract with the block's pin names as its ports. Each mode and corner is
read in a router session of its own, with the delivered constraints less their reference registers,
which a top cannot see through a view. The budgets then count from the clock edge at the top's
``clk`` port, which reaches the block's pin with no latency. The worst paths in ``func`` are:

.. list-table:: Slack in the bare top, ``func`` [#rc]_
   :header-rows: 1

   * - Path
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - setup from a west input (``time_count[29]``)
     - 4.056
     - 4.101
     - 4.159
   * - setup to an east output (``rec_data[1]``)
     - -0.258
     - 1.184
     - 1.996
   * - hold from a west input (``time_count[32]`` at slow, ``smp_q[12]`` at typ and fast)
     - -1.712
     - -1.136
     - -0.834
   * - hold to an east output (``rec_data[25]``)
     - 3.042
     - 1.908
     - 1.292

``make views-top`` prints these paths for each mode and corner (``top:`` lines).

The two negative slacks come from the missing clock latency. Inputs must hold for up to 1.71 ns
after the clock at the block's pin, and the outputs change up to 3.97 ns after it at the slow corner.
Both close once the chip's tree delivers the block's clock early by about the mean arrival, as under
Clocks, because the budgets then count from the same edge as inside the block.

Parasitics
==========

One parasitics file, ``final.spef``, serves all three corners. The router extracts it from the
routed block with the extraction rules of the flow platform (the ihp-sg13g2 platform of
OpenROAD-flow-scripts), which hold a single model. The kit's own set-up for LibreLane names the same
file as its nominal RC corner. There is only one because the platform has no minimum or maximum RC
rules for this extractor, and the kit's rules for those corners are left unused by its own set-up.
In the views the corners therefore change the cells' delays and not the wires', and the figures
marked [#rc]_ would move with a minimum or maximum RC. The sign-off command extracts each corner
itself from the same rules and takes its maximum and minimum RC as that model's capacitance times
1.12 and 0.88, so the block's own sign-off timing covers that spread and the views do not. The
wire capacitance at each corner is among the figures of the sign-off report
(``wire_capacitance_*``).

Checks
======

``make views`` fails unless all of these hold:

* The abstract's size and pins equal the die and the routed block's pins, every timing view has every
  pin of the block, and each output's delay rises from the fast to the typical to the slow view in
  both modes.
* Every line of the timing views' templates and cell, of the delivered constraints and of the
  abstract's pins has a form that the check reads, so a change in a view's format cannot drop a row
  of the printed tables unnoticed.
* In the abstract, Metal1 to Metal4 and TopMetal1 are obstructed over the die and no layer above,
  every reserved track over the core leaves room from edge to edge for a 0.2 um wire by the layer's
  spacing table, and every other Metal5 track is blocked.
* The router's design rule check of a top with the abstract and a 0.2 um Metal5 wire across it on
  every reserved track finds no marker.
* The bare top links every pin of the abstract and of the timing view, and has a path from a west
  input and to an east output, in each mode at each corner.

``make views-check`` runs the first four and ``make views-top`` the last. ``make views-probes``
then runs the checks on bad inputs, which they must fail. The abstract as the router writes it,
with Metal5 obstructed over the whole die, has all 995 tracks blocked and gives 995 markers. The
bare top fails an abstract without ``rec_valid`` (``BAD_PIN`` names another pin). A copy of the
views whose ``otranto_func_slow.lib`` gives the ``ring_clk`` minimum period as
``values : "6.78253";`` fails on that line (``ALTERED_VIEW`` names another timing view).

.. [#rc] Rests on the single extraction of the routed block's wires (see Parasitics).
