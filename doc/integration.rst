=============================
Molding-TPD integration notes
=============================

Molding-TPD is one flat hard block, ``molding_tpd``, which the modem top places
as a macro. It has two Chase lanes and eight SRAMs and runs at 7.30 ns on
``clk``. These notes give what the chip needs beyond the Molding-TPD interface
specification. The block ships in three revisions, which share the outline,
the pins, the power grid, the SRAM placement and the clock tree.

=========  ==========================================  ===================  ===================
Revision   Change                                      Layout run           Sign-off run
=========  ==========================================  ===================  ===================
base       the two-lane RTL, its port faults mended    route-14-mended      signoff-26-mended
ECO 1      write-back rounding in every lane, on base  route-14-mended      signoff-26-mended
ECO 2      early stop and STATUS[2], on ECO 1          route-14-mended      signoff-27-mended
=========  ==========================================  ===================  ===================

The base's figures below are those of route-14-mended and of its sign-off
signoff-26-mended, which passed its 30 checks. The function of each revision
is specified in the document Molding-TPD revisions.

Outline
=======

The die is a rectangle from (0, 0) to (2,023.68, 1,357.02) um, 2,746,174 um2,
and the core spans (10.08, 11.34) to (2,013.60, 1,345.68) um. The outline is
frozen and the same in every revision (route-14-mended). Signals are routed
on Metal1 to Metal5. The grid has Metal1 follow-pin rails and vertical
TopMetal1 straps, which are the block's supply pins, and horizontal Metal5
straps over the SRAMs alone, which cross their vertical Metal4 supply pins.
Nothing is drawn on TopMetal2, which belongs to the chip. The LEF abstract
obstructs Metal1 to TopMetal1 over the whole outline, so the chip routes over
the block on TopMetal2 only.

Pins
====

Every signal pin lies on the die edge. The slot port is between the channel
SRAMs ch1 and ch2, the decoded port between the soft-value rows, and every
other pin within the corridor east of the channel column. Pins and their order
are frozen in every revision. Positions are pin centres in route-14-mended
(x on the north and south edges, y on the west and east edges). A bus's pins
are interleaved with others in its range, and the LEF gives each pin's shape.

==============================================  =====  =====  ===========  ========================
Ports                                           Count  Edge   Layer        Position (um)
==============================================  =====  =====  ===========  ========================
``slot_data[191:0]``                            192    west   Metal3       y 798.42 to 961.38
``slot_sof``, ``slot_ready``, ``slot_valid``    3      west   Metal3       y 878.22, 906.78, 910.98
``dec_data[63:0]``                              64     east   Metal3       y 150.78 to 394.38
``dec_rows``, ``dec_sof``, ``dec_eof``          3      east   Metal3       y 588.42, 592.62, 595.14
``dec_ready``, ``dec_valid``                    2      east   Metal3       y 598.50, 599.34
``pt_in[143:0]``                                144    south  Metal2       x 446.88 to 605.28
``pt_out[143:0]``                               144    north  Metal2 (78)  x 446.88 to 605.28
                                                              Metal4 (66)
``apb_prdata[31:0]``                            32     north  Metal2       x 446.88 to 557.28
``apb_pwdata[31:0]``                            32     north  Metal2       x 447.84 to 566.88
``apb_paddr[7:0]``                              8      north  Metal2       x 482.40 to 543.84
``apb_penable``, ``apb_psel``, ``apb_pwrite``   3      north  Metal2       x 452.64, 492.96, 498.72
``apb_pready``, ``apb_pslverr``                 2      north  Metal2       x 531.36, 540.96
``apb_pclk``, ``apb_presetn``                   2      north  Metal2       x 470.88, 476.64
``clk``                                         1      north  Metal2       x 573.60
``rst_n``                                       1      north  Metal4       x 457.44
``scan_out[7:0]``                               8      north  Metal2       x 460.32 to 560.16
``scan_in[7:0]``                                8      north  Metal4       x 561.12 to 572.64
``test_mode``, ``scan_en``                      2      north  Metal4       x 565.92, 570.72
==============================================  =====  =====  ===========  ========================

Supply
======

VDD and VSS are vertical TopMetal1 straps, which are the block's supply pins,
as drawn in route-14-mended. The ECOs keep the grid, and their sign-offs
hold the TopMetal1 and TopVia1 shapes to the base's.

=====  =======  =======  =====  ========================  =======================
Net    Width    Pitch    Count  Centres                   Extent
=====  =======  =======  =====  ========================  =======================
VDD    2.2 um   75.6 um  26     x = 61.48 to 1,951.48 um  y = 11.1 to 1,345.9 um
VSS    2.2 um   75.6 um  27     x = 23.68 to 1,989.28 um  y = 11.1 to 1,345.9 um
=====  =======  =======  =====  ========================  =======================

The block's static IR drop is limited to 3% of the supply on each rail, 36 mV
at 1.20 V, measured from its TopMetal1 pins. The sign-off feeds the grid where
the chip's TopMetal2 straps are assumed to cross those pins: horizontal
straps, one of each net every 300 um, VDD at y = 75, 375, 675, 975 and
1,275 um and VSS at y = 225, 525, 825 and 1,125 um. That gives 130 feed points
on VDD and 108 on VSS, which ``make power-sources`` writes from the routed
database into signoff/molding_tpd.sources.toml (scripts/power_sources.tcl).
The chip's drop from its supply down to these crossings is the chip's share
and is not part of the block's 3%. A chip grid with fewer or narrower
TopMetal2 straps than assumed must be judged again with its own feed points.

=========  ===================  =========================================
Revision   Run                  Static IR drop on VDD and VSS
=========  ===================  =========================================
base       signoff-26-mended    0.291% (3.50 mV) and 0.283% (3.39 mV)
ECO 1      signoff-26-mended    0.291% (3.50 mV) and 0.283% (3.39 mV)
ECO 2      signoff-27-mended    0.291% (3.50 mV) and 0.283% (3.40 mV)
=========  ===================  =========================================

Clocks
======

