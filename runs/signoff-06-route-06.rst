Sign-off 6: the whole sign-off of route-06
==========================================

``signoff run signoff/molding_tpd.toml -j 6 --out build/signoff/baseline``
judged route-06, the first two-lane layout after its ECO stage, in 50
minutes. It ran without ``--record``, so runs/signoff.csv still holds the
four-lane figures of signoff-04. The run ended (signoff-baseline.log, with
report.json in build/signoff/baseline)::

    SIGNOFF FAIL molding_tpd (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Slack passes in every mode and corner. The worst setup slack is +0.241 ns,
from a stage register of lane 0's decode search to its best metric, and the
worst recovery is +0.346 ns. The worst hold at the slow corner is on a soft
SRAM's mask pin, the input that review finding T4 is about, and it passes::

    setup/func/slow_1p08V_125C 0.24079 ns (at least 0), lane[0].u_lane.u_decode.stage_slot[2]$_DFF_P_/Q to lane[0].u_lane.u_decode.best_metric[1][5]$_DFF_P_/D
    hold/func/slow_1p08V_125C 0.08515 ns (at least 0), u_soft_store.mask_q[81]$_DFFE_PP_/Q to u_soft_store.sv1.macro/A_BM[33]
    hold/func/fast_1p32V_m40C 0.0659 ns (at least 0), lane[1].u_lane.u_buffer.group_data[237]$_DFF_P_/Q to lane[1].u_lane.u_buffer.group_data[377]$_DFF_P_/SCD

Electrical fails on two kinds of pin that the flow's ECO stage did not
repair. The two first-level buffers of lane 0's decode search clock each
drive 16 sinks against the kit's fanout limit of 8, in every mode and corner.
The pass-through register ``u_passthrough.stage1[54]`` drives a net across
the die with 305.6 fF against 300 fF at the slow corner. The ECO stage's own
check had listed that pin, but the stage buffered only SRAM outputs for load,
and it does not check fanout at all::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_lane[0].u_lane.u_decode.search_clock/X 16 (at most 8), clkbuf_1_1_0_lane[0].u_lane.u_decode.search_clock/X 16 (at most 8)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_passthrough.stage1[54]$_DFF_P_/Q 305.6 fF (at most 300)

Route-07 takes both into the ECO stage. A load violator anywhere gets a
buffer at its output, and a clock net over the fanout limit gets copies of
its driving buffer, each taking eight of the sinks.

The record check fails as expected. It holds the figures to runs/signoff.csv,
which is the four-lane record, and the two new figures of Revision 1
(``bench_lanes`` and ``frame_cycles_times_lanes``) are not in it yet. A run
with ``--record`` on the layout that lands will rewrite the file::

    fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_lanes, frame_cycles_times_lanes
    fail die_area_um2: 2.7462e+06, recorded as 3.7758e+06 (within 7.55e+04)

The goals pass with the bench at two lanes and 4,370 cycles a frame, 8,740
lane cycles against the limit of 9,600, and the die at 2.746 mm2 against
2.95 mm2. The standard mutant draw on the two-lane RTL caught 29 of 30
mutants of all kinds and 19 of 20 control mutants, and proved one equivalent
(number 25, ``lane[0].u_lane.u_decode.magnitude_above`` stuck at 1 at
rtl/tpd_lane_decode.sv:284). The draw on this RTL differs from the
four-lane draw, and its two survivors are not settled by this run. The second
sits in the logic of ``pass_first`` at the line where a four-lane survivor was
proved equivalent (tests/mutants/README.rst):

- number 2 (all), rtl/tpd_lane_decode.sv:376, ``!new_first[(r-j-1) % 3][j]``
  stuck at 1 in the logic of ``lane[0].u_lane.u_decode.take_new``
- number 91 (control), rtl/tpd_demapper.sv:79, bit 0 of a constant inverted in
  ``if (!copy_pending && !pair_full[fill_pair])``, in the logic of
  ``u_demapper.pass_first``

.. list-table::
   :header-rows: 1

   * - check
     - signoff-04 (route-05, four lanes)
     - signoff-06 (route-06, two lanes)
   * - verdict
     - PASS, 29 passed
     - FAIL, 28 passed (electrical, record)
   * - setup and recovery, worst
     - +0.191 ns
     - +0.241 ns
   * - hold, worst
     - +0.043 ns at fast
     - +0.066 ns at fast
   * - hold at slow, worst
     - +0.050 ns
     - +0.085 ns (a mask pin)
   * - slew, pins over at slow
     - 0
     - 0
   * - capacitance, pins over at slow
     - 0
     - 1
   * - fanout, pins over
     - 0
     - 2
   * - die area
     - 3.776 mm2
     - 2.746 mm2
   * - synthesized cells, timed endpoints
     - 59,470 and 53,390
     - 32,273 and 34,608
   * - bench frame cycles
     - 2,322
     - 4,370
   * - power, workload at typical
     - 131.2 mW
     - 99.0 mW
   * - IR drop, VDD and VSS
     - 0.21% and 0.27%
     - 0.21% and 0.26%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - coverage, lines and branches
     - 100% and 99.45%
     - 100% and 99.46%
   * - mutants, all and control
     - 96.7% and 90.0%
     - 96.7% and 95.0%

Not checked by this run: the density rules, which the sign-off's DRC leaves
out, the SRAMs' insides, which DRC and LVS read as black boxes, and the
equivalence of the scan paths, since both equivalence checks compare with
``scan_en`` and ``test_mode`` at 0. The own checks (``make own-checks``) were
not run on this layout.
