Sign-off 23: the four-lane speed grade
======================================

Signoff-23 is the whole sign-off of the four-lane speed grade's first layout,
route-13-four-lane-175, the variant ``setup`` that the revision's setup
stage wrote. It ran in the project's working build folder at commit b0f1426 with the
views of commit 5203276 in the working tree, by ``make -o four-lane-175 -o
four-lane-175-sources signoff-four-lane-175 SIGNOFF_JOBS=8``, from 14:46 to
15:59, while the released revisions' views, the port timing and this
record's other reports ran beside it. make wrote the views again, showed
the supply sources of the final database equal to the derivative's committed
file, ran the sign-off with ``--record`` and then the own checks. It is not
the clean-checkout run, which was not made::

    PASS  slack        42 of 42 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 4223 s
    PASS  ir           2 of 2 items passed, 4316 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_lanes=4 bench_frame_cycles=2322 bench_stop_frame_cycles=1142 synth_cells=1.0005e+05 die_area_um2=3.7901e+06 ... power_mw=131.28 period_ns=5.7 setup_slack_ns=0.42881 hold_slack_ns=0.060693 ... information_mbps=245.48
    SIGNOFF PASS molding_tpd_four_lane_175: 30 passed; not applicable: frozen, levels, faults, record

Nothing is on the pending list. The goals check judged all five goals within
their bounds: ``bench_lanes`` 4, ``bench_frame_cycles`` 2,322,
``information_mbps`` 245.48 and ``die_area_um2`` 3,790,100. ``rebuilt``
found the seven committed views equal to those written for this run, and
``record`` wrote the revision's rows of runs/signoff.csv. The size check
counts 49,239 cells with buffers and ties aside, against at most 96,000. The
synthesized netlist holds 100,047 cells with ABC's buffers, which the flow
removes (``REMOVE_ABC_BUFFERS``), against 60,053 for the derivative. Its
floorplan log counts 516,284 um2 of buffers against the derivative's 98,339
um2 and the same placed area within 0.6%. Which of this revision's
synthesis settings (``SYNTH_NORDFF``, the patch) brings the buffers was not
traced. Placed, the two hold 74,642 and 74,461 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - four-lane derivative (signoff-21)
     - four-lane speed grade (signoff-23)
   * - period
     - 7.30 ns
     - 5.70 ns
   * - setup slack, slow, aim +0.2 ns
     - +1.003 ns
     - +0.429 ns
   * - hold slack, slow, typical, fast, aim +0.05 ns
     - +0.191, +0.107, +0.062 ns
     - +0.203, +0.117, +0.061 ns
   * - flow's setup slack after its last stage
     - +1.260 ns
     - +0.458 ns
   * - register clock skew, slow, reported against 300 ps
     - 439 ps
     - 327 ps (the sign-off's figure)
   * - worst clock-pin slew, typical, limit 150 ps
     - 120.5 ps
     - 108.1 ps
   * - IR drop, worse rail
     - 0.234% (VSS), VDD 0.16%
     - 0.273% (VSS, 3.27 mV), VDD 0.225%
   * - synthesized cells, logic cells, registers
     - 60,053, 49,069, 12,606
     - 100,047 (49,239 without buffers and ties), 49,239, 12,630
   * - placed cells, utilization
     - 74,461, 49.7%
     - 74,642, 49.9%
   * - hold cells, on scan shift alone and shared
     - 971, 134 and 20
     - 698, 98 and 33
   * - coverage, mutants
     - 100%, 99.49%, 93.3%, 95.0%
     - 100%, 99.49%, 93.3%, 95.0%

The flow read setup 0.029 ns kinder than the sign-off on the setup stage's
result, where it read 0.244 ns kinder after the ECO stage. The setup stage
judges on the sign-off's own extraction, so its last figure (+0.4288 ns)
equals the sign-off's.

Power
-----

Power by group on the workload at typical, the sign-off's own figures. The
clock network takes 18.7% of the total, within the aim of a fifth. The total
is the plan's estimate of about 131 mW, the derivative's switching scaled by
7.30 / 5.70:

.. list-table::
   :header-rows: 1

   * - group
     - four-lane derivative (signoff-21)
     - four-lane speed grade (signoff-23)
   * - ``clock_power_mw``
     - 19.617 mW
     - 24.537 mW
   * - ``sequential_power_mw``
     - 45.425 mW
     - 58.110 mW
   * - ``combinational_power_mw``
     - 12.864 mW
     - 16.960 mW
   * - ``macro_power_mw``
     - 24.834 mW
     - 31.674 mW
   * - ``leakage_power_mw``
     - 0.018 mW
     - 0.018 mW
   * - ``power_mw``
     - 102.741 mW
     - 131.282 mW

The static IR drop on the workload is 0.273% on VSS (3.27 mV, at an ECO
hold cell near the south edge) and 0.225% on VDD, within 3% on each rail.

Clocks
------

The own clock report on this run's parasitics (own checks, 9 passed, 0
failed). Every clock net drives at most eight loads after the tree, routing,
the ECO stage and the setup stage (``make clock-four-lane-175``):