``clk`` and ``apb_pclk`` enter on the north edge, each into a tree of its own.
The eight SRAM clock pins hang on a branch taken near the root of ``clk`` and
lead the registers, which clears the SRAMs' input hold. The figures below are
the block's own clock report (scripts/clock_report.sh) on the base layout with
the sign-off's parasitics of each corner, from signoff-26-mended. The mean
arrival at the registers is the reference of every port budget. The registers
on port paths lie within 0.185 ns of the mean of ``clk`` and 0.091 ns of that
of ``apb_pclk`` at slow.

============  ========  ===========================  ======  =================
Clock         Corner    Registers, mean (range)      Skew    SRAM lead
============  ========  ===========================  ======  =================
``clk``       slow      2.179 (1.994 to 2.398) ns    404 ps  0.777 to 0.900 ns
``clk``       typical   1.391 (1.290 to 1.535) ns    244 ps  0.520 to 0.594 ns
``clk``       fast      0.954 (0.882 to 1.073) ns    191 ps  0.377 to 0.422 ns
``apb_pclk``  slow      1.034 (0.943 to 1.144) ns    201 ps
``apb_pclk``  typical   0.657 (0.594 to 0.729) ns    134 ps
``apb_pclk``  fast      0.438 (0.400 to 0.485) ns    85 ps
============  ========  ===========================  ======  =================

The ECOs keep the clock tree and add flip-flops only to existing clock nets,
so their insertion delay and SRAM lead are those of the base. In the flow's
own extraction (6_final_figures.rpt) of route-14-mended the mean register
arrival does not move in ECO 1 and moves by 1 ps (slow) and 2 ps (fast) in
ECO 2, and the SRAM lead by at most 2 ps.

Port timing
===========

Every input goes straight into a register and every output comes straight
from one. ``slot_valid`` and ``slot_sof`` also reach the ``slot_ready``
register through a few gates. A budget is the outside part of the path,
counted from the mean clock arrival at the block's registers. For an input it runs from the clock
edge to the pin, and for an output from the pin to the capturing edge. The
minimum is 0 ns in both directions. Inputs are timed with an sg13g2_buf_4
driver and outputs with 20 fF. These are the specification's limits,
constrained in flow/molding_tpd.sdc and flow/molding_tpd_shift.sdc.

=================================================  ============  =======  =======
Ports                                              Clock         Input    Output
=================================================  ============  =======  =======
``slot_*``                                         ``clk``       3.3 ns   3.3 ns
``dec_*``                                          ``clk``       2.9 ns   2.9 ns
``pt_in``, ``pt_out``                              ``clk``       3.65 ns  3.65 ns
``apb_*``                                          ``apb_pclk``  8.0 ns   8.0 ns
``scan_in[6:0]``, ``scan_en``, ``scan_out[6:0]``   ``clk``       3.65 ns  3.65 ns
``scan_in[7]``, ``scan_out[7]``                    ``apb_pclk``  3.65 ns  3.65 ns
every port in ``shift``                            both, 40 ns   16 ns    16 ns
=================================================  ============  =======  =======

``rst_n`` and ``apb_presetn`` are asynchronous and reach only their reset
synchronizers. ``test_mode`` and ``scan_en`` are static in each mode. In
signoff-26-mended every port path meets its budget at every corner in both
modes. The least output setup slack in ``func`` is +1.912 ns (``scan_out[1]``,
slow) and the least output hold slack +0.142 ns (``apb_pslverr``, fast).
The ECO sign-offs hold the same budgets on the same paths. The least output
setup slack is +1.914 ns in ECO 1 (signoff-26-mended) and +1.913 ns in ECO 2
(signoff-27-mended), and the least output hold slack +0.141 ns in both.
The port registers lie within 0.185 ns and 0.184 ns of the mean of ``clk``.

Pass-through
============

``pt_out`` after rising edge n of ``clk`` equals ``pt_in`` as sampled at edge
n-1 (two register stages), exactly, in every cycle and in every revision. The
two stages, ``u_passthrough.stage1`` near the south edge and ``stage2`` near
the north edge, are on the ungated ``clk`` tree and have no reset, so neither
reset interrupts the bus. The bus is unknown for the first two cycles after
``clk`` starts. Both stages are in the scan chains, so in ``shift`` the bus
carries scan data.

Resets
======

Each reset passes a three-stage synchronizer (``tpd_reset_sync``) in its own
domain for assertion and release alike, so it acts on clock edges only. Both
clocks must run during either reset.

===============  ================================  =======================================================
Reset            Minimum length                    At the ports
===============  ================================  =======================================================
``rst_n``        100 ns, which is 14 ``clk``       ``slot_ready`` and ``dec_valid`` low by the 4th ``clk``
                 cycles at 7.30 ns and 18 at       edge after assertion, ``slot_ready`` rises at the third
                 5.70 ns                           or fourth rising edge of ``clk`` after ``rst_n`` rises
``apb_presetn``  100 ns, which is 5 ``apb_pclk``   ``apb_pready`` low by the 4th ``apb_pclk`` edge after
                 cycles                            assertion, rises at the third or fourth rising edge of
                                                   ``apb_pclk`` after ``apb_presetn`` rises
===============  ================================  =======================================================

The two resets need no order, and either may be asserted alone. After both,
the first frame uses the reset configuration whichever is released first. At
power-up both are held for at least 100 ns with both clocks running. The
Molding-TPD specification derives the lengths (section Resets). In
``test_mode`` the synchronizers are bypassed and each domain's reset follows
its port, and in ``shift`` both resets are held high.

Test
====

``test_mode`` and ``scan_en`` are low in functional operation and high in
``shift``, where both clocks run at 40 ns. ``test_mode`` also holds every clock
gate open. Every flip-flop is an sg13g2_sdfrbpq_1 in one of eight chains from
``scan_in[i]`` to ``scan_out[i]``, stitched by location. Chains 0 to 6 run on
``clk`` in stripes from west to east and chain 7 on ``apb_pclk``. Each chain
ends on a flip-flop with a reset, so ``scan_out`` is known after reset.

