Sign-off 5: make signoff from a clean checkout
==============================================

``make signoff`` ran as one command on a fresh clone of commit b9af8ed, with
an empty build folder and an environment of PATH, HOME, PDK_ROOT, FLOW_HOME
and PYTHON_EXE only. It rebuilt the flow from the RTL to the ECO stage, wrote
the IR drop feed points, ran the whole ``signoff run --record`` and then the
own checks, in 126 minutes 39 seconds of wall time::

    SIGNOFF PASS molding_tpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    7 passed, 0 failed

The rebuild is the same layout as route-05. Its base DEF equals route-04's and
its ECO DEF route-05's, byte for byte, since every stage runs on six threads.
The ECO stage listed the same 41 hold, 14 slew, 16 load and 1 drive targets,
and the runs/signoff.csv it wrote equals the one of signoff-04-route-05.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - flow from the RTL through the ECO stage and the IR drop feed points
     - 67 minutes
   * - whole sign-off, DRC the longest check
     - 53 minutes, DRC 3,181 s
   * - own checks
     - 6 minutes

The sign-off ran beside other work on the machine, so its time is longer than
in signoff-04-route-05. ``make signoff`` stops after the sign-off if that
fails, so the own checks run only on a layout that passed or is open.
