Sign-off 7: the whole sign-off of route-07, the two-lane base
=============================================================

``signoff run signoff/molding_tpd.toml -j 8 --record`` judged route-07, the
two-lane layout after the ECO stage, in about 39 minutes and wrote
runs/signoff.csv. The IR drop feed points were written again by ``make
power-sources`` for the new outline first. The run ended::

    SIGNOFF PASS molding_tpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two faults of signoff-06-route-06 are gone. The ECO stage split the six
clock nets whose first buffer drove 16 sinks, so no pin is over the fanout
limit of 8, and the pass-through register that drove 305.6 fF now has no net
over 300 fF. The worst slacks are::

    setup/func/slow_1p08V_125C 1.2804 ns (at least 0), lane[0].u_lane.u_decode.pattern_issue[1]$_SDFFE_PP0P_/Q to lane[0].u_lane.u_buffer.bank_select[1][13]$_DFF_P_/D
    recovery/func/slow_1p08V_125C 2.9068 ns (at least 0), u_core_reset.stage3$_DFF_P_/Q to u_scheduler.group[3]$_DFFE_PN0P_/RESET_B
    hold/func/slow_1p08V_125C 0.040758 ns (at least 0), u_soft_store.data_q[129]$_DFFE_PP_/Q to u_soft_store.sv2.macro/A_DIN[33]
    hold/func/fast_1p32V_m40C 0.023568 ns (at least 0), lane[1].u_lane.u_decode.issue_pattern[3]$_DFF_P_/Q to lane[1].u_lane.u_decode.lrp_magnitude[0][5]$_DFF_P_/SCD
    slew/func/slow_1p08V_125C 0 pins over; worst u_soft_store.sv1.macro/A_DIN[5] 0.4754 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_transpose.band[1].channel_register[19]$_DFF_P_/Q 283 fF (at most 300)
    fanout/func/slow_1p08V_125C 0 pins over; worst _23063_/Y 8 (at most 8)

.. list-table::
   :header-rows: 1

   * - check
     - signoff-04 (route-05, four lanes)
     - signoff-06 (route-06)
     - signoff-07 (route-07)
   * - verdict
     - PASS, 29 passed
     - FAIL, 28 passed (electrical, record)
     - PASS, 29 passed
   * - setup and recovery, worst
     - +0.191 ns
     - +0.241 ns
     - +1.280 ns
   * - hold, worst
     - +0.043 ns
     - +0.066 ns
     - +0.024 ns (fast), +0.041 ns (slow)
   * - pins over slew, load or fanout
     - 0
     - 1 load, 2 fanout
     - 0
   * - register clock skew at slow (sign-off)
     - not recorded
     - 437 ps
     - 483 ps
   * - IR drop, VDD and VSS
     - 0.21% and 0.27%
     - 0.26% at worst
     - 0.17% and 0.28%
   * - power, workload at typical
     - 131.2 mW
     - 99.0 mW
     - 97.2 mW
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean (862 rules, DRC 2,340 s)
   * - coverage, lines and branches
     - 100% and 99.45%
     - 100% and 99.46%
     - 100% and 99.46%
   * - mutants, all and control
     - 96.7% and 90.0%
     - 96.7% and 95.0%
     - 96.7% and 95.0%
   * - logic cells, registers
     - 48,682, 12,580
     - 29,557, 7,858
     - 29,557, 7,858
   * - die_area_um2
     - 3,775,772
     - 2,746,174
     - 2,746,174
   * - bench_frame_cycles, bench_lanes
     - 2,322, (four)
     - 4,370, 2
     - 4,370, 2

The own checks on the same layout (``make own-checks``) gave "7 passed, 0
failed" in 2 minutes 27 seconds. The clock report now reads the sign-off's
parasitics of each corner. At slow it gives a register insertion delay of
1.907 to 2.390 ns (mean 2.099 ns), a skew of 483 ps, and SRAM clock pins that
lead the mean register arrival by 0.789 to 0.910 ns. Utilization is 51.9%
routed.

The register skew misses the aim of 300 ps. The trim of route-07 balances
the branches with placement parasitics, and routing moves the ungated tree
about 0.2 ns later than the gated branches (route-07-data-flow). Balancing
with the parasitics of global routing, or with the ECO stage's extraction,
is the next step. Sign-off passes with the skew as it is.

The worst hold margin is thin: +0.024 ns on a scan input of a lane register
at fast. The ECO stage mends endpoints within 0.04 ns of their limit by its
own extraction, and this endpoint read more there than in the sign-off.

Not checked by this run: the density rules, which the sign-off's DRC leaves
out, and the SRAMs' insides, which it reads as black boxes. Two mutants of
the standard draw survive, tpd_lane_decode.sv:376 (take_new) and
tpd_demapper.sv:79 (pass_first).
