Sign-off 17: the tape-out base and ECO 3 from a clean checkout
==============================================================

Signoff-17 rebuilt the tape-out base and ECO 3 from a clean clone with an
empty build folder and an empty HOME, while the working build's sign-offs and
the CI shared the machine. The clone of commit c7dfd41 ran::

    make -j2 signoff-spares signoff-stop-switch SIGNOFF_JOBS=6

Its flow from synthesis to the tape-out base's ECO variant took 52 minutes.
The run was then stopped, since ECO 3's edits had a fanout fault
(runs/eco-03-stop-switch.rst), and the clone was brought to commit 12807af,
which changes only those edits. From there ``make signoff-spares`` wrote the
views and ran the whole sign-off and the own checks on the rebuilt layout, and
eco/stop_switch/revision.sh, eco/stop_switch/flow.sh, the layer comparison and
flow/views/views.sh rebuilt ECO 3.

Compared with the working build:

- The tape-out base's 3_place.odb, 4_cts.odb and 5_2_route.odb, the base
  variant's 6_final.def and the ECO variant's 6_final.def and 6_final.v were
  the same byte for byte (ECO variant DEF SHA-256 aa1563c053fc8be3...).
  5_1_grt.odb differed in bytes, and the detailed route read from it was the
  same.
- Its views were the same: GDS (dc95375de2c4bf50...), netlist and SPEF.
- ECO 3's 6_final.def (378e7504f2014056...) and 6_final.v were the same, and
  so were its views: GDS (cd044e7c85213467...), abstract, netlist, both SPEF
  files and the Liberty views. Its synthesis differs only in the source paths
  that Yosys writes into its ``src`` attributes.
- The layer comparison found the same seven masks::

    changed layers: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; masks: 7

The tape-out base's sign-off from the clean checkout::

    SIGNOFF PASS molding_tpd_spares: 30 passed; not applicable: frozen, levels, faults, record

with the working build's figures: setup +0.825 ns, hold +0.069 ns, 101.0 mW,
IR drop 0.323%. Its own checks gave "9 passed, 0 failed".

Not run from the clean checkout: ECO 3's whole sign-off and own checks. Its
layout and views are the same bytes as those that signoff-16-stop-switch
judged.
