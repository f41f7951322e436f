=========================================
Run 03: repair, clock tree, global route
=========================================

Commit ``d878add``, ``LANES = 4``, 127,658 cells, 8 threads. Placement now repairs setup, the
fourteen scan chains are stitched by location (13 of 1,095 flip-flops on ``clk``, one of 312 on
``ring_clk``), and the clock tree runs a trunk from the southwest corner to a tap in the band with
balanced branches to every region.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Other
   * - placement, before repair
     - -1.193
     - -28.3
     - not judged
     - worst in lane 0's CIC output
   * - placement
     - +0.170
     - 0
     - not judged
     - 62.0% from the scan netlist, 63.3% placed
   * - clock tree
     - +0.150
     - 0
     - +0.056
     - insertion 2.817 ns, skew 0.188 ns, branch taps 1.150 to 1.242 ns
   * - global route
     - +0.276
     - 0
     - +0.072
     - overflow 28 tracks, 48 antenna diodes

The first clock tree reached 1.43 ns of skew, because the tree builder does not balance the
flip-flops behind a clock gate against those on the branch itself. Each branch now pads the ungated
group with buffers by measurement. Most of the 28 overflowed edges lie under the TopMetal1 straps,
where the rail via stacks take tracks on Metal2 to Metal5, and in the band between the lane
columns. Routability-driven placement took the count from 34 to 28. Detailed routing was not run,
since the flow starts it only with no overflow. Hold was repaired at the slow corner only.
