====================================================
Run 07: testbench build and run time, and sign-off
====================================================

Commit ``14afa33`` (testbench of ``a403be3``), RTL frozen at ``1eb578a``, ``LANES = 4``. The flow
was rebuilt from a clean build folder at 8 threads, and its DEF, database and netlist are identical
to those of the flow with the old stage-script preamble. ``signoff run signoff/otranto.toml`` ran
at ``-j 8`` on the routed block, in both modes and at all three corners.

Cause
=====

The sign-off runs of run 06 and the CI run of commit ``b31fdf1`` spent most of their time on the
testbench::

    PASS  bench        13 of 13 items passed, 817 s
          note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 2368 s

Two causes were found in the simulator's generated code. The testbench's main process called the
ring tasks from about 250 places, and each call was expanded in place, which gave one coroutine of
134,503 lines of C++. Compiling it took 12 minutes 49 seconds, for bench, coverage, mutants and
each gate-level simulation. Second, the clock processes waited for delays held in variables, and
the resets were driven after such delays. A variable delay may be zero, so the simulator placed
240 blocks of the design's clocked logic in its active-region loop instead of evaluating them once
per edge, which doubled the time of every run. A reduced testbench with constant delays ran the
workload's stream in 5.6 s, against 11 to 15 s for the full testbench.

Fix
===

Idle, frame and read-pair requests now go to one ring process, so their code is built once. The
clock processes wait only for constant delays, so ``clk`` is built for the specification's period
and a run asked for another period fails at once. Every other variable wait is made of constant
steps of 1 ns, 10 ps and 1 ps. Runs stop at their first failure, an expected record that has not
arrived 20,000 cycles after the last sample fails the run, and the default watchdog margin after
the stream fell from 2,048 to 128 units of 1,024 cycles. The short runs come first in
``design.json``. The case generator now checks that every stream ends after its last record.

The new checks were each seen to fail on a bad input: ``+period_ns=7.0`` failed at 0.5 ns, and a
copy of the ``late`` case with a second expected record that never comes failed 20,000 cycles after
its last sample (1.49 million cycles, where the old watchdog would have waited 3.6 million). A copy
of the generator's ``late`` case cut 100 samples short failed the generator's new check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - testbench build, 8 jobs (s)
     - 769
     - 30
   * - the nine runs, one after another on a quiet machine (s)
     - 59 to 67
     - 35
   * - bench check (s)
     - 817
     - 49 (quiet), 74 (full sign-off)
   * - coverage check (s)
     - 815
     - 52 (quiet), 289 (full sign-off)
   * - mutants check (s)
     - 2,368
     - 705 (``--only`` function checks)
   * - full sign-off run (s)
     - 5,899
     - 3,747
   * - clocked logic in the active-region loop (blocks)
     - 240
     - 0

Every run gives the cycle count and figures that it gave before, and the mutant survivors are the
same five.

Sign-off
========

The verdict is run 06's, with the record check now passing against ``runs/signoff.csv``::

    PASS  bench        13 of 13 items passed, 74 s
          note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 289 s
    PASS  lvs          13 of 13 items passed, 2283 s
    PASS  drc          3 of 3 items passed, 3210 s
    PASS  gatesim      18 of 18 items passed, 3291 s
    PASS  mutants      2 of 2 items passed, 3747 s
    OPEN  goals        2 of 3 items passed, 0 s
          fail bench_concurrent_bursts: 4 (at least 8) [open: the locked goal of 8 misstates the requirements, ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN otranto (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every figure of ``runs/signoff.csv`` is unchanged: setup slack +0.181 ns at the slow corner, hold
slack +0.119 ns at the fast corner, 83.2 mW, 127,791 synthesized cells. Coverage is 99.1% of lines
and 98.5% of branches. Mutants: 26 of 30 and 19 of 20, with survivors 11, 24, 29, 30 and 108 as in
run 06.

Beside the other checks the nine runs took 61 s, because the checks share the cores. Run alone by
the sign-off command, they took 47 s in all at ``-j 8`` (eight at once) and 37 s at ``-j 1``. CI
therefore runs the bench check alone and one run at a time, before the rest; on a clean clone of
commit ``512e034``, which still ran it at ``-j 8``, CI took 21 minutes, against 44 for commit
``b31fdf1``. With the bench check at ``-j 1``, CI on a clean clone of commit ``261eeec`` passed in
22 minutes, and the nine runs took 37.3 s there. Mutant 11 stays a listed miss of the testbench, for the reason given in run 06.
