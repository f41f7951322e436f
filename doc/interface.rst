============================
Otranto-SARP interface
============================

This document specifies what is seen at the ports and registers of ``otranto``. The function
behind them is specified in the Otranto-SARP beacon processor specification. The parameter
``LANES`` sets the number of demodulator lanes. It is 4 in this design (see the sizing section of
the specification), and ``K = 3*LANES + 2`` is the number of scan chains, 14, with about 1,000
flip-flops each.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 127.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample is present in this cycle
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - ``clk``
     - in-phase and quadrature sample, two's complement
   * - ``time_count``
     - in
     - 40
     - ``clk``
     - payload time, taken with each accepted sample
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - a record word is offered
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - record word
   * - ``rec_last``
     - out
     - 1
     - ``clk``
     - the offered word is the last of its record
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - the downlink formatter takes the offered word
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - high on the first byte of a frame
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - high on the first byte of a frame
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset pins act directly, clock gates are opened by ``scan_en``
   * - ``scan_in``
     - in
     - K
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - K
     -
     - scan chain outputs, low in the RTL until the chains are stitched

``rec_valid``, ``rec_data``, ``rec_last``, ``ring_out`` and ``ring_out_frame`` come straight from
flip-flops. In functional use ``scan_en`` and ``test_mode`` are low.

Sample stream
=============

A sample is offered by holding ``smp_valid`` high for one cycle with ``smp_i``, ``smp_q`` and
``time_count``. It is accepted when the core is out of reset, ``CONTROL.enable`` is set and at
least 16 cycles have passed since the last accepted sample (the first after ``enable`` always
is). A sample offered sooner is dropped and ``OVERRUN`` counts it. There is no back-pressure.

Record stream
=============

A word is transferred in a cycle in which ``rec_valid`` and ``rec_ready`` are both high. While
``rec_valid`` is high and ``rec_ready`` low, ``rec_data`` and ``rec_last`` hold. Every record has
four words and ``rec_last`` is high on the fourth.

.. list-table:: Record word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - marker, ``0xA5``
   * - 55:52
     - word count, 4
   * - 51:48
     - source: lane number, or 15 for a housekeeping record
   * - 47
     - long message
   * - 46
     - self-test frame-sync pattern
   * - 45
     - carrier loop locked when the frame was found
   * - 44:42
     - PDF-1 errors corrected, 0 to 3, or 7 for uncorrectable
   * - 41:39
     - PDF-2 errors corrected, 0 to 2, or 7 for uncorrectable; 0 for a short message
   * - 38:36
     - replays during the burst, saturating at 7
   * - 35:32
     - zero
   * - 31:0
     - measured frequency word ``FREQ``

.. list-table:: Record words 1 to 3
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - 63:24
     - time of arrival
   * - 1
     - 23:0
     - message bits 25 to 48, bit 25 in bit 23
   * - 2
     - 63:0
     - message bits 49 to 112, bit 49 in bit 63
   * - 3
     - 63:32
     - message bits 113 to 144, bit 113 in bit 63; zero for a short message
   * - 3
     - 31:0
     - zero

Message bits are sent after correction. A housekeeping record, requested by a write to
``HOUSEKEEPING``, has source 15, zero in bits 47:32 of word 0 and ``STATUS`` in bits 31:0; word 1
holds ``OVERRUN`` in 63:48, records sent (housekeeping records included) in 47:32, records dropped
in 31:16 and the latest ``REACQ`` in 15:0; word 2 holds ``time_count`` in bits 63:24; word 3 is
zero. All these fields are taken in one cycle, the one after the ``HOUSEKEEPING`` write executes,
with ``STATUS`` as it reads in that cycle (an event pulsing in that cycle is not yet in it).

Records of different lanes, and housekeeping records, leave in an order that is not specified. A
consumer matches a burst's record by its source and time of arrival.

Register ring
=============

Frames
------

A frame is six bytes on consecutive ``ring_clk`` cycles, with ``ring_in_frame`` high on the first:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - command: bits 7:6 operation (01 write, 10 read, 00 and 11 pass), bits 5:0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data, most significant byte first

