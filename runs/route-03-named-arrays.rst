Route 3: register arrays named as in the RTL
=============================================

Route-03 ran the frozen RTL (88c6746) from synthesis to GDS and the ECO stage
in 71 minutes on six threads, with every fix that signoff-01 called for. The
synthesis maps register arrays to flops before it optimizes, the clock-tree
stage renames the net that a port buffer leaves behind, each scan_in port has
a buffer, and repair at global routing limits the SRAM pin nets to 25 fF of
estimated load.

Early mapping left the netlist's size unchanged (59,478 cells against 59,326)
and placement nearly so (slow WNS -0.100 ns, which the repair after the tree
closed). The SRAM pin limit touched 1,488 drivers::

    [INFO FLW-0961] SRAM pin nets: 1488 drivers limited to 25 fF
    [INFO RSZ-0038] Inserted 299 buffers in 308 nets.

Detailed routing needed eleven iterations to reach zero markers, against four
in route-02, then three rounds of antenna repair (24 and 3 diodes).

The extracted layout met setup with +0.626 ns but missed hold at the slow
corner::

    slow setup WNS 0.626 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.025 ns, TNS 0.000 ns; slow hold WNS -0.139 ns; fast setup WNS 2.532 ns
    sram clock offset slow  -0.648 ns mean (-0.765 to -0.584); registers at 2.457 ns mean (2.227 to 2.721)

All 32 failing endpoints are SRAM data inputs, most on sv1::

    u_soft_store.sv1.macro/A_DIN[4] (RM_IHPSG13_1P_256x48_c2_bm_bist)    3.01    2.87   -0.14 (VIOLATED)

The SRAM clock lead, trimmed to 0.795 ns at the tree and 0.758 ns at global
routing, came out at 0.648 ns once extracted, with sv1 at 0.584 ns. In
route-02 it had held at 0.78 ns. Extraction made the register tree 0.36 ns
faster than global routing had estimated, and the SRAM branch only 0.25 ns.
The branch's trim now aims at 0.95 ns at the slow corner, so that a shrink like
this one still leaves about 0.8 ns. A routing ECO could not serve instead (see
the record of run signoff-01-route-02), so route-04 reruns the flow from the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - route-02
     - route-03
   * - cells at synthesis
     - 59,326
     - 59,478
   * - hold buffers, tree and global route
     - 2,424 and 278
     - 1,885 and 339
   * - detailed route iterations to zero markers
     - 4
     - 11
   * - slow setup WNS, extracted
     - +0.553 ns
     - +0.626 ns
   * - slow hold WNS, extracted
     - +0.014 ns
     - -0.139 ns
   * - fast hold WNS, extracted
     - +0.029 ns
     - +0.025 ns
   * - SRAM lead at slow, extracted
     - 0.779 ns
     - 0.648 ns
   * - utilization
     - 53.1%
     - 53.0%

The figures are the flow's, one extraction at nominal RC without OCV. The
whole sign-off of this layout is run signoff-02-route-03.