============  ========  ===========================  ======  =================
Clock         Corner    Registers, mean (range)      Skew    SRAM lead
============  ========  ===========================  ======  =================
``clk``       slow      3.017 (2.899 to 3.226) ns    327 ps  1.439 to 1.514 ns
``clk``       typical   1.888 (1.812 to 2.028) ns    216 ps  0.908 to 0.953 ns
``clk``       fast      1.266 (1.203 to 1.371) ns    167 ps  0.616 to 0.645 ns
``apb_pclk``  slow      1.020 (0.930 to 1.100) ns    169 ps
``apb_pclk``  typical   0.633 (0.579 to 0.682) ns    103 ps
``apb_pclk``  fast      0.419 (0.383 to 0.451) ns    68 ps
============  ========  ===========================  ======  =================

The worst clock-pin slew at typical is 108 ps at a register or SRAM clock
pin. The tree has 2,977 clock cells, 1,887 sg13g2_buf_4 and 179 buf_8
leaves (368 of them cluster buffers), 527 buf_8, 8 buf_4 and
one buf_16 level, 78 balancing and 210 trim buffers, 4 wire buffers and 83
cells in the SRAM branch, with 545.0 mm of clock wire. Register skew at slow
is 327 ps against the derivative's 439 ps, still over the 300 ps aim, which
is reported only. The SRAM lead at slow, 1.439 to 1.514 ns, is the trial's
aim of about 1.41 to 1.54 ns.

The fitted clock wire was checked on this layout's routed base database
against the sign-off's extraction that the ECO stage's first round made of it
(scripts/clock_fit_check.tcl). At slow the fitted estimate is 8 ps late on
the mean and 35 ps narrow in spread, at fast 79 ps late and 2 ps wide, so on
this outline the fit holds at slow and the estimate runs late at fast::

    clock fit: placement, fitted      slow registers 2.943 to 3.238 ns, mean 3.025, spread 295 ps
    clock fit: sign-off extraction    slow registers 2.898 to 3.228 ns, mean 3.017, spread 330 ps
    clock fit: placement, fitted      fast registers 1.299 to 1.469 ns, mean 1.344, spread 170 ps
    clock fit: sign-off extraction    fast registers 1.203 to 1.371 ns, mean 1.265, spread 168 ps

Launch-to-capture skew of the hundred worst setup paths within one clock at
slow, on this run's constraints and slow extraction (scripts/setup_skew.tcl)::

    setup skew: flops, 48 of the 100 worst paths within one clock, skew -0.1427 to +0.0821 ns, mean -0.0279 ns, median -0.0248 ns
    setup skew: reads, 52 of the 100 worst paths within one clock, skew +1.4924 to +1.5186 ns, mean +1.5029 ns, median +1.5014 ns

Among the flip-flop paths the capture clock comes 28 ps early on the mean,
so skew costs them little, and the worst path loses 121 ps to it. The reads
gain their SRAM lead, 1.49 to 1.52 ns at slow.

Worst paths
-----------

scripts/worst_paths.py on this run. The worst setup paths at slow are lane
2's decode, from the slot stage register to the best metric, 11 cells and
3.86 ns deep, the slowest an sg13g2_nor3_1 on 43 fF at 0.828 ns, and
``pt_out[92]`` and ``pt_out[6]``, limited by the port budget of 3.65 ns. The
lane 3 emit paths that bound the ECO stage's result at +0.215 ns are over
+0.5 ns after the setup stage's one buffer. The five worst hold paths at fast
are scan shift hops between flip-flops of the lane buffers and one from the
scheduler's configuration, limited by clock skew of +0.17 to +0.21 ns between
launch and capture with nothing between the registers.

============================================  ===============================================  ========
Setup at slow: start                          end                                              slack
============================================  ===============================================  ========
lane[2].u_lane.u_decode.stage_slot[2]         lane[2].u_lane.u_decode.best_metric[1][8]        +0.4288
``pt_out[92]`` register                       ``pt_out[92]``                                   +0.4338
lane[2].u_lane.u_decode.stage_slot[2]         lane[2].u_lane.u_decode.best_metric[1][5]        +0.4688
lane[2].u_lane.u_decode.stage_slot[2]         lane[2].u_lane.u_decode.best_metric[1][3]        +0.4776
``pt_out[6]`` register                        ``pt_out[6]``                                    +0.4979
============================================  ===============================================  ========

