==========================================
Run 19: layout and sign-off of release 1.1
==========================================

Commit ``46a3ca7``, RTL frozen at ``5715607`` (the two-multiplier mixer of run 18), ``LANES = 4``.
The floorplan script derived the outline again from the smaller scan netlist, the flow was closed
on it, and ``make signoff`` ran on a fresh clone with an empty build folder. The sign-off figures
below are those of that run, which gave SIGNOFF PASS. They equal the figures that the sign-off
command's ``--record`` run on the same layout wrote to ``runs/signoff.csv``.

Outline
=======

The scan netlist of 117,983 cells (synthesis report count; 117,974 by the sign-off command) and
nine SRAMs fills 62% of a core of 2,505.12 x 1,670.76 um in a die of 2,525.28 x 1,693.44 um
(4.276 mm2, 4.3% under release 1.0's 4.471 mm2). The floorplan's structure is that of release 1.0,
scaled by the script: the channelizer column one halo in from the west edge, the detector's SRAMs
on the north and south edges, the lane buffers on both edges of the east part and the band between
them. The west region is 579.8 um wide (564.0 um before) and the band runs from y = 733.32 to
937.44 um (756.00 to 952.56 um). Macro positions are listed in the floorplan report
(``build/otranto/reports/floorplan.rpt``).

Global route
============

On the new outline the first trials left 6 to 16 tracks over capacity, in the gcell columns of
three TopMetal1 straps in the middle of the band, on nets of the BCH decoder and the record output.
The cells there were about 60% dense, not packed. Each of those columns gave 2 to 6 of its 21
horizontal tracks to the rails' via stacks (Metal2 and Metal3 pads and a Metal4 jog on every rail
under every strap). Band fills of 45% to 55%, a placement density of 0.66 and padding on the
decoder's cells all left overflow. The trials ran at 4 threads, but for the first and the last,
which ran at 8 threads as the release does:

.. list-table::
   :header-rows: 1

   * - Trial (floorplan to global route)
     - Overflow (tracks)
     - Setup at global route (ns)
   * - flow of release 1.0, band 55%
     - 6
     - +0.403
   * - band 50%, band 45%
     - 14, 16
     - +0.359, +0.318
   * - density 0.66, band 55% and 50%
     - 6, 10
     - +0.392, +0.368
   * - decoder cells padded by one site
     - 21
     - +0.352
   * - rail stacks under every other strap
     - 8
     - +0.398
   * - routability target 0.9
     - 5
     - +0.360
   * - stacks under every other strap and target 0.85, inflation 3
     - 0
     - +0.361
   * - stacks under every other strap and target 0.80, inflation 3 (the release flow)
     - 0
     - +0.292

Two changes were taken together (commits ``16f3c36`` and ``ee9fa49``). Each net's rails climb to
every other TopMetal1 strap of the net, which halves the stacks from 10,737 to 5,417 and leaves one
strap column in two without them. The placement's routability pass swells cells until the busiest
gcells are estimated at 80% of their tracks, with an inflation coefficient of 3. At a target of
0.85 the hot spot came back at band fills of 50% and 60% (1 and 4 tracks). A grid with stacks under
every third strap failed the power grid stage's connectivity check on ``VSS``.

With both changes the release flow's global route leaves no overflow at the band fill of 55%, in
its first route and after repair. ``make band-margin`` routes the block again with the band filled
five points less::

    band   cells    254814 um2 rows    436654 um2 utilization  58.4 %  own cells inside  86.8 %  overflow    0 tracks
    band-margin: PASS, band fill 0.50, overflow 0 tracks

Band fills of 35% and 75% also left no overflow (3 threads). ``make band-margin-check`` was seen to
fail on a copy of the route report with 3 tracks over capacity and on one without the overflow
line. The static drop rose from 0.28% to 0.60% with half the stacks, against the limit of 3%.

Setup closure
=============

