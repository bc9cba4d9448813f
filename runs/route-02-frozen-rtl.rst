Route 2: the frozen RTL to GDS
==============================

This run took the frozen RTL (commit 88c6746) from synthesis to GDS in one
``make final`` on six threads, in 66 minutes. It is the first run with every
fix that route-01 called for. The SRAM clock branch is rooted beside the core
tree's root buffers, its nets carry names of their own, repair at global
routing works to 70% of the slew and capacitance limits, each scan_out port
that meets logic gets its own buffer, and every scan chain ends on a flip-flop
with a reset.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what it decided
   * - synthesis
     - 48 s
     - 59,326 cells in the netlist, ties and ABC buffers included
   * - global and detailed placement, repair
     - 5 min 15 s
     - placed slow WNS +0.236 ns, fast hold +0.049 ns
   * - clock tree
     - 3 min 48 s
     - 2,424 hold buffers, SRAM lead 0.804 ns at slow
   * - global route
     - 6 min 11 s
     - no overflow, 310 buffers for slew and capacitance, 278 hold buffers
   * - detailed route
     - 42 min 24 s
     - four iterations to zero markers, then two rounds of antenna repair
   * - fill, extraction, GDS
     - 4 min 12 s
     - final figures below

Global routing had no overflow, with Metal2 the fullest layer::

    Total          2395422        572546           23.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5507748 um

The router converged in the same four iterations as route-01 (17,586 markers,
then 3,293, 2,575, 39 and 0). Antenna repair after global routing inserted
196 diodes. After detailed routing 23 nets broke the rule again (30 diodes)
and then 2 (5 diodes), each round costing another pass of the router.

The SRAM clock lead held from the tree to the extracted layout, which the
branch root beside the core tree's root buffers was meant to achieve::

    sram clock offset slow  -0.779 ns mean (-0.845 to -0.699); registers at 2.430 ns mean (2.211 to 2.619)
    sram clock offset fast  -0.376 ns mean (-0.404 to -0.343); registers at 1.149 ns mean (1.045 to 1.222)

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - extracted (6_final_figures.rpt)
   * - slow setup WNS
     - +0.236 ns
     - +0.022 ns
     - +0.028 ns
     - +0.553 ns
   * - fast hold WNS
     - +0.049 ns
     - +0.098 ns
     - +0.040 ns
     - +0.029 ns
   * - slow hold WNS
     -
     -
     - +0.109 ns
     - +0.014 ns
   * - SRAM lead at slow, mean
     - 0.8 ns modelled
     - 0.804 ns
     - 0.790 ns
     - 0.779 ns
   * - cells, utilization
     -
     -
     - 76,036, 53.1%
     - 76,071, 53.1%

These are the flow's own figures, at the slow and fast corners with one
extraction and no OCV. The sign-off figures of the same layout are in
the record of run signoff-01-route-02.