=====  ============  ======  ======  ======
Chain  Clock         base    ECO 1   ECO 2
=====  ============  ======  ======  ======
0      ``clk``       1,086   1,086   1,086
1      ``clk``       1,086   1,086   1,087
2      ``clk``       1,086   1,086   1,087
3      ``clk``       1,087   1,091   1,091
4      ``clk``       1,086   1,086   1,086
5      ``clk``       1,086   1,088   1,088
6      ``clk``       1,087   1,089   1,089
7      ``apb_pclk``  254     254     255
all                  7,858   7,866   7,869
=====  ============  ======  ======  ======

The base lengths come from the scan stitching of route-14-mended
(3_3_place_gp.log) and the ECO lengths from the netlist ECO stage of ECO 1
and ECO 2 on it (6_0_eco_netlist.txt). Loading the
longest chain takes up to 1,091 shifts, 43.6 us at 40 ns.

The SRAMs' BIST ports are tied off in the wrappers ``tpd_sram_256x32`` and
``tpd_sram_256x48``: ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,
``A_BIST_WEN`` and ``A_BIST_REN`` low, and ``A_BIST_ADDR``, ``A_BIST_DIN`` and
``A_BIST_BM`` at 0. ``A_DLY`` and ``A_REN`` are tied high. The chip has no
BIST access to the SRAMs, and the scan chains do not reach the arrays.

ECO changes
===========

Each ECO is a netlist and layout edit of the routed database before it
(flow/eco_netlist/run.sh). The counts, clock nets and chains below are those
of each ECO's netlist stage in route-14-mended, on the mended base
(6_0_eco_netlist.txt and 6_0_eco_netlist.log). The cell counts of ECO 2 are
against ECO 1. The sign-offs of these layouts, signoff-26-mended and
signoff-27-mended, count their changes against the base.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ECO 1, route-14-mended
     - ECO 2, route-14-mended
   * - Cells added
     - 356, among them 8 flip-flops, 8 ties and 2 fanout buffers
     - 204, among them 6 flip-flops, 1 tie and 1 fanout buffer
   * - Cells removed
     - 144, the old fan-in cones of the 40 changed registers, no flip-flop
     - 45, among them the flip-flops ``u_scheduler.issue_info[0]`` and
       ``u_scheduler.pair_config[0]`` and ``[1].rows_register``
   * - Cells moved, resized
     - 0 and 0 of the base's 46,479
     - 0 and 0 of ECO 1's 46,691
   * - New flip-flops and their clock nets
     - Bit 0 of ``stage_extrinsic[0]`` to ``[3]`` in each lane, which the
       base's truncation left unused. In lane 0, ``[0]`` and ``[1]`` on
       ``clknet_leaf_552_clk_regs``, ``[2]`` on ``clock_trim_net17155`` and
       ``[3]`` on ``clknet_leaf_540_clk_regs``. In lane 1, ``[0]`` to
       ``[3]`` on ``clknet_leaf_362_clk_regs``,
       ``clknet_leaf_347_clk_regs``, ``clock_trim_net17121`` and
       ``clknet_leaf_339_clk_regs``.
     - ``out_unsettled`` of lanes 0 and 1, ``u_cdc.stop_pending`` and
       ``u_scheduler.half_unsettled`` on ``clknet_leaf_109``, ``_224``,
       ``_222`` and ``_225_clk_regs``. ``status_flags[2]`` on
       ``clknet_3_4__leaf_u_cdc.status_clk`` behind the status gate.
       ``u_apb_regs.status_stop`` on ``clknet_3_1__leaf_apb_pclk_regs``.
   * - Scan chains
     - lane 0's four in chain 3, lane 1's two each in chains 5 and 6
     - ``status_flags[2]`` in chain 1, the other four ``clk`` flip-flops in
       chain 2, which also loses the three removed, ``status_stop`` in
       chain 7
   * - Behaviour at the ports
     - Ports, handshakes and cycles unchanged. The extrinsic values written
       differ at the odd inputs 1 to 61 and at -315 to -63, so the decoded
       words of a frame can differ.
     - A frame that stops after D half-iterations takes D x 512 +
       (D - 1) x 39 cycles. ``dec_rows`` follows the last half-iteration
       decoded. A write to STATUS completes without ``apb_pslverr``.
   * - STATUS[2]
     - reserved, reads 0, as in the base
     - early stop, set by a stop, cleared by writing 1 and by
       ``apb_presetn``, kept through ``rst_n``
   * - Sign-off
     - SIGNOFF PASS, 31 checks (signoff-26-mended). Setup +1.036 ns, hold
       +0.044 ns at slow, 355 added, 144 removed, 0 moved or resized
       against the base.
     - SIGNOFF PASS, 31 checks (signoff-27-mended). Setup +1.035 ns, hold
       +0.043 ns at slow, 559 added, 189 removed, 0 moved or resized
       against the base.

Speed grade
===========

The speed grade, ``molding_tpd_175``, runs ``clk`` at 5.70 ns (175 MHz) and
takes the base's place in the chip. Its die, its pins, their order, positions
and layers, its supply pins and its TopMetal1 straps are the base's (its
abstract matches views/base/molding_tpd.lef pin for pin). Its function, ports,
registers, resets, test access and IR drop feed points are the base's too.
Inside, the floorplan keeps the base's SRAM places, and placement, scan
chains, clock tree and routing are its own. Layout run route-14-mended with
the speed grade's load stage (route-16-speed-grade-load), sign-off run
signoff-28-mended.

==================================  ===========================  ===========================
Item                                Base                         Speed grade
==================================  ===========================  ===========================
``clk`` period                      7.30 ns                      5.70 ns
crossing and reset bounds           7.30 ns                      5.70 ns
scan ports in func, ``clk``         3.65 ns                      2.85 ns
scan ports in func, ``apb_pclk``    3.65 ns                      10 ns
other port budgets                  as in Port timing            the same, in ns
information throughput              101.8 Mb/s at 137 MHz        130.4 Mb/s at 175 MHz
scan chains, clk                    stripes, ends anywhere       ends beside their pins
chain lengths                       1,086 to 1,087, 254          1,088, 254
registers                           7,858                        7,870
==================================  ===========================  ===========================

