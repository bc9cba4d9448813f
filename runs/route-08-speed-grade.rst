Route 8: the speed grade at 5.70 ns
===================================

Route-08 is the speed grade's layout: the RTL of speed_grade/rtl.patch on the
frozen RTL, the flow of commit 792c922 with speed_grade/config.mk, in the
base's outline with the base's pins, from the placement of place-06. On six
threads the clock tree stage took 4 minutes 45 seconds, global routing with
its trim and repair 5 minutes 34 seconds, detailed routing 22 minutes 48
seconds and the two ECO rounds about 13 minutes each. Its whole sign-off is
signoff-13-speed-grade.

The tree stage trimmed the registers on placement parasitics as the base's
does, from 1.964 to 2.315 ns at slow down to 2.121 to 2.311 ns with 232 trim
buffers. The SRAM branch then aimed at a lead of 1.50 ns, and the untrimmed
chains reached it only after eight trunk buffers on the registers' shared
path, which put the registers at 2.926 ns mean at slow against 2.395 ns in
the base. The trunk is common to every register path, and the timer credits
it back on register to register checks. The tree stage ended at -0.012 ns
of setup and +0.012 ns of hold on placement parasitics (4_cts_clock.rpt)::

    [INFO FLW-0970] clock trim: registers 1.964 to 2.315 ns at slow, median 2.175 ns
    [INFO FLW-0972] clock trim: registers 2.121 to 2.311 ns at slow with 232 trim buffers
    [INFO FLW-0955] sram clock: 8 trunk buffers, registers at 2.926 ns mean at slow
    sram clock offset slow  -1.515 ns mean (-1.544 to -1.470); registers at 2.939 ns mean (2.795 to 3.162)

In the base the balance of the tree stage did not survive routing. The speed
grade therefore trims the registers once more after global routing, with the
global routes in the estimate (flow/clock_trim_routed.tcl), and repairs
timing again there. The first run of that trim counted the SRAM clock pins
among the registers, found them early and delayed their chains, which took
the lead from about 1.5 to 0.6 ns and left 224 endpoints failing at global
route (-0.181 ns). The trim now leaves macros out. On global routes it took
the registers from 2.708 to 3.308 ns down to 2.930 to 3.308 ns with 147 more
trim buffers. The late end is the ungated tree, which a trim that only adds
delay cannot move (5_1_grt.log and 5_1_grt_judge.rpt)::

    [INFO FLW-0973] routed clock trim: registers 2.708 to 3.308 ns at slow, median 2.988 ns
    [INFO FLW-0974] routed clock trim: registers 2.930 to 3.308 ns at slow with 147 more trim buffers
    global route: overflow 0, antenna violations 0
    slow setup WNS 0.114 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.044 ns, TNS 0.000 ns; slow hold WNS 0.269 ns; fast setup WNS 1.221 ns

Detailed routing reached zero violations in seven iterations, and two rounds
of antenna repair each routed to zero again. On the extracted layout of the
base variant the registers spread over 310 ps at slow, where the base had 378
ps at the same point, and the SRAMs lead by 1.374 to 1.525 ns
(6_final_figures.rpt of the base variant)::

    slow setup WNS 0.179 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.020 ns, TNS 0.000 ns; slow hold WNS 0.169 ns; fast setup WNS 1.165 ns
    sram clock offset slow  -1.458 ns mean (-1.525 to -1.374); registers at 2.674 ns mean (2.509 to 2.819)

