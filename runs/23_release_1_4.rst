========================================================
Run 23: release 1.4, a weaker beacon beside a strong one
========================================================

Release commit ``fc1305b``, on the sources of commit ``e65aaa2``, ``LANES = 4``. Release 1.3's mask took a weaker beacon that starts within 23 bins
of a strong beacon in flight for one of the strong beacon's lines, so the weaker beacon got no lane
during its preamble and was lost (design review DR-28). The line factor now follows the lines'
distance. The specification, the reference model and the RTL changed together, ``REVISION`` reads
3, and the block was laid out again by the flow in release 1.1's outline.

Cause and fix
=============

A busy lane's mask held every candidate 8 to 23 bins off with ``8*C <= S[L]``. The bit-sync
pattern's lines fall as ``1/n^2`` with their distance, so from 12 bins on that factor lies far above
them. A 3,000-count beacon beside an 11,000-count one measures about 0.07 to 0.09 of ``S[L]`` and
was masked in every search while the strong lane was busy. Its preamble passed in those searches,
and in its message the carrier holds ``cos^2(1.1)`` of its power and stays below
``DET_THRESHOLD``, so it was never assigned.

The factor now doubles every four bins, in the mask and in the takeover rule of a lane assigned in
the same search (specification, Masks and capture range). The scheduler computes the scaled power
with one shift chosen by the distance, and compares 38 bits where it compared 35. The model's
line-margin check (``model/line_margins.py``, 360 lone beacons) gives each band's strongest line
and its margin::

    |d|  strongest C/S  factor  margin
    4-7      0.1127        4     2.22
    8-11     0.0444        8     2.82
    12-15    0.0194       16     3.22
    16-19    0.0100       32     3.14
    20-23    0.0042       64     3.73

With 128 from 20 to 23 bins the check fails (margin 1.87 at 22 bins). The new neighbour check
(``model/neighbour_margins.py``) runs a 3,000-count long beacon 12 to 23 bins above or below an
11,000-count short one, six cases a distance at the default configuration, starting 2,000 to
42,000 samples after it, and passes only where every weak beacon is assigned in its preamble:

.. list-table::
   :header-rows: 1

   * - Factors beyond 7 bins
     - Assigned in the preamble
     - Records of the weak beacon
     - Result
   * - 8 (release 1.3)
     - 3 to 5 of 6 at each distance
     - 1 to 4 of 6
     - FAIL
   * - 8, 16, 32, 64
     - 6 of 6 at each distance
     - 3 to 5 of 6
     - PASS

A weak beacon assigned in time still loses its record in one to three cases of six. Beside the
strong beacon's unmodulated carrier, or alone, the same weak beacons decode. The strong beacon's
modulation sidebands fall in the weak lane's band, which this release leaves as it was (README,
Open items).

Every existing case regenerates byte for byte with the new factors, and every testbench run passes.
The new run ``beacon_beside`` puts a 3,000-count long beacon 19 bins below an 11,000-count short
one, 2,000 samples after it, at the default configuration with a gap of 16,400 cycles before every
frame (testbench cases). Lane 1 takes it at sample 8,704, 29,064 samples before its preamble ends,
and both records come out. On release 1.3's RTL::

    BENCH FAIL at 2228583.7 ns: ring entry 6 at sample 8960: register 02 reads 00010043, expected 00030000 under 000f000c

and, without the two reads after the assignment, ``1 of 2 records arrived by 20000 clk cycles
after the last sample``. The model at ``LANES`` 10 gives the same records.

The frame gap rule now holds for any ``LANES``: the decision is ready at most ``12,614 + 2*LANES``
cycles after the group's last sample, so at the 16-cycle spacing ``FRAME_PERIOD`` must be at least
1,812 with four lanes and 1,813 with ten (specification, Frames). The change of factors adds no
cycle to the decision.

Layout
======

The flow ran from the RTL in release 1.1's outline, with the frozen core. Synthesis gave the
scheduler 9,545 cells (release 1.3: 8,572), with the same 1,006 flip-flops, and the netlist
122,394 cells, which the scan netlist spreads over 63.3% of the core::

    standard cells 1922814 um2 with scan flip-flops, macros 728399 um2, utilization 0.633

Global route left no overflow, the router 0 violations, and the routed repair closed setup and
hold::

    after eco, slow corner: setup worst 0.257 ns total 0.000 ns, hold worst 0.416 ns total 0.000 ns
    after eco, fast corner: setup worst 2.289 ns total 0.000 ns, hold worst 0.126 ns total 0.000 ns

A first layout of the new factors, with ``REVISION`` still 2, closed as well. It was dropped
unsigned when ``REVISION`` became 3, and its sign-off run was stopped.

Results
=======

