==================================================
Run 09: decimator fault in the workload, sign-off
==================================================

Commit ``d53c755``, RTL frozen at ``1eb578a``, ``LANES = 4``, on the layout of runs 07 and 08 (the
DEF is byte-identical). ``make signoff`` ran the own checks and then ``signoff run
signoff/otranto.toml`` at ``-j 8`` on the routed block, in both modes and at all three corners, in
67 minutes.

Cause
=====

Mutant 11 of runs 06 and 07, bit 8 of lane 2's first comb stage stuck at 0, survived. Its fault
moves a decimated sample by one LSB only where the sample lies within 256 of a rounding boundary
of the 18 bits that the decimator drops. In the old workload this happened on no lane before the
frame was found, so no ``FREQ`` word and no other record field changed.

Fix
===

The reference model takes an optional stuck bit in one lane's stored first comb, built as the
decimator stores its comb registers, and a unit test compares it with a register model with and
without the fault. The case generator now runs the workload once with the fault on each lane and
fails the case if no expected record changes. On the old workload it failed on all four lanes.
Moving carrier Y2's start from sample 17,500 to 17,697 made the fault change ``FREQ`` on every
lane and left the bins, collisions, replays, record times, ring entries and the stream's 107,327
samples as they were. Only the four ``FREQ`` words of the expected records changed.

Sign-off
========

::

    PASS  bench        13 of 13 items passed, 83 s
          note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 364 s
    PASS  lvs          13 of 13 items passed, 2086 s
    PASS  gatesim      18 of 18 items passed, 3079 s
    PASS  drc          3 of 3 items passed, 3480 s
    PASS  mutants      2 of 2 items passed, 3848 s
          note: survivor 24 (all): rtl/clock_gate.sv:8: g_lane[2].u_lane.u_control.gate_enable stuck at 1 ...
          note: survivor 29 (all): rtl/lane_bus.sv:29: u_lane_bus.stage is never reset
          note: survivor 30 (all): rtl/lane_sync.sv:67: g_lane[3].u_lane.u_sync.values is never reset
          note: survivor 108 (control): rtl/lane_sync.sv:266: g_lane[3].u_lane.u_sync.done stuck at 0 ...
    OPEN  goals        2 of 3 items passed, 0 s
          fail bench_concurrent_bursts: 4 (at least 8) [open: the locked goal of 8 misstates the requirements, ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN otranto (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - mutants caught, all
     - 26 of 30
     - 27 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - workload power (mW)
     - 83.166
     - 83.171
   * - setup slack, slow, func (ns)
     - +0.181
     - +0.181
   * - hold slack, fast (ns)
     - +0.119
     - +0.119
   * - coverage, lines and branches
     - 99.1% and 98.5%
     - 99.1% and 98.5%
   * - testbench runs beside the other checks (s)
     - 61
     - 57

Mutant 11 is caught by the workload run. The survivors are those of run 06 but mutant 11, with
the reasons given there. The own checks passed before the command ran: compliance, the
reserved-track probe, the scan shift through 14 chains, the power-up simulations, the clock check
(2.732 ns insertion and 0.245 ns skew at the slow corner) and the equivalence of the routed
netlist with the RTL. The workload power moved by 0.005 mW with the new stream, and
``runs/signoff.csv`` now holds the new value.

Not run or not judged: the kit's extra DRC rules and density rules, DRC inside the kit's SRAMs,
glitch power and current density.
