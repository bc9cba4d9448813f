Route 5: hold, slew and load mended on the routed database
===========================================================

Route-05 is route-04 with a new ECO stage. Nothing before the stage changed,
so the stage started from route-04's routed database, and the whole sign-off
of its result is run signoff-04-route-05. The stage took 15 minutes 22
seconds on six threads, of which detailed routing took 6 minutes 48 seconds.

The stage has two sessions. The first, flow/eco_targets.tcl, extracts the
routed layout with the flow's rules, scales the capacitance by 1.12 for the
slow corner and by 0.88 for the fast one (the sign-off's maximum and minimum
RC), and lists the pins to mend. With those parasitics it read the same misses
as sign-off had in signoff-03-route-04, to the picosecond::

    worst slack min -0.07
    u_chan_buffer.ch3.macro/A_DIN[8]        0.60    0.77   -0.17 (VIOLATED)
    u_soft_store.sv3.macro/A_DOUT[30]       0.06    0.08   -0.02 (VIOLATED)
    [INFO FLW-0978] eco: 41 hold, 14 slew, 16 load and 1 drive targets

The thresholds leave room for the new wires. Every hold endpoint within
0.04 ns of its limit gets a delay cell (sg13g2_dlygate4sd1_1) beside the pin,
40 of them SRAM data inputs with over 5 ns of setup slack and one a scan data
input. rst_n into its synchronizer's first stage gets one too, since only the
shift constraints time that path and the flow's session reads the functional
ones. An SRAM input net over 80% of the slew limit of 0.595 ns gets a
sg13g2_buf_2 beside its pins, an SRAM output over 80% of 64 fF a sg13g2_buf_4
beside the pin, and the sg13g2_nor3_1 that drove a lane's clock-gate enable
over 530 um a sg13g2_buf_4 at its output. The second session, flow/eco.tcl,
inserts the 72 cells, legalizes them with every other cell locked, removes the
wires of the 72 nets they split, and routes incrementally.

The first try ran both parts in one session. Its detailed router reported
541,123 violations after the first iteration and no fewer in the second, and
was stopped. The same database routed again without any change, with and
without the flow's layer settings, gave 237 violations at 30% of the first
iteration, as the base flow did. The extraction was the difference: wires
that have been through it come back to the detailed router as non-orthogonal
(DRT-1010, which stopped the routing ECO of route-02) or in conflict
everywhere. With the extraction in a session of its own the router needed
four iterations::

    [INFO DRT-0199]   Number of violations = 1197.
    [INFO DRT-0199]   Number of violations = 886.
    [INFO DRT-0199]   Number of violations = 879.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

After routing the stage extracts again at the same corners. Hold is +0.04 ns
at worst, on scan data inputs, and no pin is over a slew or capacitance limit.

.. list-table::
   :header-rows: 1

   * - figure
     - route-04 (signoff-03)
     - route-05 (signoff-04)
   * - hold, worst
     - -0.071 ns at slow, 7 endpoints; -0.030 ns on rst_n in shift at fast
     - +0.043 ns at worst (fast, a scan data input), +0.050 ns at slow
   * - setup, worst
     - +0.193 ns
     - +0.191 ns
   * - pins over the slew limit at slow
     - 22
     - 0
   * - pins over the capacitance limit at slow
     - 4
     - 0
   * - cells, utilization routed
     - 75,745, 53.0%
     - 75,817, 53.0%
   * - SRAM lead at slow, extracted
     - 0.806 ns mean (0.743 to 0.871)
     - 0.808 ns mean (0.745 to 0.873)
   * - clk skew at slow, own clock report
     - 501 ps
     - 498 ps

The targets come from the flow's extraction scaled by a single factor and
without via resistance, so they match sign-off only as closely as the two
extractions agree. On route-04 they agreed on every listed pin, but that was
checked on that layout only.
