Sign-off 22: the four-lane derivative from an empty build folder
=================================================================

Signoff-22 repeats the four-lane derivative's whole sign-off from nothing but
the repository. A fresh clone of commit 43328a4, which holds the derivative's
views, with an empty build folder and an empty HOME, ran the derivative's make
target once::

    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=(empty) PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 make signoff-four-lane SIGNOFF_JOBS=8

make wrote the revision's sources, ran the flow from synthesis to the ECO
stage on six threads from 05:15 to 08:11, wrote the views by 08:19, showed
the supply sources equal to the committed file, ran the sign-off on eight
threads from 08:19 to 09:48 and then the own checks, and ended at 09:56
with status 0, 4 hours 41 minutes after it began. In signoff-21 the final
command had found a build folder that the same clone had filled one commit
earlier. Here every result was made by this command. A run of ``make
mutant-checks`` (07:22 to 08:10) and a CI run (08:35 to 08:54) shared the
machine with it.

Same layout
-----------

scripts/same_layout.sh compared this run's databases with route-12's, which
signoff-21 judged. The base variant's and the ECO stage's final DEF as
written and GDS with its dates set to zero are the same byte for byte, and so
are the placed and tree databases (3_place.odb and 4_cts.odb by SHA-256).
The global route's database is not the same file, although its log differs
from route-12's only in paths and run times, and every later result is the
same::

    same 6_final.def 236eb2f5eed54a24ccf4bc78886e759f99191d2786d7e62dc4d1eacf8e0d6df8
    same 6_final.gds without dates 05c8fda6dc65eb0f0dbe556155a310dd952cc629fab38acaec5c1cc599676263

The views that this run wrote equal the committed views/four_lane file for
file (LEF, three Liberty views, two SDC files), and the view check passed.

Sign-off
--------

The sign-off took 89 minutes, against 129 for signoff-21, and its DRC check
ended 5,368 s after the start against 7,728 s::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  drc          3 of 3 items passed, 5368 s
    figures: bench_lanes=4 bench_frame_cycles=2322 bench_stop_frame_cycles=1142 synth_cells=60053 die_area_um2=3.7901e+06 ... power_mw=102.74 period_ns=7.3 setup_slack_ns=1.0029 hold_slack_ns=0.061698 ...
    SIGNOFF PASS molding_tpd_four_lane: 30 passed; not applicable: frozen, levels, faults, record

Nothing is on the pending list, and the goals check passed all five items.
``record`` wrote the derivative's 17 rows of runs/signoff.csv, and they are
the committed rows unchanged. The sign-off's report gives each of its 1,365
values the same as signoff-21's, apart from the checks' run times, the bench's
simulation time, seven texts that name the clone's build folder and the hashes
of three inputs. Of those inputs, the netlist differs only in the source paths
of its attributes, and the GDS and the database, whose DEF and dateless GDS
are the same, in dates and paths.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-21-four-lane
     - signoff-22-clean-four-lane
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack, slow
     - +1.003 ns
     - +1.003 ns
   * - hold slack, fast
     - +0.062 ns
     - +0.062 ns
   * - power
     - 102.74 mW
     - 102.74 mW
   * - frame cycles, information rate
     - 2,322, 191.67 Mb/s
     - 2,322, 191.67 Mb/s
   * - die area
     - 3,790,100 um2
     - 3,790,100 um2
   * - sign-off run time
     - 129 minutes
     - 89 minutes

Own checks
----------

make then ran the own checks on the same layout with the derivative's
configuration, this run's parasitics, the stepping's abstract as reference in
the order mode and the placed database for the spare check. They gave "9
passed, 0 failed", with the figures of signoff-21: the scan flush of all eight
chains (1,782 or 1,783 flip-flops on ``clk``, 265 on ``apb_pclk``), the reset
simulation of RTL and netlist, the floorplan check, the clock report
(register skew 439 ps at slow, SRAM lead 1.164 to 1.286 ns), TopMetal2, utilization (47.8% at the first placement), the abstract (651
signal pins on the reference's edges, layers and order, die 1.490:1) and the
spare check (67 groups, 1,340 spares, reach 189.1 um, limit 250 um)::

    ok spares (exit 0, 19 s)
    9 passed, 0 failed

What failed or went unchecked
-----------------------------

- Register skew is 439 ps at slow against the 300 ps that it is reported
  against, as in signoff-21.
- The mutation run's three survivors are those of signoff-21, settled by
  tests/mutants_four_lane, which the sign-off does not read and this run did
  not repeat.
- The port timing by group (``make ports-four-lane``) and the SPEF comparison
  of the views were not run again, since the layout and extraction are those
  of signoff-21.
