=====================================
Run 11: stricter antenna check
=====================================

The routed GDS of commit ``d3dbe3a``, whose DEF is byte-identical to that of a clean clone's CI
build at the same commit and whose layout is run 09's. ``make antenna-strict`` ran the check alone,
on one core, in 57 minutes (6.1 GB).

Cause
=====

The kit's antenna deck, which the sign-off command runs, grants a net the higher ratio limit of a
protected gate at every metal level as soon as any diffusion joins the net, also where only a
higher metal joins it. While the lower levels are etched, such a gate has no discharge path yet.
The router's own antenna check counts level by level, but it was the only check of that kind.

Check
=====

``flow/antenna_strict.py`` derives a deck at run time from the installed kit (none of the kit's
text is kept in the project) with three edits, each of which must match exactly once or the check
stops: the whole-net diode flag is dropped, so that every net is held to the limit of 200 without
a diode, and each level's cumulative ratio counts as protected only where a diffusion of over
0.16 um2 joins the net through that level or below. The deck's folder is set to the kit's. KLayout
runs the derived deck, and the script fails on any marker, on a report that lacks one of the
deck's rules, on KLayout's exit status and on a time-out of four hours.

Seen to fail
============

``make antenna-probe`` (in CI) writes two inverters, the second one's input carrying a Metal2
plate that only Metal3 joins to the first one's output:

.. list-table::
   :header-rows: 1

   * - Input
     - Plate
     - Ratio at Metal2
     - Stricter check
     - Kit's deck
   * - ``clean``
     - 1 um square
     - about 4
     - 0 markers, pass
     - not run
   * - ``late_driver``
     - 60 um square
     - about 14,900
     - 12 markers (``Ant.b`` from Metal2 to TopMetal2, 2 gates each), fail
     - 0 markers

The kit's deck passes the second input because the driver's diffusion, joined on Metal3, counts
for Metal2 too and raises the limit to 20,000. The script also stopped, with exit status 2, on a
missing GDS, on a wrong top cell name and on a copy of the deck in which one of the edited lines
was changed.

Result
======

::

   antenna-strict: final.gds top otranto, 31 rules read, 0 markers

No net of the block breaks the limit of 200 at any level by this reading, so the router's antenna
repair left no gate that only a higher metal protects.

Not checked
===========

The check reads the merged GDS, the kit's SRAM layouts included, so the gates inside the SRAMs
count on the nets that reach them. It does not judge the nets that a top level joins to the
block's pins; the abstract carries each pin's antenna areas for that.
