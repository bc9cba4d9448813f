Route 16: the speed grade's load stage
======================================

The speed grade's mended layout (route-14-mended) failed one electrical item
in signoff-27-mended. The output of
``u_transpose.band[1].channel_register[10]``, an sg13g2_sdfrbpq_1, loaded
300.1 fF at slow against its limit of 300 fF, with 294.7 fF of wire to two
loads, a multiplexer beside the transpose and the scan input of a channel
buffer write register.

The ECO stage could not see it. It reads its load targets from
``report_check_types -max_capacitance -violators``, and on the same database
and the sign-off's own SPEF that list is empty, while the ranked report of
the same command without ``-violators`` gives the pin as VIOLATED::

    Pin                                      Limit       Cap     Slack
    u_transpose.band[1].channel_register[10]$_DFF_P_/Q    0.3000    0.3001   -0.0001 (VIOLATED)
    _45266_/Y                               0.3000    0.2818    0.0182 (MET)
    u_transpose.band[0].channel_register[7]$_DFF_P_/Q    0.3000    0.2663    0.0337 (MET)

A change of the ECO stage would have made every revision's layout stale, so
the fix is a stage of the speed grade's own after the ECO stage,
speed_grade/load_eco, on the pattern of the four-lane speed grade's setup
stage. It extracts the ECO stage's result with the sign-off
(``signoff run --only parasitics``), reads every driver's load and limit from
the full ranked report at slow and fast, and gives each driver over 0.95 of
its limit the next stronger cell with the same pins. The swap is legalized
and routed by the setup stage's edit session (four_lane_175/setup_eco/edit.tcl),
and the result, the variant ``load``, is extracted again and judged. The judge
stops the stage if any driver is still over the fraction. Run on the ECO
stage's database and its extraction, it stopped as it should::

    [INFO FLW-1035] load: u_transpose.band[1].channel_register[10]$_DFF_P_/Q 0.3001 pF of 0.3000 pF at slow, hold at its loads 0.4543 ns
    [ERROR FLW-1036] load: 1 drivers remain over 0.95 of their limit

Run
---

``speed_grade/flow.sh load`` on build/flow_175, six threads, took 10 min 39 s,
of which the detailed router took 3 min 13 s. Of 38,188 drivers one was over
the fraction. The register went from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2,
whose limit is 600 fF, and legalization moved it into free sites nearby.
The wires of its six nets were routed again with no violation and no
antenna violation::

    [INFO FLW-1039] load: u_transpose.band\[1\].channel_register\[10\]$_DFF_P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    [INFO FLW-1017] setup: 1 resized cells moved by legalization
    [INFO FLW-1018] setup: wires of 6 nets removed
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1034] load: setup at slow 0.0821 ns, hold at fast 0.0185 ns, 0 drivers over 0.95 of their limit

The sign-off of the result is signoff-28-mended.

=====================================  ======================  ======================
figure, sign-off's extraction          ECO stage (signoff-27)  load stage (signoff-28)
=====================================  ======================  ======================
worst driver load against its limit    300.1 of 300 fF         266.3 of 300 fF
setup at slow                          +0.082224 ns            +0.082073 ns
hold at fast                           +0.019862 ns            +0.020530 ns
hold at slow                           +0.226499 ns            +0.226627 ns
power on the workload at typical       126.20 mW               126.20 mW
electrical check                       failed                  passed
=====================================  ======================  ======================

What failed or was not checked
------------------------------

The stage's own reading of hold at fast fell from +0.0221 to +0.0185 ns,
while the sign-off's rose from +0.0199 to +0.0205 ns. The worst hold path is
the same in both, ``slot_data[180]`` to ``u_demapper.capture_data[180]``,
and the difference between the two readings was not traced. The 0.95
fraction is an allowance for the rerouted wires, not a measured difference
between the flow's extraction and the sign-off's. The ECO stage of every
other revision still reads its load targets from the violator list, and
their sign-offs found no pin over its limit. The stage gave the same layout
byte for byte in a clean checkout (runs/rebuild-05-mended.rst).
