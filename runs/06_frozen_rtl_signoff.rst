====================================
Run 06: sign-off of the routed block
====================================

Commit ``f389c62``, RTL frozen at ``1eb578a``, ``LANES = 4``, 127,791 synthesized cells, 8 threads
for the flow and ``-j 8`` for ``signoff run signoff/otranto.toml --record``, both modes and all three
corners. The build is run 05's with one change to the clock tree: a first sign-off run on run 05's
block (``--only timing,layout,gatesim``) found two tree roots over the kit's fanout limit of 8::

    FAIL  electrical   13 of 19 items passed
          fail fanout/func/slow_1p08V_125C: 2 pins over; worst clock_local_lane3/X 23 (at most 8), clock_local_west/X 15 (at most 8)
    PASS  slack        39 of 39 items passed

The tree builder had left those two local roots driving 23 and 15 buffers. Any such net now gets a
level of buffers over groups of up to eight loads. The testbench is the one of commit ``b614208``,
whose stronger runs answer the mutant survivors.

The sign-off verdict is open on one item, the locked goal that misstates the requirements::

    PASS  equiv        6 of 6 items passed, 908 s
    PASS  lvs          13 of 13 items passed, 1818 s
    PASS  crossings    6 of 6 items passed, 1937 s
    PASS  bench        13 of 13 items passed, 2209 s
          note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 2454 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
    PASS  coverage     3 of 3 items passed, 4029 s
    PASS  electrical   19 of 19 items passed, 4035 s
    PASS  slack        39 of 39 items passed, 4052 s
    PASS  clocks       16 of 16 items passed, 4584 s
    PASS  routing      6 of 6 items passed, 4598 s
    PASS  gatesim      18 of 18 items passed, 4843 s
    PASS  mutants      2 of 2 items passed, 5502 s
    PASS  power        4 of 4 items passed, 5642 s
    PASS  ir           2 of 2 items passed, 5899 s
    OPEN  goals        2 of 3 items passed, 0 s
          fail bench_concurrent_bursts: 4 (at least 8) [open: the locked goal of 8 misstates the requirements, ...]
    SIGNOFF OPEN otranto (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup slack, func (ns)
     - +0.181
     - +1.871
     - +2.559
   * - hold slack, func (ns)
     - +0.435
     - +0.235
     - +0.119
   * - setup slack, shift (ns)
     - +1.554
     - +3.924
     - +5.227
   * - mean ``clk`` arrival at the registers (ns)
     - 2.607
     - 1.672
     - 1.149

Clock skew 0.203 ns, port skew 0.114 ns, clock slew 63 ps at the typical corner. Power 83.2 mW in
the workload (clock 26.2 mW), static drop 3.4 mV (0.28%) fed at the 34 TopMetal1 pin shapes of
each supply. Mutants: 26 of 30 (86.7%) over all modules and 19 of 20 (95%) in control logic.
``runs/signoff.csv`` holds the recorded figures.

Survivors that remain, each answered by a reason rather than a test:

* 11, a comb bit of lane 2's decimator stuck at 0, shows only where a comb output lies within 256
  of a rounding boundary, once in the workload after the frame was found. A noise-free burst rich
  in such ties on lane 2 would catch it and was not built. It stays a listed miss of the bench.
* 24, lane 2's clock-gate enable stuck at 1, changes nothing that an output shows, since nothing the
  gate stops is used while the lane is idle.
* 29 and 30, lost resets of the lane-bus stages and of the bit-sync history, are flushed by the two
  cycles for which the synchronizer holds the core in reset, and by every assignment.
* 108 (control), bit sync's end flag stuck at 0, changes no output at any accepted sample
  spacing. After a message end or time-out no sample enters bit sync before the lane's next
  assignment clears the flag, and record-port back-pressure does not change that (run 14).

Not run or not judged here: the kit's extra DRC rules and density rules, DRC inside the kit's
SRAMs (black boxes), glitch power, and current density. The ``rtl`` check rests 2,033 of 45,280
compare points on 20,000 random cycles rather than a proof.
