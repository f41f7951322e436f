==========================
Run 08: hand-off views
==========================

Commit ``e9a0369``, RTL frozen at ``1eb578a``, ``LANES = 4``. ``make all`` rebuilt the block from
synthesis at 8 threads in 3 minutes 57 seconds. The synthesized netlist and the routed DEF are
byte-identical to run 07's, since the constraints' new ``timing_view`` switch is unset in every
stage before the views.

Cause
=====

The block had no abstract, no timing view and no constraints that stand without the sign-off
command's arrival helper, so a chip team could not place it or time its ports.

Fix
===

``make views`` writes the abstract with the func constraints, the shift constraints in a second
session, and one timing view per corner, each with only that corner's libraries loaded and without
the inputs' driving cell. A check then compares the views with the routed block::

    views: 192 signal pins, 2 supply pins, die 2582.4 x 1731.24 um, 89 outputs with delays at every corner
    views: pass

The worst arcs at the smallest slew and load, read from the three timing views:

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

The slow view's minimum period of 7.659 ns matches run 07's setup slack of +0.181 ns on the
7.843 ns clock.

Checks seen to fail
===================

The check failed on two bad inputs. With the slow view copied over the fast one, all 89 outputs
failed the rise from fast to slow (``rec_data[0]`` 5.147/3.336/5.147 ns). With ``rec_valid``
removed from the abstract, the pin comparison failed on ``rec_valid``. A fast view written with the
slow and fast libraries loaded in one session had the same delays as the view written alone
(``rec_valid`` 1.422 ns), so the layout tool in use does not show the mixed-corner fault. The views
are still written one corner a session.

Not checked
===========

No top-level design has read the views. The timing views leave out the delay exceptions that name
an end point, which can only make port arcs tighter. One parasitics file from the platform's
single set of extraction rules serves all three corners.
