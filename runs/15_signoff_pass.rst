=============================
Run 15: sign-off of the block
=============================

Commit ``b2014ea``, RTL frozen at ``1eb578a``, ``LANES = 4``. ``make signoff`` ran on a fresh clone
with an empty build folder: synthesis to GDS at 8 threads, the hand-off views and their checks, the
own checks, the antenna probe, then ``signoff run signoff/otranto.toml -j 8`` beside the stricter
antenna check of the routed GDS. It took 78 minutes and exited 0. The routed DEF is byte-identical
to that of run 13.

Sign-off
========

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  bench        13 of 13 items passed, 101 s
            note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
    PASS  placement    3 of 3 items passed, 121 s
    PASS  structure    6 of 6 items passed, 154 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  electrical   19 of 19 items passed, 710 s
    PASS  parasitics   3 of 3 items passed, 713 s
    PASS  slack        39 of 39 items passed, 721 s
    PASS  corners      12 of 12 items passed, 749 s
    PASS  equiv        6 of 6 items passed, 992 s
    PASS  clocks       16 of 16 items passed, 1422 s
    PASS  sdc          21 of 21 items passed, 1422 s
    PASS  lvs          13 of 13 items passed, 2279 s
    PASS  drc          3 of 3 items passed, 2646 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  power        4 of 4 items passed, 3536 s
    PASS  gatesim      18 of 18 items passed, 3594 s
    PASS  ir           2 of 2 items passed, 3802 s
    PASS  rtl          7 of 7 items passed, 4160 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS otranto: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lines of coverage, mutants, crossings, routing, macros, antenna, constrained and exceptions,
all PASS, are left out above. The lock check does not apply in a clone outside the project's own
folder, and it passed in the release run below. The own checks passed before the command ran::

    compliance: shapes on reserved Metal5 tracks: 0 of 69690
    compliance: PASS
    probe: 1017 Metal5 wires of 0.20 um on the reserved tracks (phase 0), 0 design rule markers
    scan: 14 passed, 0 failed
    power-up: no unknown control output
    clock: slow clk      insertion 2.960 ns (limit 3.00), skew 0.244 ns (limit 0.60), ...
    equivalence: PASS
    views: pass
    views-probe: PASS, the view check and the router failed the whole-die Metal5 obstruction, and the top read failed without rec_valid
    antenna-probe: PASS, the small plate passed and the large one failed on Metal2
    antenna-strict: final.gds top otranto, 31 rules read, 0 markers

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 15
   * - verdict
     - SIGNOFF OPEN, goals open
     - SIGNOFF PASS
   * - setup slack, func, slow (ns)
     - +0.181
     - +0.215
   * - setup slack, shift, slow (ns)
     - +1.554
     - +2.131
   * - hold slack, fast, both modes (ns)
     - +0.119
     - +0.143
   * - ``clk`` mean arrival and skew at the registers, slow (ns)
     - 2.607, not recorded
     - 2.828, 0.212
   * - workload power (mW)
     - 83.17
     - 83.93
   * - static drop
     - 0.28%
     - 0.28% (3.39 mV)
   * - cell area (mm2)
     - 2.117
     - 2.122
   * - wire length (m)
     - 6.24
     - 6.27
   * - global route overflow (tracks)
     - 4
     - 0
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.1%, 98.5%
     - 99.1%, 98.5%

::

    PASS  mutants      2 of 2 items passed, 3922 s
            note: survivor 24 (all): rtl/clock_gate.sv:8: g_lane[2].u_lane.u_control.gate_enable stuck at 1 ...
            note: survivor 29 (all): rtl/lane_bus.sv:29: u_lane_bus.stage is never reset
            note: survivor 30 (all): rtl/lane_sync.sv:67: g_lane[3].u_lane.u_sync.values is never reset
            note: survivor 109 (control): rtl/lane_sync.sv:266: g_lane[3].u_lane.u_sync.done stuck at 0 ...

The surviving mutants are those of run 14. The control draw numbers bit sync's end flag 109 in
this run, against 108 in run 09; the site and the fault are the same.

Release
=======

``signoff run signoff/otranto.toml --release`` ran from the project's folder on the same build,
with the lock compared.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        13 of 13 items passed, 88 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 3808 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 4155 s
            note: survivor 108 (control): rtl/lane_sync.sv:266: g_lane[3].u_lane.u_sync.done stuck at 0 ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS otranto: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 70 minutes at ``-j 8`` and passed every check that the first run passed, and
the lock as well. Its bars added nothing that the block missed. The kit's extra DRC rules, which
the configuration already leaves out, are left out of any release of over 10,000 cells, and no
``[[extra_bench]]`` or own release test is configured. Its control draw numbers the end-flag
mutant 108 again, with the same survivors.

``runs/signoff.csv`` was written by ``signoff run --record --only slack,size,routing,power`` on
the same build, since a release run compares with the record and cannot write it. That run renewed
the slacks, the workload power and the wire length. The other recorded figures (bench, cell count,
outline, exceptions) are those of run 09 and equal this run's, but for the cell area, which stays
recorded at run 09's 2.117 mm2, 0.2% under this run's 2.122 mm2.

Compared with the README
========================

This run is the trial of a new user: a fresh clone, an empty build folder and ``make signoff``.
Commit ``b2014ea`` holds the RTL, testbench, constraints, flow and configuration of release 1.0,
which adds documents, run records and the renewed ``runs/signoff.csv``. Every row of the README's
targets table and every figure of its status and open items was compared with this run's log and
report (``report.json``), and no difference was left. The README's figures were written from them.
``make signoff`` does not run the floorplan target check. The outline row's 62.0% start comes from
that check on the same layout in run 13 (``check: utilization 62.0 % from the scan netlist, 63.3 %
placed``), and CI runs it on every landing.

The trial was repeated on a fresh clone of the release commit, tag ``v1.0``, in 70 minutes. It
gave SIGNOFF PASS with 29 checks passed and every own check passing, a routed DEF byte-identical
to this run's and the same 96 figures in its report, but for the testbench's run time (57 s
against 56 s).

Not run or not judged: the kit's extra DRC rules and its density rules, DRC inside the kit's SRAMs
(black boxes), glitch power and current density.