The ECO stage took every endpoint within 0.08 ns of its hold limit, 83 of
them, and one drive target, and split seven clock nets whose first buffer
drove 16 or 32 sinks. The first layout copied each such buffer beside itself,
onto the clock gate's output, and placed the copy among its sinks. The weak
sg13g2_slgcp_1 of the demapper's capture gate then drove four sg13g2_buf_16
over 250 um with 0.62 ns of slew, and its 192 registers came 0.3 ns late. One
scan input among them missed hold by 0.035 ns at fast, which a second round
(``ECO_ROUNDS``) then took, and the first whole sign-off failed setup at slow
by 0.051 ns from ``u_demapper.capture_valid``, launched late, to
``slot_ready`` (signoff-13-speed-grade). The hold targets had been chosen
before the split. The speed grade now splits below the buffer
(``ECO_CLOCK_SPLIT_BELOW``), one level more for every sink of the net, so
each clock gate still drives one buffer. The second round then took 4
endpoints. The stage's own extraction, scaled to the sign-off's RC corners,
gave -0.05 ns of setup for the first layout, where the sign-off found
-0.051 ns, and its hold figure is the one the second round aims at. The last
lines are from 6_final_figures.rpt of the ECO variant, which reads the
nominal extraction at both corners::

    [INFO FLW-0978] eco: 83 hold, 0 slew, 0 load and 1 drive targets
    [INFO FLW-0983] eco: clock split clknet_0_u_demapper.capture_clk, 32 sinks in 4 groups
    [INFO FLW-0978] eco: 4 hold, 0 slew, 0 load and 0 drive targets
    worst slack min 0.08
    worst slack max 0.15
    slow setup WNS 0.179 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.081 ns, TNS 0.000 ns; slow hold WNS 0.258 ns; fast setup WNS 1.167 ns
    sram clock offset slow  -1.465 ns mean (-1.532 to -1.381); registers at 2.681 ns mean (2.510 to 2.823)

.. list-table::
   :header-rows: 1

   * - figure
     - route-07 (base, 7.30 ns)
     - route-08 (speed grade, 5.70 ns)
   * - placed slow setup WNS
     - +1.328 ns
     - +0.410 ns
   * - registers at slow, end of the tree stage
     - 2.244 to 2.592 ns
     - 2.795 to 3.162 ns
   * - registers at slow, global route
     - 2.229 to 2.718 ns
     - 2.930 to 3.308 ns
   * - global route, setup and fast hold
     - +0.614 and +0.031 ns
     - +0.114 and +0.044 ns
   * - registers at slow, routed before the ECO stage
     - 1.850 to 2.228 ns, 378 ps apart
     - 2.509 to 2.819 ns, 310 ps apart
   * - ECO targets (hold, slew, load, drive)
     - 38, 1, 0, 0
     - 83, 0, 0, 1, then 4 hold
   * - final setup, fast hold, slow hold
     - +1.514, +0.020, +0.015 ns
     - +0.179, +0.081, +0.258 ns
   * - registers at slow, final
     - 1.855 to 2.332 ns
     - 2.510 to 2.823 ns
   * - SRAM lead at slow, final
     - 0.832 ns mean (0.774 to 0.904)
     - 1.465 ns mean (1.381 to 1.532)
   * - cells, utilization routed
     - 46,549, 51.9%
     - 47,392, 52.4%
   * - detailed route
     - 15 min 56 s
     - 22 min 48 s

The hold cells were counted by cause on the ECO database, as for route-07
(scripts/hold_causes.tcl and scripts/hold_causes.py). The larger lead takes
every SRAM input off the list, and the faster clock adds functional hold
cells, since the tree is later and its OCV larger:

.. list-table::
   :header-rows: 1

   * - cause
     - route-07
     - route-08
   * - scan shift
     - 732
     - 874 (44 of them the ECO's)
   * - shared scan and functional
     - 104
     - 129
   * - SRAM inputs
     - 0
     - 0
   * - functional from input ports
     - 334
     - 365 (2 of them the ECO's, at rst_n)
   * - functional register to register
     - 248
     - 452 (41 of them the ECO's)
   * - flow hold buffers in all
     - 1,418
     - 1,733
   * - ECO delay cells
     - 38
     - 87

What failed or was not done. The flow's final figures read the nominal
extraction at both corners, so their setup figure, +0.179 ns, is higher than
the sign-off's at maximum RC. The trim after global routing adds delay only,
so the ungated tree's late end stays where routing put it. A clean checkout
of commit 032b376 rebuilt this layout through detailed routing byte for byte,
and one of commit 792c922 rebuilt the ECO variant's DEF and netlist
(signoff-14-clean-speed-grade).
