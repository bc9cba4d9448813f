Sign-off 8: make signoff from a clean checkout of the two-lane base
===================================================================

``make signoff`` ran as one command on a fresh clone of commit dd1c52b, the
flow of route-07, with an empty build folder (a link to a new folder under
/var/cache) and an environment of PATH, HOME (an empty folder), PDK_ROOT,
FLOW_HOME and PYTHON_EXE only::

    env -i PATH=$PATH HOME=/tmp/cleanhome PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE make signoff

It took 76 minutes 25 seconds while other runs shared the machine: the flow
from the RTL through the ECO stage and the GDS 41 minutes 49 seconds, the
IR drop feed points a second, the whole ``signoff run -j 8 --record`` 32
minutes, and the own checks 2 minutes 30 seconds. It ended::

    SIGNOFF PASS molding_tpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    7 passed, 0 failed

The clean run rebuilt route-07 exactly. Its files were compared with those of
route-07 in the working build folder:

.. list-table::
   :header-rows: 1

   * - file
     - compared with route-07
   * - base/6_final.def and base/6_final.v
     - byte-identical
   * - eco/6_final.def and eco/6_final.v
     - byte-identical
   * - signoff/molding_tpd.sources.toml (make power-sources)
     - identical
   * - runs/signoff.csv (``--record``)
     - identical to that of signoff-07-route-07

Commit dd1c52b still held the four-lane runs/signoff.csv and IR drop feed
points, which the run rewrote as it should. Its record check is therefore
not applicable, as in signoff-07.

Not run here: the CI (``.ci/run``), which was run on its own clean clone,
and the ECO revisions, whose layouts do not exist yet.
