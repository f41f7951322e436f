=====================================
Run 02: four lanes, placement
=====================================

The flow was run to placement at ``LANES = 4`` on commit ``11257ad``, without timing repair. The
die came to 4.33 mm2 at 64% placed utilization, with 63.1 to 63.6% in each lane region. Worst slack
was -1.704 ns and total -130 ns, and 17 of the 20 worst paths were in the channelizer's butterfly,
from the product register to the rounded sum:

::

   -1.704 chan chan u_chan.u_butterfly.product2[1]$_DFF_PN0_/Q -> u_chan.u_butterfly.sum_second[30]$_DFFE_PN0P_/D
   -1.083 lane2 lane2 g_lane[2].u_lane.u_mixer.u_table.sine[5]$_DFFE_PN0P_/Q -> g_lane[2].u_lane.u_mixer.u_rotator.imag_sin[27]$_DFFE_PN0P_/D

The butterfly added two 32-bit products and the rounding constant in one stage, and the rotators
fed 16x16 products straight from the sine and cosine registers. Both were split into byte partial
products registered in the first stage, with one add in the second (commit ``be15b76``), which kept
every latency. Setup repair was added to the placement stage (run 03).
