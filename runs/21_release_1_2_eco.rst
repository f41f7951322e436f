=========================================================
Run 21: release 1.2, the STATUS clear as an ECO on 1.1
=========================================================

Commit ``5fb25f7``, RTL of release 1.1 (``5715607``) with ``eco/rtl.patch``, ``LANES = 4``. Release
1.2 adds the write-one-to-clear of ``STATUS`` bits 5:2 and the ``REVISION`` register (interface,
Registers and Status flags) as an ECO on release 1.1's routed database, which ``make`` still builds
from release 1.1's RTL and flow. ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch`` are
applied to copies under ``build/otranto_eco/src``, and ``make eco`` runs the stage on
``build/otranto/8_final.odb``.

Release 1.1 review findings
===========================

* The ``func`` and ``shift`` timing views differ in ``ring_clk``'s minimum period (4.943 and
  4.572 ns at slow) because only ``func`` times the recovery from the ring reset synchronizer:
  with ``test_mode`` at 1 in ``shift`` the reset mux passes the ``ring_rst_n`` pin, so that check
  starts at a port and leaves the arc, and a data path of the crossing sets it instead. The
  integration notes (Timing views) quote the case analysis, the two arcs and the views' reset
  lines. Nothing in the flow was wrong, and nothing changed.
* ``flow/check_views.py`` now fails on any line of the timing views, the delivered constraints
  and the abstract's pins that it does not read. ``make views-probes`` runs it on a copy of the
  views whose ``func`` slow view gives ring_clk's minimum period as a simple attribute, and
  requires it to fail naming that line (``line 1916 ... is not read by this check``); before the
  change the same copy passed and its row was dropped.
* ``make enable-toggle`` writes ``CONTROL.enable`` 0 and 1 between samples on the whole block at
  the shortest ring timing that the interface allows and checks the proof's two input properties
  on every lane across it (run 20). It passes with 21 cycles the shortest spacing across a toggle,
  and fails with ring_clk at 28 ns. It found that ``make lane-inputs`` had run with ``clk`` rounded
  to 8 ns, since the simulator's time step was 1 ns; it now runs in picosecond steps and still
  passes.

Changed registers
=================

The patched RTL, synthesized by release 1.1's script, has 118,027 cells against 117,974. One sweep
of the equivalence checker over the two netlists, register by register, lists every differing
point and leaves none undecided (``make eco`` fails otherwise)::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 5 compare points
    seem to differ and 0 are not decided

The five are the data inputs of the four flags and of the crossing's ``read_value[0]`` (DR-21).
An earlier form of the recipe read the checker's list of differences, which at 8 threads named
only ``read_value[0]`` and at 4 threads all five, so it was replaced by the sweep.

Cones
=====

``eco/cones.py`` traces each changed register's data input back to register outputs and ports in
the patched netlist. A net whose truth table over the same register outputs and ports equals a net
of release 1.1's routed netlist is taken from there, so only new logic becomes new cells.

.. list-table::
   :header-rows: 1

   * - Cone copy
     - New cells
     - Result
   * - whole cones
     - 103
     - the read mux's copy, placed at the centroid of its pins, missed setup by 0.672 ns
   * - nets equal gate for gate to routed ones taken from there
     - 94
     - few matches, since the two syntheses map the decode differently
   * - nets with equal truth tables taken from there
     - 34
     - electrical check: 4 routed nets at 9 and 10 loads against the fanout limit of 8
   * - as above, a routed net only while its loads stay within 8
     - 36
     - release 1.2

The 36 cells are the clear decode and each flag's clear term (9 cells: one NOR of the write decode
and, for each flag, a NAND and an AND-OR) and the new bit 0 of the read mux with the decode of
address 30 (27 cells), whose wide OR depends on more than 16 register outputs and so has no routed
twin. The
dead-gate sweep removed 17 cells of the old cones: the flags' four OR gates and 13 gates of the old
bit 0 of the read mux.

The ECO stage
=============

