Route 7: placement and clock tree after the data flow
=====================================================

Route-07 is route-06 rerun from the floorplan on the same RTL (afd3ab1) with
the fixes that route-06's record lists, the flow of commits da84af1, 05a1844
and dd1c52b. The outline is route-06's. On six threads it took 3 minutes 20
seconds from the floorplan to the placed report (synthesis was up to date),
23 minutes 46 seconds from the clock tree to the end of detailed routing, and
13 minutes 4 seconds for the ECO stage. Its whole sign-off is
signoff-07-route-07.

The placement density now comes from the netlist, 0.05 over the lowest at
which the cells fit. The 856 pin-band registers are fixed in seven to eleven
rows beside their SRAMs for global placement and released after it, and
global placement is timing-driven. The cells now spread evenly over the
core (a density map of the ECO database, a script of this record that is not
committed), and placed setup went
from -0.185 ns to +1.328 ns. The worst pin-band register sits 84 um from its
pin, where route-06 had one at 760 um on its ECO database. The placed report
(3_6_report_place.log) gives::

    Placement density is 0.411500004529953, computed from PLACE_DENSITY_LB_ADDON  0.05 and lower bound 0.3700000047683716
    [INFO FLW-0972] pin bands: 856 registers released after global placement
    placed outline: die 2023.68 x 1357.02 um (die_area_um2 2746174), core 2003.52 x 1334.34 um, utilization 47.3%
    placed timing: slow setup WNS 1.328 ns, TNS 0.0 ns; fast hold WNS 0.088 ns
    placed timing: SRAM paths: read slow setup 1.988 ns, input slow setup 4.439 ns, input fast hold 0.522 ns

