=====================
Otranto integration
=====================

The block ``otranto`` is placed in the chip as one hard macro of 2,525.28 x 1,693.44 um. Its signal
pins lie on the die edge on Metal2 and Metal3, its supplies are vertical TopMetal1 straps, and one
horizontal Metal5 track in four over its core is left empty for the chip's own wires. It has two
clocks, ``clk`` at 127.5 MHz and ``ring_clk`` at 25 MHz, which are asynchronous to each other, and
two timing modes: ``func`` for operation and ``shift`` for scan shift.

The layout figures are those of the routed block of release 1.1, built by the flow of commit
``7b6f0b0`` from the RTL frozen at commit ``5715607``, and the figures of the views are those that
``make views`` wrote from that layout. Each table names the target or report that gives its figures.
The clock check, the compliance check and the reserved-track probe ran on the same layout through
``make own-checks``, and the sign-off figures are those of run 19. Figures marked [#rc]_ rest on the
one extraction described under Parasitics.

Release 1.2 is an ECO on that layout (run 21). It keeps the pins, the outline, the placement of
every cell of release 1.1, the clock tree and the power grid, and adds 36 cells and removes 17 in
the ring interface. ``make eco-views`` writes the views again from the ECO's database: its
abstract is byte for byte release 1.1's, and its timing views and constraints pass the same checks
and probes. Their arcs move by a few picoseconds where rerouted nets pass, and the constraints
take other registers of the same arrival as clock references. ``ring_clk``'s minimum period is
4.942 ns in ``func`` and 4.574 ns in ``shift`` at the slow corner, and the largest recovery of
``rst_n`` before ``clk`` in ``shift`` at the slow corner 4.053 ns, 25 ps over release 1.1's. On the
ECO's layout the clock check gives ``clk`` insertion and skew of 2.635 and 0.201 ns at the slow
corner, 1.711 and 0.134 ns at typ and 1.183 and 0.103 ns at fast, and ``ring_clk`` 0.927 and 0.011,
0.614 and 0.008, and 0.433 and 0.006 ns. The tables below give release 1.1's figures.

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
     - y 428.40 to 489.72
   * - ``rec_data``, ``rec_ready``, ``rec_valid``, ``rec_last``
     - east
     - Metal3
     - y 580.44 to 902.16
   * - ``ring_rst_n``, ``ring_out_frame``, ``ring_out``, ``ring_in_frame``, ``ring_in``,
       ``ring_clk``
     - north
     - Metal2
     - x 31.68 to 49.92
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - south
     - Metal2
     - x 10.56 to 196.80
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
     - ``clk`` mean arrival (ns)
     - ``ring_clk`` insertion (ns)
     - ``ring_clk`` skew (ns)
   * - slow
     - 2.635
     - 0.201
     - 2.547
     - 0.926
     - 0.012
   * - typ
     - 1.711
     - 0.133
     - 1.639
     - 0.614
     - 0.008
   * - fast
     - 1.182
     - 0.102
     - 1.132
     - 0.433
     - 0.006

Insertion is the latest arrival over a clock's sinks, and skew the spread of their arrivals. Both
are printed by ``make clock-tree`` (``clock:`` lines, one corner a session), which
``make own-checks`` runs on the routed block with the wires extracted. The mean arrival is the one
that the sign-off command's timing takes as the reference of the port budgets, and is read from the
figures ``clock_arrival_clk_func_*`` of the sign-off report (``build/signoff/otranto/report.json``).
The trees have 13,808 ``clk`` sinks and 312 ``ring_clk``
sinks. The chip's tree must deliver ``clk`` to the block's pin about
one mean arrival ahead of the chip's registers that exchange data with the block, so that both
sides see the same edge.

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
constraints and the extracted wires [#rc]_. The ``func`` and ``shift`` views differ at the reset
pins and in the minimum period of ``ring_clk``. With ``test_mode`` high the reset pins reach every
flip-flop through the reset tree, so the recovery before ``clk`` at the pin grows by about 5.2 ns at
the slow corner. The minimum period of ``ring_clk`` is 4.943 ns in ``func`` and 4.572 ns in
``shift`` at the slow corner, and 2.176 and 2.054 ns at the fast corner, far below its 40 ns period
in either mode. The arc is the period less the smallest slack between two ``ring_clk`` registers,
recovery included. The reset mux of ``u_ring_reset`` passes the synchronizer's ``stage2`` to the
ring's reset pins with ``test_mode`` low and ``ring_rst_n`` itself with it high. In ``func`` the
smallest slack is therefore the recovery from ``u_ring_reset.stage2`` to
``u_ring.u_crossing.read_data[1]`` (35.057 ns at the slow corner). In ``shift`` that path starts at
the pin instead, and the smallest slack is the data path from ``u_ring.u_crossing.request`` to
``u_ring.u_queue.slot[2][19]`` (35.428 ns in both modes). Both slacks are from ``report_checks`` on
the views' own inputs. The difference follows from the modes and not from the flow. These lines of
the constraints, the slow views and their logs show it:

.. code-block:: text

   otranto_func.sdc         set_case_analysis 0 [get_ports test_mode]
   otranto_shift.sdc        set_case_analysis 1 [get_ports test_mode]
   otranto_func_slow.lib    values("4.94315");   (ring_clk, minimum_period)
   otranto_shift_slow.lib   values("4.57237");
   9_views_func_slow.log    views: func slow: ring_rst_n to the flip-flops it clears, slack 6.777 ns
   9_views_shift_slow.log   views: shift slow: ring_rst_n to the flip-flops it clears, slack 2.881 ns

Away from the reset pins the two modes are 370.78 ps apart, which is this arc at the
slow corner. Every other arc agrees within 0.19 ps, every table has the same shape in both modes,
and every pin, the scan ports included, carries the same arcs in both modes.

.. list-table:: Recovery before the clock at the pin, largest value of the view's table [#rc]_
   :header-rows: 1

   * - Arc
     - Mode
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``rst_n`` to ``clk``
     - ``func``
     - -1.196
     - -0.739
     - -0.513
   * - ``rst_n`` to ``clk``
     - ``shift``
     - 4.028
     - 2.586
     - 1.656
   * - ``ring_rst_n`` to ``ring_clk``
     - ``func``
     - 0.775
     - 0.486
     - 0.326
   * - ``ring_rst_n`` to ``ring_clk``
     - ``shift``
     - 4.666
     - 2.956
     - 1.936

``make views-check`` prints this table from the timing views (``views: recovery`` lines), and the
comparison of the two modes away from the reset pins on the line that follows them.

A top therefore times scan shift, and the release of the resets in test, with the ``shift`` views.

Resets
======

Both resets are active low, asserted asynchronously and released through a two-flip-flop
synchronizer in their own clock. A domain leaves reset on the second rising edge of its clock after
its pin rises. With ``test_mode`` high the pins act on the flip-flops directly.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum assertion
     - Release
   * - ``rst_n``
     - core, and the crossing's ring side through a synchronizer
     - 4 ``ring_clk`` cycles (160 ns)
     - second ``clk`` edge after the pin rises
   * - ``ring_rst_n``
     - register ring, and the crossing's core side through a synchronizer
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
     - 7.381
     - 7.560
     - 7.657
   * - ``rst_n``
     - ``shift``
     - 2.121
     - 4.217
     - 5.479
   * - ``ring_rst_n``
     - ``func``
     - 6.777
     - 7.172
     - 7.386
   * - ``ring_rst_n``
     - ``shift``
     - 2.881
     - 4.698
     - 5.773

Each timing view stage of ``make views`` prints its row of this table
(``views: MODE CORNER: PIN to the flip-flops it clears``), which stays in the stage's log,
``build/otranto/logs/9_views_MODE_CORNER.log``.

The ``shift`` figures bind, because there each pin reaches every flip-flop of its domain directly.
Note that a top that applies the same bound through a view reads more slack than this table gives,
4.356 ns for ``rst_n`` in ``shift`` at the slow corner (``make views-top``). The recovery arc of a
view already has the clock insertion taken off, and ignoring clock latency at the top drops it a
second time, so the table is the figure to use.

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
   * - 0, 1, 3, 5, 7, 9, 11
     - ``clk``
     - 1,061
   * - 2, 4, 6, 8, 10, 12
     - ``clk``
     - 1,062
   * - 13
     - ``ring_clk``
     - 312

The placement stage writes the chains to ``build/otranto/reports/scan_chains.rpt``, one line a chain
with its clock and length.

In shift, ``scan_en`` and ``test_mode`` are high and both clocks run at 40 ns. In operation both are
low. ``scan_en`` drives a tree of 2,017 buffers to its 14,112 loads, the scan enables and the clock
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
finds no shape on any reserved track (0 of 47,785 Metal5 shapes). With a 0.2 um Metal5 wire on each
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
   * - setup from a west input (``time_count[25]``)
     - 3.792
     - 3.941
     - 4.061
   * - setup to an east output (``rec_data[9]``)
     - -0.081
     - 1.301
     - 2.084
   * - hold from a west input (``time_count[36]``, ``smp_q[10]`` at fast)
     - -1.732
     - -1.128
     - -0.798
   * - hold to an east output (``rec_data[52]``, ``rec_data[37]`` at typ)
     - 2.987
     - 1.875
     - 1.261

``make views-top`` prints these paths for each mode and corner (``top:`` lines).

The two negative slacks come from the missing clock latency. Inputs must hold for up to 1.73 ns
after the clock at the block's pin, and the outputs change up to 3.79 ns after it at the slow corner.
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
``values : "4.94315";`` fails on that line (``ALTERED_VIEW`` names another timing view).

.. [#rc] Rests on the single extraction of the routed block's wires (see Parasitics).