The node passes every byte to ``ring_out`` one cycle later, with ``ring_out_frame`` likewise
delayed, and decrements the hop count of each frame's command byte (modulo 64). A frame that
arrives with hop count 0 and a write or read operation is taken by this node, and so leaves with
hop count 63. For a read, the node replaces the data bytes with ``RD_DATA``, the value of the
latest read whose core access has finished. A read therefore returns the value fetched by the
previous read: the master sends the read, waits at least 24 ``ring_clk`` cycles, and sends a second
read, whose data bytes carry the first one's value. Frames may follow each other with no gap.

Crossing
--------

A taken frame enters a four-entry queue in the ring domain. The queue's head passes to the core
over a two-phase handshake: the ring side holds the entry stable and toggles a request, the core
side detects the toggle through a two-flip-flop synchronizer, performs the access and toggles an
acknowledge, which returns through a synchronizer. One access takes at most six ``ring_clk``
cycles unless it is held (see Where requests meet), so back-to-back frames fill the queue only
behind a held write. A frame that finds the queue full is dropped and counted in the ring-side drop
count, which ``RING_DROPS`` reads. A read dropped there still carries ``RD_DATA``.

Core writes and reads execute in the order in which their frames arrived.

Registers
=========

Addresses are in hexadecimal. Reset values apply after a core reset. Writes to read-only
registers and to unused addresses are ignored. Reads of unused addresses, of write-only registers
and of ``LANE_STATUS`` beyond the last lane return zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 00
     - ``ID``
     - R
     - ``0x0A5A_0000 + LANES``
     - identification
   * - 01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``; bit 1 ``twiddle_loaded`` (a 0 clears it; a 1 sets it only when the
       twiddle pointer is 256 and leaves it unchanged otherwise)
   * - 02
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``twiddle_loaded``, bit 1 ``sweep_done``, bit 2 ``fft_late``, bit 3 ``sched_late``,
       bit 4 ``cand_overflow``, bit 5 ``table_overflow``, bit 6 ``enable``, bits 25:16 lanes busy;
       bits 2 to 5 are set by their events and hold until a core reset or, from release 1.2 on,
       a write with a 1 in their bit (see below)
   * - 03
     - ``TW_PTR``
     - RW
     - 0
     - read: twiddle pointer, 0 to 256; a write of any value sets it to 0 and clears ``twiddle_loaded``
   * - 04
     - ``TW_DATA``
     - W
     -
     - writes the twiddle word at the pointer and advances it; ignored at 256 or while ``twiddle_loaded``
   * - 05
     - ``FRAME_PERIOD``
     - RW
     - 1088
     - bits 12:0, frame period in samples, 1,024 to 8,191; a write while ``enable`` is 1 or of a
       value below 1,024 is ignored
   * - 06
     - ``DET_FRAMES``
     - RW
     - 4
     - bits 3:0, frames per search; a write while ``enable`` is 1 is ignored
   * - 07
     - ``DET_THRESHOLD``
     - RW
     - ``0x0100_0000``
     - candidate threshold on the accumulated power
   * - 08
     - ``CAPTURE``
     - RW
     - 8
     - bits 3:0, capture range in bins, 4 to 15
   * - 09
     - ``PLL_GAINS``
     - RW
     - ``0x0E08``
     - bits 12:8 ``KP``, bits 4:0 ``KI``
   * - 0A
     - ``OVERRUN``
     - R
     - 0
     - bits 15:0, samples refused for the 16-cycle spacing while ``enable`` is 1, saturating. A
       sample offered while ``enable`` is 0 is not counted.
   * - 0B
     - ``RECORDS``
     - R
     - 0
     - bits 15:0 records sent including housekeeping records, bits 31:16 messages dropped, each
       saturating
   * - 0C
     - ``REACQ``
     - R
     - 0
     - bits 15:0 cycles of the latest re-acquisition, bits 31:16 the longest since reset
   * - 0D
     - ``REPLAY``
     - W
     -
     - bits 3:0, lane to replay with its present ``FWp``; ignored for an idle lane or one in replay
   * - 0E
     - ``HOUSEKEEPING``
     - W
     -
     - any write requests one housekeeping record, and waits while the record output cannot keep
       the request (see Where requests meet)
   * - 0F
     - ``CAND_COUNT``
     - R
     - 0
     - bits 6:0, candidates of the latest search
   * - 10
     - ``PEAK_BIN``
     - R
     - 0
     - bits 9:0 ``m``, bits 12:10 ``r`` of the strongest candidate of the latest search
   * - 11
     - ``PEAK_POWER``
     - R
     - 0
     - its accumulated power ``C``
   * - 12
     - ``RING_DROPS``
     - R
     - 0
     - bits 15:0, frames dropped at the ring queue since the ring reset, saturating (kept in the
       ring domain)
   * - 20+n
     - ``LANE_STATUS`` n
     - R
     - 0
     - bit 0 busy, bit 1 locked, bit 2 bit sync, bit 3 frame found, bit 4 replaying,
       bits 28:16 ``F8``. Bits 4:0 are 0 while the lane is idle, and ``F8`` keeps its last
       assignment's value.
   * - 30
     - ``REVISION``
     - R
     - 3
     - the layout's revision: 3 in release 1.4, 2 in release 1.3 and 1 in release 1.2; releases 1.0
       and 1.1 read zero here, as at any unused address