The tree now has a buffer every 200 um. After it, the trim added 183 buffers
to subtrees whose registers agreed with each other but arrived early, and the SRAM branch
put two trunk buffers on the registers' shared path before it trimmed each
SRAM chain to its lead. With placement parasitics the trim brought the
registers within 292 ps of each other at the slow corner, and the tree stage
ended at 348 ps (4_1_cts.log and 4_cts_clock.rpt). Route-06's tree stage had
ended at 411 ps (its route step's make output)::

    [INFO FLW-0970] clock trim: registers 1.997 to 2.528 ns at slow, median 2.199 ns
    [INFO FLW-0972] clock trim: registers 2.148 to 2.440 ns at slow with 183 trim buffers
    [INFO FLW-0955] sram clock: 2 trunk buffers, registers at 2.395 ns mean at slow
    sram clock offset slow  -0.963 ns mean (-0.987 to -0.912); registers at 2.398 ns mean (2.244 to 2.592)

That balance did not survive global routing. With its parasitics the
registers spread over 489 ps, more than route-06's 446 ps, and the hold repair
stopped 0.07 ns short of its margin of 0.1 ns (RSZ-0064, worst on the scan
input of a mask register)::

    slow setup WNS 0.614 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.031 ns, TNS 0.000 ns; slow hold WNS 0.169 ns; fast setup WNS 2.664 ns
    sram clock offset slow  -0.993 ns mean (-1.062 to -0.938); registers at 2.440 ns mean (2.229 to 2.718)

Detailed routing reached zero violations in five iterations (10 minutes 3
seconds), and after 23 antenna diodes a reroute ended at zero again. In the
extracted layout the SRAM lead fell to 0.825 ns at slow (6_final_figures.rpt
of the base variant, slow hold -0.027 ns), and with it the input hold of
the SRAM pins, which the tree and global-route repair had not needed to
touch. The ECO stage put delay cells at 30 mask pins (16 of sv1, 14 of sv2),
at 7 data pins of the soft SRAMs and at rst_n into its synchronizer. It added
one buffer for slew and none for load, and split six clock nets whose first
buffer drove 16 sinks. The final figures come from
6_final_figures.rpt of the ECO variant, the first line from
6_0_eco_targets.log and the second from 6_0_eco.log::

    [INFO FLW-0978] eco: 38 hold, 1 slew, 0 load and 0 drive targets
    [INFO FLW-0983] eco: clock split clknet_0_lane\[1\].u_lane.u_decode.decode_clock, 16 sinks in 2 groups
    slow setup WNS 1.514 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.020 ns, TNS 0.000 ns; slow hold WNS 0.015 ns; fast setup WNS 2.784 ns
    sram clock offset slow  -0.832 ns mean (-0.904 to -0.774); registers at 2.048 ns mean (1.855 to 2.332)

.. list-table::
   :header-rows: 1

   * - figure
     - route-06
     - route-07
   * - placement density
     - 0.60
     - 0.41
   * - worst pin-band register from its pin
     - 760 um (sv3 output)
     - 84 um (sv2 input)
   * - placed slow setup WNS
     - -0.185 ns
     - +1.328 ns
   * - registers at slow, end of the tree stage
     - 2.341 to 2.752 ns
     - 2.244 to 2.592 ns
   * - registers at slow, global route
     - 2.364 to 2.810 ns
     - 2.229 to 2.718 ns
   * - global route, setup and fast hold
     - -0.003 and +0.075 ns
     - +0.614 and +0.031 ns
   * - ECO targets (hold, slew, load, drive)
     - 1, 12, 16, 0
     - 38, 1, 0, 0
   * - final setup, fast hold, slow hold
     - +0.580, +0.070, +0.073 ns
     - +1.514, +0.020, +0.015 ns
   * - SRAM lead at slow, final
     - 0.943 ns mean (0.899 to 1.040)
     - 0.832 ns mean (0.774 to 0.904)
   * - cells, utilization routed
     - 47,353, 52.7%
     - 46,549, 51.9%
   * - detailed route
     - 32 min 43 s
     - 15 min 56 s

The hold cells were counted by cause on the ECO databases. Each cell named
hold (the flow's repair) or eco_hold (the ECO stage) is followed forward
through other hold cells and plain buffers to the pins where its fan-out
ends. A cell whose fan-out ends only at scan inputs (SCD) is scan shift, from
a flop's Q or a scan_in port. A cell that reaches an SRAM pin counts as an
SRAM input. The rest are functional, from an input port or from a register.
The four-lane counts are route-05's:

.. list-table::
   :header-rows: 1

   * - cause
     - route-05 (four lanes)
     - route-06
     - route-07
   * - scan shift
     - 1,524
     - 1,052
     - 732
   * - shared scan and functional
     - 78
     - 106
     - 104
   * - SRAM inputs (on mask pins)
     - 38 (0)
     - 157 (122)
     - 0 (0)
   * - functional from input ports
     - 359
     - 356
     - 334
   * - functional register to register
     - 165
     - 210
     - 248
   * - flow hold buffers in all
     - 2,164
     - 1,881
     - 1,418
   * - ECO delay cells
     - 41 (39 SRAM data)
     - 1 (rst_n)
     - 38 (30 mask, 7 data, rst_n)

For review finding T4, 30 of the 192 mask pins have a delay cell in route-07,
all from the ECO stage. In route-06, 122 had one from the flow's repair. The
drop in scan shift buffers is at the tree stage, whose repair found 1,262
endpoints short of its margin against 1,679 in route-06. At global routing
the resizer reported one hold buffer inserted (RSZ-0032), but the database
after the stage holds 174 more hold cells than after the tree. The table
counts the database. The counts come from scripts/hold_causes.tcl (with
HOLD_ODB and HOLD_OUT set) and scripts/hold_causes.py on the ECO databases.

The fast SPEF is now scaled to 0.88 of nominal, so route-07's fast hold
rests on more capacitance than route-06's +0.070 ns did, and the two figures
are not directly comparable. The load repair outside the SRAM outputs had no
target in this layout and has not yet been seen to act. The clock fanout split
acted on six nets. A count of the nets whose driver has more than eight sinks,
antenna diodes aside, finds none on route-07's ECO database and the two
sign-off nets on route-06's. That count is a script of this record
(not committed), not the sign-off check. Sign-off's fanout check passes on
route-07 (signoff-07-route-07).

The final slack above comes from the flow's one extraction at nominal RC,
scaled by 1.12 and 0.88. The whole sign-off of this layout is
signoff-07-route-07, which passes.
