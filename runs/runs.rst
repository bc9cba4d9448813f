Runs
====

Each row is one run of the flow on the RTL of its day. Timing is the slow
corner's setup and the fast corner's hold at the last stage reached. After
detailed placement it comes from 3_place_timing.rpt, with ideal clocks, the
SRAM clock lead of 0.8 ns modelled and placement parasitics. After the clock
tree it comes from 4_cts_clock.rpt (propagated clocks, placement parasitics),
and after routing from 6_final_figures.rpt (extracted parasitics, read for
each corner). Overflow is that of the global route, DRC the detailed router's
markers, and area the core with the utilization of cells and SRAMs over it, or
the cell area where the core is unchanged. The records beside this table give
the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - fp-01-metal5-straps
     - power grid (PDN-0179)
     -
     -
     -
     -
     -
     -
   * - place-01-first-rtl
     - detailed placement
     - -10.386
     - -18,174.1
     - 0.049
     - not run
     - not run
     - 2,216.64 x 1,477.98 um, 50.1%
   * - place-01-first-rtl, ties counted
     - detailed placement
     - -6.367
     - -2,623.4
     - 0.051
     - not run
     - not run
     - 2,257.44 x 1,504.44 um, 47.7%
   * - synth-01-lane-hierarchy
     - synthesis
     -
     -
     -
     -
     -
     - 1,482,472 um2 of cells and SRAMs
   * - place-02-setup-repair
     - detailed placement
     - -1.909
     - -1,314.7
     - 0.051
     - 0
     - not run
     - 2,255.04 x 1,504.44 um
   * - place-03
     - detailed placement
     - -0.721
     - -52.6
     - 0.059
     - not run
     - not run
     - 2,303.04 x 1,534.68 um, 47.8%
   * - place-04
     - detailed placement
     - -0.723
     - -40.3
     - 0.050
     - not run
     - not run
     - 2,310.72 x 1,542.24 um, 47.6%
   * - place-05-pipelined-rtl (8ce357b)
     - detailed placement
     - +0.153
     - 0.0
     - 0.056
     - not run
     - not run
     - 2,337.60 x 1,557.36 um, 47.5%
   * - cts-01-sram-branch
     - clock tree
     - -0.038
     - -0.0
     - 0.100
     -
     -
     -
   * - route-01-first-route
     - GDS
     - +0.028
     - 0.0
     - -0.046
     - 0
     - 0
     - 1,392,650 um2 of cells, 52.8%
   * - route-02-frozen-rtl (88c6746)
     - GDS
     - +0.553
     - 0.0
     - +0.029
     - 0
     - 0
     - 2,352.00 x 1,568.70 um, 53.1%
   * - signoff-01-route-02, sign-off figures
     - whole sign-off
     - +0.255
     - 0.0
     - +0.006
     - 0
     - 0
     - 2,352.00 x 1,568.70 um, 53.1%
   * - route-03-named-arrays (88c6746)
     - GDS
     - +0.626
     - 0.0
     - +0.025 (slow -0.139)
     - 0
     - 0
     - 2,352.48 x 1,568.70 um, 53.0%
   * - signoff-02-route-03, sign-off figures
     - whole sign-off
     - +0.467
     - 0.0
     - -0.130 at slow
     - 0
     - 0
     - 2,352.48 x 1,568.70 um, 53.0%
   * - route-04-sram-lead (88c6746, flow 55c2440)
     - GDS
     - +0.579
     - 0.0
     - +0.042 (slow -0.077)
     - 0
     - 0
     - 2,352.48 x 1,568.70 um, 53.0%
   * - signoff-03-route-04, sign-off figures
     - whole sign-off
     - +0.193
     - 0.0
     - -0.071 at slow
     - 0
     - 0
     - 2,352.48 x 1,568.70 um, 53.0%
   * - route-05-eco-repair (88c6746, flow f72da5f)
     - GDS
     - +0.578
     - 0.0
     - +0.044 (slow +0.015)
     - 0
     - 0
     - 2,352.48 x 1,568.70 um, 53.0%
   * - signoff-04-route-05, sign-off figures
     - whole sign-off
     - +0.191
     - 0.0
     - +0.043
     - 0
     - 0
     - 2,352.48 x 1,568.70 um, 53.0%
   * - signoff-05-clean-make (b9af8ed, clean checkout)
     - make signoff
     - +0.191
     - 0.0
     - +0.043
     - 0
     - 0
     - 2,352.48 x 1,568.70 um, 53.0%
   * - route-06-two-lane-first (afd3ab1, flow f72da5f)
     - GDS
     - +0.580
     - 0.0
     - +0.070 (slow +0.073)
     - 0
     - 0
     - 2,003.52 x 1,334.34 um, 52.7%
   * - signoff-06-route-06, sign-off figures
     - whole sign-off (fails electrical and record)
     - +0.241
     - 0.0
     - +0.066
     - 0
     - 0
     - 2,003.52 x 1,334.34 um, 52.7%
   * - route-07-data-flow (afd3ab1, flow dd1c52b)
     - GDS
     - +1.514
     - 0.0
     - +0.020 (slow +0.015)
     - 0
     - 0
     - 2,003.52 x 1,334.34 um, 51.9%
   * - signoff-07-route-07, sign-off figures
     - whole sign-off, SIGNOFF PASS
     - +1.280
     - 0.0
     - +0.024 (slow +0.041)
     - 0
     - 0
     - 2,003.52 x 1,334.34 um, 51.9%
   * - signoff-08-clean-make, from a clean checkout
     - make signoff, SIGNOFF PASS, same layout
     - +1.280
     - 0.0
     - +0.024 (slow +0.041)
     - 0
     - 0
     - 2,003.52 x 1,334.34 um, 51.9%
   * - signoff-11-release-base, rebuilt base
     - release run, SIGNOFF PASS, same figures
     - +1.280
     - 0.0
     - +0.024 (slow +0.041)
     - 0
     - 0
     - 2,003.52 x 1,334.34 um, 51.9%
   * - eco-01-rounding, netlist ECO on the base
     - final report of the ECO variant
     - +1.514
     - 0.0
     - +0.016 (slow +0.012)
     - incremental
     - 0
     - 2,003.52 x 1,334.34 um, 52.0%
   * - signoff-09-eco-01, sign-off figures
     - whole sign-off, SIGNOFF PASS
     - +1.280
     - 0.0
     - +0.021 (slow +0.037)
     - incremental
     - 0
     - 2,003.52 x 1,334.34 um, 52.0%
   * - eco-02-early-stop, netlist ECO on ECO 1
     - final report of the ECO variant
     - +1.477
     - 0.0
     - +0.020 (slow +0.015)
     - incremental
     - 0
     - 2,003.52 x 1,334.34 um, 52.1%
   * - signoff-10-eco-02, sign-off figures
     - whole sign-off, SIGNOFF PASS
     - +1.227
     - 0.0
     - +0.024 (slow +0.040)
     - incremental
     - 0
     - 2,003.52 x 1,334.34 um, 52.1%
   * - signoff-12-clean-release, from a clean checkout
     - make release, three times SIGNOFF PASS, same layouts
     - +1.280, +1.280, +1.227
     - 0.0
     - +0.024, +0.021, +0.024
     - incremental
     - 0
     - 51.9%, 52.0%, 52.1%
   * - place-06-speed-grade, 5.70 ns
     - placed report
     - +0.410
     - 0.0
     - +0.088
     -
     -
     - 2,003.52 x 1,334.34 um, 47.4%
   * - route-08-speed-grade, 5.70 ns
     - ECO stage, two rounds
     - +0.179
     - 0.0
     - +0.081 (slow +0.258)
     - 0
     - 0
     - 2,003.52 x 1,334.34 um, 52.4%
   * - signoff-13-speed-grade, sign-off figures
     - whole sign-off, SIGNOFF PASS (first run FAIL, -0.051)
     - +0.224
     - 0.0
     - +0.080 (slow +0.261)
     - incremental
     - 0
     - 52.4%
   * - signoff-14-clean-speed-grade, from a clean checkout
     - make signoff-speed-grade, SIGNOFF PASS, same layout
     - +0.224
     - 0.0
     - +0.080 (slow +0.261)
     - incremental
     - 0
     - 52.4%
   * - route-09-spares, tape-out base
     - ECO stage, two rounds
     - +1.088
     - 0.0
     - +0.079 (slow +0.057)
     - 0
     - 0
     - 2,003.52 x 1,334.34 um, 53.1%
   * - signoff-15-spares, sign-off figures
     - whole sign-off, SIGNOFF PASS
     - +0.825
     - 0.0
     - +0.069 (shift, fast)
     - incremental
     - 0
     - 53.1%
   * - eco-03-stop-switch, metal only
     - changed nets routed, others held
     - +1.088
     - 0.0
     - +0.079 (slow +0.058)
     - 54 nets
     - 0
     - 53.1%
   * - signoff-16-stop-switch, sign-off figures
     - whole sign-off, SIGNOFF PASS (first run FAIL, fanout 9)
     - +0.825
     - 0.0
     - +0.068 (shift, fast)
     - 54 nets
     - 0
     - 53.1%
   * - signoff-17-clean-tape-out, from a clean checkout
     - both layouts byte for byte, tape-out base SIGNOFF PASS
     - +0.825
     - 0.0
     - +0.069 (shift, fast)
     - incremental
     - 0
     - 53.1%
   * - route-10-low-power, low-power stepping
     - ECO stage, two rounds on the sign-off's extraction
     - +1.429
     - 0.0
     - +0.062 (slow +0.128)
     - 0
     - 0
     - 49.6%
   * - signoff-18-low-power, sign-off figures
     - whole sign-off, SIGNOFF PASS
     - +1.164
     - 0.0
     - +0.048 (func, fast)
     - 0
     - 0
     - 49.6%
   * - signoff-19-clean-low-power, from a clean checkout
     - layout and views byte for byte, 29 checks passed, rebuilt failed (no committed views at that commit), passed at c274b5d
     - +1.164
     - 0.0
     - +0.048 (func, fast)
     - 0
     - 0
     - 49.6%
   * - rebuild-01-released
     - the released revisions rebuilt, final DEF and GDS compared
     - as released
     - 0.0
     - as released
     - as released
     - 0
     - as released
   * - route-11-four-lane, four-lane derivative
     - ECO stage, two rounds on the sign-off's extraction
     - +1.200
     - 0.0
     - +0.051 (slow +0.208)
     - 0
     - 0
     - 49.7%
   * - signoff-20-four-lane, sign-off figures
     - whole sign-off, 29 checks passed, rebuilt failed (views committed after the run started), passed alone afterwards
     - +0.946
     - 0.0
     - +0.059 (func, fast)
     - 0
     - 0
     - 49.7%
   * - rebuild-02-released
     - the released revisions' ECO stage rerun, final DEF and GDS compared
     - as released
     - 0.0
     - as released
     - as released
     - 0
     - as released
   * - route-12-four-lane, four-lane derivative with gate clusters
     - ECO stage, two rounds on the sign-off's extraction, from a clean clone
     - +1.260
     - 0.0
     - +0.051 (slow +0.202)
     - 0
     - 0
     - 49.7%
   * - signoff-21-four-lane, sign-off figures
     - whole sign-off from a clean clone, SIGNOFF PASS, 30 checks
     - +1.003
     - 0.0
     - +0.062 (func, fast)
     - 0
     - 0
     - 49.7%
   * - rebuild-03-released
     - the released revisions' ECO stage rerun with the zero-slack parse, final DEF and GDS compared
     - as released
     - 0.0
     - as released
     - as released
     - 0
     - as released
   * - signoff-22-clean-four-lane
     - flow, views and whole sign-off from an empty build folder, the layout of route-12 byte for byte, SIGNOFF PASS, 30 checks
     - +1.003
     - 0.0
     - +0.062 (func, fast)
     - 0
     - 0
     - 49.7%
   * - ports-01-four-lane-175
     - port window trial on route-12's layout at 5.70 ns, no layout change
     - -0.220 (``pt_in``, as laid out)
     -
     - +0.155 (``pt_out``, fast)
     -
     -
     -
   * - setup-01-four-lane-175
     - setup stage trial on route-12's layout at 5.70 ns, each round's result extracted by the sign-off
     - -0.228 (``pt_in``), register paths +0.266
     -
     - +0.0615 (fast)
     -
     - 0
     -
   * - route-13-four-lane-175
     - the four-lane speed grade at 5.70 ns to its own setup stage, flow figures of the setup variant
     - +0.458
     - 0.0
     - +0.047
     - 0
     - 0
     - 49.9%
   * - rebuild-04-released-views
     - the eight released revisions' views written with the period check, each equal to the committed ones
     - as released
     - 0.0
     - as released
     - as released
     - 0
     - as released
   * - signoff-23-four-lane-175
     - whole sign-off of route-13's setup variant, SIGNOFF PASS, 30 checks, own checks 9 passed
     - +0.429
     - 0.0
     - +0.061 (func, fast)
     - 0
     - 0
     - 49.9%
   * - synth-02-four-lane-175-buffers
     - synthesis trial of the four-lane speed grade's buffers, no layout change
     -
     -
     -
     -
     -
     - 100,055 cells with 50,804 ABC buffers, 60,179 without SYNTH_NORDFF
   * - signoff-24-clean-four-lane-175
     - flow, setup stage, views and whole sign-off from an empty build folder, the layout of route-13 byte for byte, SIGNOFF PASS, 30 checks, own checks 9 passed
     - +0.429
     - 0.0
     - +0.061 (func, fast)
     - 0
     - 0
     - 49.9%
   * - route-14-mended
     - the mended RTL through the ECO stage in the released outlines: base, speed grade, tape-out base, low-power stepping (figures of the base)
     - +1.303
     - 0.0
     - +0.066 (fast)
     - not read
     - 0
     - 51.9%
   * - eco-04-stop-switch
     - ECO 3 as a metal-only change on the mended tape-out base, 7 masks
     - +1.686
     - 0.0
     - +0.079 (fast)
     -
     - 0
     - 52.8%
   * - signoff-25-mended
     - whole sign-offs of the mended layouts, tape-out base SIGNOFF PASS, 30 checks; base, low-power stepping and ECO 3 stopped unfinished after 15, 15 and 9 passed checks
     -
     -
     -
     -
     -
     -
   * - route-15-four-lane-mended
     - the four-lane derivative's detailed route and ECO stage and the four-lane speed grade's setup stage with the mended RTL (figures of the derivative)
     - +1.305
     - 0.0
     - +0.044 (fast)
     - not read
     - 0
     - 49.7%
   * - signoff-26-mended
     - whole sign-offs of the mended base (SIGNOFF PASS, 30 checks) and ECO 1 (SIGNOFF PASS, 31 checks); ECO 2, ECO 3, speed grade, low-power stepping and both four-lane revisions unfinished (figures of the base)
     - +1.036
     - 0.0
     - +0.046
     -
     - 0
     - 51.9%
   * - signoff-27-mended
     - whole sign-offs of the mended ECO 2, ECO 3, low-power stepping, four-lane derivative and four-lane speed grade (SIGNOFF PASS each); the speed grade failed electrical by 0.1 fF twice, the second time after its ECO stage ran again on the sign-off's extraction and gave the same layout (figures of the four-lane derivative)
     - +1.126
     - 0.0
     - +0.061
     -
     - 0
     - 49.7%
   * - route-16-speed-grade-load
     - the speed grade's load stage on the mended layout, one register swapped to sg13g2_sdfrbpq_2, judged on the sign-off's extraction
     - +0.082
     - 0.0
     - +0.019 (fast)
     -
     - 0
     - 1 cell resized
   * - signoff-28-mended
     - whole sign-off of the mended speed grade after its load stage, SIGNOFF PASS, 30 checks
     - +0.082
     - 0.0
     - +0.021
     -
     - 0
     -
   * - rebuild-05-mended
     - the speed grade, tape-out base and low-power stepping flows in clean checkouts, final DEF and GDS the same as signed off
     - as signed off
     - 0.0
     - as signed off
     - as signed off
     - 0
     - as signed off

Place-03 and place-04 ran the flow unchanged on two later RTL versions. In
place-04 (98,370 cells at synthesis, of which 50,492 are ABC buffers and ties,
and 11,425 flops, 6 min 33 s from synthesis to the floorplan check) the worst
paths are the scheduler's half-iteration control (u_scheduler.half to
u_scheduler.running, 24 logic levels, -0.72 ns), the lanes' receive stage from
the soft-input buffer's write registers to the sorted least-reliable list (36
levels, -0.66 ns), and the emit stage's competitor selection (22 to 24 levels,
-0.59 ns). Place-03 also had the demapper's segment write into the pin band of
ch1 at -0.43 ns, which place-04 no longer shows.

Records of runs outside the layout flow stand beside the table as well.
proof-01-second-metric settles the last surviving mutant by a proof in two
halves.