The port budgets stay in ns at the speed grade's period, so the share inside
the block is 2.18 ns for the slot inputs, 2.58 ns for the decoded outputs and
1.83 ns for each side of the pass-through, after uncertainty. Every port is
still a register at its pin. Each ``clk`` scan chain starts on the flop
nearest its scan_in pin and ends on the nearest flop with a reset that may
end a chain, 219 to 259 um and 252 to 363 um from the pins.

In signoff-28-mended every port path meets its budget at every corner in
both modes. The least slack of each port group, timed a port at a time on the
sign-off's constraints and extraction (``make ports-speed-grade``):

==================  =====================================  =====================================
Ports in ``func``   Least setup slack at slow              Least hold slack at fast
==================  =====================================  =====================================
``scan_in[6:0]``    +1.152 ns (``scan_in[4]``)             +0.195 ns (``scan_in[3]``)
``scan_in[7]``      +8.539 ns (``scan_in[7]``)             +0.294 ns (``scan_in[7]``)
``pt_in``           +0.285 ns (``pt_in[2]``)               +0.178 ns (``pt_in[117]``)
``dec_ready``       +0.437 ns                              +0.213 ns
``slot_*`` inputs   +0.250 ns (``slot_data[160]``)         +0.021 ns (``slot_data[180]``)
``scan_out[6:0]``   +1.493 ns (``scan_out[3]``)            +0.299 ns (``scan_out[5]``)
``scan_out[7]``     +8.621 ns (``scan_out[7]``)            +0.303 ns (``scan_out[7]``)
``pt_out``          +0.330 ns (``pt_out[87]``)             +0.205 ns (``pt_out[56]``)
``slot_ready``      +1.278 ns                              +0.257 ns
``dec_*`` outputs   +0.925 ns (``dec_data[46]``)           +0.213 ns (``dec_data[58]``)
``apb_*``           +7.243 ns (``apb_paddr[7]``)           +0.083 ns (``apb_pwdata[2]``)
==================  =====================================  =====================================

The clock figures are the own clock report's on the sign-off's parasitics of
signoff-28-mended. The speed grade's tree is later than the base's, since its
SRAM branch needs trunk buffers on the registers' shared path to reach its
lead, and the SRAMs lead by 1.418 to 1.527 ns at slow.

============  ========  ===========================  ======  =================
Clock         Corner    Registers, mean (range)      Skew    SRAM lead
============  ========  ===========================  ======  =================
``clk``       slow      2.793 (2.651 to 2.936) ns    285 ps  1.418 to 1.527 ns
``clk``       typical   1.779 (1.690 to 1.883) ns    192 ps
``clk``       fast      1.222 (1.157 to 1.307) ns    150 ps
``apb_pclk``  slow      1.015 (0.963 to 1.058) ns    95 ps
``apb_pclk``  typical   0.647 (0.614 to 0.671) ns    58 ps
``apb_pclk``  fast      0.434 (0.410 to 0.457) ns    47 ps
============  ========  ===========================  ======  =================

The speed grade's views are in views/speed_grade and build/views/speed_grade
(``make views-speed-grade``), the same set as each revision's. Its power on
the workload at typical is 126.2 mW, against the base's 97.8 mW at 137 MHz,
an estimate without glitches. Its static IR drop is 0.37% (4.49 mV) on the
worse rail at the base's feed points.

Tape-out base and ECO 3
=======================

The tape-out base, ``molding_tpd_spares``, is the stepping for the chip: the
second ECO's function at 137 MHz, laid out anew in the base's die with every
pin at the base's position and on its layer (its abstract matches
views/base/molding_tpd.lef pin for pin), with a fabric of spare cells for the
fixes that follow tape-out. ECO 3, ``molding_tpd_stop_switch``, is the first
such fix, made on Metal1 to Metal4 and Via1 to Via3 alone. Both take the
base's place in the chip, and their ports, clocks, resets and test access
are the base's. The tape-out base's layout run is route-14-mended and its
sign-off run signoff-25-mended. ECO 3's are eco-04-stop-switch and
signoff-27-mended.

ECO 3 adds one read-write bit, CONTROL[12] ``early_stop_off``, reset 0, so
CONTROL still resets to 0x0000_0608. It is copied into the core with the rest
of CONTROL, once a frame. A frame copied with 1 runs all its half-iterations
and never sets STATUS[2], and one copied with 0 behaves as in the second ECO.
The bit reads back. The Molding-TPD revisions document, section ECO 3, gives
the register map and the copy.

Spare fabric
------------

45 groups of 20 cells, 900 in all, lie in every region of the floorplan: one
group in each half of pin bands A and B, six in the demapper column, six in
the corridor and 29 over the east region, so that every standard cell is
within 215 um of a group of its own region along a path round the SRAMs
(199.3 um at most on the final database of route-14-mended). A group holds
two sg13g2_inv_1, two sg13g2_nand2_1, two sg13g2_nor2_1, an sg13g2_a21oi_1,
an sg13g2_o21ai_1, an sg13g2_mux2_1, an sg13g2_xor2_1, an sg13g2_xnor2_1, an
sg13g2_buf_1, an sg13g2_dlygate4sd1_1, two sg13g2_sdfrbpq_1, four
sg13g2_tielo and one sg13g2_tiehi. Cells are named ``spareNN_ROLE`` (inv0,
inv1, nand0, nand1, nor0, nor1, aoi, oai, mux, xor, xnor, buf, delay, flop0,
flop1, low0 to low3, high) and the tie nets ``spareNN_tie_low0`` to
``spareNN_tie_low3`` and ``spareNN_tie_high``. The logic spares have every input tied low and their
outputs open. The spare flip-flops have D tied low and RESET_B tied high, hang
on leaves of the ``clk`` tree, or of the ``apb_pclk`` tree in groups 01, 14,
15 and 42 (eight flip-flops, in chain 7), and are stitched into the scan
chains of their clocks.

