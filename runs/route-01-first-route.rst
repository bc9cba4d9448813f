Route 1: first run to GDS
=========================

The first run of the later stages took the RTL of that day (placed slow WNS
-0.416 ns, TNS -7.4 ns) through the clock tree of cts-01-sram-branch, global
and detailed routing, fill and GDS, on six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what it does
   * - cts
     - 4 min 52 s
     - tree, SRAM branch, setup and hold repair at both corners
   * - route, global
     - 10 min 54 s
     - global route, repair at global-route parasitics, antenna repair
   * - route, judge
     - about 1 min
     - figures and the gate for detailed routing
   * - route, detailed
     - 44 min 37 s
     - detailed route, then two rounds of antenna repair and rerouting
   * - final
     - 4 min 40 s
     - fill, extraction and final report, GDS

Global routing had no overflow on any layer, with Metal2 the fullest::

    Total          2291492        533698           23.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5166115 um

Antenna repair after global routing needed five rounds of jumpers and diodes
(193 diodes) to reach zero, and the first detailed route left 36 nets to
repair again, which cost two more passes of the router (47 more diodes)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 36 antenna violations.
    ...
    [INFO ANT-0002] Found 0 net violations.

The router converged in four iterations (17,066 markers, then 66, 5, 5 and 0),
so the stage needs no iteration limit. No signal wire lies on Metal1 or above
Metal5.

Two faults showed in the final report. The branch's nets carried their buffers'
names (sram_clock_ch0_1 for the net and the buffer that drives it), and reading
the SPEF back mistook the net's nodes for pins of the buffer and dropped them::

    [WARNING STA-1652] .../6_final.spef line 296721, pin sram_clock_ch0_1:8 not found.

The branch's nets now end in _net. Extracted again with the names apart, the
SRAM lead had shrunk from 0.79 ns to 0.29 ns at the slow corner, and the SRAM
data inputs missed hold by up to 0.32 ns there::

    u_soft_store.sv3.macro/A_DIN[27] (RM_IHPSG13_1P_256x48_c2_bm_bist)    2.97    2.64   -0.32 (VIOLATED)

The branch arrived as before (2.075 ns), but the registers arrived 0.49 ns
earlier than placement parasitics had said. Most of that lies on the port's
1,000 um wire from the clk pin to the core tree's root buffers at the center
(0.556 ns estimated, 0.265 ns extracted) and in that root buffer's slower input
slew. The branch had been taken at the pin and did not share that wire. Its
root now sits beside the core tree's root buffers, on the same wire, so the
error cancels, and the chains run 870 to 1,620 um from there (3 to 6 repeaters,
28 trim cells in a trial on this placement).

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - extracted, names apart
   * - slow setup WNS
     - -0.038 ns
     - -0.001 ns
     - +0.028 ns
   * - fast hold WNS
     - +0.100 ns
     - +0.072 ns
     - -0.046 ns
   * - slow hold WNS
     -
     - +0.088 ns
     - -0.323 ns
   * - SRAM lead at slow, mean
     - 0.79 ns
     - 0.59 ns
     - 0.29 ns
   * - SRAM lead at fast, mean
     - 0.59 ns
     - 0.48 ns
     - 0.22 ns
   * - registers' mean arrival, slow
     - 2.860 ns
     - 2.744 ns
     - 2.366 ns
   * - cell area, utilization
     -
     - 1,392,394 um2, 52.8%
     - 1,392,650 um2, 52.8%

The router reported no DRC marker, and check_antennas found no violation. The
flow's own IR analysis gave 7.3 mV of drop on VDD. Sign-off (DRC, LVS, its own
extraction and timing) was not run on this database, which the settled RTL
replaces.
