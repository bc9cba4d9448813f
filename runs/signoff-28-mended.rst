Sign-off 28: the mended speed grade
===================================

Signoff-28 ran the whole sign-off of the speed grade's mended layout after
its load stage (route-16-speed-grade-load), in the project's working build
folder, at twelve jobs with nothing else running beside it. As ``make
signoff-speed-grade`` does, the power sources and the views were written from
the variant ``load`` first and the views copied into views/speed_grade. The
power sources equal the committed file, and the abstract equals the committed
one byte for byte, so views/speed_grade changes in the netlist, Liberty and
SDC files. The record rewrote the revision's six changed rows of
runs/signoff.csv.

::

    PASS  electrical   19 of 19 items passed, 304 s
    PASS  drc          3 of 3 items passed, 1803 s
    SIGNOFF PASS molding_tpd_175: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... power_mw=126.2 period_ns=5.7 setup_slack_ns=0.082073 hold_slack_ns=0.02053 ... information_mbps=130.43
    ok   clk chain ends within 363.0 um of their scan pins, bound 400 um
    slow func clk: insertion delay 2.651 to 2.936 ns, mean 2.793 ns, skew 285 ps
    8 passed, 0 failed

The sign-off and the own checks together took 32 min 32 s. The whole
sign-off of the same layout before the load stage, in signoff-27-mended,
failed the electrical check on one pin and passed the other 29 checks.

The mended speed grade against its released sign-off (signoff-13-speed-grade).
The register skew is the own clock report's at slow on the sign-off's
parasitics, and the IR drop that of the worse rail.

=====================================  ========================  ========================
figure                                 released (signoff-13)     mended (signoff-28)
=====================================  ========================  ========================
setup slack at slow                    +0.224 ns                 +0.082 ns
worst setup path                       ``pt_in[37]``             lane 0 decode, ``route_b`` to ``bin_metric``
hold slack at fast                     +0.080 ns                 +0.021 ns (``slot_data[180]``)
power on the workload at typical       125.3 mW                  126.2 mW
IR drop                                0.41%                     0.37%
register skew at slow                  325 ps                    285 ps
SRAM lead at slow                      1.383 to 1.542 ns         1.418 to 1.527 ns
synthesized cells                      32,350                    32,428
logic cells, registers                 29,623, 7,870             29,676, 7,870
=====================================  ========================  ========================

The port timing by interface, ``make ports-speed-grade`` on this run's
constraints and extraction, is in the integration notes, section Speed
grade. flow/views/spef_compare.sh on the variant ``load`` gives the views'
SPEF and the sign-off's extraction the same worst slack at slow and fast to
within 1e-6 ns.

What failed or was not checked
------------------------------

The setup slack fell from +0.224 to +0.082 ns against the released layout,
and the worst path moved from the pass-through inputs to a lane decode
register path. Why the mended netlist's placement gives that path less slack
was not traced. The hold slack at fast, +0.021 ns on the slot inputs, is the
least of the nine mended revisions. The flow's ECO stage read +0.080 ns on
the same layout, and that gap was not traced either. This sign-off did not
start from a clean checkout.
