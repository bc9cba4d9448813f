Sign-off 11: the base's release run
===================================

The machine was new at the start of this run, with an empty build folder.
``make power-sources`` rebuilt the base from the frozen RTL (afd3ab1) with
the flow of commit dd1c52b in 51 minutes on six threads. The IR drop feed
points came out as committed, and every figure of the sign-off below is that
of signoff-07-route-07, so the layout is taken as route-07's. Its files were
not compared byte for byte, since route-07's build folder was lost with the
earlier machine. ``make signoff-release`` then wrote the base's views
and ran the whole sign-off with the release bars::

    signoff run signoff/molding_tpd.toml -j 6 --release --out build/signoff/release
    SIGNOFF PASS molding_tpd: 31 passed; not applicable: frozen, levels, faults

The run took 32 minutes while the two ECO sign-offs shared the machine. Its
figures lie within 2% of the committed runs/signoff.csv (the ``record``
check), and the committed views in views/base equal the rebuilt ones (the
``rebuilt`` check). These two checks are the ones signoff-07-route-07 could
not apply. Nothing is on the pending list.

The first attempt stopped at once. A release run may not rewrite the record::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff-release`` therefore runs without ``--record`` and holds the
run to the committed figures, which ``make signoff`` writes.

The own checks on the same layout failed once on the clock report, which
looked for the sign-off's parasitics in build/signoff/molding_tpd while the
release run had written them to build/signoff/release. With
CLOCK_PARASITICS set to the release run's folder, which the make target now
does, they gave "7 passed, 0 failed".

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-07-route-07
     - signoff-11-release-base
   * - setup slack, slow
     - +1.280 ns
     - +1.280 ns
   * - hold slack, fast and slow
     - +0.024 and +0.041 ns
     - +0.024 and +0.041 ns
   * - register clock skew, slow
     - 483 ps
     - 483 ps
   * - IR drop, VDD and VSS
     - 0.17% and 0.28%
     - 0.17% and 0.28%
   * - logic cells, registers
     - 29,557, 7,858
     - 29,557, 7,858
   * - coverage, mutants
     - 100%, 99.46%, 96.7%, 95.0%
     - 100%, 99.46%, 96.7%, 95.0%

The hand-off views of the base (``make views-base``, check_views passed)
have these SHA-256 sums for the files that are not committed::

    22abd2c53c5b9cbe02bae30da438cad3fa79990fa76a3ea0d219ea39f599f7b5  molding_tpd.gds
    5e3df9ac083a5e4e3779a717c65c93b6b357b5a07b1848b42900ab753fe92872  molding_tpd_max.spef
    7fed1475dbd2c6f946e5fa4293b4d000378b1c65d11151406a1127f46e00aa3e  molding_tpd_min.spef

Not run here: the ECO revisions, whose sign-offs are signoff-09-eco-01 and
signoff-10-eco-02.
