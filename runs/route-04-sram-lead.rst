Route 4: the SRAM clock lead trimmed higher
===========================================

Route-04 is route-03 rerun from the clock tree with one change, the SRAM
clock branch's trim aimed at 0.95 ns at the slow corner instead of 0.8 ns. It
took 55 minutes from the tree to the ECO stage on six threads, with detailed
routing in 33 minutes (five iterations to zero markers, one round of antenna
repair with 17 diodes). This is the layout of the landing, judged whole in
run signoff-03-route-04.

The lead held from the tree to global routing and lost 0.14 ns once
extracted, much as in route-03, so it ended where the plan puts it (the
lines are from the tree, global routing and the extracted layout)::

    sram clock offset slow  -0.949 ns mean (-0.983 to -0.913); registers at 2.809 ns mean (2.587 to 3.024)
    sram clock offset slow  -0.923 ns mean (-1.029 to -0.831); registers at 2.830 ns mean (2.624 to 3.076)
    sram clock offset slow  -0.806 ns mean (-0.871 to -0.743); registers at 2.461 ns mean (2.228 to 2.729)

Hold at the slow corner improved but did not close. Fifteen SRAM data inputs,
all on sv0 and sv1, still miss by up to 0.08 ns in the flow's extraction::

    slow setup WNS 0.579 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.042 ns, TNS 0.000 ns; slow hold WNS -0.077 ns; fast setup WNS 2.608 ns
    u_soft_store.sv1.macro/A_DIN[41] (RM_IHPSG13_1P_256x48_c2_bm_bist)    2.75    2.67   -0.08 (VIOLATED)

At global routing the same paths had +0.100 ns, the hold margin of the
repair. Extraction made the register tree 0.37 ns faster than global routing
had estimated and the data paths into these pins faster still, so the margin
was used up. These endpoints need hold buffers by an ECO on the routed
database.

.. list-table::
   :header-rows: 1

   * - figure
     - route-03
     - route-04
   * - SRAM lead at slow, tree
     - 0.795 ns
     - 0.949 ns
   * - SRAM lead at slow, global route
     - 0.758 ns
     - 0.923 ns
   * - SRAM lead at slow, extracted
     - 0.648 ns
     - 0.806 ns
   * - hold buffers, tree and global route
     - 1,885 and 339
     - 1,824 and 340
   * - slow setup WNS, extracted
     - +0.626 ns
     - +0.579 ns
   * - slow hold WNS, extracted (endpoints)
     - -0.139 ns (32)
     - -0.077 ns (15)
   * - fast hold WNS, extracted
     - +0.025 ns
     - +0.042 ns
   * - detailed route
     - 43 min 28 s
     - 32 min 59 s
   * - cells, utilization
     - 75,828, 53.0%
     - 75,745, 53.0%

The figures are the flow's, one extraction at nominal RC without OCV.
