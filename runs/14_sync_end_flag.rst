=========================================
Run 14: bit sync's end flag, mutant 108
=========================================

Commit ``29abcc6``, RTL frozen at ``1eb578a``, ``LANES = 4``. The sign-off command's function
checks ran on the unchanged testbench, scratch builds of it ran with bit sync's end flag held at
0 by hand, at several sample spacings and with back-pressure on the record port, and a scratch
proof covered one lane.

Cause
=====

Mutant 108 holds ``done`` in lane 3's bit sync at 0. A message end or a time-out sets the flag,
and it keeps stage d from taking a further sample until the lane's next assignment clears it.
Run 06 put the survival down to the 16-cycle spacing of every testbench run. The specification
accepts any spacing of 16 cycles or more, about 622 at the nominal rate, so a longer spacing and
record-port back-pressure were examined as ways to expose the flag. Neither exposes it, because
the flag is redundant at every accepted spacing. No run was changed, and the mutant stays a
survivor with the reason below.

Why the flag changes no output
==============================

The flag enters stage d only as ``d_valid <= c_valid & ~done`` and as the guard of the stage's
updates, so holding it at 0 can change the lane only on an edge on which stage c holds a sample
after an end and before the clear. The clear comes only with the lane's next assignment. Stage c
sees live samples alone, since replayed samples leave the loop with ``err_live`` low. The cycles
below are counted from the lane's strobe of the sample that ends the lane, for a decimated sample
that goes straight in and for a sample held during a replay and launched on a later strobe ``h``.

.. list-table::
   :header-rows: 1

   * - Event
     - Live sample
     - Held sample
   * - lane strobe, the mixer takes the sample
     - 0
     - earlier
   * - sample enters the loop (``live_launch``)
     - 5
     - h
   * - sample reaches bit sync (``live_valid``)
     - 9
     - h + 4
   * - stage d, message end or time-out
     - 13
     - h + 8
   * - ``end_event`` and ``done`` set, ``busy_now`` low
     - 14
     - h + 9
   * - ``busy`` low, the mixer takes no further sample
     - 15
     - h + 10
   * - earliest next strobe
     - 16
     - h + 16
   * - earliest clear, on the apply strobe after a snapshot that shows the lane free
     - 32
     - h + 32

A live sample could reach stage c after the end in three ways, and none of them occurs.

* A sample taken after the end. The mixer takes a sample only while ``busy`` is set or on the
  assignment's own strobe, and that strobe clears the flag. The input stage accepts samples at
  least 16 cycles apart, so the next strobe always finds ``busy`` low. A longer spacing only
  widens the margin of one cycle.
* A second decimated sample already in the lane. Decimation strobes are 64 accepted samples
  apart, which is at least 1,024 cycles at the shortest spacing and 39,808 at 622.
* A held sample launched together with the next decimated sample. A replay that holds a sample
  started no later than the sample's arrival and ends within 520 cycles (512 reads and the
  drain). The held sample therefore goes in on the 33rd strobe after its own decimation strobe at
  the latest, at the 16-cycle spacing, and sooner at longer ones. The next decimation strobe is
  the 64th, when ``busy`` has already fallen.

From the end to the clear stage c is empty, so stage d takes nothing whether the flag is 1 or 0.
``d_valid``, ``check_sync`` and ``check_message`` stay low, no second message end, time-out,
frame sync or end of search can arise, the output register is not loaded again and the stage
keeps its registers. The clear resets the flag in both cases. The flag drives nothing else, so
every other register and every port follows the same sequence with or without the mutant.

Back-pressure on the record port holds the lane's ``msg_valid`` and so keeps its gated clock
running after the end, but with ``busy`` low no sample enters and the clock only repeats idle
cycles. The spacing changes nothing but the number of idle cycles between strobes, because every
lane event is counted in samples.

Simulation
==========

Scratch copies of the RTL with ``done <= 1'b0`` in one lane at a time were built with the sign-off
command's simulator options. A probe in every lane's bit sync counted the edges with ``c_valid``
and ``done`` both high, and a running hash covered every output port. The case files were used
as committed, but for meta word 1 (spacing) and meta word 7 (``rec_ready`` low, in 1/256).

