Sign-off 21: the four-lane derivative from a clean checkout
===========================================================

Signoff-21 is the whole sign-off of the four-lane derivative's layout,
route-12, made from a clean checkout. A clone of commit a218edc in a scratch
folder, with an empty build folder and an empty HOME, built the layout
and its views (route-12). Those views were committed as commit 81db5d8, which
changes the views, two port-timing scripts, the Makefile and a run record and
no input of any flow stage. The clone was then brought to 81db5d8 and ran the
derivative's make target there::

    env -i PATH=... HOME=(empty at the start) PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... make signoff-four-lane SIGNOFF_JOBS=8

make rewrote the revision's sources, found every flow stage up to date by its
stamp, wrote the views again, showed the supply sources equal to the committed
file and ran the sign-off, from 02:41 to 04:50, and then the own checks. The
build folder therefore was not empty when this command started, since the
same clone's earlier command had filled it from a218edc. The whole run from an
empty build folder at a commit that holds the views was not made::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  drc          3 of 3 items passed, 7728 s
    figures: bench_lanes=4 bench_frame_cycles=2322 bench_stop_frame_cycles=1142 synth_cells=60053 die_area_um2=3.7901e+06 ... power_mw=102.74 period_ns=7.3 setup_slack_ns=1.0029 hold_slack_ns=0.061698 ...
    SIGNOFF PASS molding_tpd_four_lane: 30 passed; not applicable: frozen, levels, faults, record

Nothing is on the pending list. The goals check judged all four goals within
their bounds: ``bench_lanes`` 4, ``bench_frame_cycles`` 2,322,
``information_mbps`` 191.67 and ``die_area_um2`` 3,790,100. ``record`` wrote
the derivative's rows of runs/signoff.csv, copied from the clone.

.. list-table::
   :header-rows: 1

   * - figure
     - low-power stepping (signoff-18)
     - route-11 (signoff-20)
     - route-12 (signoff-21)
   * - setup slack, slow, aim +0.5 ns
     - +1.164 ns
     - +0.946 ns
     - +1.003 ns
   * - hold slack, slow, typical, fast, aim +0.05 ns
     - +0.156, +0.095, +0.048 ns
     - +0.201, +0.122, +0.059 ns
     - +0.191, +0.107, +0.062 ns
   * - register clock skew, slow, reported against 300 ps
     - 321 ps
     - 440 ps
     - 439 ps
   * - worst clock-pin slew, typical, limit 150 ps
     - 110.5 ps
     - 113.7 ps
     - 120.5 ps
   * - IR drop, worse rail
     - 0.263%
     - 0.234%
     - 0.234% (VSS, 2.808 mV), VDD 0.16%
   * - synthesized cells, logic cells, registers
     - 32,641, 29,878, 7,874
     - 60,053, 49,069, 12,606
     - 60,053, 49,069, 12,606
   * - placed cells, utilization
     - 46,151, 49.6%
     - 74,390, 49.7%
     - 74,461, 49.7%
   * - coverage, mutants
     - 100%, 99.49%, 96.7%, 95.0%
     - 100%, 99.49%, 93.3%, 95.0%
     - 100%, 99.49%, 93.3%, 95.0%

Power
-----

Power by group on the workload at typical, the sign-off's own figures. The
clock network takes 19.1% of the total, within the aim of a fifth:

.. list-table::
   :header-rows: 1

   * - group
     - low-power stepping (signoff-18)
     - four-lane derivative (signoff-21)
   * - ``clock_power_mw``
     - 15.005 mW
     - 19.617 mW
   * - ``sequential_power_mw``
     - 32.206 mW
     - 45.425 mW
   * - ``combinational_power_mw``
     - 8.427 mW
     - 12.864 mW
   * - ``macro_power_mw``
     - 23.461 mW
     - 24.834 mW
   * - ``leakage_power_mw``
     - 0.011 mW
     - 0.018 mW
   * - ``power_mw``
     - 79.099 mW
     - 102.741 mW

The workload runs 113.7 us and takes 11.68 uJ.

Clocks
------

The own clock report on this run's parasitics:

