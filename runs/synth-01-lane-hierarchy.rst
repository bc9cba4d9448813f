Synthesis 1: lanes kept apart during synthesis
==============================================

Placement showed paths from one lane's registers into the other three, such as
the worst of its pair::

    u_lane0 -> u_lane3    u_lane0.u_receive.sort_first$_DFF_P_/Q -> u_lane3.u_decode.columns_cancel$_DFF_P_/D, 20 levels, -1.853 ns

Flat synthesis merges registers with equal inputs, so a register that each
lane holds for itself became one flop that drives all four lanes across the
die. A trial synthesized tpd_chase_lane as a module of its own
(keep_hierarchy) and flattened it only after mapping, so that each lane kept
its registers.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - flops
     - area (um2, SRAMs included)
   * - flat
     - 56,298
     - 10,623
     - 1,427,468
   * - lanes kept apart
     - 62,228
     - 10,635
     - 1,482,472

Only twelve flops had been merged, while the lanes lost the optimization
across their boundary and grew by 5,930 cells and 55,004 um2 (3.9%). The
trial was not kept, and the few shared registers are left to the timing
repair, which can clone a driver with a long fan-out. The placed figures were
not taken for the trial.
