ECO 2: early stop on the routed ECO 1
=====================================

ECO 2 is the second functional ECO (Molding-TPD revisions, section ECO 2,
early stop). ``make eco-early-stop`` ran flow/eco_netlist/run.sh on the
routed database of ECO 1 (eco-01-rounding), with eco/early_stop/rtl.patch
applied to ECO 1's patched RTL. It took 12 minutes 54 seconds on four
threads. The ``[frozen]`` table of its sign-off starts from the base's routed
database, so that every figure below counts both ECOs against the base. The
whole sign-off is signoff-10-eco-02 (``make signoff-early-stop``,
build/signoff/early_stop).

The comparison of ECO 1's netlist with ECO 2's found 7 registers whose next
state changed (``final_half``, four queue entries' row flags, ``apb_prdata[2]``
and ``apb_pslverr``), 6 new ones and 3 removed ones. Two of the removed
registers are the pair configuration's ``rows_register``, which the RTL
change removes. The third, ``u_scheduler.issue_info[0]``, is the issue
register's row flag. The ECO sets it to the inverse of the order flag beside
it, so synthesis keeps only one of the two. The specification's register
table named only the first two. It is corrected. From 6_0_eco_netlist.txt::

    registers        7866 start, 7869 patched
    changed registers 7
    new registers    6
    removed registers 3
    cells added         202
    cells removed       41
    cells moved         0
    cells resized       0
    nets rerouted      327 of the start's, 181 of them untouched by the edit
    supply wiring      unchanged

The five new flip-flops on ``clk`` joined the leaves of the registers nearest
to them and ``status_stop`` joined a leaf of the ungated ``apb_pclk`` tree
(6_0_eco_netlist.log, FLW-0985). ``status_flags[2]`` sits on a leaf behind
the status holding registers' clock gate, with bits 0 and 1 of the same
register, as the specification plans.

.. list-table::
   :header-rows: 1

   * - new flip-flop
     - clock leaf
   * - ``lane[0].u_lane.out_unsettled``
     - clknet_leaf_217_clk_regs
   * - ``lane[1].u_lane.out_unsettled``
     - clknet_leaf_220_clk_regs
   * - ``u_scheduler.half_unsettled``
     - clknet_leaf_221_clk_regs
   * - ``u_cdc.stop_pending``
     - clknet_leaf_217_clk_regs
   * - ``status_flags[2]``
     - clknet_3_4__leaf_u_cdc.status_clk (behind ``u_cdc.u_status_gate``)
   * - ``u_apb_regs.status_stop``
     - clknet_3_6__leaf_apb_pclk_regs

The chains lost the three removed flops and took the six new ones. Counted
against the base, chains 1 and 2 grew by one flop, chain 7 by one, and
chains 3, 5 and 6 keep ECO 1's growth. The own scan flush passed on every
chain (build/own_early_stop, "SCAN FLUSH PASS").

.. list-table::
   :header-rows: 1

   * - chain
     - 0, 4
     - 1, 2
     - 3
     - 5
     - 6
     - 7 (``apb_pclk``)
   * - base
     - 1,086
     - 1,086
     - 1,087
     - 1,086
     - 1,087
     - 254
   * - ECO 1
     - 1,086
     - 1,086
     - 1,091
     - 1,088
     - 1,089
     - 254
   * - ECO 2
     - 1,086
     - 1,087
     - 1,091
     - 1,088
     - 1,089
     - 255

Sign-off
--------

The whole sign-off ended::

    SIGNOFF PASS molding_tpd_early_stop: 31 passed; not applicable: levels, faults, record

The equivalence check proved the patched netlist against ECO 2's RTL. The
``[frozen]`` check passed against the base's database, except for the 185
cells that the two ECOs removed and the 14 flip-flops they added
(eco/early_stop/frozen.toml). The rebuilt views equalled those in
views/early_stop. The bench check ran the revision's twelve runs, among them
``early_stop`` and ``stop_status``. The first run of this sign-off stopped at
once on every check, because the make target had lost the step that writes
the revision's sources. The Makefile was mended and the run repeated. The
own checks gave "7 passed, 0 failed".

Setup slack fell by 53 ps, on the same path as in the base, from
``lane[0].u_lane.u_decode.pattern_issue[1]`` to
``lane[0].u_lane.u_buffer.bank_select[1][13]``. The ECO touched no cell of
that path. The router moved some of its wiring while it routed the new cells
of the scheduler nearby, which the sign-off's count of rerouted nets (1,342)
includes.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-11-release-base)
     - ECO 2 (signoff-10-eco-02)
   * - setup slack, slow
     - +1.280 ns
     - +1.227 ns
   * - hold slack, fast and slow
     - +0.024 and +0.041 ns
     - +0.024 and +0.040 ns
   * - logic cells, registers
     - 29,557, 7,858
     - 29,825, 7,869
   * - placed cells
     - 46,549
     - 46,918
   * - cells added, removed, moved, resized against the base
     -
     - 554, 185, 0, 0 (0% of 46,557 moved or resized, limit 2%)
   * - nets rerouted against the base (sign-off's count)
     -
     - 1,342
   * - register clock skew, slow
     - 483 ps
     - 486 ps
   * - IR drop, VSS
     - 0.28%
     - 0.28%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - coverage, lines and branches
     - 100%, 99.46%
     - 100%, 99.48%
   * - mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - frame cycles, sustained and stopping
     - 4,370
     - 4,370 and 2,166
   * - power at typical (estimate)
     - 97.2 mW
     - 97.6 mW

Views
-----

``make views-early-stop`` wrote the hand-off views into build/views/early_stop
and checked them (check_views: passed). The committed ones equal them, as the
sign-off's ``rebuilt`` check shows. The GDS and SPEF, which are not committed,
have these SHA-256 sums (build/views/early_stop/SHA256SUMS)::

    763ec6289598ff8be57eb757ef86a0a850a49a028b5c215c7071dadfa7144cdc  molding_tpd.gds
    ec335bb318d7524f8a2863eb75d8584099b1c99b5ffb6bf92918f2318ebbd04c  molding_tpd_max.spef
    b3b65a4e7fd14245f9eb2cf6c4233b9d2ec5a514943a357c0221f7c16eb5ca3f  molding_tpd_min.spef

Not run here: a bench run of the revision with four lanes, which was only
elaborated.
