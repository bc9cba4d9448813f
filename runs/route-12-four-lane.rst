Route 12: the four-lane derivative with gate clusters
=====================================================

Route-12 is the four-lane derivative's second layout and the one it is
signed off with. It differs from route-11 in one step before the tree: a
clock gate with 57 to 200 registers has them clustered behind buffers of
their own, so that the tree builder's first buffer on the gate's net drives
at most eight leaves (four_lane/gate_clusters.tcl, read by
four_lane/pre_cts.tcl after the stepping's hook). The ECO stage's target
script also reads a slew at exactly its limit now (rebuild-03-released).

The layout was built from a clean clone of commit a218edc in a scratch folder
with an empty build folder and an empty HOME, by ``make views-four-lane``
and ``make power-sources-four-lane``, on six threads from 23:40 to 02:28
while the released revisions' rebuild and a CI run shared the machine. Global
placement took 5 minutes 13 seconds, the tree stage 10 minutes 8 seconds,
global routing 12 minutes 16 seconds, detailed routing 59 minutes 18 seconds
and the ECO stage's two rounds 43 and 17 minutes, each with the sign-off's
extraction of its input database. Its whole sign-off is
signoff-21-four-lane.

Outline and placement
---------------------

Nothing before the tree changed, and the placed database is the same as
route-11's byte for byte (3_3_place_gp.odb 0f12a85a6bbc50ab..., 3_place.odb
a1e8b11a6ebbf330...). The die is 2,376.00 x 1,595.16 um (3,790,100 um2), the
first placement holds 47.8% of the core, and the pictures at global placement
(runs/placed_units_four_lane.png, runs/placed_congestion_four_lane.png) are
route-11's, pixel for pixel.

Clock tree
----------

The tree stage clustered 18 gates' registers behind 369 buf_4 cluster
buffers before the tree was built, and no gate needed more than 56 clusters
(FLW-1002 did not occur)::

    [INFO FLW-1000] gate clusters: u_scheduler.pair_config\[0\].u_config_gate.gated_clk, 83 registers in 22 clusters
    [INFO FLW-1001] gate clusters: 369 cluster buffers before the tree
    [INFO FLW-0972] clock trim: registers 2.237 to 2.489 ns at slow with 196 trim buffers
    [INFO FLW-0957] sram clock: sv2 leads by 1.213 ns at slow with 3 trim buffers
    [INFO FLW-0957] sram clock: ch2 leads by 1.285 ns at slow with 1 trim buffers

Every clock net meets the fanout of eight as the tree builds it, and the
ECO stage split none (scripts/clock_fanout.tcl, ``make clock-four-lane``,
which fails on route-11's databases)::

    base/4_cts.odb    clock fanout: 3169 clock nets, 0 over eight loads, at most 8
    base/6_final.odb  clock fanout: 3169 clock nets, 0 over eight loads, at most 8
    eco/6_final.odb   clock fanout: 3169 clock nets, 0 over eight loads, at most 8
    route-11, base/6_final.odb  clock fanout: 3098 clock nets, 15 over eight loads, at most 32

The clock cells by role, from scripts/clock_buffers.tcl on the final
database. The cluster buffers count as leaves:

===================  ============================  ============================
Role                 route-11                      route-12
===================  ============================  ============================
leaves               1,914 buf_4, 143 buf_8        1,923 buf_4, 134 buf_8
levels and wire      532 buf_8, 8 buf_4            582 buf_8, 9 buf_4
balancing            56 buf_8, 12 buf_4            54 buf_8, 14 buf_4
trims                176 buf_4                     196 buf_4
ECO splits           40 buf_8                      none
SRAM branch          38 buf_8, 24 buf_2, 5 buf_16  38 buf_8, 24 buf_2, 5 buf_16
clock cells          2,948                         2,979
clock wire           550.5 mm                      545.1 mm
===================  ============================  ============================

The fitted clock wire was checked again on this layout's routed base
database against the sign-off's extraction that the ECO stage's first round
made of it (scripts/clock_fit_check.tcl). At slow the fitted estimate is
32 ps late on the mean, and at fast 106 ps late. Extraction spreads the
registers 189 ps more than the estimate at slow, against 156 ps on
route-11, so the trims balance a spread that the extraction does not keep::

    clock fit: placement, fitted      slow registers 2.594 to 2.847 ns, mean 2.700, spread 252 ps
    clock fit: sign-off extraction    slow registers 2.476 to 2.916 ns, mean 2.668, spread 441 ps
    clock fit: placement, fitted      fast registers 1.140 to 1.266 ns, mean 1.203, spread 126 ps
    clock fit: sign-off extraction    fast registers 1.027 to 1.203 ns, mean 1.097, spread 176 ps

Global route
------------

Global routing needed extra iterations and ended with no overflow, with the
same use of Metal2 (87.0%) and Metal3 (79.3%) as route-11. The fullest 3 x 3
gcell bins clear of the SRAMs are at 90% in lane 2 and 89% in lane 1, where
a fifth to a third of the cells are clock buffers
(runs/global_route_four_lane.png)::

    global route: overflow 0, antenna violations 0
    slow setup WNS 0.584 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS -0.003 ns, TNS -0.003 ns; slow hold WNS 0.149 ns; fast setup WNS 2.608 ns

Hold
----

The ECO stage's first round found 38 hold, 1 slew and 5 drive targets, the
slew the line that stopped the trial layout. No SRAM input took a hold cell::

    [INFO FLW-0967] eco: hold targets at any corner by class, sram 0 register 37 port 0 other 0
    [INFO FLW-0978] eco: 38 hold, 1 slew, 0 load and 5 drive targets
    [INFO FLW-0978] eco: 2 hold, 0 slew, 0 load and 0 drive targets
    final: router DRC markers 0, antenna violations 0
    slow setup WNS 1.260 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.051 ns, TNS 0.000 ns; slow hold WNS 0.202 ns; fast setup WNS 2.630 ns

Hold cells by cause and stage (``make clock-four-lane``, scripts/hold_causes.py):

===================================  =====  ===============  =====  =====
cause                                tree   global route     ECO    all
===================================  =====  ===============  =====  =====
scan shift                           7      97               30     134
shared scan and functional           0      20               0      20
SRAM inputs                          0      0                0      0
functional from input ports          338    81               7      426
functional register to register      0      388              3      391
all                                  345    586              40     971
===================================  =====  ===============  =====  =====

Comparison
----------

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-12
   * - clock nets over eight loads as built, split by the ECO stage
     - 15, 15
     - 0, 0
   * - cells, final, utilization
     - 74,390, 49.7%
     - 74,461, 49.7%
   * - slow setup and fast hold WNS after detailed routing, flow's extraction
     - +1.199 ns, +0.038 ns
     - +1.261 ns, +0.030 ns
   * - slow setup and fast hold WNS after the ECO stage
     - +1.200 ns, +0.051 ns
     - +1.260 ns, +0.051 ns
   * - hold cells, scan shift, SRAM inputs
     - 917, 146, 0
     - 971, 134, 0
   * - detailed routing
     - 47 min 47 s
     - 59 min 18 s

What failed or went unchecked
-----------------------------

- route-11's figures after detailed routing are its base variant's final
  report, read again for this table.
- The extraction spreads the registers 189 ps more than the fitted clock wire
  at slow, and the fit was not made again for this outline. The register
  skew that follows is in signoff-21-four-lane.
- Detailed routing ran longer than route-11's with the CI and the released
  revisions' rebuild on the machine. Run times here are not comparable
  across runs.
