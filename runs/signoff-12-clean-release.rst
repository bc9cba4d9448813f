Sign-off 12: make release from a clean checkout
===============================================

``make -j 3 release`` ran as one command on a fresh clone of commit e776295,
with an empty build folder (a link to a new folder under /var/cache) and an
environment of PATH, HOME (an empty folder), PDK_ROOT, FLOW_HOME and
PYTHON_EXE only::

    env -i PATH=$PATH HOME=/tmp/cleanhome PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE make -j3 release SIGNOFF_JOBS=5

It took 134 minutes 43 seconds. The flow from the RTL through the base's ECO
stage and GDS took 42 minutes, ECO 1's netlist and layout ECO 13 and ECO 2's
13 after it, while the base's release sign-off ran beside them. Each revision's
views took under two minutes. The three sign-offs ran side by side on five
threads each, with the flow and the other revisions' stages, which made each
take 28 to 61 minutes. The output ended with three verdicts and three own
check summaries::

    SIGNOFF PASS molding_tpd: 31 passed; not applicable: frozen, levels, faults
    7 passed, 0 failed
    SIGNOFF PASS molding_tpd_rounding: 31 passed; not applicable: levels, faults, record
    7 passed, 0 failed
    SIGNOFF PASS molding_tpd_early_stop: 31 passed; not applicable: levels, faults, record
    7 passed, 0 failed

The base ran with ``--release``, so its figures were held to the committed
record, and its rebuilt views to views/base. The ECO revisions ran with
``--record`` and rewrote their rows of runs/signoff.csv. Commit e776295 did
not yet hold those rows. The clean run's files were compared with those of
the working build folder, from which signoff-09-eco-01, signoff-10-eco-02
and signoff-11-release-base came:

.. list-table::
   :header-rows: 1

   * - file
     - compared with the working build
   * - 6_final.def of the base (variant eco), of rounding and of early_stop
     - byte-identical
   * - GDS and SPEF views of the three revisions
     - same SHA-256 sums
   * - eco/rounding/frozen.toml and eco/early_stop/frozen.toml, which the
       ECO stages rewrite
     - identical to the committed files
   * - runs/signoff.csv, rows of both ECO revisions
     - identical to those committed with signoff-09 and signoff-10

An earlier attempt at the same command stopped after half a minute. The
parallel make passed its job slots to the flow's own make, which then ran
synthesis's targets side by side, and the second read a netlist the first
had not yet written::

    Error: synth_odb.tcl, 4 cannot read file .../base/1_2_yosys.v.

flow/stage.sh and flow/eco_netlist/run.sh now run the flow's make with
``-j 1`` (commit e776295).

Not run here: ``.ci/run``, which ran on a clean clone of e776295 of its own
(8 passed, 0 failed, 14 minutes 33 seconds), and ``make mutant-checks``,
which still fails on decode_second_metric7.