The routed block's extracted wires took a carrier loop path in lane 1 to -0.004 ns, from
``live_enter`` through the rotator's products to ``real_sin_high[23]``. That logic is release
1.0's, and global route had left the block at +0.292 ns. The routed repair aimed at only 0.05 ns
and stopped at +0.070 ns, below the aim of +0.18 to +0.22 ns. With its margin raised to 0.2 ns
(commit ``7b6f0b0``) it ends at +0.201 ns with no router violation::

    routed, slow corner: setup worst -0.004 ns total -0.004 ns, hold worst 0.117 ns total 0.000 ns
    eco: 0 router violations, 15 s
    after eco, slow corner: setup worst 0.201 ns total 0.000 ns, hold worst 0.405 ns total 0.000 ns
    after eco, fast corner: setup worst 2.364 ns total 0.000 ns, hold worst 0.103 ns total 0.000 ns

The sign-off command's worst setup paths are the same loop paths in lane 1 (``live_enter`` to
``imag_cos_low[24]``, +0.207 ns, and ``imag_cos_low[23]``, +0.215 ns), then the channelizer's
butterfly (+0.298 ns).

Clock
=====

The clock tree script is unchanged. ``clk`` insertion at the slow corner came out at 2.635 ns
against release 1.0's 2.960 ns, under the aim of 2.8 ns, so the local trees' balancing was not
changed. The tree stage added fewer balancing steps ahead of the subtrees (5 to 9 on the local
buffers and at most 2 on the clock gates, against 8 to 12 and up to 6), since the latest subtree,
to which the others are evened out, arrives earlier. The trunk is 2,459 um against 2,498 um.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 15)
     - Release 1.1 (this run)
   * - synthesized cells (per unit in run 18)
     - 127,791
     - 117,974
   * - cells of one lane, flip-flops of the block
     - 25,836, 14,547
     - 23,380, 14,111
   * - die (um, mm2)
     - 2,582.40 x 1,731.24, 4.471
     - 2,525.28 x 1,693.44, 4.276
   * - core (um, mm2)
     - 2,562.24 x 1,708.56, 4.378
     - 2,505.12 x 1,670.76, 4.185
   * - placed cells, cell area (mm2), utilization
     - 142,138, 2.122, 65.1%
     - 129,612, 1.976, 64.6%
   * - setup slack, slow, func and shift (ns)
     - +0.215, +2.131
     - +0.207, +1.967
   * - hold slack, fast, both modes (ns)
     - +0.143
     - +0.133
   * - ``clk`` insertion and skew, slow (ns)
     - 2.960, 0.244
     - 2.635, 0.201
   * - ``clk`` insertion and skew, typ and fast (ns)
     - 1.905, 0.158 and 1.324, 0.120
     - 1.711, 0.133 and 1.182, 0.102
   * - global route overflow at band fills of 55% and 50% (tracks)
     - 0, 2
     - 0, 0
   * - wire length (m), vias
     - 6.27, 1,034,948
     - 5.84, 940,525
   * - workload power (mW), of it the clock
     - 83.93, 26.95
     - 79.65, 24.59
   * - static drop
     - 0.28% (3.39 mV)
     - 0.60% (7.23 mV)
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.1%, 98.5%
     - 99.1%, 98.5%

The clock figures come from the clock insertion check (``make own-checks``) with extracted wires.
Release 1.0's overflow at a band fill of 50% is that of run 13.

Sign-off
========

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  bench        13 of 13 items passed, 117 s
            note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
    PASS  placement    3 of 3 items passed, 117 s
    PASS  structure    6 of 6 items passed, 131 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 544 s
    PASS  parasitics   3 of 3 items passed, 686 s
    PASS  electrical   19 of 19 items passed, 722 s
    PASS  slack        39 of 39 items passed, 763 s
    PASS  corners      12 of 12 items passed, 763 s
    PASS  clocks       16 of 16 items passed, 1347 s
    PASS  sdc          21 of 21 items passed, 1348 s
    PASS  power        4 of 4 items passed, 2410 s
    PASS  drc          3 of 3 items passed, 2580 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          13 of 13 items passed, 3046 s
    PASS  ir           2 of 2 items passed, 3262 s
    PASS  gatesim      18 of 18 items passed, 3439 s
    PASS  mutants      2 of 2 items passed, 4104 s
    PASS  rtl          7 of 7 items passed, 4143 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS otranto: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lines of crossings, antenna, coverage, routing, macros, constrained and exceptions, all PASS,
