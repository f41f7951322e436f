======================================
Run 05: frozen RTL, routed and checked
======================================

Commit ``1cd62bb`` with the RTL frozen at ``1eb578a``, ``LANES = 4``, 127,800 synthesized cells, 8
threads. The RTL change is the BCH core's locator read, which could read past its array in the
PDF-2 core and left the equivalence proof without an answer. The flow changes are the clock-tree
padding and the margins of the routed repair.

The clock check with extracted wires read 3.021 ns of insertion at the slow corner on run 04's
database, over the 3.0 ns limit. The subtree padding rounded each subtree's lag to whole 0.1 ns
steps, so a subtree could end up later than the one it was matched to, and the next round padded
every other subtree again. Padding now goes in whole steps below the first round's latest subtree
only, and that subtree gets none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - insertion, skew at the tree stage (placement wires)
     - 2.935, 0.142 ns
     - 2.675, 0.156 ns
   * - insertion, skew, slow corner, extracted
     - 3.021, 0.280 ns
     - 2.754, 0.268 ns
   * - insertion, skew, fast corner, extracted
     - 1.340, 0.100 ns
     - 1.224, 0.119 ns
   * - setup WNS, slow, after the routed repair
     - +0.130 ns
     - +0.184 ns
   * - hold WNS, fast, after the routed repair
     - +0.097 ns
     - +0.097 ns
   * - global-route overflow, router violations
     - 3, 0
     - 4, 0

A trial of the padding change on run 04's RTL first gave +0.001 ns of setup after the routed repair,
on a lane rotator path from ``u_loop.live_enter`` through the product select. The repair now aims at
0.05 ns of setup margin, which gave +0.052 ns there, and the frozen RTL's placement came out at
+0.184 ns on its own.

The own checks on this database:

* compliance: 0 clock wire below Metal4 on the 523 nets above the leaves, 0 of 68,412 Metal5 shapes
  on reserved tracks, 0 padding faults among 16,095 padded cells, 0 unrouted nets;
* reserved-track probe: 1,017 wires of 0.2 um, 0 markers (13,587 with the wires one track over);
* scan shift: 14 of 14 chains pass;
* power-up: no unknown control output over 98,789 ``clk`` and 19,372 ``ring_clk`` edges, RTL and
  routed netlist;
* equivalence of the final netlist with the RTL: proved in 92 s on 8 threads.

The compliance check was seen to fail on a trial route before the clock-layer hook, with 1,960 um
of clock wire below Metal4 on one net and one padding fault.