A later fix uses the fabric as ECO 3 does (eco/stop_switch/edits.tcl on
flow/metal_eco). It takes the nearest free spare of each kind to the cells it
works with, disconnects its inputs from the tie nets and connects them to
design nets, and connects its output to the pins that change. A spare
flip-flop becomes a register by taking its new data at D, keeping its scan
path and its clock leaf, and giving its output net the RTL register's name,
and it takes its domain's reset at RESET_B where the RTL register has one.
Hold on a new short path takes the group's delay cell or buffer. Only the
changed nets are routed, on Metal1 to Metal4, with every other net's wiring
held. A design net that runs on Metal5 must keep its pins, so a fix taps a
neighbouring net or a branch of a buffered tree instead, and a tie net or
buffered branch must stay within the fanout limit of eight.

Timing, clocks and power
------------------------

The port budgets, modes and corners are the base's (Port timing). In
signoff-25-mended every port path of the tape-out base meets its budget at
every corner in both modes. The least slack of each group in ``func``
(scripts/port_slack.py):

==================  =====================================  =====================================
Ports in ``func``   Least setup slack at slow              Least hold slack at fast
==================  =====================================  =====================================
``scan_in[6:0]``    +2.016 ns (``scan_in[4]``)             +0.206 ns (``scan_in[0]``)
``scan_in[7]``      +14.903 ns (``scan_in[7]``)            +0.282 ns (``scan_in[7]``)
``pt_in``           +1.903 ns (``pt_in[2]``)               +0.197 ns (``pt_in[116]``)
``dec_ready``       +2.061 ns                              +0.207 ns
``slot_*`` inputs   +1.746 ns (``slot_valid``)             +0.209 ns (``slot_data[76]``)
``scan_out[6:0]``   +2.303 ns (``scan_out[4]``)            +0.249 ns (``scan_out[5]``)
``scan_out[7]``     +14.908 ns (``scan_out[7]``)           +0.306 ns (``scan_out[7]``)
``pt_out``          +2.356 ns (``pt_out[8]``)              +0.183 ns (``pt_out[77]``)
``slot_ready``      +2.889 ns                              +0.253 ns
``dec_*`` outputs   +2.936 ns (``dec_valid``)              +0.137 ns (``dec_data[30]``)
``apb_*``           +6.664 ns (``apb_presetn``)            +0.102 ns (``apb_pwdata[5]``)
==================  =====================================  =====================================

The clock figures are the own clock report's on the sign-off's parasitics of
signoff-25-mended. ECO 3 keeps the tree, and its five new registers are spare
flip-flops already on leaves of it, so its insertion delay and SRAM lead are
the tape-out base's. On ECO 3's parasitics in signoff-27-mended the own clock
report reads every figure of the table to within 1 ps, ``apb_pclk``'s skew at
slow among them.

============  ========  ===========================  ======  =================
Clock         Corner    Registers, mean (range)      Skew    SRAM lead
============  ========  ===========================  ======  =================
``clk``       slow      2.207 (2.082 to 2.396) ns    314 ps  0.850 to 0.915 ns
``clk``       typical   1.405 (1.328 to 1.552) ns    224 ps  0.566 to 0.605 ns
``clk``       fast      0.960 (0.894 to 1.095) ns    201 ps  0.408 to 0.431 ns
``apb_pclk``  slow      1.022 (0.973 to 1.070) ns    97 ps
``apb_pclk``  typical   0.652 (0.622 to 0.681) ns    59 ps
``apb_pclk``  fast      0.439 (0.417 to 0.464) ns    48 ps
============  ========  ===========================  ======  =================

Power on the workload at typical is an estimate without glitches. Its static
IR drop is on the worse rail at the base's feed points. The tape-out base's
row is that of signoff-25-mended, and ECO 2's and ECO 3's are those of
signoff-27-mended.

==================  ==========  =============  ==========  =======  ==============
Revision            Clock net.  Registers      Comb.       SRAMs    Total, IR drop
==================  ==========  =============  ==========  =======  ==============
ECO 2               34.19 mW    31.78 mW       8.76 mW     23.47    98.2 mW
tape-out base       35.62 mW    32.25 mW       8.65 mW     23.47    100.0 mW, 0.302%
ECO 3               35.62 mW    32.25 mW       8.66 mW     23.47    100.0 mW, 0.302%
==================  ==========  =============  ==========  =======  ==============

What differs from ECO 2: the tape-out base is a new layout of the same
function, with 900 spare cells, 90 of them flip-flops on ``clk`` and
``apb_pclk`` in the chains, so its chains hold 1,099 or 1,100 flip-flops on
``clk`` and 263 on ``apb_pclk`` and end beside their scan pins, its register
skew is 314 ps where ECO 2 has 397 ps on the base's tree, and its hold margin
is +0.079 ns where ECO 2 has +0.043 ns. ECO 3 adds CONTROL[12] and nothing
else at the ports.

Low-power stepping
==================

The low-power stepping, ``molding_tpd_low_power``, is the third ECO's function
laid out anew in the tape-out base's die, pins and spare fabric, with a clock
tree built to a plan of small buffers. Its ports, clocks, resets, test access,
register map and abstract are the tape-out base's and ECO 3's (its abstract
matches views/base/molding_tpd.lef pin for pin), and it behaves as ECO 3 at
every port. Every mask is new, so it is a new stepping. Layout run
route-14-mended, sign-off run signoff-27-mended.

The chip should take the low-power stepping for its next full mask set. It
has the same function and pins as ECO 3 and takes 78.5 mW on the workload
against 100.0 mW, with a fabric of 900 unused spares for later metal-only
fixes. Its setup slack is 0.51 ns less than ECO 3's and still above the
stepping's aim of +0.5 ns. ECO 3 on the tape-out base stays the database for
a metal-only change of masks already made.

Clock tree
----------

Leaves of at most eight registers of one clock branch within 100 um are
driven by sg13g2_buf_4, or by buf_8 where the load is over 60 fF, and the
levels above are buf_8 or buf_4 with a buffer every 300 um. There are no
buf_16 outside the SRAM branch and no dummy loads. The clock gates sit among
their registers, each with its own small tree. The SRAM branch and its lead
are the base's. The worst clock-pin slew at typical is 115.5 ps.

