Route 11: the four-lane derivative
==================================

Route-11 is the four-lane derivative's first layout: revision ECO 3's sources
with ``LANES`` at 4 (four_lane/revision.sh), laid out by the flow of commit
35033ef with four_lane/config.mk in build/flow_four_lane, with the SRAM lead
target of 1.25 ns and the ECO stage's port reference by corner added before
the tree and ECO stages ran. On six threads, with the function checks, the
tree trials and later the released revisions' rebuild sharing the machine,
global placement took 6 minutes 18 seconds, the tree stage 8 minutes 36
seconds, global routing 9 minutes 20 seconds, detailed routing 47 minutes 47
seconds and the ECO stage's two rounds about 25 minutes each. Its whole
sign-off is signoff-20-four-lane.

Outline and placement
---------------------

The floorplan script sized the core from the four-lane synthesis at 46%::

    [INFO FLW-0902] floorplan: synthesis 1523295 um2, less buffers 98339, plus scan 182979 and ties 94233, placed 1702168 um2
    [INFO FLW-0903] floorplan: core 2355.84 x 1572.48 um at 46%, die 2376.00 x 1595.16 um
    [INFO FLW-0946] pins: 651 pins spread as in /work/main/views/base/molding_tpd.lef, west and east spans 238.14 um longer
    placed outline: die 2376.00 x 1595.16 um (die_area_um2 3790100), core 2355.84 x 1572.48 um, utilization 47.8%
    placed timing: slow setup WNS 1.417 ns, TNS 0.0 ns; fast hold WNS 0.088 ns

The die is 3,790,100 um2, within the estimate of 3.8 to 3.85 mm2 less 0.3%,
and the first placement holds 47.8% of the core with the spare fabric's 67
groups, inside the aim of 46 to 48%. The eight chains hold 1,782 or 1,783
flops on ``clk`` and 265 on ``apb_pclk``.

Global placement put the units where the plan's data flow puts them, as the
picture of the placement by unit shows (runs/placed_units_four_lane.png,
scripts/unit_picture.py). Lanes 0 and 1 lie north of the center line with
89% and 100% of their cells there, lanes 2 and 3 south with 100% and 98%, the
transpose's band registers in rows along both pin edges of the soft-value
SRAMs, the demapper in the west column and the output unit at the east edge,
in its southern half. The estimate of routing demand (RUDY,
runs/placed_congestion_four_lane.png) peaks at 4.65 um of wire per um2, 52% of
the routing layers' raw tracks, in a strip under the north soft-value SRAMs
where the transpose's and the soft store's nets meet lane 1. The stepping's
placement peaked at 3.40.

Global route
------------

Global routing needed extra iterations and ended with no overflow. The
router's own usage (runs/global_route_four_lane.png) is 87% of Metal2 and 79%
of Metal3 over all gcells, and the fullest 3 x 3 gcell bins clear of the
SRAMs are at 91% beside ch2 and 87% in the north pin band, against 79% in the
stepping::

    global route: overflow 0, antenna violations 0
    slow setup WNS 0.569 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.020 ns, TNS 0.000 ns; slow hold WNS 0.197 ns; fast setup WNS 2.585 ns

Clock tree and SRAM lead
------------------------

The tree follows the stepping's plan. Its trim balanced the registers on the
fitted clock wire in seven rounds, and the SRAM branch reached its target::

    [INFO FLW-0970] clock trim: registers 1.914 to 2.487 ns at slow, median 2.290 ns
    [INFO FLW-0972] clock trim: registers 2.241 to 2.490 ns at slow with 176 trim buffers
    [INFO FLW-0957] sram clock: sv2 leads by 1.224 ns at slow with 3 trim buffers
    [INFO FLW-0957] sram clock: ch2 leads by 1.287 ns at slow with 1 trim buffers

The tree builder's first buffer on 15 gated nets drove 16 or 32 leaves, and
the ECO stage split them (``ECO_CLOCK_SPLIT_BELOW``). The cause is in the
builder: it clusters a net's sinks only above 200 of them, so a gate with 57
to 200 registers gets an H-tree whose upper levels take a buffer only where
their wire reaches the buffer distance, and all its leaf buffers hang on the
first one. No flag of the builder changes that (four_lane/tree_trial.sh,
trials levels, balance, static, diameter and branch). Clustering those
gates' registers before the tree, as the builder clusters larger nets, left
no net over eight loads on this placed database at the tree stage with the
same spread after the trims (trial clusters: 0.252 against 0.248 ns on the
fitted wire, setup +1.246 against +1.221 ns). This layout was built before
that fix was found, and it is not in its flow.

A trial layout then ran the same flow with that clustering before the tree
(the hook of four_lane/tree_trial.sh's ``clusters`` trial as
four_lane/pre_cts.tcl), in a scratch checkout of commit fb9db59. Its tree
stage put 369 cluster buffers under 18 gates, and its routed base database has
no clock net over eight loads (3,169 clock nets), against 15 in route-11's,
with the flow's slow setup at +1.261 ns and fast hold at +0.030 ns before the
ECO stage. Its ECO stage stopped at its first round on a line that the target
script does not read, a slew at exactly its limit printed with a slack of
0.0000 and no sign::

    [ERROR FLW-0975] eco: unread line 'lane[2].u_lane.u_decode.second_metric[6]$_DFF_P_/SCD    0.4000    0.4000    0.0000 (VIOLATED)'

