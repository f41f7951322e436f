=====================================
Otranto-SARP beacon processor
=====================================

Otranto-SARP is the beacon processor of a search-and-rescue satellite payload. It takes the
receive front end's complex baseband at 204.8 kS/s, finds 406 MHz distress-beacon carriers with a
1,024-point FFT channelizer, demodulates each burst in a lane of its own, corrects the message
with a shared BCH decoder and sends one record per burst to the downlink formatter. The block is
one flat level, ``otranto``, in IHP SG13G2 for a 127.5 MHz core clock. Ports, registers, record
format, the register ring protocol and the reset behaviour are specified in the interface
document (Otranto-SARP interface). This document specifies the function bit by bit, so that the
reference model and the RTL give the same records.

Notation
========

All arithmetic is on two's complement integers. ``x >> n`` is an arithmetic shift right, which is
floor division by 2^n. ``sat16(x)`` clamps to -32768..32767 and ``sat32(x)`` to the signed 32-bit
range; ``usat32(x)`` clamps to 0..2^32-1. Phases are 32-bit unsigned words in which 2^32 is one
turn, and phase arithmetic wraps. ``round(x)`` is the nearest integer (no ties occur below).

Sample index
============

The input stage accepts a sample when ``smp_valid`` is high, the core is out of reset,
``CONTROL.enable`` is set and at least 16 cycles have passed since the previously accepted sample.
A sample that arrives sooner is dropped and counted in ``OVERRUN``. Accepted samples are numbered
``s = 0, 1, 2, ...`` from the first one after ``enable`` was set. Every event inside the block
(frames, searches, lane commands, decimation) is defined on this index, so the function does not
depend on the sample spacing as long as the spacing is at least 16 cycles and the frame gap rule
below holds.

The input stage registers each accepted sample with its ``time_count`` and broadcasts it to the
channelizer and to the lanes on the lane bus, a pipelined bus of registers that runs along the
block. The bus also carries two markers that the burst scheduler sets, ``snapshot`` and ``apply``
(see Burst scheduler).

Sine and cosine table
=====================

The lanes and the twiddle table use one function of a 10-bit angle ``k`` (one turn is 1,024):

* ``c(k) = round(32767 * cos(2*pi*k/1024))``
* ``s(k) = round(32767 * sin(2*pi*k/1024))``

A lane derives it from a quarter-wave table in logic. The twiddle table holds the first quarter
turn and is loaded over the ring: word ``k`` (0 to 255) is ``{c(k)[15:0], s(k)[15:0]}``.

Channelizer
===========

Frames
------

Frame ``k`` holds samples ``s = k*P .. k*P+1023``, where ``P`` is ``FRAME_PERIOD``. A frame is
transformed only if, at its first sample, the twiddle table is loaded (``CONTROL.twiddle_loaded``),
the detector has finished its memory sweep, and the channelizer has finished the previous frame.
Otherwise the frame is skipped and ``STATUS.fft_late`` is set where the channelizer was still busy.
A taken frame ends after its own 1,024 samples.

The frame gap rule follows from the scheduler, whose decision must be ready before sample
``(k+1)*P``, which arrives ``P - 1023`` sample spacings after the group's last sample. The decision
is ready at most ``12,614 + 2*LANES`` cycles after that sample (12,622 with four lanes, Burst
scheduler, Snapshot and apply), so the rule is ``(P - 1023) * spacing >= 12,614 + 2*LANES`` cycles.
At the 16-cycle spacing ``P`` must be at least 1,812 with four lanes and 1,813 with ten. The rule
also covers the transform, which with its unload takes 11,354 cycles from the frame's last sample.
The default of 1,088 serves the nominal rate, about 622 cycles per sample.

A disable (``CONTROL.enable`` written 0) drops a frame that is still being collected. The cut frame
is not transformed, does not count in the detector's group and sets no flag, so frame 0 after the
next enable is taken by the rules above. A frame whose samples were all accepted before the disable
is transformed.

Transform
---------

Sample ``n = s - k*P`` of the frame is stored at index ``bitrev10(n)``, as the complex word
``x = (I, Q)``. The two 512x32 banks hold index ``j`` in bank ``parity(j)`` (the XOR of its ten
bits) at address ``j >> 1``, so the two operands of every butterfly are in different banks.

