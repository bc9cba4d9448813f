Sign-off 4: the whole sign-off of route-05
==========================================

``signoff run signoff/molding_tpd.toml -j 8 --record`` judged route-05, the
layout after the ECO stage, in 47 minutes 24 seconds and wrote
runs/signoff.csv. signoff/pending had been removed before the run, after a run
of ``--only slack,electrical`` on the same layout passed every item and asked
for each of its five rows to go. The run ended::

    SIGNOFF PASS molding_tpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The misses of signoff-03-route-04 are gone. The SRAM data inputs that missed
hold at slow now pass by 0.050 ns or more, rst_n into its synchronizer passes
in shift, and no pin is over a slew or capacitance limit::

    hold/func/slow_1p08V_125C 0.050494 ns (at least 0), u_soft_store.data_q[45]$_DFFE_PP_/Q to u_soft_store.sv0.macro/A_DIN[45]
    hold/shift/fast_1p32V_m40C 0.042812 ns (at least 0), u_output.slot[1].lane[2].lane_word[35]$_DFF_P_/Q to u_output.skid_data[39]$_DFF_P_/SCD
    slew/func/slow_1p08V_125C 0 pins over; worst u_soft_store.sv1.macro/A_DIN[34] 0.4594 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_transpose.band[0].channel_register[9]$_DFF_P_/Q 295.1 fF (at most 300)

The worst setup-type slack, +0.191 ns, is the recovery check from the core
reset's third stage to a configuration register, as in signoff-03. The worst
setup slack itself is +0.435 ns, in a lane's decode.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-03 (route-04)
     - signoff-04 (route-05)
   * - verdict
     - FAIL, 27 passed (OPEN with signoff/pending)
     - PASS, 29 passed
   * - setup and recovery, worst
     - +0.193 ns
     - +0.191 ns
   * - hold, worst
     - -0.071 ns at slow, 7 endpoints
     - +0.043 ns at fast
   * - slew, pins over at slow
     - 22
     - 0
   * - capacitance, pins over at slow
     - 4
     - 0
   * - IR drop, VDD and VSS
     - 0.21% and 0.27%
     - 0.21% and 0.27%
   * - power, workload at typical
     - 131.2 mW
     - 131.2 mW
   * - DRC, LVS, antennas
     - clean (DRC 3,205 s)
     - clean (DRC 2,836 s)
   * - coverage, lines and branches
     - 100% and 99.45%
     - 100% and 99.45%
   * - mutants, all and control
     - 96.7% and 90.0%
     - 96.7% and 90.0%

The own checks on the same layout (``make own-checks``) gave "7 passed, 0
failed": the scan flush through all eight chains, the reset X simulation of
the final netlist, the floorplan and scan targets, the clock report (skew
498 ps at slow), utilization (53.0%) and TopMetal2.

Not checked by this run: the density rules, which the sign-off's DRC leaves
out, and the SRAMs' insides, which it reads as black boxes. The three
survivors of the mutation run are the same as in signoff-03.