=================  ===============================  ===============================
Clock cells        tape-out base                    low-power stepping
=================  ===============================  ===============================
leaves             1,566 buf_16                     1,236 buf_4, 108 buf_8
levels and wire    367 buf_16                       400 buf_8, 2 buf_4
balancing          50 buf_16                        36 buf_8, 6 buf_4
trims              354 buf_4                        135 buf_4
ECO splits         16 buf_16                        28 buf_8
dummy loads        663                              none
clock wire         336.5 mm                         338.4 mm
=================  ===============================  ===============================

Both columns are counted on the final databases of route-14-mended
(scripts/clock_buffers.tcl and scripts/clock_wire.py).

The clock figures are the own clock report's on the sign-off's parasitics of
signoff-27-mended.

============  ========  ===========================  ======  =================
Clock         Corner    Registers, mean (range)      Skew    SRAM lead
============  ========  ===========================  ======  =================
``clk``       slow      2.207 (2.074 to 2.504) ns    430 ps  0.886 to 0.999 ns
``clk``       typical   1.372 (1.295 to 1.544) ns    250 ps  0.551 to 0.619 ns
``clk``       fast      0.908 (0.843 to 1.051) ns    208 ps  0.360 to 0.404 ns
``apb_pclk``  slow      0.990 (0.888 to 1.054) ns    166 ps
``apb_pclk``  typical   0.615 (0.548 to 0.655) ns    107 ps
``apb_pclk``  fast      0.405 (0.360 to 0.430) ns    70 ps
============  ========  ===========================  ======  =================

Timing and power
----------------

The port budgets, modes and corners are the base's. In signoff-27-mended
every port path meets its budget at every corner in both modes. The least
slack of each group in ``func`` (scripts/port_slack.py):

==================  =====================================  =====================================
Ports in ``func``   Least setup slack at slow              Least hold slack at fast
==================  =====================================  =====================================
``scan_in[6:0]``    +2.035 ns (``scan_in[6]``)             +0.248 ns (``scan_in[0]``)
``scan_in[7]``      +15.484 ns (``scan_in[7]``)            +0.063 ns (``scan_in[7]``)
``pt_in``           +1.426 ns (``pt_in[62]``)              +0.202 ns (``pt_in[21]``)
``dec_ready``       +1.995 ns                              +0.223 ns
``slot_*`` inputs   +1.451 ns (``slot_valid``)             +0.147 ns (``slot_data[50]``)
``scan_out[6:0]``   +2.382 ns (``scan_out[5]``)            +0.202 ns (``scan_out[1]``)
``scan_out[7]``     +14.911 ns (``scan_out[7]``)           +0.294 ns (``scan_out[7]``)
``pt_out``          +2.243 ns (``pt_out[122]``)            +0.143 ns (``pt_out[77]``)
``slot_ready``      +2.846 ns                              +0.250 ns
``dec_*`` outputs   +2.969 ns (``dec_valid``)              +0.119 ns (``dec_data[43]``)
``apb_*``           +6.710 ns (``apb_presetn``)            +0.067 ns (``apb_pwdata[9]``)
==================  =====================================  =====================================

The block's least hold slack at fast is not at a port but on a scan path
between two registers of lane 1's soft-input buffer. Power on the workload at
typical is an estimate without glitches. Its static IR drop is on the worse
rail at the base's feed points.

==================  ==========  =============  ==========  =======  ==============
Revision            Clock net.  Registers      Comb.       SRAMs    Total, IR drop
==================  ==========  =============  ==========  =======  ==============
ECO 3               35.62 mW    32.25 mW       8.66 mW     23.47    100.0 mW, 0.302%
low-power stepping  14.29 mW    32.25 mW       8.47 mW     23.47    78.5 mW, 0.251%
==================  ==========  =============  ==========  =======  ==============

What differs from ECO 3: the same function, pins and spare fabric in a new
layout with every mask changed, a clock tree of buf_4 and buf_8 in place of
buf_16, scan chains that run through each clock gate's flip-flops and back
through the free tree (1,099 or 1,100 flip-flops on ``clk`` and 265 on
``apb_pclk``, ending beside their scan pins), 845 hold cells against 1,556,
register skew 430 ps against 314 ps, setup +0.923 ns against +1.431 ns and
hold +0.057 ns against +0.080 ns. ECO 3's five new registers are ordinary
flip-flops here, and all 900 spares are free.

Four-lane derivative
====================

The four-lane derivative, ``molding_tpd_four_lane``, is the third ECO's
function with four Chase lanes, laid out in an outline of its own with the
low-power stepping's flow, tree plan, spare fabric, scan order and hold
classes. It decodes a frame every 2,322 cycles, 191.7 Mb/s of information at
137 MHz, against 4,370 cycles and 101.8 Mb/s with two lanes, so a terminal at
the requirements' full rate takes this block. Its ports, clocks, resets, test
access and register map are ECO 3's, and it behaves as ECO 3 at every port
except for the rate. Layout run route-15-four-lane-mended, sign-off run
signoff-27-mended, SIGNOFF PASS with 30 checks and nothing pending.

Outline, pins and supply
------------------------

The die is a rectangle from (0, 0) to (2,376.00, 1,595.16) um, 3,790,100 um2,
and the core spans (10.08, 11.34) to (2,365.92, 1,583.82) um, 1.5:1. The
SRAMs keep the base's places relative to the core's edges. The 651 signal
pins are the base's on the same edges and layers and in the same order along
each edge. The west slot pins now lie between 968.94 and 1,199.52 um and the
east ``dec_`` pins between 150.78 and 700.98 um, spread over spans 238.14 um
longer than the base's. The pass-through and the north pins keep the base's
x positions, on the south edge and on the north edge at 1,595.16 um. The own
abstract check compares the abstract with the stepping's edge by edge.

The grid is the base's, with TopMetal1 straps over the whole core. The IR
check feeds it where the chip's TopMetal2 straps are assumed to cross those
straps, every 300 um from 75 um (VDD) and 225 um (VSS) above the die's lower
edge, 186 points on VDD and 155 on VSS for this outline
(four_lane/molding_tpd_four_lane.sources.toml). The static drop on the
workload is 0.233% on VDD and 0.243% on VSS.

Clocks
------

