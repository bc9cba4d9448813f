Placement 1: first placement of the RTL
=======================================

The first RTL that elaborated ran through detailed placement with the planned
floorplan. Synthesis gave 98,602 cells, of which 50,478 were ABC buffers that
the floorplan step removed, and 10,510 flops. The floorplan script sized the
core at 2,216.64 x 1,477.98 um for 46%, yet the placed design stood at 50.1%,
and the placed timing report listed 1,504 violating endpoints from one port
into a single lane::

    FAIL utilization 50.1% outside 44..50%
    port -> u_lane2                            1504   -3.280   -3353.06

The utilization was off because the floorplan step also gives every tie load a
tie cell of its own (repair_tie_fanout), and a flop without a reset holds its
RESET_B high with one: 10,233 tiehi cells, 74,267 um2, that the first sizing
left out. The floorplan script now counts the tie loads in the synthesized
netlist and adds one tie cell for each.

The port was scan_en, which drives the scan enable of every flop. The flow's
constraints leave scan_en and test_mode free so that repair sees the shift
paths, and so timed scan_en against the 7.3 ns core clock. Both ports are held
by case analysis in each sign-off mode, so paths from them are never timed
there. In the flow's branch of the constraints they are now false paths.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1
     - placement 2
   * - core (um)
     - 2,216.64 x 1,477.98
     - 2,257.44 x 1,504.44
   * - utilization at detailed placement
     - 50.1%
     - 47.7%
   * - slow setup WNS / TNS (ns)
     - -10.386 / -18,174.1
     - -6.367 / -2,623.4
   * - fast hold WNS (ns, ideal clocks)
     - 0.049
     - 0.051

Placement 2 also ran on a newer RTL, so the timing figures are not a like for
like comparison. In both, the worst paths lie inside the lanes, from the decode
stage to the emit stage (u_lane0.u_decode.decode_slot to u_lane0.u_emit).
