Route 9: the tape-out base with spare cells
===========================================

Route-09 is the tape-out base's layout: revision ECO 2's sources
(spares/revision.sh), the flow of commit 7925330 with spares/config.mk in
build/flow_spares, at 7.30 ns in the base's die with the base's pins. On six
threads, with other runs sharing the machine, the tree stage took 5 minutes,
global routing with its trim and repair 6 minutes 31 seconds, detailed routing
17 minutes 29 seconds and the two ECO rounds about 10 minutes each. Its whole
sign-off is signoff-15-spares.

Three runs stopped before this one. The first hook read ``FLOW_DIR`` from the
environment, which the configuration only sets for make, and the second set
the spares to a placement status that odb does not know (``FIXED``; the
database calls it ``FIRM``). The third stitched the chains with the base's
stripe ends and stopped on chain 6 (FLW-0934): only 299 of this netlist's
7,869 flip-flops have a reset, are no synchronizer's first stage and drive no
port, and the eastern stripe held none of them. The tape-out base therefore
ends its chains beside their pins, as the speed grade does
(``SCAN_ENDS_AT_PINS``), on the nearest register that may end a chain.

The fourth run placed the spares with the reach measured to the nearest group
of any region, and the spare check, which measures to a group of the cell's
own region, read 385.7 um in the east region, since four lattice groups sat a
few um west of the corridor's edge. The site finder now works region by
region and keeps added groups 20 um inside their region (45 groups, 215 um at
the sites). That run routed and passed its ECO stage, but its netlist named
each tie net like its tie cell (``spare00_high``), which Verilog reads as one
identifier, and the sign-off's netlist read stopped on it. The tie nets are now
``spareNN_tie_low0`` to ``_tie_low3`` and ``spareNN_tie_high``. This run is the
same layout with those names: every figure below up to the ECO stage repeated
the fourth run's to the last digit.

The ECO stage found a hold target at an output port, ``dec_data[4]``, which
the base's stage had never met, and stopped on it. It now puts the port's
delay cell on the port's net beside its driver (flow/eco.tcl), which leaves
the base's stage as it was. The stage took 267 hold endpoints and one drive
target in its first round and 7 in its second::

    [INFO FLW-0980] spare sites: 45 groups, farthest free point 215 um from a group of its region
    [INFO FLW-0983] spares: 45 groups, 900 cells
    [INFO FLW-0935] scan: chain 0 starts 113 um from scan_in and ends 295 um from scan_out
    [INFO FLW-0970] clock trim: registers 2.028 to 2.442 ns at slow, median 2.229 ns
    [INFO FLW-0972] clock trim: registers 2.174 to 2.329 ns at slow with 143 trim buffers
    [INFO FLW-0973] routed clock trim: registers 2.273 to 2.747 ns at slow, median 2.444 ns
    [INFO FLW-0974] routed clock trim: registers 2.380 to 2.747 ns at slow with 138 more trim buffers
    [INFO FLW-0978] eco: 267 hold, 0 slew, 0 load and 1 drive targets
    [INFO FLW-0978] eco: 7 hold, 0 slew, 0 load and 0 drive targets
    final: router DRC markers 0, antenna violations 0
    slow setup WNS 1.088 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.079 ns, TNS 0.000 ns; slow hold WNS 0.057 ns; fast setup WNS 2.517 ns

.. list-table::
   :header-rows: 1

   * - figure
     - route-07 (base)
     - route-09 (tape-out base)
   * - placed slow setup WNS
     - +1.328 ns
     - +1.174 ns
   * - registers at slow, end of the tree stage
     - 2.244 to 2.592 ns
     - 2.286 to 2.593 ns
   * - global route, setup and fast hold
     - +0.614 and +0.031 ns
     - +0.425 and +0.100 ns
   * - registers at slow, routed before the ECO stage
     - 1.850 to 2.228 ns, 378 ps apart
     - 1.997 to 2.352 ns, 355 ps apart
   * - ECO targets (hold, slew, load, drive)
     - 38, 1, 0, 0
     - 267, 0, 0, 1, then 7 hold
   * - final setup, fast hold, slow hold
     - +1.514, +0.020, +0.015 ns
     - +1.088, +0.079, +0.057 ns
   * - registers at slow, final
     - 1.855 to 2.332 ns
     - 1.997 to 2.354 ns
   * - SRAM lead at slow, final
     - 0.832 ns mean (0.774 to 0.904)
     - 0.898 ns mean (0.844 to 0.939)
   * - cells, utilization routed
     - 46,549, 51.9%
     - 48,433, 53.1%
   * - detailed route
     - 15 min 56 s
     - 17 min 29 s

The hold cells were counted by cause on the ECO database (scripts/hold_causes.tcl
and scripts/hold_causes.py), against the list of those present after the tree
stage. The ECO stage's margin of 0.08 ns takes SRAM data and mask inputs that
sit between 0.04 and 0.08 ns above their hold limit, which the base's 0.04 ns
left alone:

.. list-table::
   :header-rows: 1

   * - cause
     - route-07
     - route-09, tree stage
     - route-09, global route
     - route-09, ECO stage
   * - scan shift
     - 732
     - 635
     - 162
     - 150
   * - shared scan and functional
     - 104
     - 77
     - 2
     - 0
   * - SRAM inputs
     - 0
     - 0
     - 0
     - 119
   * - functional from input ports
     - 334
     - 519
     - 47
     - 2
   * - functional register to register
     - 248
     - 241
     - 4
     - 3
   * - in all
     - 1,418 and 38
     - 1,472
     - 215
     - 274

Scan shift is the largest class, 947 cells. Its cause was read on the base's
and this layout's chains, hop by hop, at the fast corner. A hop between two
flip-flops on one clock leaf has about 0.20 ns of hold slack without a cell
and never needs one. A hop from a clock gate's branch to the ungated tree
shares only the root of its two clock paths, so it keeps little of the derate
back and carries the ungated tree's lateness (2.478 against 2.341 ns at slow
at the tree stage of the base): 419 of the base's 542 such hops took a cell.
Hops between two gates took 363 of 2,717. Hop length and the serpentine's
turns play no part of their own. The stitching now has a switch,
``SCAN_ORDER_BY_GATE``, that runs each chain through its gated flip-flops and
back through the free tree, so that one such hop is left a chain. Restitched
from this run's global placement, the tree stage took 207 scan hold cells
where this order took 712, and the base went from 836 to 246 at global route
with its setup from +0.614 to +0.753 ns. It is not used in this layout: with
it, the routed trim stopped with EST-0104 (inconsistent parasitics state)
after a round that only moved pins, and that needs a fix in the trim first.

What failed or was not done. The flow's final figures read the nominal
extraction, so their setup figure is above the sign-off's at maximum RC. The
new scan order was measured to the tree stage and global route only. The
speed grade's and the base's placed databases were rebuilt with the flow of
this run and are the same byte for byte as release 1.1's (SHA-256
242597d03e2a513b... and 10f85bcd2380e593...).