The transform is a radix-2 decimation-in-time FFT in ten stages ``t = 0..9``. In stage ``t``,
with ``h = 2^t``, every index ``a`` whose bit ``t`` is 0 forms a butterfly with ``b = a + h``. Its
twiddle exponent is ``e = (a mod h) * 2^(9-t)``, in 0..511. The twiddle is read from the table:

* ``e < 256``: ``C = c(e)``, ``S = s(e)``, taken from word ``e``
* ``e >= 256``: with ``k = e - 256``, ``C = -s(k)`` and ``S = c(k)``, taken from word ``k``

so that ``C + jS = 32767 * exp(j*pi*e/512)``. The butterfly computes, with integer products,

* ``tr = (br*C + bi*S + 16384) >> 15``
* ``ti = (bi*C - br*S + 16384) >> 15``
* ``a' = (sat16((ar + tr) >> 1), sat16((ai + ti) >> 1))``
* ``b' = (sat16((ar - tr) >> 1), sat16((ai - ti) >> 1))``

and writes ``a'`` and ``b'`` back in place. The order of butterflies inside a stage does not change
the result. After stage 9 index ``m`` holds bin ``X[m]`` in natural order. Bin ``m`` lies at
``m * 200 Hz`` above the band's centre for ``m < 512`` and at ``(m - 1024) * 200 Hz`` otherwise.

The unload reads the bins in order and passes the bin power
``Pw[m] = Xr[m]^2 + Xi[m]^2`` (unsigned, at most 2^31) to the detector.

Carrier detector
================

Accumulation
------------

The 512x64 power memory holds the accumulator ``A[m]`` of bin ``m`` in word ``m >> 1``, bits
``[31:0]`` for even ``m`` and ``[63:32]`` for odd ``m``. Each transformed frame adds its powers:
``A[m] = usat32(A[m] + Pw[m])``. After ``F`` transformed frames (``DET_FRAMES``, 0 is taken as 1)
the detector runs a search, which clears each accumulator after reading it, so the next group
starts from zero. The search ends 1,040 cycles after the group's last power pair.
A disable keeps the search group's frames, and the group ends at the first frame that brings its
count to ``F`` or more.

Search
------

For each ``m`` from 0 to 1023, with ``L = A[(m-1) mod 1024]``, ``C = A[m]`` and
``R = A[(m+1) mod 1024]``, bin ``m`` is a candidate when ``C >= DET_THRESHOLD``, ``C > L`` and
``C >= R``. Its refinement ``r`` is found from ``D = R - L``: ``r = sign(D) * q``, where ``q`` is
the largest of 0, 1, 2 and 3 with ``8*|D| >= q*C``. The candidate's refined frequency, in eighths
of a bin, is ``F8 = (8*m + r) mod 8192``.

