==========================================
Run 18: the lane mixer on two multipliers
==========================================

Commit ``5715607``, ``LANES = 4``. A lane's mixer takes one sample at most every 16 cycles, yet it
had four 16 x 16 products and a table read in the path of each sample. The complex product now runs
on two multipliers over two cycles, and the table is read ahead, while the mixer waits. Operands,
sums and rounding are unchanged, and so are the mixer's ports and its latency. The block was
synthesized before and after, the mixer was compared with the previous one output by output, and
the testbench's nine cases and the end-flag proof ran on the new RTL. No layout was run.

Schedule
========

Theta already holds the phase of the next sample, so the table reads it in the idle cycles, and a
start reads phase zero for its own sample. The table holds in the first cycle of a product, because
the second multiplies by the same values. The sample's two halves swap registers after the first
cycle, so that no multiplexer sits in front of the multipliers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Mixer
   * - T
     - strobe taken, theta steps, the sample is registered, the table holds the sample's own sine
       and cosine (phase zero on a start)
   * - T+1
     - real part's partial products (real x cosine, imaginary x sine), table held
   * - T+2
     - imaginary part's partial products (imaginary x cosine, real x sine), real part's rounded sum,
       table reads the next sample's phase
   * - T+3
     - imaginary part's rounded sum
   * - T+4
     - ``out_valid``, ``out_decimate`` and both outputs presented
   * - T+5 to T+15
     - idle, the table follows theta

The outputs arrive at T+4 as before, so bit sync's end event stays at T+14 and no lane-level
change is needed. A start clears the same valid and decimate flags as before, so a product in
flight is discarded exactly as it was, and the reset clears them too.

One multiplier over four cycles does not meet T+5. With registered operands the four products
take T+1 to T+4, the last sum is formed in T+5 and the outputs are presented at T+6. Forming the
first product in cycle T would need phase zero multiplexed in front of the multiplier on a start,
on what is already the block's latest path in synthesis.

Verification
============

``make mixer-test`` drives the new mixer and the previous one, kept as a reference module, with the
same inputs. It requires the same outputs in the same order, the decimate flag on the same sample,
and each output within five cycles of its strobe. The inputs are every pair of -32768, -16384,
16384 and 32767 at the quarter and eighth turns of the table, where half scale puts the real or
imaginary sum on the rounding boundary, then random operands, f8 and ``start_f8`` at spacings of
16, 17 and 622 cycles, a start with and without a strobe in each cycle of a product, and a reset in
the first four.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make mixer-test``, seeds 1 to 8
     - pass, 1,928 to 2,330 outputs each, 22 products cut off by a start or reset, every output 4
       cycles after its strobe
     - under 1 s each
   * - the same, with 16383 for the imaginary part's rounding
     - fail, 305 of 1,980 outputs differ
     - under 1 s
   * - the same, outputs delayed by one cycle, and by two
     - pass at 5 cycles, fail at 6
     - under 1 s
   * - ``make lane-inputs``, the testbench's nine cases
     - ``BENCH PASS`` in every case, lane strobes 16 or more cycles apart
     - 61 s
   * - ``make proof``
     - pass, and does not close with strobes 15 cycles apart
     - 30 s

The failing copy reported, for example::

    output 5 is (-32767, -16384, decimate 0), the reference gave (-32767, -16383, decimate 0)

Synthesis
=========

``make synth`` with ``THREADS=6``, counted by ``make unit-report``. Cell area is of the standard
cells. The nine SRAMs (728,399 um2) are the same in both.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flip-flops before
     - Flip-flops after
     - Area before (um2)
     - Area after (um2)
   * - each lane (0 to 3)
     - 25,836
     - 23,380
     - 2,502
     - 2,393
     - 342,501
     - 314,110
   * - smp_in
     - 514
     - 516
     - 191
     - 191
     - 12,257
     - 12,328
   * - bus
     - 152
     - 152
     - 152
     - 152
     - 7,446
     - 7,446
   * - chan
     - 5,573
     - 5,602
     - 755
     - 755
     - 81,758
     - 82,038
   * - det
     - 4,549
     - 4,548
     - 950
     - 950
     - 78,456
     - 78,409
   * - sched
     - 4,752
     - 4,733
     - 665
     - 665
     - 69,348
     - 69,353
   * - bch
     - 3,244
     - 3,233
     - 495
     - 495
     - 49,865
     - 49,772
   * - rec
     - 2,943
     - 2,947
     - 736
     - 736
     - 56,194
     - 56,260
   * - ring
     - 2,646
     - 2,648
     - 595
     - 595
     - 47,123
     - 47,054
   * - top
     - 74
     - 75
     - 0
     - 0
     - 557
     - 619
   * - total
     - 127,791
     - 117,974
     - 14,547
     - 14,111
     - 1,773,009
     - 1,659,717

Each lane saves 2,456 cells (9.5%), 109 flip-flops and 28,392 um2 (8.3%), and the block 9,817
cells and 113,292 um2. The shared units' RTL did not change, and their counts moved by up to 29
cells. Synthesis's estimate misses the clock by 0.62 ns against 0.97 ns before, and its latest
path is now the loop's rotator instead of the mixer's. A synthesis of the lane alone, with its
units kept apart, puts the mixer with its table at 4,468 cells and 219 flip-flops, against 7,067
and 328.

Other lane logic that the input rate leaves idle
=================================================

The figures come from the same synthesis of the lane alone. None of this was changed.

.. list-table::
   :header-rows: 1

   * - Logic
     - Cells, flip-flops
     - Use
   * - decimator (all of it)
     - 5,192, 649
     - three integrator adders of 34 bits on each of I and Q, used on three successive cycles of
       each sample, where one adder per channel would do; the combs' subtractors and the
       pre-summed output (``ahead``, ``behind``, ``base``, 204 flip-flops and their adders, summed
       on every cycle) are needed once every 64 samples
   * - bit sync (all of it)
     - 3,695, 787
     - the eight-term correlation, once a decimated sample; ``loop_frequency`` and ``measured``
       (58 flip-flops, two 32-bit adders on every cycle), read only when the frame is found; four
       40-bit time stamps (the lane's copy taken on every strobe, ``sample_time``, ``found_toa``,
       ``msg_toa``)
   * - mixer's sample registers
     - 32 flip-flops
     - copy the lane's own sample registers, which hold the strobe's value until the next strobe

A 34-bit two-input adder and a three-input one took 324 logic cells together when synthesized
alone, which gives the scale of the decimator's adders. The carrier loop's rotator and table
(5,604 and 1,232 cells) are not candidates, since a replay delivers one sample a cycle to the loop
and the loop's six samples in flight are part of its function.

Not checked
===========

No layout, timing repair, equivalence check or sign-off ran on the new RTL, so the layout's slack
and the sign-off command's mutants and coverage on the new mixer are unknown. The testbench ran in
the simulator, not in Verilator, though the new mixer passes Verilator's lint with all warnings on.
Strobes closer than 16 cycles apart are compared only as a start within a product, since two
plain strobes that close are outside the mixer's inputs. The specification's as-built cell counts
and the outline still describe the previous RTL.
