=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it. Each fault below is one that a failing case showed. The table gives the fix that
the specification adopted and the testbench run or flow run that covers it. Rows R1 to R6 come from
a second reading of the plan, made after the design had started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - TopVia1 needs a 0.62 um Metal5 landing that fits only on the middle free track; rails repeat
       every nine tracks, so centred via stacks leave one supply net unconnected or break the track
       reservation.
     - high
     - The grid script draws its own stacks: Via1 to Via3 on the rail, a Metal4 jog to the nearest
       middle track, then Via4 and TopVia1.
     - Power grid stage with check_power_grid on VDD and VSS and the count of shapes on reserved
       tracks; DRC with a Metal5 wire on every reserved track (routed block).
   * - DR-2
     - The tree builder routes its upper-level clock nets from Metal2 up, so a rule applied to the
       scripted trunk alone leaves about 300 non-leaf clock nets below Metal4.
     - high
     - Every clock net that drives a clock buffer, inverter or gate is found by query after the
       tree is built and held to Metal4 and Metal5; the compliance script counts the same set.
     - Compliance report on the routed block, with the non-leaf net count checked against the
       tree's buffer count.
   * - DR-3
     - A spine from the southwest corner clocks the west units about 2 ns before the east lanes,
       over the 0.6 ns skew limit and the port-register window.
     - high
     - A trunk to a central tap point and balanced branches to every region, SRAM clock pins
       balanced with their flip-flops.
     - Latency report at every branch tap, the insertion and skew script, and the sign-off slack
       and clocks checks on the routed block.
   * - DR-4
     - A fixed one-third split puts the lanes at 71% utilization before padding and repairs.
     - high
     - Regions are sized from their synthesized contents, and the detector's wide macros move to
       the north and south edges at the region boundary.
     - Placement run reporting utilization per region and global-route overflow.
   * - DR-5
     - With 12,000-cell lanes the sizing rule picks six lanes while the goal asks for eight; with
       7,800-cell lanes it picks ten, whose buffers do not fit the edges.
     - high
     - The concurrent-bursts goal equals ``LANES``; the floorplan is derived from ``LANES`` and
       fails when a macro row does not fit.
     - Floorplan script at ``LANES`` 6, 8 and 10 with the fit check seen to fail.
   * - DR-6
     - At 16-cycle spacing a live decimated sample meets about half of all replays, and is lost or
       enters the replay out of order.
     - high
     - A holding register keeps the sample, which is written after the last replay read and then
       processed live (see R4 for why the write follows the reads).
     - Testbench run ``replay`` (replays at every offset from the decimation strobe) and the lane's
       assertion that no decimated sample is lost or written twice.
   * - DR-7
     - A replay of a partly filled buffer runs another burst's or unknown samples through the loop.
     - high
     - A fill count per lane, cleared at assignment and saturating at 512, limits the replay.
     - Testbench run ``collide`` (collisions at about 10, 50, 150 and 170 ms after assignment on a
       lane that held another carrier) and the four-state simulation after power-up.
   * - DR-8
     - A reset synchronizer loaded with 0 during shift clears its whole domain.
     - high
     - The reset wrapper passes the reset pin straight to the flip-flops in test mode.
     - Scan shift simulation through every chain with patterns 0101 and all zeros.
   * - DR-9
     - SRAM contents are unknown after power-up and survive a core reset; the FFT can start before
       the twiddle table is loaded.
     - medium
     - The detector sweeps its memories after every core reset; no transform starts until the
       twiddle-loaded bit is set.
     - Testbench run ``registers`` (sweep after reset) and the four-state simulation with the
       twiddle load delayed.
   * - DR-10
     - A core reset cuts a record in flight, and the consumer joins it to the next one.
     - medium
     - Word 0 of every record carries a marker and the word count.
     - Testbench run ``records`` (core reset at each word of a held record).
   * - DR-11
     - A lane's own bit-sync modulation lines are taken for new carriers, causing false collisions
       or phantom assignments.
     - high
     - Candidates in a busy lane's mask (carrier bin, neighbours and the lines two bins away) belong
       to that lane.
     - Testbench run ``bitsync`` (bin centre and half-bin offset) and the workload.
   * - DR-12
     - A four-phase crossing cannot keep up with back-to-back twiddle-load frames.
     - medium
     - A two-phase handshake with a four-entry ring-side queue.
     - Testbench run ``twiddle`` (256 frames back to back, then a tone checked bit-exactly).
   * - DR-13
     - The plan's cycle table gives a replay delay of six samples, not eight.
     - medium
     - The specification states six samples in replay and one live, and the model follows it.
     - The lane's loop-delay assertion and the model's replay phase-step test.
   * - R1
     - A collision late in a burst replays message samples; restarting bit and frame sync loses the
       frame, continuing puts bits in twice, and the buffer holds no time stamps.
     - high
     - Bit sync, frame sync, message bits, time of arrival and the time-out take live samples
       alone; a replay re-acquires the carrier loop only.
     - Testbench run ``late`` (collisions near decimated samples 900 and 1,300).
   * - R2
     - A new beacon that collides with a busy lane is not said to get its own lane, and is reported
       again at every search.
     - high
     - A colliding candidate is also assigned to a free lane; a candidate with no free lane is
       remembered as pending, so its collision is reported once.
     - Testbench runs ``collide`` and ``workload``.
   * - R3
     - Resetting one domain alone leaves the two toggles of the handshake unequal, and the core
       repeats or invents a write.
     - high
     - Either reset clears the handshake on both sides through synchronizers, and a pending access
       is discarded.
     - Testbench run ``resets`` (either reset in each cycle of a transfer, after odd and even
       numbers of writes).
   * - R4
     - With the stall scheme a sample that arrives before the first replay read overwrites the
       oldest sample, which the replay then reads in its place.
     - high
     - The held sample is written after the last replay read has been issued; the replay does not
       stall.
     - Testbench run ``replay`` and the lane's assertion.
   * - R5
     - A core reset during the twiddle load loses words, yet the final frame can still set the
       loaded bit.
     - medium
     - The loaded bit can be set only once 256 words have been written since the last core reset
       or pointer write; writes sent during a core reset are discarded.
     - Testbench run ``registers``.
   * - R6
     - A steady unmodulated carrier holds a lane for ever, and is reassigned at once if the lane
       simply times out.
     - high
     - A lane with no frame 1,024 decimated samples after assignment ends; its carrier is barred
       until it leaves the candidate list.
     - Testbench run ``collide``.

