Sign-off 15: the tape-out base
==============================

Signoff-15 is the whole sign-off of the tape-out base's layout, route-09, with
its own configuration and the base's locked limits::

    signoff run spares/molding_tpd_spares.toml -j 7 --record --out build/signoff/molding_tpd_spares

The first run judged the layout before the tie nets were renamed and stopped
in every netlist check: Yosys would not read a net and a cell both named
``spare00_high`` (runs/route-09-spares.rst). That run was stopped. The second
judged the layout of commit 7925330 with the views of commit c7dfd41 and took
46 minutes while ECO 3's sign-off and a clean rebuild shared the machine::

    SIGNOFF PASS molding_tpd_spares: 30 passed; not applicable: frozen, levels, faults, record

The sign-off's rtl and equiv checks prove the netlist against revision ECO 2's
RTL and its synthesis, and the bench is revision ECO 2's, with its early-stop
runs. ``record`` is not applicable, since this run wrote the tape-out base's
row of runs/signoff.csv. Nothing is on the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-11-release-base)
     - tape-out base (signoff-15)
   * - setup slack, slow
     - +1.280 ns
     - +0.825 ns
   * - hold slack, fast
     - +0.024 ns
     - +0.069 ns (shift), +0.078 ns (func)
   * - register clock skew, slow
     - 483 ps (1.907 to 2.390 ns)
     - 359 ps (2.053 to 2.412 ns)
   * - SRAM lead, slow
     - 0.789 to 0.910 ns
     - 0.856 to 0.946 ns
   * - IR drop, worse rail
     - 0.28%
     - 0.323% (3.876 mV)
   * - logic cells, registers
     - 29,557, 7,858
     - 29,825, 7,869
   * - placed cells, utilization
     - 46,549, 51.9%
     - 48,433, 53.1%
   * - coverage, mutants
     - 100%, 99.46%, 96.7%, 95.0%
     - 100%, 99.48%, 96.7%, 95.0%
   * - power on the workload, typical
     - 97.2 mW
     - 101.0 mW

Power by group on the workload at typical, from the sign-off's power check.
The clock network is the trees' buffers, inverters and clock gates. The tree
builder uses sg13g2_buf_16 alone, in the base and here: counted by instance
name in the netlists, 2,084 sg13g2_buf_16 drive the clock here and 1,984 in
the base's views, and the trims add 281 sg13g2_buf_4. The clock network takes
over a third of the power in both:

.. list-table::
   :header-rows: 1

   * - group
     - base
     - tape-out base
   * - clock network
     - 33.54 mW (34.5%)
     - 36.36 mW (36.0%)
   * - registers
     - 31.61 mW
     - 32.35 mW
   * - combinational
     - 8.57 mW
     - 8.84 mW
   * - SRAMs
     - 23.46 mW
     - 23.46 mW
   * - total
     - 97.18 mW
     - 101.02 mW

The tape-out base's hold at fast, +0.069 ns, meets the aim of +0.05 ns. Its
register skew at slow, 359 ps, misses the 300 ps aim by 59 ps, though it is
124 ps below the base's. The trim after global routing took the registers to
2.380 to 2.747 ns on global routes, 367 ps apart, and no further, since it
only adds delay and the ungated tree is the late end. Routed and extracted
they were 355 ps apart before the ECO stage.

The own checks on the same layout, with the tape-out base's configuration, the
sign-off's parasitics, the base's abstract as reference, chain ends bound to
400 um and the placed database for the spare check, gave "9 passed, 0
failed": the scan flush of all eight chains (each 1,099 or 1,100 flip-flops
on ``clk``, 263 on ``apb_pclk``), the reset simulation of RTL and netlist, the
floorplan check, the clock report, TopMetal2, utilization (47.9% at
placement, 53.1% routed), the abstract comparison ("check_abstract: passed,
653 pins match") and the spare check::

    demapper column       6   6718     184.9 07        181.4 06     u_demapper.max_one\[0\]$_DFF_P_ at (443.3, 773.0)
    corridor              6   4858     172.1 10        164.2 15     hold17711 at (604.1, 13.2)
    east region          29  34261     196.8 20        196.8 20     lane\[0\].u_lane.u_emit.lrp_hit\[3\]\[3\]$_DFF_P_ at (836.9, 561.3)
    check_spares: PASS, 45 groups, 900 spares, 0 in use, reach 196.8 um at most, limit 250 um

The spare flip-flops sit 8 on ``apb_pclk`` in chain 7 and 82 on ``clk`` in
chains 0 to 6. Chains 0 and 1 start on a spare flip-flop, the nearest to
their scan_in pins. The ``clk`` chains start 213 to 248 um and end 251 to
344 um from their scan pins.

flow/views/spef_compare.sh compared the views' SPEF with the sign-off's
extraction at each corner::

    corner            SPEF  setup views setup sign-off difference hold views hold sign-off difference
    slow_1p08V_125C   max      0.824652       0.824652  +0.000000   0.079838      0.079838  +0.000000
    typ_1p20V_25C     max      2.091702       2.107664  -0.015962   0.083864      0.079139  +0.004725
    fast_1p32V_m40C   min      2.570292       2.570292  +0.000000   0.077606      0.077606  +0.000000

Not checked: the tape-out base with four lanes, and the scan order by clock
gate, which this layout does not use. The skew aim of 300 ps is missed by
59 ps.
