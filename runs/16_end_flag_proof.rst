===================================
Run 16: the end-flag proof kept
===================================

Commit ``eddbe9f``, RTL frozen at ``1eb578a``, ``LANES = 4``. The proof of run 14, which showed
that bit sync's end flag (mutant 108) is redundant, ran once in a scratch folder on edited copies
of the RTL. It is now ``make proof``, and ``make lane-inputs`` checks its two assumptions through
the testbench's cases. Both run in CI. No RTL, testbench or case changed.

The proof
=========

``make proof`` copies the lane's RTL into ``build/proof`` and includes ``formal/lane_properties.svh``
at the end of the copy of ``lane.sv``, so the properties see the lane's own names. The properties
hold the two assumptions, the property, and the invariants that tie each pipeline stage to the
cycles since the last strobe. The copy differs from the RTL only in the two concurrent assertions
of ``lane.sv`` (bit sync quiet at the next strobe) and ``lane_cic.sv`` (no decimator sample in
flight), which the reader rejects. Both are stated again as immediate assertions on the same clocks
and are proved with the rest. The recipe fails if it does not find either assertion or the end of
the module.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - engine
     - sby 0.68, smtbmc with Yices, k-induction over 40 steps (20 cycles), ``-j 2``
   * - design
     - one lane (``INDEX`` 0), reset held for the first cycle, ``scan_en`` low, the clock toggling
       on every step
   * - clock gate
     - the behavioural model of the kit's gate in ``tests/models`` (latch open while the clock is
       low), since the reader cannot take the kit's own model
   * - free inputs
     - the buffer SRAM's read data, stage c's two bit decisions, the bus, commands,
       ``msg_ready`` and the configuration
   * - assumptions
     - a strobe only out of reset and at least 16 cycles after the last one; a decimation strobe
       only after 63 strobes without one
   * - proved
     - ``c_valid`` and ``done`` never both high on an edge of bit sync's clock outside a clear, the
       two restated assertions, the seven checks of ``lane_loop.sv`` and 52 invariants

The invariants are the 33 of run 14 and 19 more, which the loop's own checks need now that they
stay in the copy: the replay read pipeline, its index chain, the bound of ``reacq_count`` and of a
pending write.

::

    proof: PASS, c_valid and done in bit sync are never both high outside a clear
    proof: PASS, with strobes 15 cycles apart the proof does not close (induction fails at lane_properties.svh:86.5-86.111)

The target takes 32 s, of which the proof takes about 10 s and the 15-cycle run about 15 s. It
fails on a crash, a time-out, a missing tool or a log without sby's verdict, and on a 15-cycle run
that passes.

Relaxed assumptions and bad inputs
==================================

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - assumptions as stated
     - pass
   * - strobes 15 cycles apart (in ``make proof``)
     - no proof: induction fails at the invariant that bounds the cycles since a decimation strobe
   * - decimation every 32 strobes
     - no proof: induction fails at the bound of a held sample's write
   * - mixer taking samples while the lane is idle (scratch copy)
     - no proof: induction fails at the invariant of the end flag
   * - a clear that no longer resets ``done`` (scratch copy)
     - fails, ``proof: FAIL, the end-flag proof did not pass (exit 4)``
   * - ``done`` never set (mutant 108) or its guard inverted (scratch copies)
     - pass, since the flag never rises and the property holds trivially

In each relaxed run the base case held over all 40 steps, so none gave a trace. A run written for
15-cycle spacing at that invariant next failed at the bound of a held sample, which also assumes
16 cycles, so whether the property itself holds at 15 cycles is not settled. A trace would need a
decimated sample, over 1,000 cycles in.

The assumptions in the testbench
================================

``make lane-inputs`` binds a checker to every lane and runs the testbench's nine cases, unchanged,
in the simulator. It requires each case to pass, one report line from each lane, and no error from
the checker. The shortest spacing in every case and lane was 16 cycles, and every decimation strobe
followed exactly 63 plain ones. It takes 46 s. A copy with the limits raised to 17 and 64 made the
simulator exit 1 with 17,688 and 272 errors.

Not checked
===========

* The proof covers one lane from one reset. The lanes are identical, and a later reset returns the
  lane to the same state, but neither is proved.
* That the ports follow from the property rests on reading the RTL (run 14).
* The input stage takes the first sample after ``CONTROL.enable`` is set at once, so a disable and
  re-enable between two samples could bring two strobes closer than 16 cycles. Two register writes
  take effect at least four ``ring_clk`` cycles apart less one ``clk`` cycle of synchronizer
  uncertainty, 19 ``clk`` cycles at 25 MHz, so the spacing holds at the specified ring clock. This
  is read from the crossing's RTL and was neither proved nor simulated, and a ring clock faster
  than about 30 MHz would break it.
* The testbench's cases never disable the input stage between samples, so ``make lane-inputs``
  does not exercise that case either.