are left out above. The lock check does not apply in a clone outside the project's folder, and it
passed in the release run below. ``make signoff`` took 77 minutes and exited 0, and its 96 figures
equal those of the ``--record`` run, made in the project's folder on a build of the same RTL, flow
and settings, but for the testbench's run time (56.5 s against 56.1 s). The routed DEFs of the two
builds are byte-identical.

The own checks passed before the command ran, and the stricter antenna check beside it::

    compliance: shapes on reserved Metal5 tracks: 0 of 47785
    compliance: PASS
    probe: 995 Metal5 wires of 0.20 um on the reserved tracks (phase 0), 0 design rule markers
    scan: 14 passed, 0 failed
    power-up: no unknown control output
    clock: slow clk      insertion 2.635 ns (limit 3.00), skew 0.201 ns (limit 0.60), ...
    equivalence: PASS
    views: pass
    views-probe: PASS, the view check and the router failed the whole-die Metal5 obstruction, and the top read failed without rec_valid
    antenna-probe: PASS, the small plate passed and the large one failed on Metal2
    antenna-strict: final.gds top otranto, 31 rules read, 0 markers

The surviving mutants are 24 (a lane's clock-gate enable held open), 29 (the lane bus stage never
reset) and, in the control draw, 108 (bit sync's end flag held low), all listed in the README.
Release 1.0's fourth survivor, bit sync's ``values`` never reset (mutant 30), was proved equivalent
by the command in this run, as was mutant 32.

Release
=======

``signoff run signoff/otranto.toml --release`` ran from the project's folder on the same build,
with the lock compared::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        13 of 13 items passed, 76 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 3513 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 3809 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS otranto: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 64 minutes at ``-j 8`` and passed every check that the first run passed, and
the lock as well. The kit's extra DRC rules are left out of a release of over 10,000 cells, and no
``[[extra_bench]]`` or own release test is configured.

Compared with the README
========================

This run is the trial of a new user: a fresh clone, an empty build folder and ``make signoff``.
Every row of the README's targets table and every figure of its status and open items was compared
with this run's log and report (``report.json``), and the README's figures were written from them.
``make signoff`` does not run the floorplan target check or ``make band-margin``. The outline row's
62.0% start comes from that check on the same layout (``check: utilization 62.0 % from the scan
netlist, 63.2 % placed``), and the overflow at a band fill of 50% from ``make band-margin`` at 8
threads. CI runs the floorplan target check on every landing.

The kit's extra DRC rules
=========================

``signoff run signoff/otranto_extra.toml -D out=DIR --only drc -j 3 --out OUT`` ran on copies of
the routed GDS and DEF of the ``--record`` build, whose DEF is byte-identical to the release
build's. At three cores the command split the extra deck into six jobs::

    PASS  drc          3 of 3 items passed, 8619 s
            note: density was not checked
    SIGNOFF PARTIAL otranto-extra (not signed off): 1 passed; not run: ...

The deck check ran 862 KLayout rules, the main deck's and the extra ones, and found no marker
(``drc_violations`` 0). It took 2.4 hours beside ``make signoff`` and the release run.

Not checked
===========

The trials of the global route ran at 4 threads (band fills of 35% and 75% at 3), and the flow's
results depend on the thread count, so only the 8-thread runs of ``make`` and ``make band-margin``
are the release's. The kit's density rules were not run, and the SRAMs are black boxes to DRC and
LVS. Glitch power and current density are not judged.
The lane logic that run 18 found idle at the accepted input rate (the decimator's adders, bit
sync's per-cycle sums and time stamps) was left as it is, since the mixer alone saved more than
2,000 cells a lane.