One round, in the order of the base flow's routed repair (DR-20, DR-22): fill removed, the cones'
cells created and connected and the dead gates removed, the new cells placed next to their loads
and legalized with every start cell locked, the touched nets' wires destroyed and routed again
(incremental global route, detailed route) with the routing layers, the padding and the clock-layer
hold of the base flow, extraction, repair only if the changed registers' paths or the block miss
their margins, antenna repair and a second route, then fill, supply connection and the GDS.

.. list-table:: The ECO stage at 8 threads (``build/otranto_eco/reports/eco.rpt``)
   :header-rows: 1

   * - Step
     - Time (s)
   * - read, extraction and timing of the start database
     - 8
   * - cones created, registers reconnected, dead gates removed
     - 1
   * - placement of the new cells, start cells locked
     - 0
   * - first route of the touched nets
     - 8
   * - extraction, repair check (not needed)
     - 6
   * - antenna check and repair (none needed), second route
     - 2
   * - fill and supply connection
     - 0

The whole of ``make eco`` took about a minute and a half with the synthesis up to date, the cones'
script 26 s of it, and synthesis 24 s more. The changed registers' data inputs ended with 1.517 ns
of setup slack at the slow corner and 0.197 ns of hold at the fast one, so the repair did not run.
No start cell moved, none was resized, and the router left no violation and the antenna check none.
A first form that placed each new cell at the centroid of all its pins, with the whole cones
copied, put the read mux's gates between its far sources and missed setup on ``read_value[0]``
by 0.672 ns, which a repair sizing seven cells up mended while moving one start cell; placing the
cells next to their loads removed the miss without a repair.

Results
=======

