================================================
Run 22: release 1.3, five mends laid out again
================================================

Commit ``450a9d4``, ``LANES = 4``. Release 1.2 lost or corrupted data in five cases that legal input
reaches (design review DR-23 to DR-27). The RTL was mended for each, release 1.2's patches became
part of the RTL, and the block was laid out again by the flow from the RTL, in release 1.1's
outline.

The five cases
==============

Housekeeping requests (DR-23). ``rec_out`` kept one pending request, and a request that met it
while the two-record queue was full was dropped and counted nowhere. The ``HOUSEKEEPING`` write is
now held through the access's done signal, as a ``TW_DATA`` write is, while a request is pending
and the queue is full, so each write executes when its request can be kept. Behind a held write the
ring's queue can fill, and later frames are dropped and counted in ``RING_DROPS`` (interface, Where
requests meet). On release 1.2's RTL::

    BENCH FAIL at 169756.9 ns: 4 requests against a full record queue: housekeeping record missing

Frame cut by a disable (DR-24). ``smp_in`` restarts the sample index while ``enable`` is 0, but
``chan_fft`` had no input that ends a collection. The input stage now passes its enable with each
sample, the channelizer drops a frame that is still being collected when it falls (a complete frame
waiting for the table is kept), and the detector steps its group count back for the dropped frame.
The other units that count samples were read: the input stage, the scheduler's snapshot (which
needs a collecting frame) and the lanes' decimation strobe and time-out follow the new numbering as
the specification defines it. A decision that waits at a disable is carried out on sample 0 after
the enable (specification, Snapshot and apply). On release 1.2's RTL::

    BENCH FAIL at 386036.6 ns: ring entry 8 at sample 1324: register 10 reads 00000115, expected 000016c6 under 00001fff

A beacon after another at its frequency (DR-25). A barred entry lasted while any candidate matched
it, so it could not tell a new burst from the residue of an ended one. End events now carry their
kind. A record's entry covers the ended burst's carrier and lines within 23 bins for the one search
that reports it and is removed after it. A time-out's entry lasts while a candidate matches it, as
before. On release 1.2's RTL::

    BENCH FAIL at 34382546.4 ns: 1 of 2 records arrived by 20000 clk cycles after the last sample

A strong beacon's lines (DR-26). The bit-sync pattern's odd harmonics (6, 10, 14 bins) and the data
bits' lines fall inside the capture range of the beacon's own lane. A busy lane's mask now also
holds a candidate 4 to 23 bins off that is weak against the sum of the lane's own lines,
``4*C <= S[L]`` up to 7 bins and ``8*C <= S[L]`` beyond, and a lane assigned earlier in the same
search is taken over by a candidate that outweighs its own. The model's line-margin check
(``model/line_margins.py``) over 360 lone beacons found the strongest line at 0.113 S from 4 to 7
bins and 0.044 S beyond, margins of 2.2 and 2.8. With one factor of 2, as first tried, the collide
and workload cases lost collisions that their stimulus requires. On release 1.2's RTL::

    BENCH FAIL at 7048454.0 ns: STATUS 00070043 after sample 37133 shows 3 lanes busy, at most 1 expected

The workload case changed with this rule. A carrier at bin 94 sits on lane 0's third-harmonic line
at 0.19 S, is taken for a line and collides one search later, and lane 0's record changes its
``FREQ`` from ``18ff7614`` to ``18ff7f18``. Every other case regenerates byte for byte.

Crossing resets (DR-27). Each reset cleared the other domain's crossing registers through a
reset synchronizer whose stages the pin clears directly, so the clear fell at any point of the
receiving clock's cycle. ``rtl/clear_sync.sv`` now passes each pin into the other clock through a
first stage that the pin clears and an output stage without reset, and its output clears that
side of the crossing synchronously, ahead of any new access. ``read_value`` and the queue's slots
have no reset, so that a reset cannot change what the other side is taking. On release 1.2's RTL,
with the crossing probed (``make reset-commit``)::

    BENCH FAIL at 8873.9 ns: crossing core side changed 6.843 ns after a clk edge: access_active 0, access_address 00, access_data 00000000

Synthesis reports no ``SV-265`` any more. ``REVISION`` reads 2.