The tree follows the stepping's plan, with the registers of each gate that
has 57 to 200 of them clustered before the tree, so that every clock net
drives at most eight loads as built. Leaves are 1,894 sg13g2_buf_4 (359 of
them cluster buffers) and 154 buf_8, levels 573 buf_8 and 4 buf_4, with 73
balancing and 192 trim buffers and 68 cells in the SRAM branch, 2,958 clock
cells and 542.9 mm of clock wire in all. The worst clock-pin slew at typical
is 109.9 ps. The SRAM branch was trimmed to lead the registers by 1.25 ns at
slow, and no SRAM input needs a hold cell.

============  ========  ===========================  ======  =================
Clock         Corner    Registers, mean (range)      Skew    SRAM lead
============  ========  ===========================  ======  =================
``clk``       slow      2.678 (2.535 to 2.971) ns    436 ps  1.152 to 1.288 ns
``clk``       typical   1.663 (1.573 to 1.855) ns    282 ps  0.717 to 0.799 ns
``clk``       fast      1.098 (1.028 to 1.230) ns    202 ps  0.474 to 0.527 ns
``apb_pclk``  slow      1.017 (0.963 to 1.105) ns    142 ps
``apb_pclk``  typical   0.631 (0.600 to 0.687) ns    87 ps
``apb_pclk``  fast      0.416 (0.396 to 0.455) ns    58 ps
============  ========  ===========================  ======  =================

The clock figures are the own clock report's on the sign-off's parasitics of
signoff-27-mended.

Timing and power
----------------

The port budgets, modes and corners are the base's, and every port path
meets its budget at every corner in both modes. Setup slack is +1.126 ns at
slow, and hold slack +0.216, +0.119 and +0.061 ns at slow, typical and fast.
The least slack of each port group, timed a port at a time on the sign-off's
constraints and extraction (``make ports-four-lane``, signoff-27-mended):

==================  =====================================  =====================================
Ports in ``func``   Least setup slack at slow              Least hold slack at fast
==================  =====================================  =====================================
``scan_in[6:0]``    +1.928 ns (``scan_in[5]``)             +0.221 ns (``scan_in[2]``)
``scan_in[7]``      +15.475 ns (``scan_in[7]``)            +0.074 ns (``scan_in[7]``)
``pt_in``           +1.204 ns (``pt_in[61]``)              +0.278 ns (``pt_in[100]``)
``dec_ready``       +1.403 ns                              +0.216 ns
``slot_*`` inputs   +1.773 ns (``slot_sof``)               +0.105 ns (``slot_data[50]``)
``scan_out[6:0]``   +2.224 ns (``scan_out[6]``)            +0.263 ns (``scan_out[0]``)
``scan_out[7]``     +14.954 ns (``scan_out[7]``)           +0.291 ns (``scan_out[7]``)
``pt_out``          +1.502 ns (``pt_out[95]``)             +0.167 ns (``pt_out[97]``)
``slot_ready``      +2.728 ns                              +0.282 ns
``dec_*`` outputs   +3.070 ns (``dec_valid``)              +0.101 ns (``dec_data[35]``)
``apb_*``           +6.810 ns (``apb_paddr[4]``)           +0.061 ns (``apb_pwdata[6]``)
==================  =====================================  =====================================

======================  ==========  =========  =========  ========  ========
Revision                Clock net.  Registers  Comb.      SRAMs     Total
======================  ==========  =========  =========  ========  ========
low-power stepping      14.29 mW    32.25 mW   8.47 mW    23.47 mW  78.5 mW
four-lane derivative    19.86 mW    45.51 mW   12.84 mW   24.86 mW  103.1 mW
======================  ==========  =========  =========  ========  ========

What differs from the low-power stepping: four lanes in place of two, a die
38% larger with the same pins in the same order on longer edges, supply
sources of its own, a SRAM lead of 1.25 ns in place of 0.95 ns, gate clusters
before the tree, 871 hold cells of which none at SRAM inputs, chains of 1,782
or 1,783 flip-flops on ``clk``, register skew 436 ps against 430 ps, setup
+1.126 ns against +0.923 ns and hold +0.061 ns against +0.057 ns.

Four-lane speed grade
=====================

The four-lane speed grade, ``molding_tpd_four_lane_175``, is the four-lane
derivative's function at 175 MHz, ``clk`` at 5.70 ns, with the speed grade's
register move in each lane's decode. It decodes a frame every 2,322 cycles,
245.5 Mb/s of information, and drops into the four-lane derivative's place in
the chip: the die, the SRAM places, the grid, the supply sources and every pin
at its position and on its layer are the derivative's, and its ports, clocks,
resets, test access and register map are ECO 3's. Layout run
route-15-four-lane-mended, after its setup stage, sign-off run
signoff-27-mended.

What differs from the four-lane derivative
------------------------------------------

=====================================  ========================  ========================
Figure                                 four-lane derivative      four-lane speed grade
=====================================  ========================  ========================
``clk`` period                         7.30 ns                   5.70 ns
scan ports in func, chain 7            3.65 ns                   10.0 ns
information                            191.7 Mb/s                245.5 Mb/s
setup at slow                          +1.126 ns                 +0.443 ns
hold at slow, typical and fast         +0.216, +0.119, +0.061    +0.208, +0.123, +0.060
SRAM lead at slow (trim target)        1.25 ns                   1.50 ns
``clk`` insertion, slow                2.678 ns                  2.944 ns
``clk`` insertion, typical             1.663 ns                  1.834 ns
``clk`` insertion, fast                1.098 ns                  1.221 ns
``apb_pclk`` insertion, slow           1.017 ns                  1.007 ns
register skew at slow                  436 ps                    398 ps
worst clock-pin slew at typical        109.9 ps                  112.8 ps
hold cells                             871                       759
power, workload at typical             103.1 mW                  132.0 mW
clock network                          19.86 mW                  24.50 mW
registers, combinational, SRAMs        45.51, 12.84, 24.86 mW    58.20, 17.64, 31.67 mW
IR drop, VSS and VDD                   0.243%, 0.233%            0.334%, 0.198%
=====================================  ========================  ========================

