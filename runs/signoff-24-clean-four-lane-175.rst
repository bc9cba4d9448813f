Sign-off 24: the four-lane speed grade from an empty build folder
=================================================================

Signoff-24 repeats the four-lane speed grade's whole sign-off from nothing
but the repository. A fresh clone of commit 1538ed8, which holds the
revision's views (committed in 5203276), with an empty build folder and an
empty HOME, ran the revision's make target once::

    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=(empty) PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 make signoff-four-lane-175 SIGNOFF_JOBS=8

make wrote the revision's sources, ran the flow from synthesis to the ECO
stage and the revision's setup stage on six threads from 16:43 to 18:37,
wrote the views by 18:41, showed the supply sources equal to the
derivative's committed file, ran the sign-off on eight threads from 18:41 to
20:02 and then the own checks, and ended at 20:06 with status 0, 3 hours 23
minutes after it began. In signoff-23 the sign-off had found a build folder
that the flow had filled stage by stage, at a commit without the views. Here
every result was made by this command. Only the synthesis trial of
synth-02-four-lane-175-buffers (five one-thread syntheses, 16:53 to 17:00)
shared the machine with it.

Same layout
-----------

scripts/same_layout.sh compared this run's results with route-13-four-lane-175's,
which signoff-23 judged. The final DEF as written and the GDS with its dates
set to zero are the same byte for byte for the base variant, the ECO stage and
the setup stage, and the placed, tree and global-route databases (3_place.odb,
4_cts.odb and 5_1_grt.odb) are the same by SHA-256::

    same 6_final.def 19cc98aae846089d1761eaae1c3c1a814d21b3737ae48a1aed321120fd4844e0
    same 6_final.gds without dates 8edc5aa1daee8231eae51b7f68eb2d9d8758621ac83418a1a5771b61c6fb19cb

The setup stage's target script gained a corrected comment after route-13
(commit 48fb789), and this run's setup stage made the same two rounds of
edits. The views
that this run wrote equal the committed views/four_lane_175 file for file
(LEF, netlist, three Liberty views, two SDC files), and the view check
passed, with ``clk`` at 5.7000 ns as the design JSON states.

Sign-off
--------

The sign-off took 81 minutes, against 73 for signoff-23, and its DRC check
ended 4,808 s after the start against 4,223 s::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4808 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_lanes=4 bench_frame_cycles=2322 bench_stop_frame_cycles=1142 synth_cells=1.0005e+05 die_area_um2=3.7901e+06 ... power_mw=131.28 period_ns=5.7 setup_slack_ns=0.42881 hold_slack_ns=0.060693 ... information_mbps=245.48
    SIGNOFF PASS molding_tpd_four_lane_175: 30 passed; not applicable: frozen, levels, faults, record

Nothing is on the pending list, and the goals check passed all five items.
``record`` wrote the revision's 17 rows of runs/signoff.csv, and they are the
committed rows unchanged. The sign-off's report gives each of its 1,365
values the same as signoff-23's, apart from the checks' run times, the
bench's simulation time, seven texts that name the clone's build folder and
the hashes of three inputs. Of those inputs, the netlist differs only in the
source paths of its attributes, and the GDS and the database, whose DEF and
dateless GDS are the same, in dates and paths.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-23-four-lane-175
     - signoff-24-clean-four-lane-175
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack, slow
     - +0.429 ns
     - +0.429 ns
   * - hold slack, fast
     - +0.061 ns
     - +0.061 ns
   * - power
     - 131.28 mW
     - 131.28 mW
   * - frame cycles, information rate
     - 2,322, 245.48 Mb/s
     - 2,322, 245.48 Mb/s
   * - die area
     - 3,790,100 um2
     - 3,790,100 um2
   * - sign-off run time
     - 73 minutes
     - 81 minutes

Own checks
----------

make then ran the own checks on the same layout with the revision's
configuration, this run's parasitics, the derivative's abstract as reference
in the position mode and the placed database for the spare check. They gave
"9 passed, 0 failed", with the figures of signoff-23: the scan flush of all
eight chains (1,785 or 1,786 flip-flops on ``clk``, 265 on ``apb_pclk``), the
reset simulation of RTL and netlist, the floorplan check (chain ends within
225.6 um of their pins), the clock report (register skew 327 ps at slow, 216
at typical and 167 at fast, worst register clock-pin slew 108 ps at typical,
SRAM lead 1.439 to 1.514 ns at slow), TopMetal2, utilization (48.2% at the
first placement, 49.9% at the end), the abstract (653 pins match
views/four_lane in position) and the spare check (67 groups, 1,340 spares,
reach 191.7 um, limit 250 um)::

    check_abstract: passed, 653 pins match
    check_spares: PASS, 67 groups, 1340 spares, 0 in use, reach 191.7 um at most, limit 250 um
    9 passed, 0 failed

What failed or went unchecked
-----------------------------

- Register skew is 327 ps at slow against the 300 ps that it is reported
  against, as in signoff-23.
- The mutation run's three survivors are those of signoff-23, settled by
  ``make mutant-checks-four-lane-175``, which the sign-off does not read and
  this run did not repeat.
- The port timing by group (``make ports-four-lane-175``), the clock cell
  count and the SPEF comparison of the views were not run again, since the
  layout and its extraction are those of signoff-23.
- No release run (``--release``) was made of this revision.
