Sign-off 26: the mended base and ECO 1
======================================

Signoff-26 ran the whole sign-off of the mended layouts of route-14 and
route-15 in the project's working build folder, with each revision's views
written from its layout and copied into views/ first, as its ``signoff-*``
target does. The base ran first at four jobs beside the two four-lane flows
of route-15. Seven sign-offs then started side by side at two jobs each, and
the machine's 47 GB ran short again: with three or fewer gigabytes free, five
of them were stopped by hand so that the others could end before the session
did.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - checks passed before it ended
     - what ended it
   * - base (``molding_tpd``)
     - SIGNOFF PASS, 30 checks, frozen, levels, faults and record not
       applicable
     - 30
     - its end after 3,493 s; the own checks then gave "7 passed, 0 failed"
   * - ECO 1 (``molding_tpd_rounding``)
     - SIGNOFF PASS, 31 checks, levels, faults and record not
       applicable
     - 31
     - its end after 5,569 s, the last check being drc; the own checks then gave "7 passed, 0 failed"
   * - ECO 3 (``molding_tpd_stop_switch``)
     - none
     - 16, among them frozen, lvs, equiv and slack
     - stopped when the session ended
   * - low-power stepping
     - none
     - 9, among them lvs, equiv, crossings and antenna
     - stopped by hand after 61 minutes for memory
   * - four-lane derivative
     - none
     - 8, among them lvs, equiv and routing
     - stopped by hand after 65 minutes for memory
   * - four-lane speed grade
     - none
     - 6, among them lvs and equiv
     - stopped by hand after 43 minutes for memory
   * - ECO 2 and the speed grade
     - none
     - none that counts
     - stopped by hand within 7 minutes of their start for memory

The base against its released sign-off (signoff-11-release-base):

============================  ====================  ====================
figure                        released (route-07)   mended (route-14)
============================  ====================  ====================
setup slack at slow           +1.280 ns             +1.036 ns
hold slack                    +0.024 ns             +0.046 ns
register clock skew at slow   483 ps                404 ps
power on the workload         97.18 mW              97.80 mW
IR drop                       0.28%                 0.29%
synthesized cells             32,273                32,362
cell area                     907,216 um2           905,386 um2
============================  ====================  ====================

The base's own checks passed 7 of 7, with the utilization at 47.3% at the
first placement and 51.9% at the end and the register skew at slow reported
against the 300 ps aim. The abstract written from its layout equals the
committed one byte for byte, and views/base now holds its other views.

ECO 1 on the mended base gives setup +1.036 ns, hold +0.044 ns, 97.93 mW,
an IR drop of 0.29% and a register skew of 404 ps at slow, against +1.280 ns,
+0.021 ns and 97.30 mW in its released sign-off (signoff-09-eco-01). views/rounding
now holds the views of its layout, and its abstract is unchanged.

flow/views/spef_compare.sh then timed the base's and ECO 1's final
databases on their views' SPEF and on this run's extraction. The worst
slacks agree within 0.000002 ns at slow and fast, and no endpoint of the 200
worst moves by more than 0.000008 ns there. Typical, timed on the maximum SPEF, reads 0.056 ns (base)
and 0.043 ns (ECO 1) less setup and 0.003 ns more hold slack than on the
typical extraction::

    base
    corner            SPEF  setup views setup sign-off difference hold views hold sign-off difference
    slow_1p08V_125C   max      1.036264       1.036264  +0.000000   0.045562      0.045561  +0.000001
    typ_1p20V_25C     max      2.433108       2.489144  -0.056036   0.061084      0.058093  +0.002991
    fast_1p32V_m40C   min      2.785813       2.785811  +0.000002   0.059301      0.059301  +0.000000
    ECO 1
    slow_1p08V_125C   max      1.035688       1.035688  +0.000000   0.043986      0.043987  -0.000001
    typ_1p20V_25C     max      2.433920       2.476818  -0.042898   0.059736      0.056861  +0.002875
    fast_1p32V_m40C   min      2.786528       2.786526  +0.000002   0.058446      0.058446  +0.000000

Report lines::

    SIGNOFF PASS molding_tpd: 30 passed; not applicable: frozen, levels, faults, record
    slow func clk: insertion delay 1.994 to 2.398 ns, mean 2.179 ns, skew 404 ps
    7 passed, 0 failed

What failed or was not run
--------------------------

- The sign-offs of ECO 2, ECO 3, the speed grade, the low-power stepping
  and both four-lane revisions did not end, so those revisions are not
  signed off with the mends. Their views in views/ and their rows in
  runs/signoff.csv are still the released ones.
- No sign-off here ran from a clean checkout.
