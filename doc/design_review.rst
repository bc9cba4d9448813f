=========================
Molding-TPD design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show. Findings R1 to R7 come from
the first review and S1 to S5 from a second review of the interface
decisions. The plan and the specification have been changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With decode at 16 cycles, group g's emit reads soft-input entries 4c to
       4c+3 at cycle 33+c or later, but group g+2, issued 32 cycles after g,
       rewrites them at cycle 32+c. Column 0's extrinsic value is then formed
       from column 8's soft inputs in every half-iteration.
     - high
     - Decode takes at most 8 cycles, so emit reads every entry at least four
       cycles before the rewrite, and two buffers a lane stay.
     - the order assertion in the lane, tests/lane against the model's lane
       vectors
   * - R2
     - The 36-cycle drain counted the read, decode, emit and write, but not the
       pin-band register, sort, merge or decision, so its 32-cycle target could
       not be met.
     - medium
     - The drain is derived from the register list, 35 cycles with decode at
       8, so 2,309 cycles a frame. It may grow to 40 (2,344).
     - test=workload, whose ``FIGURE frame_cycles`` the sign-off goal holds to
       2,400
   * - R3
     - A register beside an SRAM pin on the same clock (0.34 ns
       clock-to-output at slow) misses the input hold of 0.85 ns on the
       address and 1.08 ns on data and mask by 0.4 to 0.8 ns on 704 pins, which
       would take 700 to 1,400 delay cells in the densest bands.
     - medium
     - Every SRAM clock pin leads the registers around it by about 0.8 ns at
       slow, from a branch taken near the root. The read path gains the same.
     - sign-off slack (hold at slow and fast on the routed layout), the clock
       script's report of the lead, the hold-buffer count in the run record.
       In route-05 the lead is 0.808 ns at slow with 2,164 hold buffers from
       the flow and 40 delay cells that the ECO stage put at SRAM data inputs
       within 0.04 ns of their hold limit. Hold passes at every corner in run
       signoff-04-route-05
   * - R4
     - ``apb_presetn`` asserted 0.5 ns before the core's capture edge changes
       the count from 3 to 8 inside the capture setup window, so the core can
       load 0, 9 or 11, or go metastable. While the reset is held, the core
       cannot tell it from a slow acknowledge and stops decoding.
     - medium
     - The core's copy register is not reset by ``apb_presetn`` and loads only
       on a completed handshake. The APB reset is synchronized into ``clk``
       and aborts a copy. The core clamps the count to 1 to 8.
     - test=reset_apb, counts of 0 and 9 to 15 in test=config
   * - R5
     - Status sampled only at a frame start stays stale after the last frame,
       after ``rst_n`` alone, and while every frame is cut short by an early
       ``slot_sof``.
     - medium
     - Status is carried continuously, a new snapshot as soon as the last
       completes.
     - status reads after the last frame in test=workload, after ``rst_n`` in
       test=reset_core, during cut frames in test=sof
   * - R6
     - The demapper fills frame n+2 while the decoder starts frame n+1. A copy
       requested at decode start lands 8 to 11 cycles later, so the first six
       to nine symbols of frame n+2 are scaled with the old LLR scale.
     - medium
     - One copy a frame, before the demapper takes symbol 0, stored with the
       frame's channel pair, from which the scheduler loads count, alpha and
       beta at decode start.
     - test=config
   * - R7
     - The rule that a hierarchy shares the IR-drop limit between its levels
       was read as asking for a split of the 3% with the chip.
     - medium
     - None. The block is one level, and 3% per rail is its own target,
       measured from its TopMetal1 pins fed at the assumed crossings with the
       chip's straps. The chip's drop to those pins is the chip's share, as
       the integration notes state.
     - sign-off ir with the power sources at the assumed crossings
   * - S1
     - An APB reset during a copy returns CONTROL, ALPHA and BETA to their
       reset values while the core samples them, so the core can load factors
       that nobody wrote. A core reset during a status snapshot does the same
       to STATUS.
     - medium
     - Holding registers without reset on the source side, for the copy and
       for the status snapshot. A holding register loads only before its
       acknowledge or request rises and is stable while the other side
       samples it.
     - test=reset_apb, which cannot show a per-bit race in RTL simulation, so
       the structure is the cover, with sign-off crossings checking the held
       data scheme
   * - S2
     - The code polynomial, the parity-check columns, the parity position, the
       systematic layout, the product-code order and the symbol bit order
       were undefined. A decoder built on another polynomial or with the parity
       at position 0 passes its own model and fails every frame from the
       transmit encoder.
     - high
     - The specification states all of them.
     - open, since no frame from the transmit encoder is available
   * - S3
     - The moment of the copy was open, so a write completed a few cycles
       before symbol 0 could apply to the frame in the RTL and not in the
       model, or the reverse.
     - medium
     - The copy is made when symbol 0 is transferred. Earlier writes apply,
       and writes during the copy apply to this frame or the next.
     - test=config
   * - S4
     - An early ``slot_sof`` on symbol 1 arrives while the acknowledge of the
       dropped frame's copy is still high, so a new copy cannot start, and the
       plan said neither whether the port stalls nor which configuration the
       new frame uses.
     - medium
     - The new frame keeps the dropped frame's configuration, with no copy
       and no stall, and its symbol 0 is stored normally.
     - test=sof
   * - S5
     - ``rst_n`` asserted just before a ``clk`` edge cleared ``slot_ready`` and
       ``dec_valid`` asynchronously, inside the neighbours' setup window, so
       the front end could count a symbol that the block never took.
     - medium
     - Reset assertion and release are both synchronized, and the outputs are
       cleared through their D inputs.
     - sign-off timing of the outputs, test=reset_core

The review also checked and found sound the demapper's bit mapping and sign,
the 819 x 5 + 1 frame bits, the tile addressing and masked writes, the row and
column tile orders and the transpose back, the absence of any SRAM read and
written in one cycle, the set alternation for even and odd counts, the output
order with ``dec_rows``, back-pressure between groups, the 100 ns reset length,
the merge recurrence, the pass-through's step across the die, the widths of
the west column and east region, and the pin count at the corridor's north
end.