The script stopped as it should on a line it cannot read. Reading a slack of
zero is a change to a shared script that every revision's ECO stage reads,
so it waits for the next layout with its own rebuild of the released
revisions.

The fitted clock wire was checked on this layout's routed database against
the sign-off's extraction of it (scripts/clock_fit_check.tcl on the base
variant's 6_final.odb, with the parasitics that the ECO stage's first round
extracted). At slow the fit holds on the mean, 9 ps late, and at fast, where
it was never fitted, it is 95 ps late. Extraction spreads the registers
156 ps more at slow than the fitted estimate::

    clock fit: placement, platform    slow registers 2.853 to 3.197 ns, mean 3.018, spread 344 ps
    clock fit: placement, fitted      slow registers 2.596 to 2.844 ns, mean 2.696, spread 248 ps
    clock fit: sign-off extraction    slow registers 2.549 to 2.953 ns, mean 2.687, spread 404 ps
    clock fit: placement, fitted      fast registers 1.138 to 1.265 ns, mean 1.202, spread 126 ps
    clock fit: sign-off extraction    fast registers 1.047 to 1.229 ns, mean 1.107, spread 182 ps

Hold
----

The ECO stage read the sign-off's extraction of its input database at slow,
typical and fast and judged port paths against the reference register that
the sign-off picks at each corner. The SRAM lead left no SRAM input within
its margin at any corner, where the stepping took 217 delay cells there in
its first round::

    [INFO FLW-0969] eco: port reference of clk at fast lane[0].u_lane.u_buffer.group_data[675]$_DFF_P_/CLK, early +0.0201 and late +0.0222 ns from the routed SDC's lane[0].u_lane.result_classes[87]$_DFF_P_/CLK
    [INFO FLW-0967] eco: hold targets at any corner by class, sram 0 register 42 port 0 other 0
    [INFO FLW-0978] eco: 43 hold, 0 slew, 0 load and 3 drive targets
    [INFO FLW-0967] eco: hold targets at any corner by class, sram 0 register 7 port 0 other 0
    final: router DRC markers 0, antenna violations 0
    slow setup WNS 1.200 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.051 ns, TNS 0.000 ns; slow hold WNS 0.208 ns; fast setup WNS 2.585 ns

Hold cells by cause and stage (``make clock-four-lane``, scripts/hold_causes.py):

===================================  =====  ===============  =====  =====
cause                                tree   global route     ECO    all
===================================  =====  ===============  =====  =====
scan shift                           11     89               46     146
shared scan and functional           0      6                0      6
SRAM inputs                          0      0                0      0
functional from input ports          334    73               3      410
functional register to register      0      353              2      355
all                                  345    521              51     917
===================================  =====  ===============  =====  =====

Clock cells and wire
--------------------

===================  ===============================  ============================
Role                 low-power stepping (route-10)     four-lane (route-11)
===================  ===============================  ============================
leaves               1,202 buf_4, 137 buf_8           1,914 buf_4, 143 buf_8
levels and wire      398 buf_8, 9 buf_4               532 buf_8, 8 buf_4
balancing            43                               56 buf_8, 12 buf_4
trims                148 buf_4                        176 buf_4
ECO splits           34 buf_8                         40 buf_8
SRAM branch                                           38 buf_8, 24 buf_2, 5 buf_16
clock cells          2,036                            2,948
clock wire           344.4 mm                         550.5 mm
===================  ===============================  ============================

Comparison
----------

.. list-table::
   :header-rows: 1

   * - figure
     - low-power stepping (route-10)
     - four-lane (route-11)
   * - die
     - 2,746,174 um2
     - 3,790,100 um2
   * - utilization at first placement, final
     - 47.9%, 49.6%
     - 47.8%, 49.7%
   * - cells, final
     - 46,151
     - 74,390
   * - slow setup WNS, flow's extraction
     - +1.429 ns
     - +1.200 ns
   * - fast hold WNS, flow's extraction
     - +0.062 ns
     - +0.051 ns
   * - SRAM lead at slow, on the sign-off's parasitics
     - 0.825 to 0.970 ns
     - 1.183 to 1.260 ns
   * - hold cells, at SRAM inputs
     - 585, 228
     - 917, 0
   * - detailed routing
     - 15 min 46 s
     - 47 min 47 s

What failed or went unchecked
-----------------------------

- The first buffer on 15 gated nets drove 16 or 32 leaves, over the fanout of
  eight, and the ECO stage split them. The cause and its fix are above; the
  fix is not in this layout, and the trial layout that has it did not get
  through its ECO stage.
- The stepping's utilization at its first placement in the table is its
  placed outline report's (build/flow_low_power, 3_place_outline.rpt).
- The transpose's congestion was judged on the pictures at global placement
  and global route. Detailed routing started before the pictures were drawn,
  since the flow ran the route stage through, and the judgement did not
  change the run.
- The fitted clock wire's fast figures were compared here for the first
  time, and the wire was not fitted again.