The decision's worst case is now ``3*N + 2*LANES + 14 + R`` cycles after the search, 12,622 cycles
after the group's last sample, so at the 16-cycle spacing ``FRAME_PERIOD`` must be at least 1,812
(specification, Frames). A simulation with 64 candidates a search kept ``sched_late`` at 0 at 1,812
and set it at 1,810.

Layout
======

The first run of the flow on the new RTL derived the core from the netlist, as it did at each RTL
freeze, and the larger netlist gave a core of 2,526.72 x 1,685.88 um and a die of 4.351 mm2, over
the locked die-area goal. The core of release 1.1 (2,505.12 x 1,670.76 um) now stands in the flow
settings and the targets check holds the core to it. The scan netlist fills it to 63.3%::

    standard cells 1919107 um2 with scan flip-flops, macros 728399 um2, utilization 0.633
    core 2505.12 x 1670.76 um (4.185 mm2), die 2525.28 x 1693.44 um (4.276 mm2)

A run on the RTL with only the housekeeping, disable and crossing mends left one gcell edge of the
band's centre one track over at global route (usage 19 of 18, beside ``u_bch`` and ``u_rec``), and
the route stage stopped at its limit of 0. The run with the scheduler's mends, whose larger unit
sets a taller band, left no overflow, and so did every later run. Nothing was changed for it.

The scheduler grew from 4,768 to 8,572 cells (1,006 flip-flops against 665), most of it the four
lanes' power sums and taken powers and their comparators. The synthesis after ``REVISION`` was
changed to 2 mapped the lanes 412 cells larger each (23,559 against 23,147), with the estimate's
latest path in a lane's mixer, so the netlist has 122,482 cells. The routed repair closed setup and
hold in each of these runs.

Results
=======

The sign-off command's ``--record`` run on the project's build of commit ``b9be8cd``'s sources
(``-j 6``, 76 minutes, with other runs on the machine) gave SIGNOFF PASS with 29 checks passed::

    PASS  mutants      2 of 2 items passed, 3999 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS otranto: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Release 1.2 (run 21) and release 1.3 (this run), sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - synthesized cells
     - 118,018
     - 122,473
   * - placed cells, fill included
     - 129,631
     - 136,889
   * - starting utilization of the core
     - 62.0% (release 1.1's netlist)
     - 63.3%
   * - setup slack, slow corner, ``func`` and ``shift``
     - +0.207 and +1.937 ns
     - +0.206 and +0.745 ns
   * - hold slack, fast corner, both modes
     - +0.133 ns
     - +0.145 ns
   * - ``clk`` insertion and skew, slow corner, extracted wires (clock check)
     - 2.635 and 0.201 ns
     - 2.750 and 0.194 ns
   * - port skew, clock slew
     - 0.078 ns, 60.2 ps
     - 0.099 ns, 57.5 ps
   * - wire, vias
     - 5.849 m, 941,255
     - 5.932 m, 980,723
   * - workload power, static drop
     - 79.65 mW, 0.60%
     - 80.40 mW, 0.58%
   * - coverage, lines and branches
     - 99.4%, 98.8%
     - 99.2%, 98.4%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - testbench run time in the bench check
     - 35 s
     - 40 s

The ``shift`` figure fell from +1.937 to +0.745 ns. It is the recovery of ``rst_n`` at a lane's
rotator register, which ``test_mode`` times from the pin directly; the worst ``shift`` setup path
between registers has 6.684 ns. The worst ``func`` path runs from the scheduler's ``cmd_assign`` to
a lane's mixer table (+0.206 ns), and the worst hold path is on the lane bus (+0.145 ns at the fast
corner). The own checks passed on the layout (compliance, reserved-track
probe, 14 scan chains, power-up on the RTL and the routed netlist, the clock check with extracted
wires, equivalence), and so did ``make views``.

