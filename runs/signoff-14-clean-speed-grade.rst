Sign-off 14: the speed grade from a clean checkout
==================================================

The speed grade was rebuilt in a clone of the repository with an empty build
folder (a link to an empty folder under /var/cache), with an empty HOME and
only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment, on six
threads while other runs shared the machine. The clone followed the commits
of this work as they landed, so the run came in steps, each a make target of
the commit named.

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - time
     - result
   * - 032b376
     - ``make speed-grade``
     - 3,108 s
     - the flow from the RTL to the ECO stage
   * - 032b376
     - ``make place`` (the base)
     - 250 s
     - the base's placed database
   * - 688b1c9
     - ``make speed-grade``
     - 1,559 s
     - the final stage and two ECO rounds again, all else up to date
   * - 792c922
     - ``make speed-grade``
     - 1,800 s
     - the final stage and the ECO rounds with the clock split below
   * - be565f6
     - ``make signoff-speed-grade SIGNOFF_JOBS=4``
     - 3,876 s
     - SIGNOFF PASS, 30 checks, own checks 8 passed, 0 failed

Compared with the working build, byte for byte:

- The speed grade's placed, clock-tree, global-route and routed databases
  (3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_2_route.odb, 6_final.odb and
  6_final.def of the base variant) at 032b376 were the same. The synthesized
  netlists differ only in the source paths that Yosys writes into its
  ``src`` attributes, which name the build folder.
- The ECO variant's 6_final.def and 6_final.v at 792c922 were the same (DEF
  SHA-256 e95ea00e99cc30dc...). Its .odb and GDS differ in bytes that hold a
  date or path, which the DEF and the views' dated-free GDS do not carry.
- The base's 3_place.odb at 032b376 was the same as release 1.0's
  (SHA-256 10f85bcd2380e593...), so the new flow leaves the base's placement
  as it was. Later commits change the flow only behind switches that the base
  leaves at their defaults, and the base's later stages were not rebuilt at
  them.

The last step wrote the views (check_views passed) and ran the whole
sign-off and the own checks on the clean build::

    SIGNOFF PASS molding_tpd_175: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... power_mw=125.3 period_ns=5.7 setup_slack_ns=0.22441 hold_slack_ns=0.079966 ... information_mbps=130.43
    8 passed, 0 failed

Its figures, and the speed grade's rows of runs/signoff.csv that it wrote,
are those of signoff-13-speed-grade. The views it rebuilt equal the committed
ones (the ``rebuilt`` check), and its GDS and SPEF views are the same files,
byte for byte, as the working build's. The CI passed on clean clones of
be565f6 (11 passed, 0 failed, 17 minutes 46 seconds) and aeb5cea (11 passed,
0 failed, 18 minutes 57 seconds).
