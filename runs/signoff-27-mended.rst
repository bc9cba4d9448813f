Sign-off 27: the remaining mended revisions
===========================================

Signoff-27 ran the whole sign-off of the six mended layouts that signoff-26
left unfinished, in the project's working build folder, with each revision's
views written from its layout and copied into views/ first, as its
``signoff-*`` target does. ECO 3, the low-power stepping and both four-lane
revisions started side by side at three jobs each, and ECO 2 joined at two
jobs half an hour later. With five sign-offs running, the Linux
out-of-memory killer ended the four-lane derivative's sign-off after 88
minutes, at a moment when the benches of the others were compiling. It was
started again at four jobs once ECO 3 had ended, and the speed grade
followed at three jobs, so that no more than four ran at once from then on.
The speed grade ran a second time at six jobs, as told below.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - time
     - own checks
   * - ECO 2 (``molding_tpd_early_stop``)
     - SIGNOFF PASS, 31 checks, levels, faults and record not applicable
     - 6,997 s at two jobs
     - 7 passed, 0 failed
   * - ECO 3 (``molding_tpd_stop_switch``)
     - SIGNOFF PASS, 31 checks, levels, faults and record not applicable
     - 8,134 s at three jobs
     - 9 passed, 0 failed
   * - low-power stepping (``molding_tpd_low_power``)
     - SIGNOFF PASS, 30 checks, frozen, levels, faults and record not
       applicable
     - 8,598 s at three jobs
     - 9 passed, 0 failed
   * - four-lane speed grade (``molding_tpd_four_lane_175``)
     - SIGNOFF PASS, 30 checks, frozen, levels, faults and record not
       applicable
     - 10,607 s at three jobs
     - 9 passed, 0 failed
   * - speed grade (``molding_tpd_175``), first run
     - SIGNOFF FAIL, 29 passed, electrical failed
     - 3,946 s at three jobs
     - not run, since the make target stops at the failure
   * - speed grade, second run on the same layout
     - SIGNOFF FAIL, electrical failed on the same pin
     - 2,541 s at six jobs
     - not run
   * - four-lane derivative (``molding_tpd_four_lane``), second run
     - SIGNOFF PASS, 30 checks, frozen, levels, faults and record not
       applicable
     - 8,107 s at four jobs
     - 9 passed, 0 failed

Each abstract written from its layout equals the committed one byte for
byte, so views/ changes in the netlist, Liberty and SDC files of each
revision signed off here, and runs/signoff.csv takes its rows from these
runs.

The mended revisions against their released sign-offs (signoff-10-eco-02,
signoff-16-stop-switch and signoff-18-low-power). The register skew is the
own clock report's at slow on the sign-off's parasitics, and the IR drop that
of the worse rail. Each cell gives the released figure, then the mended one.

============================  ===================  ===================  ===================
figure                        ECO 2                ECO 3                low-power stepping
============================  ===================  ===================  ===================
setup slack at slow           +1.227 / +1.035 ns   +0.825 / +1.431 ns   +1.164 / +0.923 ns
hold slack                    +0.024 / +0.043 ns   +0.068 / +0.080 ns   +0.048 / +0.057 ns
power on the workload         97.57 / 98.20 mW     101.02 / 100.00 mW   79.10 / 78.48 mW
IR drop                       0.282 / 0.291%       0.323 / 0.302%       0.263 / 0.251%
register skew at slow         not kept / 397 ps    359 / 314 ps         321 / 430 ps
synthesized cells             32,604 / 32,574      32,641 / 32,702      32,641 / 32,702
============================  ===================  ===================  ===================

ECO 3's setup follows that of the mended tape-out base, +1.433 ns in
signoff-25-mended, against +0.825 ns in release 1.2. The low-power stepping loses
0.24 ns of setup and its register skew grows from 321 to 430 ps. Its global
routes already put the registers 360 ps apart (FLW-0973 of route-14-mended),
against 256 ps in route-10-low-power, and the sign-off's timing tables show
nine of the status crossing's holding registers as the late end at 2.50 ns
and lane 1's soft-input buffer at both ends. The skew aim is reported, not a
limit of the sign-off. Its hold now meets the +0.05 ns aim at every corner.

The four-lane derivative's setup rises from +1.003 ns in signoff-21-four-lane
to +1.126 ns, its hold stays at +0.061 ns against +0.062 ns, and its power
is 103.1 mW against 102.7 mW. Its register skew at slow is 436 ps against
439 ps. The four-lane speed grade keeps its aims. Setup is +0.443 ns against
+0.429 ns in signoff-23-four-lane-175, hold +0.060 ns against +0.061 ns, and
the power 132.0 mW against 131.3 mW. Its register skew at slow grows from 327
to 398 ps, and the aim of 300 ps is reported, not a limit.

The speed grade's first sign-off failed one item of the electrical check at
slow in both modes. The output of ``u_transpose.band[1].channel_register[10]``
loads 300.1 fF against the 300 fF that its cell, sg13g2_sdfrbpq_1, allows.
Its setup of +0.082 ns and hold of +0.020 ns at fast, on ``slot_data[180]``
to ``u_demapper.capture_data[180]``, passed, against the flow's +0.234 and
+0.080 ns. To learn whether the flow's own extraction had hidden that load,
the ECO stage was run again on route-14-mended's routed database with its targets
read on the sign-off's extraction at slow and fast, as the low-power
stepping's stage reads them (``ECO_SIGNOFF``). In 26 minutes it chose the
same 110 and 11 delay cells and two drive buffers, and its DEF equals
route-14-mended's byte for byte, so the second sign-off judged the same
layout and failed the same item. The setting was not kept.

The ECO stage lists its targets from OpenSTA's ``report_check_types
-max_capacitance -violators``, and on the final database with the sign-off's
slow SPEF that list is empty. The verbose report of the same session gives
the pin 0.3001 pF against 0.3000 pF, VIOLATED, with 0.2947 pF of wire and two
loads. Why the list leaves it out was not traced, and the stage's check thus
let a load 0.1 fF over the limit reach the sign-off. The hold gap at fast,
+0.080 ns in the flow against +0.020 ns in the sign-off on the same layout,
does not come from the extraction either, since the stage chose the same
cells on both. The likely cause is the port budget's reference register,
which the sign-off picks at each corner, a difference that the four-lane
derivative's stage follows with ``ECO_PORT_REFERENCE_BY_CORNER``. That was
not checked here.

Report lines::

    SIGNOFF PASS molding_tpd_early_stop: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS molding_tpd_stop_switch: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS molding_tpd_low_power: 30 passed; not applicable: frozen, levels, faults, record
    slow func clk: insertion delay 2.074 to 2.504 ns, mean 2.207 ns, skew 430 ps
    SIGNOFF PASS molding_tpd_four_lane: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS molding_tpd_four_lane_175: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL molding_tpd_175 (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_transpose.band[1].channel_register[10]$_DFF_P_/Q 300.1 fF (at most 300)

What failed or was not run
--------------------------

- The four-lane derivative's first sign-off was killed for memory and
  produced no verdict. Its second run is the one reported here.
- The speed grade is not signed off with the mends. Its views in views/ and
  its rows in runs/signoff.csv stay those of release 1.1, and a fix of the
  load on ``u_transpose.band[1].channel_register[10]`` with a new sign-off is
  open.
- No sign-off here ran from a clean checkout, and none with the release bars.
