=====================
Otranto integration
=====================

The block ``otranto`` is delivered as one hard macro of 2,582.40 x 1,731.24 um with its signal pins
on the die edge (Metal2 and Metal3) and its supplies on TopMetal1. ``make views`` writes the views
below into ``build/otranto/views``, beside the GDS, netlist and parasitics that ``make`` leaves in
``build/otranto``. Every view is written from the routed database, each in a session of its own.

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
     - ``views/otranto_slow.lib``, ``views/otranto_typ.lib``, ``views/otranto_fast.lib``
     - one cell at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - netlist
     - ``final.v``
     - the routed netlist, scan chains and clock tree included
   * - parasitics
     - ``final.spef``
     - extracted with the flow platform's extraction rules
   * - constraints
     - ``views/otranto_func.sdc``, ``views/otranto_shift.sdc``
     - each mode's constraints with every port budget's reference register resolved

Pins and supplies
=================

The pins keep the sides given in the floorplan document (section Pins). ``VDD`` and ``VSS`` are the
TopMetal1 straps, 2.2 um wide, one pair every 75.6 um across the whole core, and the top's grid
must reach them from TopMetal2. The abstract obstructs every layer from Metal1 to TopMetal1 over
the whole die, so the top routes across the block on TopMetal2 only and meets the signal pins at
the die edge.

Timing views
============

A timing view is written with only its own corner's libraries loaded. With the slow and fast
libraries in one session, a view can carry the slow delays at the fast corner and so hide hold
misses at the top. The views use the ``func`` constraints with the block's 5% derates and its
uncertainty, with the clock trees propagated over the extracted wires. They are written without
the driving cell that the block's own constraints put on every input, since a view would count
that cell's delay into every arc from an input.

The clock trees sit inside the views. Input setup and hold and the clock-to-output delays are
therefore taken at the clock pins and include the block's insertion delay. The worst values at the
smallest slew and load are:

.. list-table::
   :header-rows: 1

   * - Arc
     - slow
     - typ
     - fast
   * - ``clk`` insertion delay, latest (ns)
     - 2.55
     - 1.64
     - 1.14
   * - minimum ``clk`` period (ns)
     - 7.659
     - 4.772
     - 3.226
   * - input hold after ``clk``, worst (ns)
     - 1.813
     - 1.201
     - 0.843
   * - input setup before ``clk``, worst (ns)
     - 0.412
     - 0.239
     - 0.104
   * - ``clk`` to output, latest (ns)
     - 4.738
     - 3.016
     - 2.027
   * - ``clk`` to output, earliest (ns)
     - 3.215
     - 2.043
     - 1.402

Because inputs must hold for up to 1.8 ns after ``clk`` at the pin, the top either delivers the
block's clock early by about its insertion delay or gives the input ports that much hold margin.
Delay exceptions that name an end point, such as those between ``clk`` and ``ring_clk``, are not
carried into the views, so a view can time a port path more tightly than the block's own
constraints do.

One parasitics file, from the platform's single set of extraction rules, serves all three corners.
The sign-off command extracts each corner separately and is the reference for the block's own
timing.

Checks
======

``make views`` ends with a check of the views against the routed block: the abstract's size and
pins equal the die and the block's pins, each timing view has every pin of the block, and every
output's delay rises from the fast to the typical to the slow view.
