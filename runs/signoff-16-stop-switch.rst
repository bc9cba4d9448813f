Sign-off 16: ECO 3, the metal-only change
=========================================

Signoff-16 is the whole sign-off of ECO 3's layout, eco-03, with its own
configuration, the base's locked limits and the ``[frozen]`` table against the
tape-out base's signed-off database::

    signoff run eco/stop_switch/molding_tpd_stop_switch.toml -j 6 --record --out build/signoff/molding_tpd_stop_switch

The first run judged the layout of commit 47e7e8d. Every check it reached
passed, the frozen, equivalence and crossing checks among them, except the
electrical one::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _42719_/Y 9 (at most 8)

The read-back's NAND2 had made the CONTROL address decode a ninth load. That
run was stopped, and the edits now tap a net at the limit through a spare
buffer (runs/eco-03-stop-switch.rst). The second run judged the layout of
commit 12807af with the views of commit ac74661 and took 85 minutes while the
CI and a clean rebuild shared the machine::

    SIGNOFF PASS molding_tpd_stop_switch: 31 passed; not applicable: levels, faults, record

The equiv and rtl checks prove the edited netlist against the synthesis of
ECO 3's RTL and against that RTL, with the used spares' output nets under the
registers' names. The crossing check finds ``u_cdc.held_stop_off`` among the
qualified holding registers (135 crossings, one more than the tape-out base).
The frozen check holds the cells and their places with fill, the clock tree,
the pins, their order, the outline, the ports and the Metal5, Via4, TopVia1
and TopMetal1 layers against the tape-out base, with no exception listed.
It counts no cell added, removed, moved or resized, and 59 nets rerouted,
where the stage lists 54 changed nets, five of them renamed. Nothing is on
the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - tape-out base (signoff-15)
     - ECO 3 (signoff-16)
   * - setup slack, slow
     - +0.825 ns
     - +0.825 ns
   * - hold slack, fast
     - +0.069 ns (shift), +0.078 ns (func)
     - +0.068 ns (shift), +0.078 ns (func)
   * - least APB input setup slack, slow
     - +6.519 ns
     - +5.293 ns (``apb_paddr[6]``, the new read-back)
   * - logic cells, registers
     - 29,825, 7,869
     - 29,878, 7,874
   * - placed cells
     - 48,433
     - 48,433
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - coverage, mutants
     - 100%, 99.48%, 96.7%, 95.0%
     - 100%, 99.49%, 96.7%, 95.0%
   * - power on the workload, typical
     - 101.0 mW
     - 101.0 mW (clock network 36.36 mW)
   * - IR drop, worse rail
     - 0.323% (3.876 mV)
     - 0.323% (3.874 mV)
   * - frame cycles, stopped frame cycles
     - 4,370, 2,166
     - 4,370, 2,166

The register count rises by the five registers of ECO 3's RTL, which are
spare flip-flops in the layout.

The own checks on the same layout, with the tape-out base's configuration,
placed database and settings, gave "9 passed, 0 failed": the scan flush of
all eight chains, which holds the five used spare flip-flops, the reset
simulation of RTL and netlist, the floorplan check, the clock report (skew at
slow 359 ps, as the tape-out base), TopMetal2, utilization, the abstract
comparison and the spare check, which lists the used spares by group and
finds none moved or removed::

    in use: spare01_mux spare13_mux spare14_flop1 spare14_mux spare15_buf spare15_flop0 spare15_mux spare15_nand0 spare28_flop0 spare28_mux spare32_mux spare33_mux spare43_flop0 spare43_flop1 spare43_mux
    check_spares: PASS, 45 groups, 900 spares, 15 in use, reach 196.8 um at most, limit 250 um

flow/views/spef_compare.sh compared the views' SPEF with the sign-off's
extraction at each corner::

    corner            SPEF  setup views setup sign-off difference hold views hold sign-off difference
    slow_1p08V_125C   max      0.824559       0.824558  +0.000001   0.080052      0.080051  +0.000001
    typ_1p20V_25C     max      2.091800       2.107760  -0.015960   0.083989      0.079251  +0.004738
    fast_1p32V_m40C   min      2.570368       2.570367  +0.000001   0.077661      0.077661  +0.000000

Not checked: ECO 3's whole sign-off from the clean checkout, whose layout and
views were the same bytes (signoff-17-clean-tape-out).
