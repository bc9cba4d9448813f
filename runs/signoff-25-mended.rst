Sign-off 25: the mended layouts
===============================

Signoff-25 ran the whole sign-off of the layouts of route-14 and eco-04 in
the project's working build folder, four jobs each, with each revision's
views written from its layout and copied into views/ first, as its
``signoff-*`` target does. Four sign-offs ran side by side with up to five
flows, and the machine ran short of memory and time.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - checks passed before it ended
     - what ended it
   * - tape-out base (``molding_tpd_spares``)
     - SIGNOFF PASS
     - 30, with frozen, levels, faults and record not applicable
     - its end, 08:52; the own checks then gave "9 passed, 0 failed"
   * - base (``molding_tpd``)
     - none
     - 15, among them lvs, equiv, crossings, electrical, corners and slack
       (42 of 42 items)
     - the kernel's out-of-memory killer stopped the run after 2,184 s
   * - low-power stepping
     - none
     - 15, among them lvs, equiv, crossings, electrical, corners and slack
       (42 of 42 items)
     - power and ir ended in ERROR, since the activity simulation's build
       had not finished after 60 minutes; the run was then stopped
   * - ECO 3 (``molding_tpd_stop_switch``)
     - none
     - 9, among them frozen (10 of 10 items, Metal5, Via4, TopVia1 and
       TopMetal1 held against the mended tape-out base) and equiv
     - coverage ended in ERROR, since a build had not finished after 60
       minutes; the run was then stopped

The ERROR items are time-outs of the machine's load, not findings on the
design, but they are not passes: these revisions stay unsigned until a
sign-off on a machine that is not shared ends in SIGNOFF PASS. The sign-offs
of ECO 1, ECO 2, the speed grade, the four-lane derivative and the four-lane
speed grade were not started. Their views and those of the three unfinished sign-offs are not committed,
so views/ holds the released views of every revision but the tape-out base,
and runs/signoff.csv the released figures of every revision but the tape-out
base, whose rows the sign-off rewrote.

The tape-out base against its released sign-off (signoff-15-spares):

============================  ====================  ====================
figure                        released (route-09)   mended (route-14)
============================  ====================  ====================
setup slack at slow           +0.825 ns             +1.433 ns
hold slack                    +0.069 ns             +0.079 ns
power on the workload         101.02 mW             100.00 mW
synthesized cells             32,604                32,574
cell area                     937,461 um2           931,404 um2
============================  ====================  ====================

Its own checks passed 9 of 9, with the utilization at 47.9% at the first
placement and 52.8% at the end, the spare fabric of 45 groups within 199.3 um
of every cell, the abstract equal to the base's, and the register skew at
slow 314 ps against the 300 ps aim (359 ps released), reported only.
