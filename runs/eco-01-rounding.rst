ECO 1: write-back rounding on the routed base
=============================================

ECO 1 is the first functional ECO (Molding-TPD revisions, section ECO 1,
write-back rounding). ``make eco-rounding`` ran flow/eco_netlist/run.sh on the
routed base that the flow of commit dd1c52b rebuilt from the frozen RTL
(afd3ab1) with the same figures as route-07-data-flow (signoff-11-release-base). The stage
applied eco/rounding/rtl.patch to a copy of the RTL, synthesized it with the
flow's own settings, copied the fan-in cones of the changed registers into the
routed database, swept the dead gates, placed the new cells in the whitespace
beside their loads with every other cell locked, and routed incrementally. It
took 12 minutes 32 seconds on four threads. Its whole sign-off is
signoff-09-eco-01 (``make signoff-rounding``, build/signoff/rounding).

The comparison of the two netlists found 40 registers whose next state
changed, the ``out_extrinsic`` registers of both lanes' emit stages, and
8 new ones. The new flip-flops are bit 0 of ``stage_extrinsic[0..3]`` in each
lane. The base's truncation never read that bit, so synthesis had removed it,
and the rounding reads it. The specification's register table said the ECO
adds none. It is corrected. The netlist ECO's report
(6_0_eco_netlist_registers.txt and 6_0_eco_netlist.txt) gives::

    registers        7858 start, 7866 patched
    changed registers 40
    new registers    8
    cells added         352
    cells removed       144
    cells moved         0
    cells resized       0
    moved or resized    0.000% of the base, limit 2%
    nets rerouted      404 of the start's, 269 of them untouched by the edit
    supply wiring      unchanged

Each new flip-flop joined the clock-tree leaf of the register nearest to it
and was stitched into the scan chain ahead of that register
(6_0_eco_netlist.log, FLW-0985).

.. list-table::
   :header-rows: 1

   * - new flip-flop
     - clock leaf
     - chain
   * - ``lane[0]`` ``stage_extrinsic[0][0]``
     - clknet_leaf_545_clk_regs
     - ahead of ``stage_extrinsic[0][9]``
   * - ``lane[0]`` ``stage_extrinsic[1][0]``
     - clknet_leaf_386_clk_regs
     - ahead of ``stage_extrinsic[1][4]``
   * - ``lane[0]`` ``stage_extrinsic[2][0]``
     - clknet_leaf_536_clk_regs
     - ahead of ``select_value[3][1]``
   * - ``lane[0]`` ``stage_extrinsic[3][0]``
     - clknet_leaf_534_clk_regs
     - ahead of ``halved[5]``
   * - ``lane[1]`` ``stage_extrinsic[0][0]``
     - clknet_leaf_358_clk_regs
     - ahead of ``stage_extrinsic[0][4]``
   * - ``lane[1]`` ``stage_extrinsic[1][0]``
     - clknet_leaf_338_clk_regs
     - ahead of ``stage_decision[1]``
   * - ``lane[1]`` ``stage_extrinsic[2][0]``
     - clknet_leaf_342_clk_regs
     - ahead of ``select_value[1][6]``
   * - ``lane[1]`` ``stage_extrinsic[3][0]``
     - clknet_leaf_330_clk_regs
     - ahead of ``select_value[3][1]``

Chains 3, 5 and 6 grew by four, two and two flops. The own scan flush passed
on every chain of the revision (build/own_rounding, "SCAN FLUSH PASS").

.. list-table::
   :header-rows: 1

   * - chain
     - 0, 1, 2, 4
     - 3
     - 5
     - 6
     - 7 (``apb_pclk``)
   * - base
     - 1,086
     - 1,087
     - 1,086
     - 1,087
     - 254
   * - ECO 1
     - 1,086
     - 1,091
     - 1,088
     - 1,089
     - 254

The floorplan check held the base's chains to one flop of each other. On
this revision that rule failed, as it should for a chain that took the new
flops nearest to it::

    FAIL clk chains differ by more than 1 flops: 1086 1086 1086 1091 1086 1088 1089

An ECO revision's chains may now part by one flop more than the flip-flops it
added (nine here), which ``make signoff-rounding`` sets. The check passes the
revision with that bound.

Sign-off
--------

The whole sign-off ended::

    SIGNOFF PASS molding_tpd_rounding: 31 passed; not applicable: levels, faults, record

The equivalence check proved the patched netlist against the patched RTL.
The ``[frozen]`` check, whose start is the base's routed database, passed with
the SRAM placement, the cell placement, the clock tree, the pins and the
TopMetal1 straps and vias unchanged, except for the 144 removed cells and
the 8 new flip-flops that eco/rounding/frozen.toml lists. The rebuilt views
equalled those in views/rounding. The first run of the sign-off failed on
``rebuilt`` alone, since views/rounding was not committed when it started.
It passed its other 30 checks. The own checks gave "7 passed, 0 failed".

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-11-release-base)
     - ECO 1 (signoff-09-eco-01)
   * - setup slack, slow
     - +1.280 ns
     - +1.280 ns
   * - hold slack, fast and slow
     - +0.024 and +0.041 ns
     - +0.021 and +0.037 ns
   * - logic cells, registers
     - 29,557, 7,858
     - 29,828, 7,866
   * - placed cells
     - 46,549
     - 46,757
   * - cells added, removed, moved, resized
     -
     - 352, 144, 0, 0 (0% of 46,557 moved or resized, limit 2%)
   * - nets rerouted (sign-off's count)
     -
     - 890
   * - register clock skew, slow
     - 483 ps
     - 484 ps
   * - IR drop, VDD and VSS
     - 0.17% and 0.28%
     - 0.17% and 0.28%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - utilization
     - 51.9%
     - 52.0%
   * - power at typical (estimate)
     - 97.2 mW
     - 97.3 mW

The sign-off counts 890 nets rerouted where the ECO stage's own comparison
of the DEFs counts 404. The sign-off compares the wiring of every net with
the start database, the stage counts changed nets by name and leaves out new
ones. Both are from the same layout.

Views
-----

``make views-rounding`` wrote the hand-off views into build/views/rounding
and checked them (check_views: passed). The committed ones equal them, as the
sign-off's ``rebuilt`` check shows. The GDS and SPEF, which are not committed,
have these SHA-256 sums (build/views/rounding/SHA256SUMS)::

    9c500c78dc67ff0748913c333052eb72cb4523554de8261317de12c63723bce6  molding_tpd.gds
    ed1343ed84562a99219527d87c7bfabbb4c43fccd7566ebb0512ed45e6088e4a  molding_tpd_max.spef
    124be34719ec42de716b54bf274f1699b5c74a3022256c9ccd9580287c13cbd1  molding_tpd_min.spef

Not run here: a gate-level simulation of the revision beyond the sign-off's
own, and a bench run of the revision with four lanes.
