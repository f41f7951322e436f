======================================
Run 10: corner blockage trial, dropped
======================================

Commit ``b095579`` with one change to the floorplan script that was not committed, ``LANES = 4``,
from synthesis to global route in a scratch build folder at 8 threads.

Cause
=====

Global route leaves 4 tracks of overflow in runs 05 to 09. Three lie in the 10 um strip between
the die's west edge and the channelizer's first bank (x 0 to 14 um, y 1,433 to 1,447 um), on
nets of about 460 detector and 115 channelizer cells placed in the corner north of the bank and
west of the power memory (x 10 to 109 um, y 1,488 to 1,720 um). That corner leads out only past
the bank, so its nets to logic south of the bank run along the die edge. The fourth lies in the
band near the decoder.

Trial
=====

A hard placement blockage over that corner, made after the rows are cut, kept it empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 layout
     - Trial
   * - overflow after the first global route (tracks)
     - 3
     - 1
   * - overflow after repair (tracks)
     - 4
     - 1
   * - setup worst at placement (ns)
     - +0.138
     - -0.115
   * - setup worst after repair at global route (ns)
     - +0.268
     - +0.151
   * - hold worst after repair at global route (ns)
     - +0.105
     - +0.095

The remaining track lies in the same strip beside the twiddle memory's southwest corner (y 583 to
590 um), on the twiddle words' nets to the butterfly and on input port nets. The trial lost
0.12 ns of setup slack at global route against the sign-off margin of +0.181 ns, and it did not
reach zero overflow, so it was not taken further. The block keeps the layout of run 09.