.. list-table::
   :header-rows: 1

   * - Run
     - Spacing
     - ``rec_ready`` low
     - Seed
     - Flag held at 0 in lanes
     - Result
   * - all nine
     - 16
     - as committed
     - 1
     - none (probe only)
     - pass, 0 edges in every lane
   * - workload
     - 16
     - 0
     - 1
     - 3
     - pass, ports equal
   * - workload
     - 16
     - 160
     - 2
     - 3
     - pass, ports equal
   * - workload
     - 16
     - 224
     - 5
     - 0, 1, 2, 3
     - pass, ports equal
   * - workload
     - 17
     - 0
     - 1
     - 3
     - pass, ports equal
   * - collide
     - 40
     - 0
     - 1
     - 0, 1, 2, 3
     - pass, ports equal
   * - workload
     - 100
     - 128
     - 4
     - 0, 1, 2, 3
     - pass, ports equal
   * - workload
     - 622
     - 0
     - 1
     - 0, 1, 2, 3
     - pass, ports equal
   * - workload
     - 622
     - 192
     - 2
     - 3
     - pass, ports equal

In the workload every lane ends once by a message end, and in collide lanes 0 to 2 end four times,
by message end and by time-out. The probe counted 0 edges in every run. At 622 cycles the workload
took 389 s against 8.5 s at 16, so a run at the nominal spacing would not fit the testbench's time
in any case.

Sign-off
========

``signoff run signoff/otranto.toml --only lock,design,bench -j 1`` and ``--only mutants -j 4``,
each with its own output folder::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        13 of 13 items passed, 95 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

    PASS  mutants      2 of 2 items passed, 1213 s
            note: survivor 24 (all): rtl/clock_gate.sv:8: g_lane[2].u_lane.u_control.gate_enable stuck at 1 ...
            note: survivor 29 (all): rtl/lane_bus.sv:29: u_lane_bus.stage is never reset
            note: survivor 30 (all): rtl/lane_sync.sv:67: g_lane[3].u_lane.u_sync.values is never reset
            note: survivor 108 (control): rtl/lane_sync.sv:266: g_lane[3].u_lane.u_sync.done stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 14
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - survivors
     - 24, 29, 30, 108
     - 24, 29, 30, 108
   * - testbench runs (s)
     - 57, beside the other checks
     - 41, alone at ``-j 1``

The testbench and its cases are unchanged, so their run time is too. The 41 s lies within the 37
to 48 s measured in CI, on a host that other work kept at a load average of about 10. The lock
check had nothing to compare in this worktree.

Proof
=====

A scratch proof (SymbiYosys, k-induction with Yices) takes one lane with the clock gate modelled
as the kit's latch and the clock toggling on every step. The SRAM's read data and stage c's two
bit decisions are left free, so every burst content is included, and so are the commands,
``msg_ready`` and the configuration. Two assumptions carry what the input stage and the lane bus
guarantee: strobes at least 16 cycles apart, and a decimation strobe only after 63 strobes
without one. The property is that ``c_valid`` and ``done`` are never both high on an edge of bit
sync's clock outside a clear. Counters of the cycles and strobes since the last strobe and the
last decimation strobe tie every stage of the table to its cycle, and bound a held sample by the
replay's reads and drain. With these 33 invariants the property holds by induction over 40 steps
(20 cycles), in 5 seconds.

The proof does not close with the spacing assumption relaxed to 15 cycles, with decimation
strobes every 32 strobes, or with a mixer that takes samples while the lane is idle. Cover runs
reached an assignment with a sample in the mixer, and a replay, within 13 steps. Events that need
a decimated sample, over 1,000 cycles in, were not reached by a cover run. The proof's files are
not kept in the project.

Not checked
===========

The proof starts from one reset, and a later reset returns the lane to the same state. That the
flag drives nothing but stage d, and so that the ports follow, rests on reading the RTL. The
sign-off command draws the mutant in lane 3 only. The lanes are identical, so the proof covers
lanes 0 to 2 as well, and the simulations held the flag at 0 in each of them.
