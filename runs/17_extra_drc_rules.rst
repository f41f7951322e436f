==============================
Run 17: the kit's extra rules
==============================

The routed GDS of release 1.0 (run 15, commit ``b2014ea``, the same layout as ``8023d0d``), under
the kit's extra DRC rules. Release 1.0 was signed off with ``decks.extra_rules = false``, which the
sign-off command allows above 10,000 cells and which a release run applies in any case, so these
rules had not been run on the block. ``signoff/otranto_extra.toml`` is the sign-off configuration
with the extra rules on, and it shares every other setting and the locked limits with
``signoff/otranto.toml`` through ``signoff/otranto.block.toml``.

Run
===

``signoff run signoff/otranto_extra.toml -D out=DIR --only drc -j 2 --out OUT`` ran on copies of
the release's ``final.gds`` and ``final.def``. At two cores the command runs the extra deck as one
job on one core, beside the main deck. The check took 18,902 s (5.3 hours), against 2,646 s for the
drc check without the extra rules at ``-j 8`` in run 15. A second run at ``-j 4``, where the
command splits the extra deck into six jobs, was started later and stopped once the first had
passed; its finished jobs (the latch-up rules and the metal, via, slot and fill rules) had found no
marker either.

::

    PASS  drc          3 of 3 items passed, 18902 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL otranto-extra (not signed off): 1 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules read
     - Markers
   * - extra rules
     - 272
     - 0
   * - main deck, front end
     - 41
     - 0
   * - main deck, back end
     - 540
     - 0
   * - wells
     - 9
     - 0
   * - all
     - 862
     - 0

The GDS holds every shape and cell of the database (items ``gds/wires`` and ``gds/cells``). No
rule of the extra deck is broken by the block, so nothing is listed and nothing changed in the
flow.

Not checked
===========

* The SRAMs are black boxes to the decks, so the extra rules were not applied inside them or across
  their boundary shapes.
* The kit's density rules were not run (``decks.density`` stays off), and the layout has no fill.
* The run was made on release 1.0's layout only. Sign-off leaves the extra rules out, so a later
  layout needs this run again.
