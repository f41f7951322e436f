====================================
Run 04: first detailed route and GDS
====================================

Commit ``11b732b``, ``LANES = 4``, 127,658 synthesized cells, 8 threads. The flow now runs to a
routed and filled block, a final stage that repairs on extracted wires at the slow and fast corners,
and a GDS merged from the DEF with the kit's cell and SRAM layouts.

Three causes kept the earlier flow from this point or from sign-off.

* The flow read the kit's technology LEF, whose via rules are named apart from those of the flow
  platform's LEF that sign-off reads (``viaTop1Array`` against ``viagen56``). Every DEF of the flow
  therefore stopped the sign-off reader. The flow now reads the platform's views.
* Global route left 28 tracks of overflow, one track over at each of 28 scattered gcells. The
  adjustments of 0.65 on Metal2 and 0.5 on Metal3 cut more capacity than those gcells could spare.
  With 0.4 and 0.25 the overflow fell to 3 tracks, at the channelizer column's west side where
  ``ring_in`` runs down from the north edge, and the detailed router cleared them. The flow now
  routes at up to 10 tracks of overflow.
* The detailed router, driven by timing, moved clock nets above the leaves down to Metal2 and
  Metal3 (2,117 um on 16 nets). These nets now route first on their guides, with the router's own
  per-net layer range held to Metal4 and Metal5 through a hook of the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - placement
     - -0.013
     - not judged
     - 62.0% from the scan netlist
   * - clock tree
     - +0.070
     - +0.072
     - insertion 2.935 ns, skew 0.142 ns (placement wires)
   * - global route
     - +0.190
     - +0.102
     - overflow 3 tracks
   * - detailed route, extracted
     - +0.132 slow
     - -0.004 fast
     - 0 router violations, 0 antenna violations
   * - after the routed repair
     - +0.130 slow
     - +0.097 fast
     - 0 router violations

The first sign-off run on the routed block (``--only timing,layout``) found four faults, all
mended in this commit or the next: 73 output ports met logic with no buffer (``buffer_ports`` now
runs before repair), clock-tree nets that shared their names with their buffers stopped the netlist
reader of the power and drop checks and left 78 nets without parasitics (the nets are now named
apart), the scan ports had no budget in the sign-off configuration, and 12 endpoints missed hold at
the fast corner by up to 28 ps on scan-data pins::

    FAIL  slack        37 of 39 items passed
          fail hold/func/fast_1p32V_m40C: -0.028123 ns (at least 0), u_ring.u_registers.search_peak_bin[8]$_DFFE_PN0P_/Q to u_det.peak_bin[9]$_DFFE_PN0P_/SCD; 12 of 29550 endpoints miss
    PASS  routing      6 of 6 items passed

The flow's nominal extraction had passed those 12, and sign-off reads the fast corner with 0.88
times the capacitance, so the routed repair now aims at 0.1 ns of hold margin.

A full sign-off run on this build was stopped after its first 14 checks, when the RTL changed (see
run 05). Those checks passed, DRC and LVS of the GDS included::

    PASS  equiv        6 of 6 items passed, 670 s
    PASS  crossings    6 of 6 items passed, 811 s
    PASS  lvs          13 of 13 items passed, 2871 s
    PASS  drc          3 of 3 items passed, 3073 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  coverage     3 of 3 items passed, 3569 s

Timing, power, drop, gate simulation and mutants were not reached in that run.