The mutants that survive the record run are 12 (a lane's end kind stuck at record, in lane 2), 26
(a lane's clock-gate enable held open), 28 (the twiddle memory's read register loading while it is
written), 29 (the lane bus's stage register never reset), and in the control draw 102 (the
scheduler's item capture enabled in every cycle) and 109 (bit sync's end flag held low). 26, 29 and
109 are release 1.1's survivors and are explained in runs 06 and 14. 28 changes only what the
twiddle memory's read register holds after a write, which no transform reads before reading again.
102 reloads the scheduler's captured item in the cycle between two items, from the same read data
and delay stages, which hold their values for the two cycles of an item, so the decide stage sees
the same values. Neither was proved. 12 was alive because ``timeout_barred`` then put its carrier
on lane 0 alone, and the run now puts one on each lane (below). With that run the fresh clone's
sign-off and CI give 27 of 30 and 18 of 20, and 12 no longer survives.


Tests
=====

Seven runs are new, in one entry of the bench list, since the sign-off command allows twelve:
``hk_queue_full``, ``reset_commit``, ``disable_cut_frame``, ``beacon_follows``, ``beacon_lines``,
``disable_cut_group`` and ``timeout_barred`` (testbench cases). The first five fail on release
1.2's RTL as quoted above; ``reset_commit`` fails there only with the crossing probed, since the
sign-off command's design check allows no reference into the design. ``+case`` takes a list, and
``power_up`` turns the monitors off before it drives the resets: in a list the next run's reset fell
on a ``ring_clk`` edge of the run before, where the sign-off bench's simulator let the ring monitor
see ``ring_out`` before the reset cleared it.

The mutation run before the last two runs were written left these mutants of new RTL alive:
12 (a lane's end kind stuck at record, in lane 2's
instance), 97 (the cut frame left in the detector's group) and 102 (above), besides release 1.1's
26, 29 and 109 and mutant 28 of the twiddle memory. ``timeout_barred`` (an unmodulated carrier that
times out and stays) and ``disable_cut_group`` (``DET_FRAMES`` 2 with a cut in a group's second
frame and one in a group's first) were written for 12 and 97. A copy of the RTL with either
mutation fails them. The record run still found mutant 12 in lane 2, since ``timeout_barred`` had
one carrier, on lane 0; with a carrier on each of the four lanes the run now fails on that
mutation in every lane's copy::

    BENCH FAIL at 9102309.9 ns: ring entry 16 at sample 71936: register 20 reads 09600001, expected 00000000 under 00000001


Sign-off
========

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - ``signoff run signoff/otranto.toml --record`` (``-j 6``, 76 minutes)
     - the project's build of commit ``b9be8cd``'s sources
     - SIGNOFF PASS, 29 checks, record written (``runs/signoff.csv``, commit ``450a9d4``)
   * - ``make signoff`` (``THREADS=8``, a first clone)
     - a fresh clone of ``b9be8cd`` beside the lock, build folder empty
     - every own check passed, the stricter antenna check found 0 markers in the GDS, and the
       sign-off command failed only its record check, since that clone's ``runs/signoff.csv``
       still held release 1.1's figures
   * - ``make signoff`` (``THREADS=8``)
     - a fresh clone of ``450a9d4`` beside the lock, build folder empty
     - every own check passed; SIGNOFF PASS with 30 checks, the lock and the
       record among them; the stricter antenna check found 0 markers; exit 0 after 55 minutes
       (bench 50 s, coverage 99.2% and 98.4%, mutants 27 of 30 and 18 of 20)
   * - ``.ci/run``
     - a clean clone of ``450a9d4``, empty home folder
     - passed in 20 minutes; bench 34.9 s, coverage 99.2% and 98.4%, mutants 27 of 30 and 18 of
       20; its DEF byte-identical to the release build's

Each clone rebuilt the DEF byte for byte the one that the record run read. ``make band-margin``
routed the block globally with the band at 50% and left no overflow.


Not checked
===========

* The kit's extra DRC rules were not run on this GDS (over two hours on one core). A run was
  started and stopped after 18 minutes, to leave memory for the sign-off runs.
* Mutants 28 (the twiddle memory's read register loading during a write) and 102 (the scheduler's
  item capture in every cycle) were judged unobservable by reading the RTL, not proved.
* The scheduler's factors and reach rest on the model's line-margin check over lone beacons; mixes
  of beacons at the lower thresholds were simulated only in the generated cases.
* ``reset_commit`` shows the crossing's clears at clock edges only with the crossing probed, in
  ``make reset-commit``; the sign-off bench runs it through the ports alone, where a zero-delay
  simulation cannot show a clear in mid-cycle.
* The cut frame's mend was simulated at ``DET_FRAMES`` 1 and 2, and a decision waiting at a disable
  only in a scratch run, not in the bench.