Status flags
------------

Each of the four error flags in ``STATUS`` (bits 2 to 5) is set by a one-cycle pulse from its
source: the channelizer for ``fft_late``, the scheduler for ``sched_late``, the detector for
``cand_overflow`` and the lane table for ``table_overflow``. In releases 1.0 and 1.1 a flag holds
until a core reset, and a write to ``STATUS`` is ignored.

From release 1.2 on, a write to ``STATUS`` clears each of bits 5:2 whose written data bit is 1 and
leaves the others (write one to clear). Bits 0, 1, 6 and 25:16 stay read-only, so a write of any
value to them changes nothing. The write takes effect in the core cycle in which it executes, like
any other register write, and a flag whose event comes in that same cycle is set after it, so an
event is never lost. Software that reads ``STATUS`` and writes back the value read therefore clears
exactly the flags it saw; one that was set between the read and the write stays set. The status
field of a housekeeping record is ``STATUS`` in the cycle after the ``HOUSEKEEPING`` write executes,
before or after a clear as the two were executed. Software tells the releases apart by ``REVISION``,
since ``ID`` is the same in all of them.

Twiddle load
------------

The twiddle table is written as 256 consecutive ``TW_DATA`` writes from pointer 0. A write of 1
to ``CONTROL.twiddle_loaded`` takes effect only when the pointer is 256, which it reaches only
after 256 writes since the last core reset or ``TW_PTR`` write, so a table with missing words is
never marked loaded. The channelizer starts no transform while ``twiddle_loaded`` is 0. A
``TW_DATA`` write that meets a transform in progress waits until the transform's last butterfly
stage ends (the unload reads no twiddle), so a table write and a twiddle read never meet. Such a
write holds the crossing for about 10,320 ``clk`` cycles at most, some 2,030 ``ring_clk`` cycles,
and frames that arrive meanwhile can be dropped at the queue, so the table is loaded while
``enable`` is 0.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring write and core read of one register
     - the core sees the old value until the write's cycle and the new one after it
   * - ``TW_DATA`` write and a transform
     - the write waits until the transform's last butterfly stage ends
   * - ``TW_PTR`` write during a transform
     - the transform finishes with the table it started with, and the next frame waits for the load
   * - ``TW_PTR`` write while a frame is collected
     - the frame waits after its last sample until the table is loaded again and is then transformed
       with the new table, and frames that start meanwhile are skipped and set ``fft_late``
   * - live decimated sample and replay reads of one buffer
     - the sample waits in the holding register and is written after the last replay read
   * - collision command for a lane in a ``REPLAY`` replay
     - carried out when that replay ends, with the collision's ``FWp``
   * - ``REPLAY`` write and a collision command waiting for one lane
     - one replay, with the collision's ``FWp``
   * - lanes at the BCH decoder
     - served round robin from the lane after the last one served
   * - decoder and housekeeping at the record queue
     - the order is not specified; each record is whole
   * - ``HOUSEKEEPING`` write while a housekeeping request is pending and the record queue is full
     - the write waits until the pending request has entered the queue, then executes and requests
       its record, so every write gives one record with the time and status of its execution. The
       write waits as long as ``rec_ready`` is held low with two records in the queue. Frames that
       arrive meanwhile queue behind it, and once the ring's four-entry queue, the waiting write
       included, is full they are dropped and counted in ``RING_DROPS``, as behind a waiting
       ``TW_DATA`` write.
   * - record queue full
     - the decoder waits, the lanes' output registers hold, and a lane whose register is still full
       when its next message ends drops that message
   * - collision and assignment in one search
     - both are carried out; the new carrier gets a free lane and the busy lane replays
   * - ``STATUS`` write clearing a flag and that flag's event in the same cycle (from release 1.2)
     - the flag is set after the cycle
   * - ``STATUS`` write and ``HOUSEKEEPING`` write (from release 1.2)
     - executed in the order of their frames, one register access at a time, so the record's
       status field shows the flags as they stood before the clear or after it
   * - core reset followed at once by a ``STATUS`` write (from release 1.2)
     - the reset clears the flags, an event in the first core cycle after it sets its flag, and
       the write, which executes no sooner than any first write after a core reset, clears the
       flags set since then whose bit is 1

