Place 6: the speed grade's RTL and placement at 5.70 ns
=======================================================

Place-06 took the two-lane base to the speed grade's period, 5.70 ns, up to
the placed report. It ran the base's flow with speed_grade/config.mk in
build/flow_175, on six threads, first on the frozen RTL and then on the speed
grade's patch. Each placement took about six minutes from synthesis. The
timing is that of the placed report (3_place_timing.rpt), at slow with scan
flops, clock gates, 5% OCV and 0.22 ns of uncertainty, ideal clocks and the
SRAM lead modelled, and the classes come from a grouping of every endpoint
under 1.2 ns of slack by the units at its two ends (a script of this record,
not committed).

Synthesis at 5,700 ps wrote the same netlist, byte for byte, as at 7,300 ps,
since ABC's area script maps without a delay target. On the frozen RTL the
placed design met 5.70 ns with +0.341 ns, already within the 5% goal of
-0.285 ns, because timing-driven placement and repair worked to the new
period. The worst class was the one the plan names, lane decode to the lane
buffer's group select, 20 cells from ``pattern_issue`` through the syndrome,
the position table and the group compare to ``bank_select``::

    placed timing: slow setup WNS 0.341 ns, TNS 0.0 ns; fast hold WNS 0.088 ns
    placed timing: SRAM paths: read slow setup 0.389 ns, input slow setup 2.815 ns, input fast hold 0.519 ns
    lane[0].u_lane.u_decode -> lane[0].u_lane.u_buffer    32   0.341  pattern_issue[1] -> bank_select[0][13]

The clock tree adds skew and the routed wires length that placement does not
see, so the long class was fixed in the RTL rather than left to repair. The
patch registers the syndrome a cycle early (Molding-TPD revisions, section
Speed grade). The first synthesis of it folded the new register into the
position table's read port, as Yosys does for a register that addresses a
constant table, and left a register after the table under the name
``decode_position``. That moved the long path in front of the table (+0.139
ns, from ``decode_slot``) and would have left the sign-off's equivalence check
with a register the RTL does not have. ``SYNTH_NORDFF`` keeps the register in
front of the table, and the netlist then has 12 flip-flops more than the
base's, the 6-bit syndrome of each lane.

Three faults of the flow showed on the way. The die came out 2,024.64 x
1,360.80 um, since the floorplan sizes the core from the synthesized area,
which the 12 flip-flops had grown, so the speed grade now takes the base's
core size. Scan stitching failed in one run (FLW-0934, chain 6 had no flop
with a reset to end on), so the chain ends are now chosen near the scan pins
before the stripes are cut. The first choice of start flops took port
registers of ``pt_out``, whose outputs then carried a hop of about 1,200 um to
the next flop of the chain, 0.24 pF on an sg13g2_sdfrbpq_1 and 1.27 ns of
clock-to-output, which left the port +0.054 ns. Port registers, also behind
the port's buffer, no longer start or end a chain.

The last placement has every pin at the base's position and layer, and chains
that start 223 to 259 um from their scan_in pins and end 245 to 347 um from
their scan_out pins, on the nearest flops with a reset::

    [INFO FLW-0903] floorplan: core 2003.52 x 1334.34 um at 46%, die 2023.68 x 1357.02 um
    [INFO FLW-0942] pins: 651 pins placed as in .../views/base/molding_tpd.lef
    placed outline: die 2023.68 x 1357.02 um (die_area_um2 2746174), core 2003.52 x 1334.34 um, utilization 47.4%
    placed timing: slow setup WNS 0.410 ns, TNS 0.0 ns; fast hold WNS 0.088 ns
    placed timing: SRAM paths: read slow setup 0.936 ns, input slow setup 3.118 ns, input fast hold 1.074 ns

.. list-table::
   :header-rows: 1

   * - class (start unit to end unit)
     - frozen RTL
     - speed grade
   * - lane decode to lane buffer
     - +0.341 ns (lane 0), +0.562 ns (lane 1)
     - +0.764 ns, +0.769 ns
   * - SRAM read into the transpose
     - +0.389 ns (lead 0.8 ns)
     - +0.936 ns (lead 1.35 ns)
   * - lane buffer to lane receive (the sort)
     - +0.418 ns
     - +0.687 ns
   * - output buffer's slot select
     - over 0.8 ns
     - +0.410 ns, now the worst
   * - pass-through to ``pt_out``
     - +0.912 ns
     - +0.820 ns
   * - placed slow setup WNS, fast hold WNS
     - +0.341 ns, +0.088 ns
     - +0.410 ns, +0.088 ns

The function checks of the speed grade's RTL (``signoff run
signoff/molding_tpd_175.toml --only lock,design,bench,coverage,mutants``)
passed. The locked bench gave 14 of 14 runs with 4,370 frame cycles and 2
lanes, coverage 100% of lines and 99.46% of branches, and mutants 96.7% of 30
and 95.0% of 20. The two survivors are two of the base's, in lines the patch
does not touch (the merge select ``take_new`` of lane 0's decode and the
demapper's ``pass_first``). Their proofs in tests/mutants and
tests/mutants_two_lane ran on the frozen RTL and were not run again on the
speed grade's.

Not done here: the output buffer's slot select, now the worst class at +0.410
ns, was left to repair, and no RTL change was made to it.