The sign-off command's ``--record`` run on the project's build of commit ``e65aaa2``'s sources
(``-j 8``, 50 minutes) gave SIGNOFF PASS with 29 checks passed::

    PASS  mutants      2 of 2 items passed, 2970 s
    PASS  gatesim      24 of 24 items passed, 2976 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS otranto: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Release 1.3 (run 22) and release 1.4 (this run), sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - synthesized cells
     - 122,473
     - 122,385
   * - starting utilization of the core
     - 63.3%
     - 63.3%
   * - setup slack, slow corner, ``func`` and ``shift``
     - +0.206 and +0.745 ns
     - +0.229 and +1.421 ns
   * - hold slack, fast corner, both modes
     - +0.145 ns
     - +0.142 ns
   * - ``clk`` insertion and skew, slow corner, extracted wires (clock check)
     - 2.750 and 0.194 ns
     - 2.717 and 0.172 ns
   * - port skew, clock slew
     - 0.099 ns, 57.5 ps
     - 0.058 ns, 57.6 ps
   * - wire, vias
     - 5.932 m, 980,723
     - 6.003 m, 981,191
   * - workload power, static drop
     - 80.40 mW, 0.58%
     - 80.11 mW, 0.59%
   * - coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - testbench run time in the bench check
     - 40 s
     - 52 s

The worst ``func`` path is now the input ``rec_ready`` to the record output's data register
(+0.229 ns), and the worst ``shift`` figure the recovery of ``rst_n`` at a lane's rotator register
(+1.421 ns). The own checks passed on the layout (compliance, reserved-track probe with 0 markers
on 995 tracks, 14 scan chains, power-up on the RTL and the routed netlist, the clock check with
extracted wires, equivalence), and so did ``make views`` and its probes. The stricter antenna check
read the GDS with 31 rules and found 0 markers.

The mutants that survive are 26 (a lane's clock-gate enable held open), 29 (the lane bus's stage
register never reset), and in the control draw 102 (the scheduler's item capture enabled in every
cycle) and 109 (bit sync's end flag held low), as in run 22. Mutants 27 and 28 of this draw were set
aside by the command's rule (a memory's idle pins, unused reads, word order or scan mode). The testbench took 52 s in the bench check, with the
other checks on the machine, against the aim of 40 s; ``beacon_beside`` adds about 3.5 million
cycles, 48% of them in the gaps before each frame that the default ``FRAME_PERIOD`` needs.

Tests
=====

``beacon_beside`` is the eighth run of the bench list's shared entry, so the list keeps its twelve
entries. The model tests add the weak beacon 16, 19 and 22 bins above and below a strong one,
which must be assigned during its preamble and is not with one factor of 8, and a lone beacon that
must take exactly one lane and give its record at the default configuration, at
``DET_THRESHOLD`` ``0x0040_0000`` and at ``0x0010_0000`` with ``DET_FRAMES`` 1. The earlier lone
beacon test passed a beacon that took no lane, and at the default threshold a lone beacon of 2,000
counts, or of 3,000 counts half a bin off, gives no candidate at all, so that configuration is
tested from 4,000 counts. The neighbour check with ``--amplitude 2000 --threshold 0x00400000
--first 4 --cases 12`` assigned the weak beacon during its preamble in every case from 16 bins
off, and in 0 to 10 of 12 below that; its records came out in 5 to 7 of 12 from 16 bins. With 3,000
counts and 12 cases, from 12 bins off every case was assigned in time and 5 to 11 gave their
record.

That the lost records come from the strong beacon's modulation was seen in four cases (16, 19 and
22 bins), each run three ways by a scratch copy of the stimulus: the weak beacon alone, beside the
strong beacon's unmodulated carrier, and beside the modulated beacon. Only the last lost the record.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - ``signoff run signoff/otranto.toml --record`` (``-j 8``, 50 minutes)
     - the project's build of commit ``e65aaa2``'s sources
     - SIGNOFF PASS, 29 checks, record written (``runs/signoff.csv``, commit ``fc1305b``)
   * - ``make signoff`` (``THREADS=8``)
     - a fresh clone of ``fc1305b`` beside the lock, build folder empty
     - every own check passed; SIGNOFF PASS with 30 checks, the lock and the record among them; the
       stricter antenna check found 0 markers; exit 0 after 52 minutes (bench 61 s, coverage 99.2%
       and 98.4%, mutants 28 of 30 and 18 of 20); its DEF byte-identical to the record run's
   * - ``.ci/run``
     - a clean clone of ``33c00d2``, empty home folder
     - passed in 17 minutes; bench 50 s, coverage 99.2% and 98.4%, mutants 28 of 30 and 18 of 20;
       its DEF byte-identical to the release build's

``make band-margin`` routed the block globally with the band at 50% and left no overflow.

``signoff run signoff/otranto_extra.toml --only drc -j 4`` read the record run's GDS with the kit's
extra rules on, 862 rules in all, in 43 minutes, and found no marker::

    PASS  drc          3 of 3 items passed, 2560 s
            note: density was not checked


Not checked
===========

* The density rules were not run, and the SRAMs are black boxes to DRC.
* The new factors rest on the model's line-margin check over lone beacons and its neighbour check
  over one strong and one weak beacon. Mixes of more beacons were simulated only in the generated
  cases.
* ``beacon_beside`` catches a factor of 8 at 19 bins. A factor from 14 up in that band would pass
  it, and the bands from 12 to 15 and from 20 to 23 have no testbench run of their own, only the
  model's checks.
* The lane's selectivity against a stronger beacon's sidebands was not changed and was simulated
  only in the model.
