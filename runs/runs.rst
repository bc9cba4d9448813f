Runs
====

Each row is one run of the flow on the RTL of its day. Timing is the slow
corner's setup and the fast corner's hold after detailed placement, from
build/flow/reports/ihp-sg13g2/molding_tpd/base/3_place_timing.rpt, with ideal
clocks, the SRAM clock lead of 0.8 ns modelled and placement parasitics.
Overflow is that of a global route of the placed design, and area is the core
with the utilization of cells and SRAMs over it. No run has been routed, so
there is no DRC count yet. The records beside this table give the cause and
the fix of each run that decided something.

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

Place-03 and place-04 ran the flow unchanged on two later RTL versions. In
place-04 (98,370 cells at synthesis, of which 50,492 are ABC buffers and ties,
and 11,425 flops, 6 min 33 s from synthesis to the floorplan check) the worst
paths are the scheduler's half-iteration control (u_scheduler.half to
u_scheduler.running, 24 logic levels, -0.72 ns), the lanes' receive stage from
the soft-input buffer's write registers to the sorted least-reliable list (36
levels, -0.66 ns), and the emit stage's competitor selection (22 to 24 levels,
-0.59 ns). Place-03 also had the demapper's segment write into the pin band of
ch1 at -0.43 ns, which place-04 no longer shows.
