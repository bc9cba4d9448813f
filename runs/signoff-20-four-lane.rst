Sign-off 20: the four-lane derivative
=====================================

Signoff-20 is the whole sign-off of the four-lane derivative's layout,
route-11, with its own configuration and locked limits::

    signoff run four_lane/molding_tpd_four_lane.toml -j 8 --record --out build/signoff/molding_tpd_four_lane

It judged the layout that the flow of commit 35033ef builds, with the
settings of commit 17707e1, in about 100 minutes while the released
revisions' rebuild, a clean clone's CI and a trial layout shared the machine.
Every check but one passed::

    figures: bench_lanes=4 bench_frame_cycles=2322 bench_stop_frame_cycles=1142 synth_cells=60053 die_area_um2=3.7901e+06 ... power_mw=102.91 period_ns=7.3 setup_slack_ns=0.94556 hold_slack_ns=0.059471 ... information_mbps=191.67
    SIGNOFF FAIL molding_tpd_four_lane (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` failed because the run started before the derivative's views
were committed ("there is no file views/four_lane/molding_tpd.lef"), as in
signoff-19 for the stepping. Once views/four_lane held the views that
views.sh wrote for this run, ``signoff run ... --only rebuilt --out
build/signoff/four_lane_rebuilt`` passed 7 of 7 items. The whole run was not
repeated with the views in place, so the derivative is not yet signed off:
only a whole run's SIGNOFF PASS counts. The goals check judged all four goals
of the limits within their bounds: ``bench_lanes`` 4 (exactly 4),
``bench_frame_cycles`` 2,322 (at most 2,400), ``information_mbps`` 191.67 (at
least 185) and ``die_area_um2`` 3,790,100 (at most 4,000,000). ``record``
wrote the derivative's rows of runs/signoff.csv. Nothing is on the pending
list.

.. list-table::
   :header-rows: 1

   * - figure
     - low-power stepping (signoff-18)
     - four-lane derivative (signoff-20)
   * - setup slack, slow, aim +0.5 ns
     - +1.164 ns
     - +0.946 ns
   * - hold slack, slow, typical, fast, aim +0.05 ns
     - +0.156, +0.095, +0.048 ns
     - +0.201, +0.122, +0.059 ns
   * - register clock skew, slow, reported against 300 ps
     - 321 ps
     - 440 ps
   * - worst clock-pin slew, typical, limit 150 ps
     - 110.5 ps
     - 113.7 ps
   * - IR drop, VDD and VSS
     - 0.263% on the worse rail
     - 0.160% and 0.234% (2.803 mV)
   * - synthesized cells, logic cells, registers
     - 32,641, 29,878, 7,874
     - 60,053, 49,069, 12,606
   * - placed cells, utilization
     - 46,151, 49.6%
     - 74,390, 49.7%
   * - die
     - 2,746,174 um2
     - 3,790,100 um2
   * - coverage, mutants
     - 100%, 99.49%, 96.7%, 95.0%
     - 100%, 99.49%, 93.3%, 95.0%
   * - bench frame cycles, lanes, information
     - 4,370, 2, 101.8 Mb/s
     - 2,322, 4, 191.7 Mb/s

Power
-----

Power by group on the workload at typical, the sign-off's own figures. The
clock network takes 19.2% of the total, within the aim of a fifth:

.. list-table::
   :header-rows: 1

   * - group
     - low-power stepping (signoff-18)
     - four-lane derivative (signoff-20)
   * - ``clock_power_mw``
     - 15.005 mW
     - 19.761 mW
   * - ``sequential_power_mw``
     - 32.206 mW
     - 45.458 mW
   * - ``combinational_power_mw``
     - 8.427 mW
     - 12.853 mW
   * - ``macro_power_mw``
     - 23.461 mW
     - 24.834 mW
   * - ``leakage_power_mw``
     - 0.011 mW
     - 0.017 mW
   * - ``power_mw``
     - 79.099 mW
     - 102.906 mW

The workload runs 113.7 us and takes 11.70 uJ. The static IR drop is 1.92 mV
on VDD and 2.80 mV on VSS at the derivative's own feed points
(four_lane/molding_tpd_four_lane.sources.toml, 186 on VDD and 155 on VSS).

Worst paths
-----------

scripts/worst_paths.py on this run. The five worst setup paths at slow all
run in lane 2's decode, from the pattern issue registers to the soft-input
buffer's bank select, 17 cells deep, and their slowest cell is an
sg13g2_o21ai_1 driving 59 fF in 0.770 ns. Sizing that driver is what a
next attempt would try first; the aim is met with 0.446 ns to spare. The
five worst hold paths at fast are register to register in lanes 0 and 2,
each limited by clock skew of +0.16 to +0.22 ns between launch and capture,
with no cell between them beyond the clock-to-output. The ECO stage's margin
of 0.06 ns left each at +0.0595 to +0.0618 ns.

========================================================  ============================================  ========
Setup at slow: start                                      end                                           slack
========================================================  ============================================  ========
lane[2].u_lane.u_decode.pattern_issue[1]                  lane[2].u_lane.u_buffer.bank_select[0][9]     +0.9456
lane[2].u_lane.u_decode.pattern_issue[1]                  lane[2].u_lane.u_buffer.bank_select[1][9]     +0.9736
lane[2].u_lane.u_decode.pattern_issue[1]                  lane[2].u_lane.u_buffer.bank_select[1][11]    +1.0126
lane[2].u_lane.u_decode.pattern_issue[0]                  lane[2].u_lane.u_buffer.bank_select[1][7]     +1.0306
lane[2].u_lane.u_decode.pattern_issue[1]                  lane[2].u_lane.u_buffer.bank_select[0][11]    +1.0350
========================================================  ============================================  ========

========================================================  ============================================  ========
Hold at fast: start                                       end                                           slack
========================================================  ============================================  ========
lane[0].u_lane.capture_beta[1]                            lane[0].u_lane.result_beta[1]                 +0.0595
lane[2].u_lane.u_buffer.group_data[763]                   lane[2].u_lane.u_buffer.group_data[875] SCD   +0.0603
lane[2].u_lane.u_receive.sorted_lane[3][1]                lane[2].u_lane.u_receive.sorted_column[3][1]  +0.0608
lane[0].u_lane.capture_beta[5]                            lane[0].u_lane.result_beta[5]                 +0.0614
lane[0].u_lane.u_buffer.group_data[270]                   lane[0].u_lane.u_buffer.group_data[354] SCD   +0.0618
========================================================  ============================================  ========

Views
-----

flow/views/spef_compare.sh timed the final database on the views' SPEF and on
the sign-off's extraction. The worst slacks agree within 0.000002 ns at slow
and fast (setup +0.945556 and +0.945558 ns, hold +0.059473 ns both), and the
largest endpoint difference there is 0.82 ps. The typical corner has no SPEF
view and reads 0.013 ns less setup on the maximum one. ``dec_ready``'s paths
are the worst to no endpoint, so the sign-off's slack table does not list
them; timed alone on the sign-off's constraints and extraction they have
+1.385 ns of setup at slow and +0.417 ns of hold at fast.

Own checks
----------

The own checks on the same layout, with the derivative's configuration, the
sign-off's parasitics, the stepping's abstract as reference in the order mode,
chain ends bound to 400 um and the placed database for the spare check, gave
"9 passed, 0 failed": the scan flush of all eight chains (1,782 or 1,783
flip-flops on ``clk``, 265 on ``apb_pclk``), the reset simulation of RTL and
netlist, the floorplan check, the clock report, TopMetal2, utilization (47.8%
at the first placement, 49.7% routed), the abstract (651 signal pins on the
reference's edges, layers and order, die 1.490:1) and the spare check (67
groups, 1,340 spares, every cell within 189.1 um of a group of its region,
eight spare flip-flops on ``apb_pclk`` in chain 7). The clock report on the
sign-off's parasitics::

    slow func clk: insertion delay 2.518 to 2.958 ns, mean 2.691 ns, skew 440 ps
    slow func clk: u_soft_store.sv2.macro/A_CLK leads the mean register arrival by 1.183 ns
    typ func clk: insertion delay 1.575 to 1.850 ns, mean 1.673 ns, skew 275 ps
    fast func clk: insertion delay 1.049 to 1.235 ns, mean 1.109 ns, skew 186 ps
    fast func clk: u_soft_store.sv2.macro/A_CLK leads the mean register arrival by 0.483 ns

An earlier start of the own checks, before the sign-off had finished, failed
its clock report for want of the run's report and passed the other eight.

What failed or went unchecked
-----------------------------

- ``rebuilt`` failed in the whole run for want of committed views and passed
  alone afterwards. The whole run with the views in place is still to do.
- Register skew is 440 ps at slow against the 300 ps that it is reported
  against; the aim has had its three attempts (route-11 gives the cause: the
  extraction spreads the registers 156 ps more than the fitted estimate).
- The mutation run's three survivors are settled by tests/mutants_four_lane,
  which the sign-off does not read, so its scores stay at 93.3% and 95.0%.
- The tree builder's first buffer on 15 gated nets drove 16 or 32 leaves and
  the ECO stage split them, so this layout does not yet meet the plan's aim
  that the tree meets the fanout as built.