Resets
======

Each reset pin is asserted asynchronously and released through a two-flip-flop synchronizer in
its own clock. A domain is in reset while its pin is low and until the second rising edge of its
clock after the pin rises. Each pin also clears the other domain's side of the crossing, through a
two-flip-flop synchronizer in that domain's clock, so this clear is both asserted and released at
the receiving clock's edges. It takes effect at the second rising edge of the receiving clock after
the pin falls, that is up to two ``clk`` cycles (16 ns) after ``ring_rst_n`` falls and up to two
``ring_clk`` cycles (80 ns) after ``rst_n`` falls, and ends at the second rising edge after the pin
rises. A pin that changes within a setup time of an edge can add one cycle. The minimum assertion
of either pin is four ``ring_clk`` cycles (160 ns), which covers both synchronizers on both sides
of the crossing. With ``test_mode`` high each pin acts on its own domain's flip-flops directly.

Core reset alone (``rst_n``)
----------------------------

* Every core register returns to its reset value, so ``enable`` and ``twiddle_loaded`` are 0 and the
  twiddle pointer is 0. The SRAMs keep their contents, and the detector sweeps them once the reset
  ends.
* Every lane becomes idle, the scheduler's table empties, and the records in the queue, in the
  decoder and in the lanes' output registers are lost. ``rec_valid`` falls with the reset, so a
  record can be cut short; the consumer drops a record that has fewer words than word 0 gives.
* No sample is accepted until ``enable`` is set again.
* The core reset also clears the crossing on the ring side, through a synchronizer into
  ``ring_clk``: the request and acknowledge toggles return to zero on both sides and the queue is
  emptied. Until the clear takes effect the ring side works on, so a read that it answers still
  updates ``RD_DATA`` and a frame that finds the queue full is counted as a drop. Frames whose
  command byte arrives, or that end, while the ring side sees the core in reset are discarded and
  not counted as drops. The ring keeps forwarding frames, with their hop counts decremented, and a
  read among them still carries ``RD_DATA``.

Ring reset alone (``ring_rst_n``)
---------------------------------

* The ring outputs go low, the queue empties, ``RD_DATA`` and the drop count clear, and no frame is
  taken until the reset ends.
* The crossing's core side is cleared through a synchronizer into ``clk``. An access that the core
  finishes before the clear takes effect is complete, one that it has not finished is discarded,
  and no access is repeated. The core registers keep their values and the core goes on working.

Both together
-------------

The block returns to its state after power-up, but for the SRAM contents, which the sweep and the
twiddle load replace.

After a reset
-------------

A sample offered, or a ring frame starting, in the first cycle after the domain's reset ends is
taken normally. The first ring write after a core reset must follow the core reset's end by at
least four ``ring_clk`` cycles, so that the ring side sees the core awake.