============  ========  ===========================  ======  =================
Clock         Corner    Registers, mean (range)      Skew    SRAM lead
============  ========  ===========================  ======  =================
``clk``       slow      2.670 (2.477 to 2.916) ns    439 ps  1.164 to 1.287 ns
``clk``       typical   1.660 (1.545 to 1.815) ns    270 ps  0.724 to 0.797 ns
``clk``       fast      1.098 (1.028 to 1.203) ns    175 ps  0.477 to 0.521 ns
``apb_pclk``  slow      1.036 (0.975 to 1.120) ns    145 ps
``apb_pclk``  typical   0.642 (0.606 to 0.695) ns    90 ps
``apb_pclk``  fast      0.422 (0.398 to 0.459) ns    61 ps
============  ========  ===========================  ======  =================

The gate clusters did not move the register skew at slow (439 against 440
ps). The extraction spreads the registers by 189 ps more than the tree's
fitted wire estimate (route-12), and that, not the leaves' fanout, sets the
skew.

Worst paths
-----------

scripts/worst_paths.py on this run. The five worst setup paths at slow start
at lane 2's pattern issue register and end at the soft-input buffer's bank
select, 16 to 18 cells deep. The slowest cell on the worst is an
sg13g2_nand2_1 driving 66 fF in 0.570 ns, and on the fourth and fifth an
sg13g2_o21ai_1 on 58 fF in 0.765 ns, the same driver that limited route-11.
Sizing those two drivers is what a next attempt would try first. The five
worst hold paths at fast are register to register in lanes 0 and 2, limited
by clock skew of +0.157 to +0.183 ns between launch and capture, and one APB
input, limited by its port reference.

============================================  ============================================  ========
Setup at slow: start                          end                                           slack
============================================  ============================================  ========
lane[2].u_lane.u_decode.pattern_issue[0]      lane[2].u_lane.u_buffer.bank_select[0][3]     +1.0029
lane[2].u_lane.u_decode.pattern_issue[0]      lane[2].u_lane.u_buffer.bank_select[1][15]    +1.1574
lane[2].u_lane.u_decode.pattern_issue[0]      lane[2].u_lane.u_buffer.bank_select[1][7]     +1.1629
lane[2].u_lane.u_decode.pattern_issue[0]      lane[2].u_lane.u_buffer.bank_select[0][9]     +1.1886
lane[2].u_lane.u_decode.pattern_issue[0]      lane[2].u_lane.u_buffer.bank_select[1][9]     +1.1926
============================================  ============================================  ========

============================================  ============================================  ========
Hold at fast: start                           end                                           slack
============================================  ============================================  ========
lane[2].u_lane.u_buffer.group_data[700]       lane[2].u_lane.u_buffer.group_data[868] SCD   +0.0617
``apb_pwdata[8]``                             register_beta[6] D                            +0.0624
lane[0].u_lane.u_buffer.group_data[253]       lane[0].u_lane.u_buffer.group_data[393] SCD   +0.0625
lane[2].u_lane.result_classes[15]             lane[2].u_lane.u_emit.class_metric[1][0]      +0.0626
lane[2].u_lane.u_buffer.group_data[824]       lane[2].u_lane.u_buffer.group_data[73] SCD    +0.0628
============================================  ============================================  ========

Ports
-----

Port timing by group in ``func`` (``make ports-four-lane``,
scripts/port_timing.tcl, one session a corner on this run's constraints and
extraction). The sign-off's own tables list each endpoint's worst path only,
which misses ``dec_ready``. For route-11 the script gave the same inputs'
figures as the sign-off's tables and the separate ``dec_ready`` session.

==================  =====================================  =====================================
Ports in ``func``   Least setup slack at slow              Least hold slack at fast
==================  =====================================  =====================================
``scan_in[6:0]``    +1.413 ns (``scan_in[0]``)             +0.218 ns (``scan_in[3]``)
``scan_in[7]``      +15.488 ns (``scan_in[7]``)            +0.068 ns (``scan_in[7]``)
``pt_in``           +1.380 ns (``pt_in[96]``)              +0.198 ns (``pt_in[120]``)
``dec_ready``       +1.368 ns                              +0.417 ns
``slot_*`` inputs   +2.135 ns (``slot_data[164]``)         +0.185 ns (``slot_data[160]``)
``scan_out[6:0]``   +2.192 ns (``scan_out[6]``)            +0.275 ns (``scan_out[3]``)
``scan_out[7]``     +15.071 ns (``scan_out[7]``)           +0.267 ns (``scan_out[7]``)
``pt_out``          +1.781 ns (``pt_out[108]``)            +0.155 ns (``pt_out[17]``)
``slot_ready``      +2.676 ns                              +0.290 ns
``dec_*`` outputs   +3.288 ns (``dec_valid``)              +0.119 ns (``dec_data[43]``)
``apb_*``           +7.290 ns (``apb_paddr[5]``)           +0.062 ns (``apb_pwdata[8]``)
==================  =====================================  =====================================

