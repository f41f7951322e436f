==========================================
Run 01: trial synthesis and sizing
==========================================

The whole block was synthesized at the default of eight lanes with the first complete RTL, then
floorplanned, given its grid and scan flip-flops, and placed, to size the design before the
outline is fixed.

Result
======

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Flip-flops
   * - one lane
     - 23,939
     - 2,231
   * - all shared units
     - 27,264
     - 4,880
   * - whole block, ``LANES = 8``
     - 218,656
     - 22,728

The lane is 2.4 times the plan's 10,000 cells. Its two complex multipliers take about 12,000
cells, the CIC decimator 3,600, the two sine and cosine tables 2,200 and bit sync with the output
register 3,200. At eight lanes the placed core was 3,230.88 x 2,154.60 um, and the die of
7.078 mm2 broke the 7 mm2 outline limit, which the floorplan check reported:

::

   core 3230.88 x 2154.60 um, ratio 1.500, die 7.078 mm2
   utilization 62.0 % from the scan netlist, 64.2 % placed
   FAILED: die is 7.078 mm2, over the 7 mm2 outline limit

Placed timing at the slow corner was -1.896 ns worst and -364 ns total, on the lanes' mixer
multipliers and on the lane bus's strobe, which fans out into every lane.

Sizing
======

The sizing rule of the plan takes the value of ``LANES`` from 4 to 10 whose cell count is nearest
100,000 and whose macros fit the outline. The block has about 27,000 cells of shared units and
24,000 cells a lane:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Fits the outline
   * - 4
     - 119,396 (synthesized)
     - yes
   * - 6
     - about 171,000
     - yes
   * - 8
     - 218,656 (synthesized)
     - no, 7.078 mm2

``LANES`` is therefore 4. The concurrent-bursts goal follows it and is 4, while the locked limits
ask for 8, so that goal stands open (see the README). The lane's size is the first thing to reduce
before the outline is fixed: the mixer needs a product only every 16 cycles and can share its
multipliers, which would bring five lanes within reach.
