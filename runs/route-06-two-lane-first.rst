Route 6: the first flow run on two lanes
========================================

Route-06 is the first run of the flow on the two-lane RTL of afd3ab1. The flow
was route-05's (f72da5f) without a change, so the only difference from the
four-lane runs is the outline, which the floorplan script sizes from synthesis
at 46%. On six threads it took 7 minutes 29 seconds from synthesis to the
placed report, 39 minutes 49 seconds from the clock tree to the end of
detailed routing (32 minutes 43 seconds of it in detailed routing) and 14
minutes 45 seconds for the ECO stage. The whole sign-off of its ECO layout is
run signoff-06-route-06. Route-07 later overwrote the stage logs from the
floorplan on, so the figures below come from the make output of the three
steps, which carries the tails of the stage logs, and from the sign-off's own
report::

    [INFO FLW-0902] floorplan: synthesis 1079990 um2, less buffers 22163, plus scan 114060 and ties 58859, placed 1230746 um2
    [INFO FLW-0903] floorplan: core 2003.52 x 1334.34 um at 46%, die 2023.68 x 1357.02 um

The die is 2,746,174 um2, within the 2.95 mm2 of the limits. The placement
density stayed at the fixed 0.60 of the four-lane flow, while the two-lane
cells need only 0.38 of the free core. The placer therefore packed them at
up to full density into the middle and the south-east of the core, and left
the north-east under sv2 nearly empty (a density map of the ECO database by a
script of this record that is not committed). A register that an SRAM output feeds, or that drives an SRAM input,
costs the placer the same wire length anywhere between its pin and its other
loads, so many of them ended far from their pins. Placed timing, with ideal
clocks, missed on a scheduler path from ``queue_read`` to ``write_valid``::

    [INFO GPL-1004] Minimum Feasible Density        0.3800 (cell_area / free_area)
    placed timing: slow setup WNS -0.185 ns, TNS -0.2 ns; fast hold WNS 0.087 ns

The clock tree and the repair at global routing brought setup to -0.003 ns
on one endpoint. The registers spread over 446 ps at the slow corner with
global-routing parasitics (5_1_grt_judge.log, in the route step's make
output)::

    global route: overflow 0, antenna violations 0
    slow setup WNS -0.003 ns, TNS -0.0 ns, 1 failing endpoints
    fast hold WNS 0.075 ns, TNS 0.000 ns; slow hold WNS 0.106 ns; fast setup WNS 2.638 ns
    sram clock offset slow  -0.924 ns mean (-1.051 to -0.872); registers at 2.626 ns mean (2.364 to 2.810)

Detailed routing reached zero violations in seven iterations (17 minutes 47
seconds). Two rounds of antenna repair added 23 and 1 diodes, and each reroute
ended at zero again. The ECO stage listed one hold target (rst_n into its
synchronizer), 12 SRAM data inputs over the slew limit and 16 SRAM outputs
over the capacitance limit, inserted 29 cells and routed them in five
iterations. The final figures, from 6_final_figures.rpt of the ECO variant,
close setup and hold in the flow's own extraction::

    [INFO FLW-0978] eco: 1 hold, 12 slew, 16 load and 0 drive targets
    slow setup WNS 0.580 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.070 ns, TNS 0.000 ns; slow hold WNS 0.073 ns; fast setup WNS 2.619 ns
    sram clock offset slow  -0.943 ns mean (-1.040 to -0.899); registers at 2.215 ns mean (1.992 to 2.424)

Three faults of the flow remained, and sign-off found the first two. The
stage's check after routing still listed ``u_passthrough.stage1[54]`` at
0.31 pF against 0.30 pF, because the stage buffered capacitance violators only
at SRAM outputs. The stage does not look at fanout, so two first-level
buffers of lane 0's decode search clock with 16 sinks each, twice the kit's
limit, went through unseen. The third is in the stage's fast-corner SPEF.
``adjust_rc`` scales the extracted values, not the last scaling, so the
factor 0.88 / 1.12 after the slow scaling gave 0.786 of the nominal
capacitance instead of 0.88. The stage's fast-corner targets and the fast
figures above rest on that SPEF.

Route-07 carries these fixes:

- The placement density follows the netlist (its lower bound plus 0.05), the
  pin-band registers are fixed beside their SRAM pins for global placement
  and released after it, global placement is timing-driven, and sv2 and sv3
  sit flush with the east edge (flow/config.mk, flow/pin_bands.tcl,
  flow/pin_bands_release.tcl, flow/macros.tcl, flow/srams.tcl).
- The clock tree gets a buffer every 200 um (``CTS_BUF_DISTANCE``), a trim of
  its branches in flow/post_cts.tcl and a register trunk in
  flow/sram_clock_branch.tcl.
- In the ECO stage any other gate over its capacitance limit gets a buffer too
  (flow/eco_targets.tcl), a clock net over the fanout limit of 8 gets copies
  of its driving buffer (``split_clock_net`` in flow/eco.tcl), and the fast
  SPEF is 0.88 of the extracted values.

.. list-table::
   :header-rows: 1

   * - figure
     - route-05 (four lanes)
     - route-06 (two lanes)
   * - core, utilization routed
     - 2,352.48 x 1,568.70 um, 53.0%
     - 2,003.52 x 1,334.34 um, 52.7%
   * - cells routed
     - 75,817
     - 47,353
   * - registers at slow, global route
     - 2.624 to 3.076 ns (route-04's base)
     - 2.364 to 2.810 ns
   * - slow setup WNS, final
     - +0.578 ns
     - +0.580 ns
   * - hold WNS, final, fast and slow
     - +0.044 and +0.015 ns
     - +0.070 and +0.073 ns
   * - ECO targets (hold, slew, load, drive)
     - 41, 14, 16, 1
     - 1, 12, 16, 0
   * - flow hold buffers and ECO delay cells
     - 2,164 and 41
     - 1,881 and 1

The placed database of route-06 is gone, so the pin-band distances were
measured afterwards on its ECO database with flow/placed_figures.tcl. The
worst register is 760 um from its pin (an output register of sv3), and the
mean over sv3's 48 output registers is 418 um. Legalization after the tree
and after repair moved cells by less than a micron on average, so these stand
for the placement, but they are not the placed figures themselves. The hold
buffers were counted on the same database (route-07's record gives them by
cause). The own checks (``make own-checks``) were not run on this layout.