Views
-----

The views that views.sh wrote for this run, their SHA-256 from the views'
SHA256SUMS. The small ones are committed under views/four_lane and ``rebuilt``
found each equal to its committed copy::

    05c8fda6dc65eb0f0dbe556155a310dd952cc629fab38acaec5c1cc599676263  molding_tpd.gds
    71cefb086e2477108eeb6e84b5b5ee2b4f0aaea4c4fbc92950cce6acc818be39  molding_tpd.lef
    7dd637909fe5f5242c1a978c2633acc0b180ac0dac398125d8eb7be2238ec32a  molding_tpd.v.gz
    643b8b2a7175535991bdaf7c4667ad898654b1a4ccb51c4310b78c9ab617d35d  molding_tpd_fast_1p32V_m40C.lib
    ca12df2cd876133b2ec8cb237739be2e3e4484fb29cac78f974af07c8397e866  molding_tpd_func.sdc
    24e2b13d6a70056069016ee144c427ae29da4d6ea191f23f94dbaf25d063d61c  molding_tpd_max.spef
    f9babdd0b87bb8c6df6b2b8d0f35fef44bbba31c1752580cb007a70a45e532c9  molding_tpd_min.spef
    fa8e278b35172ccc5ddc8545fb1c662ecc4824b4ee5a05a3052976519ff4e270  molding_tpd_shift.sdc
    b9d601f1fd3bc8e95bd6a195b94a1b2476366a1389e9046d4152b553a1853b91  molding_tpd_slow_1p08V_125C.lib
    f9f0d8da0ceb45e7a887752e67c73407c786a46542de9ba0437edcdc9ff5215d  molding_tpd_typ_1p20V_25C.lib

flow/views/spef_compare.sh, run in the clone on its final database, views
and this run, timed the database on the views' SPEF and on the sign-off's
extraction. The worst slacks agree within 0.000002 ns at slow and fast (setup
+1.002940 and +1.002938 ns, hold +0.061699 and +0.061698 ns), and the largest
endpoint difference there is 0.016 ps. The typical corner has no SPEF view and
reads 0.002 ns less setup and 0.017 ns less hold on the maximum one::

    corner            SPEF  setup views setup sign-off difference hold views hold sign-off difference
    slow_1p08V_125C   max      1.002940       1.002938  +0.000002   0.190893      0.190894  -0.000001
    typ_1p20V_25C     max      2.158194       2.160675  -0.002481   0.090350      0.106916  -0.016566
    fast_1p32V_m40C   min      2.594142       2.594143  -0.000001   0.061699      0.061698  +0.000001

Own checks
----------

make ran the own checks on the same layout after the sign-off, with the
derivative's configuration, this run's parasitics, the stepping's abstract as
reference in the order mode and the placed database for the spare check. They
gave "9 passed, 0 failed": the scan flush of all eight chains (1,782 or 1,783
flip-flops on ``clk``, 265 on ``apb_pclk``), the reset simulation of RTL and
netlist, the floorplan check, the clock report, TopMetal2, utilization, the
abstract (651 signal pins on the reference's edges, layers and order, die
1.490:1) and the spare check (67 groups, 1,340 spares, reach 189.1 um, limit
250 um). The views' own check passed as well, with the fast Liberty view's
510 clock-to-output arcs at 0.39 to 0.42 of the slow view's, since each
corner is written in a session of its own.

What failed or went unchecked
-----------------------------

- The build folder of the final command had been filled by the same clone at
  commit a218edc, one commit before the views. No stage input differs between
  the two commits and make redid no stage, but a run from an empty build
  folder at the views' commit was not made.
- Register skew is 439 ps at slow against the 300 ps that it is reported
  against.
- The mutation run's three survivors are those of signoff-20, settled by
  tests/mutants_four_lane, which the sign-off does not read.
- The shift mode's timing on the views' SPEF was not compared.
