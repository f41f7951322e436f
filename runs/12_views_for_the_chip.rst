===================================
Run 12: hand-off views for the chip
===================================

Commit ``ed304ce`` on the routed block of run 09 (commit ``d53c755``), with the routed database,
DEF, parasitics and rules copied into a build folder of its own. ``make views`` ran with 4 threads
in 1 minute 36 seconds and rebuilt no stage of the flow.

Cause
=====

The abstract of run 08 obstructed every layer from Metal1 to TopMetal1 over the whole die, so the
chip could not use the reserved Metal5 tracks that the requirements leave to it. The timing views
covered the ``func`` mode only, and no top had read any of the views.

Fix
===

The router writes the abstract with every layer in use obstructed over the die, as before, and the
same session then replaces the Metal5 obstruction by strips between the 1,017 reserved tracks over
the core. Each track is open over its 0.2 um wire and the spacing that the layer's table gives the
strip beside it, which is 0.24 um between tracks and 0.6 um beyond the first and last, where the
strips are over 10 um high. A first version opened every track by 0.24 um on both sides. The new check found
the first and last tracks blocked by the wide strips, although the router's design rule check
passed that version, so the check is the stricter of the two.

A ``shift`` timing view is now written at each corner beside the ``func`` one. The two modes differ
only at the reset pins, which with ``test_mode`` high reach every flip-flop of their domain, so
``rst_n`` needs 4.447 ns of recovery before ``clk`` at the slow corner in ``shift`` against -1.149 ns
in ``func``. Each view session also reports what the reset pins leave of their 7.843 ns bound,
which no view carries.

``make views`` then reads every view into a bare top generated from the abstract, one mode and
corner a router session, and runs each check once on a bad input::

    views: abstract written, Metal5 open on 1017 reserved tracks, 0.68 um wide, 1.04 um beside the margins
    views: shift slow: rst_n to the flip-flops it clears, slack 1.683 ns
    views: 192 signal pins, 2 supply pins, die 2582.4 x 1731.24 um, outputs with delays at every corner: 89 func, 89 shift
    views: abstract build/otranto/views/otranto.lef: Metal5 open on 1017 of 1017 reserved tracks over the core, 0 of 3106 other tracks open, Metal1, Metal2, Metal3, Metal4, TopMetal1 closed over the die
    views: pass
    abstract: otranto.lef, 1017 Metal5 wires of 0.20 um across the block on the reserved tracks, 0 design rule markers
    top: func slow setup from a west input time_count[20] to u_otranto/time_count[20], slack 3.859 ns
    top: func slow setup to an east output u_otranto/rec_last to rec_last, slack -0.103 ns
    top: func slow hold  from a west input smp_q[15] to u_otranto/smp_q[15], slack -1.857 ns
    top: func slow hold  to an east output u_otranto/rec_data[57] to rec_data[57], slack 3.095 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 12
   * - reserved tracks open in the abstract
     - 0 of 1,017
     - 1,017 of 1,017
   * - other Metal5 tracks open in the abstract
     - 0
     - 0 of 3,106
   * - router's markers with a wire on every reserved track over the abstract
     - 1,017
     - 0
   * - timing views
     - 3, ``func``
     - 6, ``func`` and ``shift``
   * - sessions of the bare top that link every pin and find both paths
     - none run
     - 6 of 6
   * - ``rst_n`` reset bound left to the top, slow corner
     - not reported
     - 7.298 ns ``func``, 1.683 ns ``shift``

The ``func`` timing views are those of run 08 but for the library name. The bare top's negative
slacks come from its clock reaching the block's pin with no latency, and the integration notes give
the latency that closes them.

Checks seen to fail
===================

On the abstract as the router writes it, with Metal5 obstructed over the whole die::

    views: FAIL 1017 of 1017 reserved Metal5 tracks are blocked, first at y 11.760 um by the obstruction 0 -0.1 2582.4 1731.24
    abstract: otranto_whole_layers.lef, 1017 Metal5 wires of 0.20 um across the block on the reserved tracks, 1017 design rule markers

On the abstract without ``rec_valid``::

    top: FAIL pin rec_valid of the timing view is not in the abstract

The router only warns when it links the bare top to that abstract, and times the other pins as
before. The first abstract, with 0.24 um beside the margin strips, failed with 2 of 1,017 tracks
blocked, first at y = 11.76 um.

Not checked
===========

No chip floorplan has placed the abstract, routed real nets on the reserved tracks or joined the
supply straps from TopMetal2. Wires drawn on
them were checked for design rules only. The coupling between such wires and the block's own
Metal5 wires is in neither the block's timing nor its views. The reserved-track probe of the routed
block covers the core's width, and the 10.08 um margins east and west of it only by the compliance
check's count of shapes. The views were read by the router's timer alone. Every timing figure rests
on the one nominal RC extraction. ``scan_en`` and ``test_mode`` are timed in no view.
