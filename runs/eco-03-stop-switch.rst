ECO 3: the early-stop switch, metal only
========================================

Eco-03 makes ECO 3 (eco/stop_switch) on the tape-out base's signed-off
database of route-09, as the flow variant ``stop_switch`` in build/flow_spares,
with the edits of eco/stop_switch/edits.tcl and the stage flow/metal_eco at
four threads. No cell is added, removed, moved or resized. The edit took 27 s,
the route of the changed nets 74 s, the splice with the whole die's rule
check 85 s, and the flow's final report and GDS 164 s. Its whole
sign-off is signoff-16-stop-switch.

The RTL change is five registers and nine gates against ECO 2's synthesis:
CONTROL[12], its holding register in the crossing, the core's copy and one
bit for each channel pair, with an enable multiplexer in front of each, a
multiplexer that picks the decoded pair's bit, one that gates the stop, and a
NAND2 and a multiplexer for the read-back. The edits give each its nearest
free spare of the kind, and each register a spare flip-flop of its clock.
Eight multiplexers were needed and a group has one, so they come from eight
groups::

    [INFO FLW-0852] stop switch: spare15_flop0 for flop, 121 um from apb_prdata\[12\]$_SDFF_PP0_
    [INFO FLW-0852] stop switch: spare14_flop1 for flop, 68 um from u_cdc.held_count\[0\]$_DFF_P_
    [INFO FLW-0852] stop switch: spare43_flop0 for flop, 195 um from config_count\[0\]$_DFF_PN0_
    [INFO FLW-0852] stop switch: spare43_flop1 for flop, 242 um from u_scheduler.final_half$_DFFE_PN0P_
    [INFO FLW-0852] stop switch: spare28_flop0 for flop, 266 um from u_scheduler.final_half$_DFFE_PN0P_
    [INFO FLW-0852] stop switch: spare33_mux for mux, 344 um from _42704_
    [INFO FLW-0856] stop switch: net13792 resets spare15_flop0, 56 um to its nearest register
    [INFO FLW-0856] stop switch: net13721 resets spare43_flop0, 184 um to its nearest register
    [INFO FLW-0857] stop switch: _19334_ has 8 loads, spare15_buf drives stop_switch_tap1 to _42721_/A and the new load

The first trial followed the synthesized netlist literally: the two loads of
the stop's inverse, ``_19321_``, moved to the gating multiplexer, and the core
copy's reset joined ``core_reset_n``. Both nets ran partly on Metal5, and a
net that changes pins is routed anew, on Metal1 to Metal4, so the comparison
of the two GDS files found 10 Metal5 and 5 Via4 shapes gone, nine masks. The
edits now gate input C of the NAND3 that drives ``_19321_`` (off ? 0 : C),
which gives the same function at the two registers while ``_19321_`` keeps
its pins, and the new register's reset takes the nearest branch of the reset
tree that has a load to spare under the fanout limit of 8. The comparison
then found seven masks. A check of the edited netlist against ECO 3's
synthesis is the sign-off's equivalence check.

The first whole sign-off of that layout failed only the fanout check, at
``_42719_/Y``: the CONTROL address decode ``_19334_`` already drove eight
loads, and the read-back's NAND2 made nine. A net at the limit now gives its
signal through the nearest spare buffer, which also takes over the net's load
nearest to it (``tap`` in the edits), so both nets stay within eight. That
added one spare and one net.

The stage's own comparison of the two DEF files holds every other net::

    cells              155282 at the start, 155282 after: 0 added, 0 removed, 0 moved, turned or resized
    other sections     3 of 3 as at the start: NONDEFAULTRULES, PINS, SPECIALNETS
    signal nets        47754 at the start, 47764 after: 10 new, 0 removed, 5 renamed
    held nets          47710, 47710 with wiring and pins as at the start
    changed nets       54 on the edit's list: 54 routed anew, 0 with one pin left and no wiring
    spliced wiring     54 of 54 changed nets as in the scratch route

Of the 54 routed nets, 10 are new, 5 are the used spare flip-flops' outputs
under their registers' new names, 26 are tie nets that lost inputs, and 13
are design nets that gained or lost a pin. The longest is ``_19320_``, the
NAND3's old input, at 348.7 um on Metal1 to Metal3.

.. list-table::
   :header-rows: 1

   * - figure
     - tape-out base (route-09)
     - ECO 3 (eco-03)
   * - cells
     - 48,433
     - 48,433
   * - spares in use
     - 0 of 900
     - 15 (5 flip-flops, 8 multiplexers, 1 NAND2, 1 buffer)
   * - final setup, fast hold, slow hold
     - +1.088, +0.079, +0.057 ns
     - +1.088, +0.079, +0.058 ns
   * - registers at slow, final
     - 1.997 to 2.354 ns
     - 1.997 to 2.354 ns
   * - changed layers
     -
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - masks changed
     -
     - 7

The layer list is scripts/gds_layers.py's on the two GDS files, which
compares the cell definitions, the top cell's instances and its shapes layer
by layer (``make stop-switch-layers``)::

    changed layers: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; masks: 7

What failed or was not done. No new path needed a delay cell or a buffer, so
the spares' delay cells are unused and the repair of hold by routing alone was
not tried. The stage stops on an antenna violation instead of repairing it,
and none came. The scan order of the chains is the tape-out base's.
