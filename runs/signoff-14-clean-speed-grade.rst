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
     - over 40 minutes
     - the views and the whole sign-off, not finished when this record was written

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

At the time of this record the last step had written the views
(check_views passed) and the sign-off had passed every check it had reached:
rebuilt (the views of the clean build equal those committed), lock, design,
size, structure, equiv, placement, antenna, LVS, grid, crossings, parasitics,
electrical, corners, slack, constrained, clocks, exceptions and sdc. DRC, IR,
power, the bench runs, coverage, mutants and the gate-level simulation were
still going. Its verdict and the own checks of the clean build are not
recorded here.
