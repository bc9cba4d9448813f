Sign-off 3: the whole sign-off of route-04
==========================================

``signoff run signoff/molding_tpd.toml -D flow_work=build/flow4 -j 8 --record``
judged route-04, the layout of this landing, in 54 minutes and wrote
runs/signoff.csv. signoff/pending did not exist when it started, so it
ended::

    SIGNOFF FAIL molding_tpd (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

A run of ``--only slack,electrical`` with signoff/pending in place then gave
OPEN for both. With the list, the whole run's verdict is therefore SIGNOFF
OPEN. The whole run was not repeated with it.

The SRAM clock lead of route-04 halved the hold misses of route-03 at the slow
corner, from 18 endpoints and -0.130 ns to 7 and -0.071 ns, all SRAM data
inputs of sv0 and sv1. The typical corner now passes::

    fail hold/func/slow_1p08V_125C: -0.07098 ns (at least 0), u_soft_store.data_q[89]$_DFFE_PP_/Q to u_soft_store.sv1.macro/A_DIN[41]; 7 of 25744 endpoints miss, by 0.1595 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.029706 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_P_/D; 1 of 25746 endpoints miss, by 0.02971 ns in all

The second is rst_n into the first stage of its synchronizer, a path that only
the shift constraints time. The flow repairs with the functional constraints,
where rst_n is asynchronous, and so never saw it.

Electrical still fails on the SRAM pin bands (19 data inputs over the slew
limit, 4 data outputs over the capacitance limit) and on the net of route-03
that carries a lane's clock-gate enable 530 um from a sg13g2_nor3_1 (2.655 ns
of slew against 2.507 ns), since route-04 kept route-03's placement::

    fail slew/func/slow_1p08V_125C: 22 pins over; worst u_chan_buffer.ch3.macro/A_DIN[8] 0.7702 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_soft_store.sv3.macro/A_DOUT[30] 82.5 fF (at most 64)

Both open items need repair on the extracted layout: hold buffers on seven
SRAM data inputs and on rst_n, a buffer beside each of the four SRAM outputs,
a stronger driver or a buffer at each of the 19 SRAM inputs, and a buffer on
the clock-gate enable net. That is the
next change of the ECO stage, once its detailed routing gets past DRT-1010.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-02 (route-03)
     - signoff-03 (route-04)
   * - verdict
     - FAIL, 27 passed
     - FAIL, 27 passed (OPEN with signoff/pending)
   * - setup, worst
     - +0.467 ns
     - +0.193 ns
   * - hold, worst, endpoints at slow
     - -0.130 ns, 18
     - -0.071 ns, 7
   * - hold at typical
     - -0.031 ns, 5 endpoints
     - passed
   * - slew, pins over at slow
     - 22
     - 22
   * - capacitance, pins over at slow
     - 8
     - 4
   * - IR drop, VDD and VSS
     - 0.22% and 0.26%
     - 0.21% and 0.27%
   * - power, workload at typical
     - 131.3 mW
     - 131.2 mW
   * - DRC, LVS, antennas
     - clean
     - clean (DRC 3,205 s)