Candidates are written in ascending ``m`` into the 64x64 candidate memory, at most 64; a further
one sets ``STATUS.cand_overflow``. Entry bits are ``[9:0] m``, ``[12:10] r`` (two's complement),
``[47:16] C``, and zero elsewhere. ``CAND_COUNT`` gives the number written, and ``PEAK_BIN`` and
``PEAK_POWER`` give the candidate with the largest ``C`` of all the search's candidates, written or
not (the first one on a tie), or zero when there is none.

Memory sweep
------------

The SRAMs hold no reset value. After every core reset the detector writes zero into all 512 power
words and all 64 candidate words (576 cycles) and sets ``STATUS.sweep_done``; no frame is taken
before that.

Burst scheduler
===============

Snapshot and apply
------------------

The last frame of a search group is frame ``k``. When its last sample ``k*P + 1023`` is on the lane
bus, the scheduler takes a snapshot of the lanes: each lane's busy bit and assigned bin, and every
end event (record or time-out, with its bin) since the previous snapshot. The snapshot reflects
every sample before ``k*P + 1023``. The scheduler then decides its commands from the snapshot and
the search's candidates, and the lanes carry them out on sample ``(k+1)*P``, before they process it.
A collision command for a lane that has ended by the apply sample is ignored. Where ``enable`` is
cleared and set again before sample ``(k+1)*P``, the lanes carry the commands out on sample 0 of the
new numbering instead.
A decision that is not ready by then still updates the carrier table, but its commands are
discarded and ``STATUS.sched_late`` is set. Only lanes that were busy at the snapshot can collide,
and where the lowest lane in capture range already has a collision in this search the candidate
causes none. Ties on ``C`` go to the lowest ``m``.

The search ends 12,392 cycles after the group's last sample is on the lane bus. The scheduler then
reads the ``N`` candidates (at most 64) once for the power pass, one per cycle, takes the end events
of all ``LANES`` lanes and the candidates again two cycles apart, and finally removes the ``R``
entries that leave the table (at most 16), one per cycle. The decision is ready
``3*N + 2*LANES + 14 + R`` cycles after the search ends, at most ``222 + 2*LANES`` cycles, and so
at most ``12,614 + 2*LANES`` cycles after the group's last sample (12,622 with four lanes).

Masks and capture range
-----------------------

With ``d(m1, m2) = ((m1 - m2 + 512) mod 1024) - 512``, a candidate at bin ``m`` with power ``C``
lies in busy lane ``L``'s mask when ``|d(m, bin[L])| <= 3``, or when ``4 <= |d| <= 23`` and it is
weak against the lane's power ``S[L]``, that is ``k*C <= S[L]`` with the line factor ``k`` of its
distance:

.. list-table::
   :header-rows: 1

   * - ``|d|``
     - ``k``
     - Strongest line found
     - Margin
   * - 4 to 7
     - 4
     - ``0.113*S[L]``
     - 2.2
   * - 8 to 11
     - 8
     - ``0.044*S[L]``
     - 2.8
   * - 12 to 15
     - 16
     - ``0.019*S[L]``
     - 3.2
   * - 16 to 19
     - 32
     - ``0.010*S[L]``
     - 3.1
   * - 20 to 23
     - 64
     - ``0.004*S[L]``
     - 3.7

For a lane busy at the snapshot, ``S[L]`` is the sum of ``C`` over the search's candidates with
``|d(m, bin[L])| <= 3`` (34 bits, 0 when there is none). A lane assigned earlier in the same search
sums the ``C`` of its own candidate and of the later candidates within ``|d| <= 3`` of its bin, and
starts again when it is taken over. A candidate lies in ``L``'s capture range when
``3 < |d| <= CAPTURE`` and it lies in no busy lane's mask.

The inner mask covers the carrier bin, its neighbours and the lines that the bit-sync pattern puts
400 Hz (two bins) either side, at bin centre or half a bin off. The pattern is a 400 Hz square wave
of 1.1 rad, whose odd harmonic ``n`` puts lines ``2*n`` bins off at ``1/n^2`` of the power of the
two-bin lines, and the data bits add the odd harmonics of 200 Hz. With the carrier up to half a bin
off its lane's bin, a line can therefore fall on any bin from 4 to 23 off. In the model no line
beyond 22 bins reaches a ``DET_THRESHOLD`` of ``0x0010_0000`` at 11,000 counts over four frames. The
factor doubles every four bins, as the lines fall with their distance, so a carrier that stands
above the lines at its own distance is never taken for one. The strongest lines in the table come
from the model's line-margin check, over lone beacons of 2,000 to 11,000 counts, offsets of 0 to
0.5 bin, ``DET_THRESHOLD`` ``0x0100_0000``, ``0x0040_0000`` and ``0x0010_0000`` and ``DET_FRAMES``
1 and 4. Each factor leaves a margin of at least 2.2 over them, so leakage and noise do not turn a
line into a carrier. A carrier with ``k*C > S[L]`` is not a line, and it collides or takes a lane.
A 3,000-count beacon beside an 11,000-count one measures about 0.07 to 0.09 of ``S[L]`` in the
model, so it is assigned during its preamble from 12 bins off. The reference is the sum rather than the largest candidate because a modulated lane's
carrier and both two-bin lines all count in it. Against the largest candidate the lines reach 0.21
while a carrier 4.7 dB below a beacon can measure 0.26, which leaves no factor with margin.

Carrier table
-------------

The scheduler remembers up to 16 carriers in a table. An entry is barred by record or barred by
time-out (its lane ended that way), or pending (no lane was free for it). A candidate matches a
barred entry when ``|d| <= 3``, the width of a lane's inner mask, and a pending entry when
``|d| <= 1``.

The end of a burst still shows its carrier and modulation lines in the search whose snapshot
reports the end. An entry barred by record therefore also covers every candidate within
``|d| <= 23`` in that search, and it is removed after it, matched or not, so that a new burst at
the same frequency is assigned in the next search. Any other entry that no candidate of a search
matches is removed after that search, every candidate of the search counting, masked ones
included. An entry barred by time-out thus lasts while its carrier does.

An end event matches entries as a candidate does, with ``|d| <= 3`` for any barred entry. It bars
the first entry that it matches with its own kind (record or time-out), and the entry keeps its
bin. When the table is full a new entry is dropped and ``STATUS.table_overflow`` is set.

Decision
--------

1. Each end event in the snapshot, in ascending lane order, enters the table as barred with its
   kind, or turns the first entry that it matches barred with its kind.
2. A pass over every candidate sums ``S[L]`` for each lane busy at the snapshot.
3. Candidates are taken in ascending ``m``:

   a. A candidate in the mask of a lane busy at the snapshot belongs to the lowest such lane and
      is passed over. Lanes assigned earlier in the same search count as busy with their new bins,
      and a candidate in their masks is passed over too, unless it outweighs one of them (d).
   b. A candidate that matches a barred entry, or lies within ``|d| <= 23`` of an entry barred by
      record, is passed over.
   c. A candidate that matches no entry and lies in the capture range of a lane busy at the
      snapshot is a collision on the lowest such lane. A lane gets at most one collision per
      search.
   d. A candidate that is not passed over takes the lowest lane assigned earlier in the same
      search whose candidate (power ``C[L]``) it outweighs, and the lane takes its bin and ``F8``.
      It outweighs that candidate when ``|d| <= 3`` and ``C > C[L]``, or when ``4 <= |d| <= 23``
      and ``k*C[L] <= C`` with the line factor ``k`` of its distance, that is when the lane's
      candidate is a side lobe or a line of this one. A frame that cuts a preamble shows side lobes
      a few bins off, and the lowest of them comes first. Otherwise the candidate is assigned to
      the lowest free lane, if there is one. Either way its pending entry, if any, is removed.
      Where no lane is free, a candidate that matched no entry becomes a pending entry, so that
      its collision is reported once.

4. A collision command carries the refined frequency of the lane's own carrier: the ``F8`` of the
   candidate with the largest ``C`` within ``|d| <= 1`` of ``bin[L]``, or the lane's mixer
   frequency where there is none.

Demodulator lane
================

A lane is idle until it is assigned. An assignment gives it ``bin`` and ``F8``, sets its mixer
frequency word ``FW = F8 << 19``, sets ``FWp`` to 0 and clears the mixer phase, the decimator, the
buffer's fill count, the carrier loop, bit and frame sync and the time-out count. The lane is then
busy until it ends, by a complete message or by time-out.

Mixer and decimator
-------------------

For each sample ``x`` from its assignment on, with mixer phase ``theta`` (0 at assignment) and
``kx = theta[31:22]``:

* ``yr = sat16((xr*c(kx) + xi*s(kx) + 16384) >> 15)``
* ``yi = sat16((xi*c(kx) - xr*s(kx) + 16384) >> 15)``
* then ``theta = theta + FW``

A three-stage CIC decimator by 64 follows, with 34-bit wrapping registers cleared at assignment.
The integrators run on every sample (``I1 += y``, ``I2 += I1``, ``I3 += I2``). On every sample with
``s mod 64 == 63`` (the decimation strobe), after the integrators have taken it, the combs run
(``C1 = I3 - I3'``, ``C2 = C1 - C1'``, ``C3 = C2 - C2'``, each primed value being the previous
strobe's) and the decimated sample is ``z = (C3 + 2^17) >> 18`` on each of I and Q. Its time stamp
is the ``time_count`` of sample ``s``. The decimated rate is 3.2 kS/s, eight samples per bit.

Preamble buffer
---------------

Every decimated sample is written into the lane's 512x32 buffer as ``{zr, zi}`` at the write
pointer, which then advances modulo 512. The fill count, cleared at assignment, counts the writes
and saturates at 512. The buffer therefore holds the newest ``fill`` samples of the current burst.

Carrier loop
------------

The loop runs on decimated samples with loop phase ``phi``, base frequency word ``FWp``, integrator
``integ`` and gains ``KP`` and ``KI`` (``PLL_GAINS``). For sample ``z``, with ``kp = phi[31:22]``:

* ``ur = sat16((zr*c(kp) + zi*s(kp) + 16384) >> 15)``
* ``ui = sat16((zi*c(kp) - zr*s(kp) + 16384) >> 15)``
* phase error ``e = ui``
* ``integ = sat32(integ + (e << KI))``
* correction ``corr = ((e << KP) + integ) mod 2^32``

The phase advances by ``FWp`` for every sample that enters the loop, and each correction is added
to the phase exactly once, when it arrives. Live samples arrive far apart, so the correction from
sample ``n`` is in the phase of sample ``n+1``. In a replay the buffer delivers one sample per
cycle and the loop has six samples in flight: the correction from replayed sample ``n`` first
reaches replayed sample ``n+6``. The first live sample after a replay enters the loop only after
every correction of the replay has been added. Written as a rule, the phase of each sample is the
previous sample's phase plus ``FWp`` plus every correction added since the previous sample entered.
A loop clear sets ``phi``, ``integ`` and the corrections in flight to zero.

The lock count rises by 1 (to at most 63) on each sample that enters the loop, replayed ones
included, with ``ur > 0``, and falls by 4 (to at least 0) otherwise. The lane is locked while it
is 48 or more. The loop clear also clears it. The first sample after a loop clear uses phase 0.

The loop gains are fixed shifts, so the loop bandwidth follows the carrier's amplitude. With the
default ``KP = 14`` and ``KI = 8`` the loop is stable with the replay delay for decimated carrier
amplitudes from 2,000 to 11,000 counts (the model's loop-gain check); ``PLL_GAINS`` adapts it to
other input levels.

Replay
------

A collision command sets the loop's base frequency and then clears the loop and replays the
buffer. Before bit sync the base frequency is taken from the scheduler,
``FWp = ((F8ref - F8) << 25) mod 2^32``. While bit sync is held, and after the frame has been
found, it is the loop's own estimate, ``FWp = (FWp + integ) mod 2^32``, because the refined frequency of a modulated carrier
can come from a neighbouring bin's line and be a bin off. The command then replays the
``fill`` newest samples, oldest first, one per cycle, through the loop alone. A
``REPLAY`` register write does the same with ``FWp`` unchanged. A decimated sample that arrives
during a replay is kept in a holding register and written to the buffer after the last replay read
has been issued, so the replay reads only samples that were in the buffer when it began. It is then
processed live. Bit sync, frame sync, message bits, time of arrival and the time-out count take
live samples alone, so a replay never feeds them a sample twice and keeps the burst's frame
position. Re-acquisition lasts from the replay's start until the lane is ready for live samples,
within 700 cycles. ``REACQ`` counts the replay's reads and eight cycles of drain, or 1 for an empty
buffer. A held sample adds no cycle, because it is written during the drain.

Bit sync
--------

For every live sample ``n`` the lane keeps the last eight values ``v = ui`` (zero before eight
have arrived) and the amplitude average ``rav = rav + ((ur - rav) >> 4)`` (16 bits, zero at
assignment). The bit correlation is ``cb[n] = v[n-7] + v[n-6] + v[n-5] + v[n-4] - v[n-3] - v[n-2]
- v[n-1] - v[n]``. A bit one is +1.1 rad for its first half and -1.1 rad for its second half, a bit
zero the reverse, so ``cb`` peaks on the last sample of a one.

Until bit sync is found, each phase ``p = n mod 8`` has a count: on sample ``n`` it rises by one
(to at most 15) when ``rav > 0`` and ``cb[n] >= 10*rav``, and is cleared otherwise. Both ``rav``
and the last eight values include sample ``n`` before the comparison. Bit sync is found when a
count reaches 8, and ``p`` becomes the bit phase. Every count is then cleared, and the sample that
found bit sync decides no bit.

Frame sync and message
----------------------

After bit sync every sample with ``n mod 8 == p`` decides a bit, ``b = (cb[n] > 0)``. Once nine
bits have been decided, the last nine are compared with the frame-sync patterns ``000101111`` (normal) and ``011010000``
(self-test), first bit first. When one matches, the frame is found: the time of arrival is the time
stamp of sample ``n``, and the measured frequency, taken from the loop after sample ``n`` has
been processed, is
``FREQ = (FW + ((FWp + integ) mod 2^32 as signed) >> 6) mod 2^32``. Where no pattern has matched 24
bits after bit sync, the lane goes back to the bit-sync search, and the phase counts start from zero
at the next live sample. The first bit after the frame sync (message bit 25) is the format flag: 1
gives a long message of 120 bits (bits 25 to 144), 0 a short one of 88 bits (bits 25 to 112). The
message length, the record's long-message bit and PDF-2 decoding follow the flag as demodulated,
before correction, and the message bits carry it corrected. When the last bit is decided the
message passes to the lane's output register and the lane ends and is free.

A lane that has not found its frame by its 1,024th live decimated sample after assignment ends by
time-out and sends nothing. The 1,024th sample can still find the frame. The locked flag of the
record is the lock count's state after sample ``n``. Every end is reported to the scheduler with
the lane's bin and its kind, record or time-out.

Output register
---------------

The output register holds one finished message until the BCH decoder takes it. A message that
finishes while the register is still full is dropped and counted in ``RECORDS``.

BCH decoder
===========

The decoder serves the lanes' output registers round robin and corrects each message:

* PDF-1: message bits 25 to 106 form a BCH(82,61) codeword, bit 25 as the coefficient of x^81.
  The generator is x^21 + x^18 + x^17 + x^15 + x^14 + x^12 + x^11 + x^8 + x^7 + x^6 + x^5 + x + 1.
  Up to three errors are corrected.
* PDF-2, long messages only: bits 107 to 144 form a BCH(38,26) codeword, bit 107 as the
  coefficient of x^37, with generator x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1. Up to two errors are
  corrected.

Both are shortened narrow-sense binary BCH codes, and the decoder is a bounded-distance decoder:
where a codeword lies within ``t`` of the received word it is returned with its error count, and
otherwise the word is passed unchanged and marked uncorrectable (count 7). Bits 107 to 112 of a
short message are not protected.

Records
=======

A record is four 64-bit words, built by the decoder and queued in the record output, which holds
two records. The format is given in the interface document.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.843 ns (127.5 MHz)
     - every unit but the ring node
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - ring node, ring queue, ring side of the crossing

The two clocks meet only in the register ring's crossing: two toggles through two-flip-flop
synchronizers, with the queue head and the read value held stable while a toggle is pending. The
timing mode ``func`` runs both clocks at their periods with ``scan_en`` and ``test_mode`` low. The
mode ``shift`` runs both at 40 ns with both high. Setup uncertainty is 235 ps and hold uncertainty
50 ps in both modes, with 5% derates early and late.

The clock enters at the southwest corner. A root buffer there drives a trunk to a tap point in the
band between the lane rows, and balanced branches from the tap reach every region, so the port
registers on the west and east edges and the lanes see the same insertion delay. The budget is
2.5 ns of insertion delay against the limit of 3.0 ns, and 0.6 ns of skew. Each lane, the
channelizer, the detector and the BCH decoder have their own clock gate, opened by their activity
and by ``scan_en``.

Timing budgets
==============

At the slow corner a scan flip-flop's clock-to-output and setup take about 0.55 ns together. With
235 ps uncertainty and the 5% late derate on the rest of the period, a register-to-register stage
keeps about 6.6 ns of logic, some 20 gate levels. The clock tree's diverging branches take about
0.2 ns more under OCV. A 512-word SRAM's read takes 6.4 to 6.5 ns at the slow corner, so its data
goes straight into a flip-flop with no logic in front, and the SRAM's clock pin is balanced with
that flip-flop. A 16x16 product takes two stages and an adder of up to 40 bits one.

The replay loop closes in eight cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - read address registered, SRAM read
   * - 2
     - read data captured
   * - 3, 4
     - derotation products
   * - 5
     - phase error, saturated and shifted by the gains
   * - 6
     - loop filter
   * - 7
     - phase update with the correction
   * - 8
     - sine and cosine registered into the derotator

A sample enters the products two cycles after its read, so the correction from replayed sample
``n`` first reaches sample ``n+6``. A replay of 512 samples therefore takes 512 reads and eight
cycles of drain, 520 cycles, against the limit of 700. A live sample's processing, from its lane
bus strobe to the lane's busy and end update, takes at most 15 cycles, within the 16-cycle spacing
of accepted samples.

The lane's mixer registers a sample on its strobe at cycle T, forms the real part's two products at
T+1 and the imaginary part's at T+2 on two 16 x 16 multipliers, and presents both outputs at T+4.
It reads the next sample's sine and cosine from its table while it waits for the next strobe, and
phase zero on an assignment. Bit sync's end event follows at T+14.

Sizing
======

``LANES`` sets the size. The plan counted about 10,000 cells a lane and 20,000 of shared units,
which gave about 100,000 cells and 13 SRAMs at eight lanes. Trial synthesis gave 23,939 cells a
lane and 27,264 cells of shared units, 218,656 cells at eight lanes, whose outline at 62%
utilization broke the 7 mm2 limit. Among the values 4 to 10 whose macros fit, four lanes (119,396
cells in that trial) come nearest the planned 100,000, so ``LANES`` is 4. The design accepts at
most four concurrent bursts.

Release 1.1 recovers lane area without a change of function: the lane's mixer forms its complex
product on two multipliers over two cycles instead of four in one. Each lane is then 23,380 cells
against 25,836, and the sizing rule, applied again over ``LANES`` from 4 to 10, still gives 4: four
lanes make 117,974 cells, five about 141,000.

As built in release 1.1, the block has 117,974 synthesized cells by the sign-off command's count
(117,983 by the synthesis report, which the outline below uses), about 23,400 in each lane. Release
1.3 has 122,473, of which 8,572 are the scheduler's and about 23,560 each lane's, and release 1.4
has 122,385, of which 9,545 are the scheduler's. All have nine SRAM instances:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instances
     - Use
   * - 512x32
     - 6
     - the channelizer's two banks and one buffer in each lane
   * - 512x64
     - 1
     - the detector's power memory
   * - 256x32
     - 1
     - the twiddle table
   * - 64x64
     - 1
     - the candidate memory

RTL freeze
==========

The RTL of release 1.1 is frozen at commit ``5715607``. Its scan netlist of 117,983 cells and nine
SRAMs fills 62% of a core of 2,505.12 x 1,670.76 um (4.185 mm2), in a die of 2,525.28 x
1,693.44 um (4.276 mm2) with the 1.5 to 1 aspect ratio of the floorplan. Release 1.0's RTL was
frozen at commit ``1eb578a``, with 127,800 cells in a die of 2,582.40 x 1,731.24 um (4.471 mm2).
A later change of the RTL needs a reason from a sign-off report, a review or a failing test, and is
recorded with that reason. Release 1.3's RTL changes for the five failing cases of design review
DR-23 to DR-27, release 1.4's for DR-28, and both are laid out in release 1.1's outline.

Releases
========

.. list-table::
   :header-rows: 1

   * - Release
     - RTL
     - Layout
     - Registers
   * - 1.0
     - frozen at ``1eb578a``
     - the flow from the RTL
     - the four error flags of ``STATUS`` hold until a core reset
   * - 1.1
     - frozen at ``5715607``, the lane mixer on two multipliers
     - the flow from the RTL, on a smaller outline
     - as release 1.0
   * - 1.2
     - release 1.1's RTL with the patch in ``eco/``
     - an ECO on release 1.1's routed database, with release 1.1's outline, pins, placement,
       clock tree and power grid
     - ``STATUS`` bits 5:2 are cleared by a write of ones, and ``REVISION`` at 30 reads 1
   * - 1.3
     - release 1.2's RTL with the fixes of design review DR-23 to DR-27
     - the flow from the RTL, on release 1.1's outline
     - ``REVISION`` reads 2, and a ``HOUSEKEEPING`` write waits while the record output is full
   * - 1.4
     - release 1.3's RTL with the line factors of each distance (design review DR-28)
     - the flow from the RTL, on release 1.1's outline
     - ``REVISION`` reads 3

The four error flags of ``STATUS`` take their events from registered one-cycle pulses:
``fft_late`` from the channelizer when a frame is skipped because the previous one is still being
transformed, ``sched_late`` from the scheduler when a decision misses its apply sample,
``cand_overflow`` from the detector when a search finds a 65th candidate, and ``table_overflow``
from the scheduler when a new entry finds the carrier table full. A flag is set in the cycle after
its pulse. From release 1.2 on this holds also when a write clears the flag in the pulse's
cycle.