============================================  ===============================================  ========
Hold at fast: start                           end                                              slack
============================================  ===============================================  ========
lane[2].u_lane.u_buffer.group_data[302]       lane[2].u_lane.u_buffer.group_data[273] SCD      +0.0607
lane[2].u_lane.u_buffer.group_data[294]       lane[2].u_lane.u_buffer.group_data[266] SCD      +0.0617
u_scheduler.pair_config[1].beta_register[2]   lane[0].u_lane.u_buffer.group_data[224] SCD      +0.0632
lane[3].u_lane.u_buffer.group_data[610]       lane[3].u_lane.u_buffer.group_data[750] SCD      +0.0634
lane[3].u_lane.u_buffer.group_data[588]       lane[3].u_lane.u_buffer.group_data[728] SCD      +0.0636
============================================  ===============================================  ========

Ports
-----

Port timing by group in ``func`` (``make ports-four-lane-175``,
scripts/port_timing.tcl, one session a corner on this run's constraints and
extraction). Every input group keeps +0.2 ns of setup at slow and +0.05 ns
of hold at fast. ``pt_in`` has +0.568 ns and +0.070 ns, ``dec_ready`` +0.878
and +0.187 ns, and ``pt_out`` +0.434 and +0.178 ns:

==================  =====================================  =====================================
Ports in ``func``   Least setup slack at slow              Least hold slack at fast
==================  =====================================  =====================================
``scan_in[6:0]``    +1.125 ns (``scan_in[3]``)             +0.231 ns (``scan_in[0]``)
``scan_in[7]``      +8.616 ns (``scan_in[7]``)             +0.265 ns (``scan_in[7]``)
``pt_in``           +0.568 ns (``pt_in[56]``)              +0.070 ns (``pt_in[93]``)
``dec_ready``       +0.878 ns                              +0.187 ns
``slot_*`` inputs   +0.544 ns (``slot_data[104]``)         +0.194 ns (``slot_data[54]``)
``scan_out[6:0]``   +1.706 ns (``scan_out[6]``)            +0.202 ns (``scan_out[3]``)
``scan_out[7]``     +8.957 ns (``scan_out[7]``)            +0.203 ns (``scan_out[7]``)
``pt_out``          +0.434 ns (``pt_out[92]``)             +0.178 ns (``pt_out[37]``)
``slot_ready``      +1.210 ns                              +0.265 ns
``dec_*`` outputs   +1.593 ns (``dec_data[58]``)           +0.136 ns (``dec_data[12]``)
``apb_*``           +6.000 ns (``apb_paddr[5]``)           +0.073 ns (``apb_pwdata[12]``)
==================  =====================================  =====================================

Hold cells
----------

Hold cells by cause and stage on the final database (``make
clock-four-lane-175``, scripts/hold_causes.py). The tree and global-route
stages' cells are sg13g2_dlygate4sd3_1, the ECO stage's
sg13g2_dlygate4sd1_1, and the setup stage's 90 sg13g2_buf_1 and 16
sg13g2_dlygate4sd1_1. No hold cell lies on a path within 0.5 ns of setup at
slow (scripts/hold_near_setup.tcl on this run's slow extraction; with a
margin of 1.0 ns it counts 423 of them, the ``pt_in`` and slot input cells
among them)::

    cause                                 cts    eco    grt  setup  total
    scan shift                             60      6     32      0     98
    shared scan and functional             21      0     12      0     33
    SRAM inputs                             0      0      0      0      0
    functional from input ports           213    126      7    106    452
    functional register to register        61      0     54      0    115
    all                                   355    132    105    106    698

What failed or went unchecked
-----------------------------

The own checks gave "9 passed, 0 failed": scan flush on eight chains of
1,785 or 1,786 flops on ``clk`` and 265 on ``apb_pclk``, reset simulation of
the RTL and the netlist, the floorplan and scan check (chain ends within
225.6 um of their pins), the clock report, TopMetal2, utilization (48.2% at
the first placement in the derivative's core, 49.9% at the end), the
abstract in position against views/four_lane (653 pins match) and the spare
check (67 groups, 1,340 spares, reach 191.7 um, limit 250 um). The SPEF views
time as the sign-off's extraction within 0.000015 ns at slow and fast
(flow/views/spef_compare.sh); the typical corner has no SPEF view.

Not made: the clean-checkout run of ``make signoff-four-lane-175`` from an
empty build folder and HOME, and a release run. This run started in a build
folder that the flow had filled stage by stage, and at a commit without the
views, which were in the working tree and committed during the run
(5203276). The port window trial's leaf windows were not applied. The
register skew aim of 300 ps is missed at 327 ps and reported only.
