ECO 4: ECO 3 on the mended tape-out base
========================================

Eco-04 makes ECO 3 (eco/stop_switch) on the tape-out base laid out from the
mended RTL in route-14, as the flow variant ``stop_switch`` in
build/flow_spares, with flow/metal_eco at four threads. The RTL difference
from ECO 2 to ECO 3 is the one of the released ECO 3, five registers and the
gates around them, but the mended tape-out base is a new synthesis, so the
edits name its cells: the stop's NAND3 ``_42699_`` (its input C is
``_19338_``), the CONTROL decode ``_19351_``, the read's load condition through
its inverse ``_21226_`` and ``apb_prdata[12]``'s old input ``_00908_``. The
released edits stay in eco/stop_switch/released/edits.tcl, outside the build.

Runs
----

The first three runs stopped in the metal-only stage and the fourth in the
layer comparison.

1. Two shorts in the scratch route, between the read-back multiplexer's output
   (spare15_mux/X) and the ``apb_pclk`` tree's Metal2 wire over it. The second
   run took the next multiplexer, spare00_mux, whose output lies under another
   net's Metal2 in the same way. eco/stop_switch/covered_outputs.py lists the
   seven spare multiplexers of this layout whose output pin lies under another
   net's Metal2 (spare00, 04, 12, 15, 25, 29 and 44), and the edits leave them
   out.
2. The next free multiplexer for the read-back lay 402 um from
   ``apb_prdata[12]``, and its net broke the antenna rule at the register's D
   pin (cumulative Metal3 ratio 254.65 against 200). The read-back is now an OR
   of the old bit and the new one by spare01's NAND2, two NOR2 and an
   inverter, beside the CONTROL[12] register, which is correct because the
   bit read before the change is 0 whenever CONTROL is addressed.
3. The second pair's register took a multiplexer 227 um from its flop, and
   that net broke the antenna rule at the multiplexer's A0 (381.31 against
   200). The register now takes spare43's flop and multiplexer, and the pair
   selection and the stop's gate are five gates of spare28, the first pair's
   group (``C and not off`` in place of the released ``off ? 0 : C``).
4. The change routed cleanly but the layer comparison found nine masks: three
   Metal5 and two Via4 shapes of ``u_scheduler.pair_config[1].u_config_gate.enable``
   were gone, since that net runs on Metal5 and a net that takes a new pin is
   routed anew below it. A spare NOR2 beside the register now forms the same
   enable from the NOR2's two inputs, which have no Metal5.

The fifth run passed::

    cells              155483 at the start, 155483 after: 0 added, 0 removed, 0 moved, turned or resized
    other sections     3 of 3 as at the start: NONDEFAULTRULES, PINS, SPECIALNETS
    signal nets        47453 at the start, 47468 after: 15 new, 0 removed, 5 renamed
    held nets          47414, 47414 with wiring and pins as at the start
    changed nets       54 on the edit's list: 54 routed anew, 0 with one pin left and no wiring
    routing violations 0 after the scratch route, 0 in the final database's check over the die
    antenna violations 0 nets in the final database
    changed layers: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; masks: 7

The edit took 25 s, the route 116 s, the splice 134 s and the final report
and GDS 185 s.

.. list-table::
   :header-rows: 1

   * - figure
     - released ECO 3 (eco-03)
     - ECO 3 on the mended base (eco-04)
   * - spares in use
     - 15 (5 flip-flops, 8 multiplexers, 1 NAND2, 1 buffer)
     - 20 (5 flip-flops, 5 multiplexers, 2 NAND2, 4 NOR2, 3 inverters,
       1 AOI21)
   * - nets routed anew
     - 54
     - 54
   * - masks changed
     - 7
     - 7
   * - flow's final setup at slow, hold at fast and slow
     - +1.088, +0.079, +0.058 ns
     - +1.686, +0.079, +0.070 ns