Insertion delays are the mean register arrivals on each revision's
extraction in signoff-27-mended, where the own clock report and the
sign-off's port reference agree. The chip balances its tree to this block by
them at each corner.

The port budgets are the speed grade's, with ``clk`` at 5.70 ns, so each
input group keeps less margin between its setup at slow and its hold at fast.
The least slack of each port group, timed a port at a time on the sign-off's
constraints and extraction (``make ports-four-lane-175``, signoff-27-mended):

==================  =====================================  =====================================
Ports in ``func``   Least setup slack at slow              Least hold slack at fast
==================  =====================================  =====================================
``scan_in[6:0]``    +1.227 ns (``scan_in[4]``)             +0.170 ns (``scan_in[3]``)
``scan_in[7]``      +8.484 ns (``scan_in[7]``)             +0.321 ns (``scan_in[7]``)
``pt_in``           +0.443 ns (``pt_in[132]``)             +0.070 ns (``pt_in[102]``)
``dec_ready``       +0.691 ns                              +0.193 ns
``slot_*`` inputs   +0.646 ns (``slot_data[159]``)         +0.091 ns (``slot_valid``)
``scan_out[6:0]``   +1.645 ns (``scan_out[5]``)            +0.248 ns (``scan_out[3]``)
``scan_out[7]``     +8.709 ns (``scan_out[7]``)            +0.271 ns (``scan_out[7]``)
``pt_out``          +0.648 ns (``pt_out[89]``)             +0.181 ns (``pt_out[51]``)
``slot_ready``      +0.991 ns                              +0.358 ns
``dec_*`` outputs   +1.395 ns (``dec_data[50]``)           +0.117 ns (``dec_data[24]``)
``apb_*``           +7.249 ns (``apb_paddr[7]``)           +0.073 ns (``apb_pwdata[2]``)
==================  =====================================  =====================================

Of the 144 ``pt_in`` bits, 37 carry one sg13g2_dlygate4sd3_1, 36 of them
from the tree stage and one from global routing. Of the others, 81 carry an
sg13g2_buf_1 and an sg13g2_dlygate4sd1_1, 17 an sd1_1 alone, three a buf_1
alone, one two buf_1 cells and an sd1_1, and five no delay cell.
``dec_ready`` and ``pt_out`` carry none. The slot inputs keep one
sg13g2_dlygate4sd3_1 each.

The hand-off ``func`` SDC states ``clk`` at 5.70 ns and chain 7's scan ports
at 10.0 ns, and its views are under views/four_lane_175.

Hand-off views
==============

``make views-base``, ``make views-rounding``, ``make views-early-stop`` and
the other revisions' views targets, ``make views-low-power``, ``make
views-four-lane`` and ``make views-four-lane-175`` among them, write
each revision's views into build/views/REVISION from its routed
database (flow/views/views.sh) and check them against the planned edges,
layers and corners, and the functional constraints' clocks against the periods
of the revision's design JSON. Each folder holds the layout with the SRAMs, its dates set
to zero (molding_tpd.gds), the abstract (molding_tpd.lef), a timing model at
each corner (molding_tpd_slow_1p08V_125C.lib, molding_tpd_typ_1p20V_25C.lib and
molding_tpd_fast_1p32V_m40C.lib), the gate-level netlist without fill
(molding_tpd.v.gz), the parasitics at the slow and fast RC corners
(molding_tpd_max.spef and molding_tpd_min.spef) and the constraints of each
mode (molding_tpd_func.sdc and molding_tpd_shift.sdc).

The small views, the abstract, the three Liberty files, the two SDC files and
the netlist, are committed under views/REVISION, views/low_power among them
(``make views-commit``), and each revision's sign-off compares
them with the rebuilt ones. GDS and SPEF are not committed. make rebuilds
them, and each revision's run record gives the SHA-256 of every view.

The Liberty files are timing views of the block, not characterized cells.
Each is written by ``write_timing_model`` from the routed layout and its
extracted parasitics, in a session of its own with only that corner's
libraries loaded, from the functional constraints without the driving cell,
since the chip times the block with its own drivers. The clock arcs include
the block's insertion delay. Because each corner was written alone, a chip
that reads the fast view sees the fast clock-to-output, which its hold checks
need. The SRAMs' fast view, characterized at -55 C, stands in at the fast
corner. The SPEF files come from the views' own extraction with the flow's
rules, scaled by 1.12 and 0.88 like the sign-off's RC corners.

The chip times the block with the views it is handed, so the views'
parasitics were compared with the sign-off's own extraction of the same
database. flow/views/spef_compare.sh times the routed database in one
OpenROAD session a corner, with the functional constraints, once with the
views' SPEF and once with the sign-off's. At slow (max RC) and fast (min RC)
the two give the same slack to within 2e-6 ns, and no endpoint of the
200 worst for setup or hold moves by more than 0.00006 ns. The files hold the
same nets and resistances, and their capacitances differ only by the printed
rounding, at most 1e-5 relative. The views have no typical SPEF. Timed at
typical on the max SPEF, a revision reads up to about 0.06 ns less setup
slack than on the sign-off's typical extraction, and a hold slack within
0.02 ns of it, which is the RC corner's effect, not the extraction's. The
shift mode was not compared.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off run
     - setup at slow, views and sign-off
     - hold at fast, views and sign-off
   * - base
     - signoff-26-mended
     - +1.036264 and +1.036264 ns
     - +0.059301 and +0.059301 ns
   * - ECO 1
     - signoff-26-mended
     - +1.035688 and +1.035688 ns
     - +0.058446 and +0.058446 ns
   * - ECO 2
     - signoff-27-mended
     - +1.035230 and +1.035231 ns
     - +0.058167 and +0.058167 ns
   * - speed grade
     - signoff-28-mended
     - +0.082074 and +0.082073 ns
     - +0.020530 and +0.020530 ns
   * - low-power stepping
     - signoff-27-mended
     - +0.923282 and +0.923280 ns
     - +0.057051 and +0.057051 ns
   * - four-lane derivative
     - signoff-27-mended
     - +1.126264 and +1.126265 ns
     - +0.061498 and +0.061498 ns