The sign-off command's ``--record`` run on ``signoff/otranto_eco.toml`` (build of commit
``5fb25f7``, 55 minutes at ``-j 8``) gave SIGNOFF PASS with 30 checks passed, the ``[frozen]`` check
among them::

    PASS  frozen       8 of 8 items passed
            note: placement: frozen.except allows 17 changes
    SIGNOFF PASS otranto-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 1.1 (run 19) and the ECO (this run), sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - synthesized cells
     - 117,974
     - 118,018 (the patched RTL's netlist)
   * - placed cells, fill included
     - 129,612
     - 129,631
   * - cells added, removed, resized, moved (``[frozen]``)
     - 
     - 36, 17, 0, 0
   * - nets rerouted (``[frozen]``)
     - 
     - 159
   * - setup slack, slow corner, ``func`` and ``shift``
     - +0.207 and +1.967 ns
     - +0.207 and +1.937 ns
   * - hold slack, fast corner, both modes
     - +0.133 ns
     - +0.133 ns
   * - ``clk`` insertion and skew, slow corner, extracted wires (clock check)
     - 2.635 and 0.201 ns
     - 2.635 and 0.201 ns
   * - port skew, clock slew
     - 0.077 ns, 59.3 ps
     - 0.078 ns, 60.2 ps
   * - wire, vias
     - 5.838 m, 940,525
     - 5.849 m, 941,255
   * - workload power, static drop
     - 79.65 mW, 0.60%
     - 79.65 mW, 0.60%
   * - coverage, lines and branches
     - 99.1%, 98.5%
     - 99.4%, 98.8%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The ``shift`` setup slack fell by 30 ps and the wire grew by 11 mm. The surviving mutants are 24 (a
lane's clock-gate enable held open), 29 (the lane bus's stage register never reset) and 30 (bit
sync's ``values`` never reset) of the first draw, and 109 of the control draw (bit sync's end flag
held low, release 1.1's mutant 108, numbered anew since the draw follows the RTL). All four are
mutations of RTL that the ECO leaves unchanged. Mutant 30 was proved equivalent in run 19 and is
counted a survivor here, where the command reports no proof of it; the same mutation changes no
output of release 1.1's RTL, and the ECO changes only ``ring_registers``. No mutant of either draw
fell in the ECO's lines, so the bad copies below stand in for them.

The own checks on the ECO's layout (``make eco-own-checks``, in the fresh clone's ``make signoff``)
passed: compliance with 0 clock wires below Metal4 on the 473 clock nets above the leaves, 0 of
48,150 shapes on reserved tracks, 0 padding faults, no unrouted net; the reserved-track probe with
995 wires and no marker; 14 scan chains; the power-up simulations on the RTL and the routed netlist;
the clock check with extracted wires at all three corners; and the equivalence of the routed netlist
to the patched RTL. Of the existing nets 106 had their wires changed, one of them a leaf clock net
(``clknet_leaf_95_u_chan__00097_``), to which the clock-layer hold does not apply, and 36 nets are
new (a comparison of the two DEFs' net sections, not kept). ``make eco-views`` wrote the views from
the ECO's database, and its abstract equals release 1.1's byte for byte.

The bench on the patched sources runs the nine runs of release 1.1 unchanged and the two new ones
(44 s in all in ``make eco-bench``, against the aim of 40 s). Each new run failed on at least one of
twelve copies of the patched RTL with one clear term wrong: a flag cleared by the wrong data bit,
the clear winning over a same-cycle event, a clear one cycle late, any flag bit clearing all four, a
write to any address clearing, bit 0 cleared by a write, ``REVISION`` reading 0, the housekeeping
status field never cleared, and ``table_overflow`` surviving a core reset. ``make eco-model-test``
runs the patched model's 55 tests.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - ``signoff run signoff/otranto_eco.toml --record`` (``-j 8``, 55 minutes)
     - the project's build of commit ``5fb25f7``'s sources
     - SIGNOFF PASS, 30 checks, record written (``runs/signoff.csv``, commit ``5fb25f7``)
   * - ``make signoff`` (``THREADS=8``, 117 minutes, other runs sharing the machine)
     - a fresh clone of ``5fb25f7`` beside the lock, build folder empty
     - every own check of both layouts passed; SIGNOFF PASS at ``otranto`` with 30 checks and at
       ``otranto-eco`` with 31, the lock included in both since the clone sat beside it; the
       stricter antenna check found 0 markers in either GDS; exit 0
   * - ``signoff run signoff/otranto_eco.toml --release`` (``-j 6``, 75 minutes, beside the
       clone's run)
     - the project's build
     - SIGNOFF PASS, 31 checks, the lock and the record among them

The clone rebuilt release 1.1's DEF byte for byte (the same as run 19's) and the ECO's DEF byte for
byte the one that the record and release runs read. Its release 1.1 sign-off gave the 96 figures of
run 19 but for the bench's time (34 s against 56 s), after the design, netlist and layout paths
moved into the top configurations (DR-19). Its ECO sign-off and the release run gave the 101
figures of the record run but for the bench's time (36 and 50 s against 35 s).

``.ci/run`` on a clean clone of ``5fb25f7`` with an empty home folder passed in 23 minutes, the
ECO stage with its compliance and equivalence checks and the ECO's bench among its steps, while the
clone's sign-off ran beside it.

Not checked
===========

* No real cause raises a flag in the first core cycles after a core reset, since the reset clears
  ``twiddle_loaded``, so an event there and its clear are not simulated. The earliest write after a
  core reset finds the flags at 0, so its effect is not seen either.
* ``cand_overflow`` is never set alone in the bench: 65 candidates also fill the carrier table.
* ``status_meet`` takes an event's cycle from the housekeeping record's time field, so a design
  whose record lagged its request by a cycle would move the test's reference with it.
* The kit's extra DRC rules were not run on the ECO's GDS.
* The ECO stage's repair, with every start cell marked not to be touched, was not needed and has not
  run in its present form. The first trial ran it without that mark: it resized seven cells, and one
  start cell moved, which led to the mark.
* The extra hold margin of 0.1 ns at the SRAMs' clock pins, which the base flow's routed repair
  applies while it repairs, is applied by the ECO stage only when it repairs, so its timing lines
  read the fast hold at 0.126 ns where the base flow's final report gives 0.103 ns.
