==================================================
Run 20: the input stage disabled between samples
==================================================

Commit ``1fafce0``, RTL at ``5715607``, ``LANES = 4``. The end-flag proof of run 16 assumes that a
lane's strobes are at least 16 cycles apart and that a decimation strobe follows 63 strobes
without one. The input stage takes the first sample after ``CONTROL.enable`` is set at once, so a
disable and re-enable between two samples could break the first assumption, and run 16 left that
case to a reading of the crossing. ``make enable-toggle`` now simulates it on the whole block. No
RTL, case or existing testbench changed.

The test
========

The testbench ``tests/block/enable_toggle_tb.sv`` drives ``otranto`` from the RTL of
``design.json`` with the SRAM and clock gate models of the other targets, and binds
``formal/lane_input_check.sv``, unchanged, to every lane.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - clocks
     - ``clk`` at 7.843 ns and ``ring_clk`` at 40 ns (``TOGGLE_RING_PS``), so the two drift by
       785 ps every ring period
   * - resets
     - both held for six ring periods, the first command byte sampled on the first ``ring_clk``
       edge at least four ring periods after the core reset ends (186.8 ns)
   * - load
     - ``TW_PTR``, the 256 words of ``tests/cases/twiddle.hex``, ``FRAME_PERIOD`` 2100,
       ``DET_FRAMES`` 4, ``DET_THRESHOLD``, ``CAPTURE`` and ``PLL_GAINS`` at the cases' values,
       then ``CONTROL`` 3, every frame back to back
   * - samples
     - one offered in every cycle, small random values
   * - back-to-back pairs
     - 800 pairs of ``CONTROL`` writes, 2 then 3, in adjacent frames, each pair after 0 to 18 idle
       ring cycles
   * - queued pairs
     - 48 pairs sent behind a ``TW_PTR`` write and a ``TW_DATA`` write while a transform runs,
       with a sample gap of 15 to 30 cycles during the transform, and the table loaded again
       with the stage disabled before the next transform

Samples are offered in every cycle because the port has no back-pressure and counts the extra
ones in ``OVERRUN``. Offered on a 16-cycle grid, the samples on either side of a toggle would
always be a multiple of 16 cycles apart, whatever the ring's timing. Offered in every cycle, the
first sample after the re-enable is taken in the next cycle, which is the worst case. The samples
hold no carrier, so the lanes stay idle. That is enough, because the lane bus reaches every lane's
``bus_strobe`` port whether the lane is busy or not, and the checker watches that port.

Back-to-back frames reach the core six ring periods apart, so they only show the frame rate. The
``TW_DATA`` write after ``TW_PTR`` waits for the transform's end, and the two ``CONTROL`` frames
wait in the ring queue behind it. They then pass at the handshake's own rate, four ring periods
apart (20 or 21 ``clk`` cycles), which is the shortest spacing of two register writes that the
crossing gives at the interface's ring clock. The sample gap moves the accepted samples against
the transform's end, so that the disable falls at every offset from the last accepted sample.

The testbench counts a toggle when a sample was accepted within 16 cycles before the disable. It
fails on two strobes closer than 16 cycles across a toggle, on fewer than 700 back-to-back or 40
queued toggles, on any offset from 0 to 15 cycles not seen in either group, on a re-enable whose
next sample is not taken at once, on queued pairs no closer than back-to-back ones, and on a frame
that did not reach the core. The recipe also fails on any error from the checker, on fewer report
lines than lanes, on a missing total line, on a crash and on a time-out of 300 s.

The simulator needs picosecond time steps for this test. At its default of 1 ns, ``clk`` rounds to
8 ns and ``ring_clk`` is exactly five ``clk`` periods, so the crossing is seen at one phase only.
The testbench stops when ``clk`` does not rise at 4.421 ns.

Result
======

::

    enable-toggle: result, ring_clk 40.000 ns, first frame sampled 186.803 ns after the core reset's end, 14228 frames, 14228 writes executed
    enable-toggle: result, back-to-back pairs: 800 toggles between samples, enable low 30 to 31 cycles, offsets 0 to 15 all seen, shortest spacing across a toggle 31 cycles
    enable-toggle: result, pairs queued behind a held write: 48 toggles between samples, enable low 20 to 21 cycles, offsets 0 to 15 all seen, shortest spacing across a toggle 21 cycles
    lane-input: enable_toggle_tb.dut.g_lane[0].u_lane.u_input_check 86822 strobes, 1280 decimation strobes, shortest spacing 16 cycles
    enable-toggle: PASS, ring_clk 40000 ps, 848 disable and re-enable pairs between samples, shortest spacing across one 21 cycles; every lane's strobes were 16 or more cycles apart and each decimation strobe followed 63 without one

The other three lanes report the same counts. The target takes 2.6 s on four threads. The
property holds at the shortest legal timing with five cycles to spare. Run 16's bound of 19 cycles
between two writes holds, and the closest pair came 20 cycles apart.

Faster ring clocks
==================

The same test with ``TOGGLE_RING_PS`` outside the interface gives:

.. list-table::
   :header-rows: 1

   * - ``ring_clk``
     - Enable low, back-to-back (cycles)
     - Enable low, queued (cycles)
     - Shortest spacing (cycles)
     - Result
   * - 40 ns
     - 30 to 31
     - 20 to 21
     - 21
     - pass
   * - 30 ns
     - 22 to 23
     - 15 to 19
     - 16
     - pass
   * - 29 ns
     - 22 to 23
     - 15 to 18
     - 16
     - pass
   * - 28 ns
     - 21 to 22
     - 14 to 18
     - 15
     - fail
   * - 20 ns
     - 15 to 16
     - 13
     - 14
     - fail

The queued pairs fail first, from a ring clock of about 35 MHz, while back-to-back frames still pass
at 50 MHz. At 28 ns the target printed::

    enable-toggle: error, pairs queued behind a held write: strobes 15 cycles apart across a disable 0 cycles after a sample and a re-enable 14 cycles later
    ERROR: formal/lane_input_check.sv:31: enable_toggle_tb.dut.g_lane[0].u_lane.u_input_check: strobes 15 cycles apart
    enable-toggle: FAIL, ring_clk 28000 ps, 4 of 4 lane reports (exit 1)

A copy of the checker with its limit raised to 22 cycles failed with 343,580 errors at 40 ns. A
copy of the testbench with 100 back-to-back and 8 queued pairs failed on the minimum counts and on
11 queued offsets not seen. A run with a time-out of 1 s failed with exit 124.

Not checked
===========

* The only register access that holds the crossing is a ``TW_DATA`` write that meets a transform,
  which the test uses. The four-entry queue allows at most three frames behind it, so a longer
  run of queued writes cannot occur.
* The ring clock starts at one phase. The drift between the clocks covers every phase within ten
  ring periods, but a second start phase was not run.
* The synchronizers resolve without metastability in simulation. A late or early resolution moves
  a write by one cycle, within the margin of five.
* Resets between a disable and its re-enable, and ``LANES`` other than 4, were not run.
* ``make lane-inputs`` passed no time scale to the simulator, so there the testbench's ``clk`` ran
  at 8 ns and ``ring_clk`` at exactly five of its periods (the workload case reported a sample rate
  of 7,812.5 kS/s), and its cases saw the crossing at one phase each. From commit ``84e6e51`` it runs
  in picosecond steps, and it still passes with 16 cycles the shortest spacing in every case.