Lane area recovery
==================

The change of the lane's mixer to two multipliers was reviewed in the same way, against the
requirements, the plan of the change and the lane's run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Four products on one multiplier in the two-stage split put the mixer's output at T+7 and bit
       sync's end event at T+17 after a strobe at T. The lane's check that bit sync is quiet at each
       strobe then fails at the 16-cycle spacing, and a burst that ends on the sample before a
       detector snapshot is still seen as busy, so a new carrier waits a search at 16 cycles and is
       assigned at once at 622.
     - high
     - The strobe-to-end-event latency stays at most 15 cycles. The sine and cosine of the next
       sample are read in the idle cycles and the product runs on two multipliers over two cycles,
       so the output stays at T+4 and the end event at T+14.
     - Mixer unit test (each output within T+5 of its strobe), the lane's assertion in every
       testbench run, and the lane turnaround test at the 16-cycle spacing (runs 18 and 19, and CI).
   * - DR-15
     - The locked die-area goal pins the earlier outline within 1,000 um2, so a smaller die fails it,
       and a goal pinned to the smaller die fails the earlier release.
     - high
     - The goal allows any die up to the earlier outline until the RTL freeze, and is pinned to the
       new outline after it. The earlier release stays buildable from its commit.
     - The sign-off command's goals check on each release's run (run 19 passes both die-area goals,
       the locked ceiling and the project's pin to the 1.1 outline).
   * - DR-16
     - The shorter clock trunk is worth about 0.05 ns of insertion delay. Most of the earlier rise
       from 2.732 to 2.960 ns came from balancing the local trees in 0.1 ns steps, so a 2.7 ns
       target would be missed.
     - medium
     - The limit stays 3.0 ns, and 2.8 ns at the slow corner is an aim, sought in the local trees.
     - The clock insertion check at each corner, with the before-and-after table in run 19.
   * - DR-17
     - The earlier RTL gave +0.181 to +0.215 ns of setup slack over four layouts, so a target of
       +0.2 ns has no margin, and a single-stage 16 x 16 product behind an operand select would be
       deeper than the worst path.
     - low
     - The requirement stays slack of at least 0 with 235 ps of uncertainty. Keeping the earlier
       slack is an aim, and the product keeps the two-stage split.
     - The sign-off command's slack check, with the worst paths in run 19.

Release 1.2 ECO
===============

The plan of release 1.2, the clearing of the ``STATUS`` flags and the ``REVISION`` register as an
ECO on release 1.1's routed database, was reviewed in the same way, against the requirements and
release 1.1's sign-off configuration, flow scripts and RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - A revision number in ``ID`` bits 15:8 gives, with four lanes, ``0x0A5A_0104``: a reader of
       bits 15:0, the testbench among them, counts 260 lanes, so the power-up check ends every
       testbench run and a release 1.1 driver breaks.
     - high
     - ``ID`` is unchanged. The revision is a read-only ``REVISION`` register at address 30, which
       reads 1 in release 1.2 and zero, as any unused address, in releases 1.0 and 1.1.
     - The nine testbench runs of release 1.1 unchanged on the ECO design, and the ECO testbench's
       ``REVISION`` read (run 21).
   * - DR-19
     - The shared block configuration names the design description and the synthesized netlist,
       and an included file cannot be overridden. An ECO configuration that includes it either
       fails to load with its own, or compares the ECO's netlist with release 1.1's and runs the
       unpatched testbench on the netlists, which then fails at the four flags.
     - medium
     - The design, netlist and layout paths move to each top configuration. The ECO's names the
       patched copies, its own netlist and layout, and includes the shared file with the locked
       limits.
     - ``signoff validate`` on every configuration, and release 1.1's sign-off figures unchanged
       after the move (run 21).
   * - DR-20
     - The router moves neighbouring wires and clock trunks when it reroutes, whatever their wire
       type, and the base flow keeps clock nets on Metal4 and Metal5 only by applying its
       clock-layer hold in each routing session. An ECO route without it can put part of a clock
       branch back on Metal3, while the ``[frozen]`` clock-tree keep, which compares cells, places
       and sinks, still passes.
     - medium
     - The ECO round applies the routing layers, the padding and the clock-layer hold as the base
       flow's routed repair does. The compliance counts, the reserved-track probe and the clock
       insertion check with extracted wires run on the ECO layout.
     - The compliance report and the clock check on the ECO layout (run 21).
   * - DR-21
     - A new readable value changes the crossing's read data register, not a register in
       ``ring_registers``. A script that copies only the flags' cones misses it, equivalence fails
       there, and the estimate of 15 to 40 cells is low, since that cone holds bit 0 of every
       readable register and the address decode.
     - medium
     - The changed registers are found by comparing the patched RTL's netlist with release 1.1's,
       which includes the read data bit. The estimate is 35 to 60 cells, and the cells-added goal
       follows the count.
     - Equivalence of the ECO's routed netlist to the patched RTL, and the ``[frozen]`` figures in
       run 21.
   * - DR-22
     - With fill placed before a repair, a hold buffer on a new short path finds no free site and
       is not routed before the GDS. Long rerouted nets can break the antenna rules again.
     - low
     - One round in the order of the base flow's routed repair: fill removed, placement, route,
       extraction, repair, legalization with the start cells locked, antenna repair and a second
       route, then fill, supply connection and the GDS.
     - The sign-off command's antenna, routing and slack checks on the ECO layout, and the stricter
       antenna check of its GDS (run 21).

Release 1.3
===========

Release 1.2's RTL was worked through the specification's rules with legal input, and five cases
lost or corrupted data. Two of them followed from the specification's own scheduler rules. Each
fix changed the specification or the interface, the reference model where it models the rule, and
the RTL, and each has a testbench run that fails on release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - Four or more ``HOUSEKEEPING`` writes while ``rec_ready`` is low give three records. The
       fourth request meets a pending one with the record queue full and is dropped uncounted.
     - high
     - The write waits, as a ``TW_DATA`` write does, while the record output cannot keep its
       request (interface, Where requests meet).
     - ``hk_queue_full``
   * - DR-24
     - A disable in the middle of a frame leaves the channelizer collecting, so the new frame 0 is
       skipped with ``fft_late`` and the old frame is completed with new samples.
     - high
     - A disable drops the frame being collected and takes it out of the detector's group
       (specification, Frames).
     - ``disable_cut_frame``
   * - DR-25
     - A beacon that starts within 0.4 bin of one whose record has just come out matches the
       barred entry in every search and never gets a lane.
     - high
     - End events carry their kind. A record's entry bars its carrier and lines for one search, a
       time-out's while it lasts (specification, Carrier table).
     - ``beacon_follows``
   * - DR-26
     - The bit-sync pattern's third and fifth harmonics, 6 and 10 bins off, lie in the capture
       range of a strong beacon's lane and take lanes or collide with it, and the beacon's record
       can be lost.
     - high
     - A busy lane's mask also holds weak candidates up to 23 bins off, against the power of its
       own lines (specification, Masks and capture range).
     - ``beacon_lines``, and the workload run's collision on a harmonic line
   * - DR-27
     - Each reset clears the other domain's side of the crossing asynchronously, so a write can
       commit in part when ``ring_rst_n`` falls in its commit cycle, and ``RD_DATA`` and
       ``RING_DROPS`` can take values from registers cleared in mid-cycle.
     - high
     - The other domain's clear passes a two-flip-flop synchronizer in the receiving clock and acts
       synchronously (interface, Resets).
     - ``reset_commit`` with the crossing probed (``make reset-commit``)
   * - DR-28
     - A 3,000-count beacon that starts 16 to 22 bins from an 11,000-count one in flight measures 0.07
       to 0.09 of the lane's summed power, under the one factor of 8 that held from 8 to 23 bins.
       It is taken for a line during its preamble and, once in its message, stays below the
       threshold, so it never gets a lane.
     - high
     - The line factor doubles every four bins, from 4 at 4 to 7 bins to 64 at 20 to 23 bins, as
       the lines fall with their distance (specification, Masks and capture range).
     - ``beacon_beside``

Results of the flow runs
========================

The rows covered by the flow were last run in run 23 (release 1.4, commit ``fc1305b``, see Runs) on
the layout of release 1.4, and every check named below passed there. The figures are given once, in
the README's targets table and the run 23 record, or in the flow report named in the row. The
testbench rows are covered by the sign-off bench check, in which every run passes. The
reserved-track probe with the wires one track over ran only in run 06.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Item
     - Run
     - Result
   * - DR-1
     - power grid stage; compliance check and reserved-track probe on the routed block
     - check_power_grid passes on VDD and VSS; no Metal5 shape on a reserved track; a 0.2 um
       Metal5 wire on each of the 995 reserved tracks gives no design rule marker in the router's
       checker, against 13,641 markers with the wires one track over (run 06, on the 1,017 tracks of
       that outline)
   * - DR-2
     - compliance check on the routed block
     - no clock wire below Metal4 outside pin access on any clock net above the leaves
       (``compliance.rpt``)
   * - DR-3
     - branch-tap latency report, clock insertion and skew check, sign-off slack and clocks checks
     - branch taps as in the floorplan's clock tree table; insertion and skew within the limits at
       every corner with extracted wires (the README's targets table for the slow corner, the
       integration notes' clock table for all three); the slack and clocks checks pass
   * - DR-4
     - placement run with utilization per region, global route
     - the west region at 66%, the lanes between 64% and 65% placed and the band at 63%
       (``place_regions.rpt``), no overflow at global route, nor with the band filled five points
       less (``make band-margin``)
   * - DR-5
     - floorplan fit check at 8 and 10 lanes, on release 1.0's RTL; floorplan at 8 lanes on release
       1.1's
     - the check fails at both (7.269 and 8.734 mm2 against 7 mm2); the 1.1 RTL's 8-lane die is
       7.128 mm2, still over the limit
   * - DR-8
     - scan shift simulation of the routed netlist
     - 14 of 14 chains pass with 0101 and zeros
   * - DR-9
     - four-state power-up simulation, RTL and routed netlist
     - no control output unknown over 98,789 ``clk`` edges, with the ring silent for one frame

The rows of release 1.2's ECO were run in run 21 (commit ``5fb25f7``) on the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Item
     - Run
     - Result
   * - DR-18
     - sign-off bench on the patched RTL and testbench
     - the nine runs of release 1.1 pass unchanged, and ``status_flags`` reads ``REVISION`` as 1
       and ``ID`` unchanged
   * - DR-19
     - ``signoff validate`` on ``otranto.toml``, ``otranto_eco.toml`` and ``otranto_extra.toml``;
       ``make signoff`` on a fresh clone
     - all three valid; release 1.1's sign-off figures equal those of run 19
   * - DR-20
     - compliance check, reserved-track probe and clock check with extracted wires on the ECO's
       layout
     - no clock wire below Metal4 on the 473 clock nets above the leaves, no shape on a reserved
       track, no marker with a wire on each of the 995 tracks; ``clk`` insertion 2.635 ns and skew
       0.201 ns at the slow corner
   * - DR-21
     - the netlists' sweep, equivalence of the ECO's routed netlist to the patched RTL, and
       ``[frozen]``
     - five changed registers, ``read_value[0]`` among them; equivalence proved; 36 cells added
       against the goal of at most 72, 17 removed, none moved
   * - DR-22
     - the sign-off command's antenna, routing and slack checks, and the stricter antenna check of
       the ECO's GDS
     - no antenna violation, no router violation, setup +0.207 ns and hold +0.133 ns; the stricter
       antenna check finds 0 markers in the ECO's GDS
