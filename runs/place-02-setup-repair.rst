Placement 2: setup repair and congestion at placement
=====================================================

The stock flow only buffers for slew, capacitance and fan-out at placement
(repair_design) and leaves setup repair to the step after the clock tree.
repair_design drives large fan-outs through trees of sg13g2_buf_1, which put
about 0.5 ns a level on the lanes' decode paths::

     8    0.094    0.600    0.647    1.253 ^ fanout15454/X (sg13g2_buf_1)
     8    0.062    0.400    0.547    1.800 ^ fanout15452/X (sg13g2_buf_1)

A single bounded setup repair on the detailed placement of placement 1's
successor (repair_timing -setup -repair_tns 20 -skip_last_gasp) took 76 s::

    [INFO RSZ-0051] Resized 510 instances: 510 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0040] Inserted 132 buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - same placement
     - slow setup WNS (ns)
     - TNS (ns)
     - cell area
   * - repair_design only
     - -6.367
     - -2,623.4
     -
   * - with the setup repair
     - -2.235
     - -1,695.3
     - +0.2%

The repair now runs after repair_design in the placement stage
(place_repair.tcl), so that the placed figures show what is left for the RTL.
What remains lies inside the lanes' decode and emit stages (up to 67 logic
levels between two registers) and on paths from top-level registers into the
lanes, the scheduler and the SRAM pin bands. Those need pipelining or
restructuring in the RTL, not more repair.

Global routing of the same placement, with the routing adjustments of
global_route.tcl (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), found no
overflow on any layer and took 30 s::

    Metal2          265437        119229           44.92%             0 /  0 /  0
    Metal3          465920        182714           39.22%             0 /  0 /  0
    Metal4          656151        100918           15.38%             0 /  0 /  0
    Metal5          789790         52447            6.64%             0 /  0 /  0

The congestion map therefore asks for no density limit in the corridor or the
pin bands, and none is set. The clock nets were not yet built, so the
figure leaves out the clock tree's wiring.
