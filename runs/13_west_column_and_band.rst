=========================================
Run 13: west column and band, no overflow
=========================================

Commit ``16bfb36``, RTL frozen at ``1eb578a``, ``LANES = 4``, from synthesis to GDS at 8 threads.
The trials ran from the same synthesized netlist to global route at 4 threads, and the chosen one
gave the same figures at 8.

Cause
=====

Global route left 4 tracks of overflow in runs 05 to 09, and detailed routing was allowed to start
at up to 10. Three lay in the 10 um margin between the die's west edge and the channelizer's first
bank. The power memory stood 139 um from the west end of the north edge, above the bank, and the
two halos between them closed the gap. The corner north of the bank and west of the power memory
(about 100 x 230 um) was open to cells, and the placer filled it with about 460 detector cells and
115 channelizer cells (run 10). Their nets to the channelizer logic south of the bank could only run
down the margin. The fourth track
lay in the band, beside the TopMetal1 strap at x = 1,649 um.

Fix
===

The power memory and the channelizer column now stand one halo (40.32 um) in from the west end of
the core. The strip beside them is halo, so no cell is placed there, and with the die margin it is
a routing channel about 50 um wide along the whole column. The ring pins sit on the north edge
above it. Bank 0 moved down so that one halo of rows lies between the two halos under the power
memory. Those rows hold the power memory's output registers beside its pins and open to the east.
The band is filled to 55% instead of 62%, which makes it 197 um high instead of 174 um. The flow
now routes in detail only after a global route without overflow.

.. list-table::
   :header-rows: 1

   * - Trial (global route)
     - overflow after repair (tracks)
     - setup at placement (ns)
     - setup after repair (ns)
   * - column inset, no rows under the power memory, band at 62%
     - 1, in the band
     - -0.289
     - +0.155
   * - column inset, rows under the power memory, band at 62%
     - 3, in the band
     - +0.256
     - +0.349
   * - the same, band at 55% (taken)
     - 0
     - +0.286
     - +0.381
   * - the same, band at 50%
     - 2, in the band
     - +0.327
     - +0.339

Without the rows under the power memory, its output registers stood east of the bank, up to 400 um
from the pins of the first data bits, and ten of the twenty worst paths at placement were its reads
(down to -0.027 ns after repair); the worst, -0.289 ns, was in lane 1's rotator. Every band overflow of the trials
lay in the gcell column just west of the TopMetal1 strap at x = 1,649 um, where the straps' via
stacks take tracks from the horizontal layers and the lane bus and the lanes' records cross the
decoder's part of the band. At 50% the band's overflow came back in that column, so zero at 55% is
a result of this placement and not a margin of several tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 layout
     - Run 13
   * - overflow after the first global route (tracks)
     - 3
     - 0
   * - overflow after repair (tracks)
     - 4
     - 0
   * - setup worst at placement (ns)
     - +0.138
     - +0.286
   * - setup worst after repair at global route (ns)
     - +0.268
     - +0.381
   * - hold worst after repair at global route (ns)
     - +0.105
     - +0.068
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - ``clk`` insertion and skew, slow corner, extracted (ns)
     - 2.732, 0.245
     - 2.960, 0.244
   * - sign-off setup, func, slow (ns)
     - +0.181
     - +0.215
   * - sign-off hold, fast (ns)
     - +0.119
     - +0.143

The sign-off figures of run 13 are from ``signoff run --only slack,electrical`` on this build
(slack 39 of 39 and electrical 19 of 19 items passed). The own checks passed on it: compliance (0
shapes on reserved tracks of 69,690), the reserved-track probe (1,017 wires, 0 markers), the scan
shift through 14 chains, the power-up simulations, the clock check and the equivalence of the
routed netlist with the RTL.

The clock trunk is 2,498 um long against 2,377 um, because the column and the boundary moved east.
Insertion at the slow corner rose by 0.23 ns to 2.960 ns, 40 ps under the limit of 3.0 ns. The
trials of the band at 50% and 62% came out up to 0.15 ns earlier at the local trees, so most of the
rise comes from how the local trees were evened out, not from the trunk.

Congestion
==========

``make congestion-image`` draws the global router's congestion map in OpenROAD, from the global
route stage's DEF with the flow's layer adjustments. The map is the ratio of use to capacity,
clipped at 100%, so it shows where demand is high. The overflow figures above come from the flow's
own router report.

.. image:: images/13_congestion_before.png
   :width: 600

Run 09's layout: the red strip between the power memory and the first bank and the corner above
the bank, with the margin beside the bank, are the shut-in cells and their nets.

.. image:: images/13_congestion_after.png
   :width: 600

Run 13: the corner is halo, the rows under the power memory open to the east, and the channel
beside the column carries the column's nets. The band's hot spot west of x = 1,649 um remains the
busiest area of the block.

Not judged: whether a wider channel would let the column's nets and the twiddle words, which run
along it, use fewer detours.
