Sign-off 13: the speed grade
============================

Signoff-13 is the whole sign-off of the speed grade's layout, route-08, with
its own configuration and the speed grade's locked limits::

    signoff run signoff/molding_tpd_175.toml -j 7 --record --out build/signoff/molding_tpd_175

Its first run judged the layout of commit 688b1c9 and ended in SIGNOFF FAIL
with 29 checks passed. Only the slack check failed, at setup in func at slow::

    fail setup/func/slow_1p08V_125C: -0.051298 ns (at least 0), u_demapper.capture_valid$_DFF_PN0_/Q to slot_ready$_DFF_P_/D; 2 of 16567 endpoints miss, by 0.07416 ns in all

The path report showed the cause in the launching clock, not in the logic.
``u_demapper.capture_valid`` sits behind the demapper's capture gate, whose
sg13g2_slgcp_1 drove, after the ECO stage's clock split, four sg13g2_buf_16
over 250 um with 98 fF and 0.62 ns of slew. The register was clocked at
3.241 ns and ``slot_ready`` at 2.624 ns, so the path lost 0.62 ns to skew.
The ECO stage now splits such a net below its first buffer in the speed grade
(runs/route-08-speed-grade.rst), and the capture registers then arrive with
the others. Every other check of that run passed, DRC, LVS, IR drop, the
gate-level simulation and the mutants among them, at 125.26 mW on the
workload.

The second run judged the layout of commit 792c922 with the views of commit
be565f6 and took 42 minutes while a clean rebuild and the CI shared the
machine::

    SIGNOFF PASS molding_tpd_175: 30 passed; not applicable: frozen, levels, faults, record
    figures: bench_lanes=2 bench_frame_cycles=4370 ... power_mw=125.3 period_ns=5.7 setup_slack_ns=0.22441 hold_slack_ns=0.079966 ... information_mbps=130.43

The worst setup path is now a port path, ``pt_in[37]`` into
``u_passthrough.stage1`` at slow, against the pass-through's 3.65 ns budget.
``record`` is not applicable, since this run wrote the speed grade's row of
runs/signoff.csv. Nothing is on the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (688b1c9)
     - second run (792c922)
   * - setup slack, slow
     - -0.051 ns
     - +0.224 ns
   * - hold slack, fast and slow
     - +0.054 ns and more
     - +0.080 and +0.261 ns
   * - register clock skew, slow
     - not read
     - 325 ps (2.562 to 2.888 ns)
   * - port registers from the mean
     - not read
     - 147 ps
   * - SRAM lead, slow
     - not read
     - 1.383 to 1.542 ns
   * - IR drop, worse rail
     - passed
     - 0.41% (4.89 mV)
   * - logic cells, registers
     - 29,623, 7,870
     - 29,623, 7,870
   * - coverage, mutants
     - 100%, 99.46%, 96.7%, 95.0%
     - 100%, 99.46%, 96.7%, 95.0%
   * - power on the workload, typical
     - 125.26 mW
     - 125.3 mW
   * - information throughput
     - 130.4 Mb/s
     - 130.4 Mb/s

The own checks on the same layout, with the speed grade's configuration, the
sign-off's parasitics, the base's abstract as reference and chain ends bound
to 400 um, gave "8 passed, 0 failed": the scan flush of all eight chains, the
reset simulation of RTL and netlist, the floorplan check, the clock report,
TopMetal2, utilization (47.4% at placement, 52.4% routed) and the abstract
comparison ("check_abstract: passed, 653 pins match"). The chains start 208
to 252 um from their scan_in pins and end 241 to 342 um from their scan_out
pins.

flow/views/spef_compare.sh compared the views' SPEF with the sign-off's
extraction at each corner, as for the release revisions. At slow and fast
the two give the same worst slack to within 1e-6 ns and no endpoint moves by
more than 0.00007 ns. Typical, timed on the views' max SPEF, reads 0.017 ns
less setup and 0.002 ns more hold slack than on the sign-off's typical
extraction::

    corner            SPEF  setup views setup sign-off difference hold views hold sign-off difference
    slow_1p08V_125C   max      0.224414       0.224413  +0.000001   0.261132      0.261132  +0.000000
    typ_1p20V_25C     max      0.829506       0.846654  -0.017148   0.151163      0.149080  +0.002083
    fast_1p32V_m40C   min      1.198631       1.198631  +0.000000   0.079968      0.079968  +0.000000

Not checked: the speed grade with four lanes, the ECO revisions on the speed
grade, and the proofs of the two mutant survivors on the speed grade's RTL.
The skew aim of 300 ps is missed by 25 ps.
