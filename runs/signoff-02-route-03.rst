Sign-off 2: the whole sign-off of route-03
==========================================

``signoff run signoff/molding_tpd.toml -D flow_work=build/flow3 -j 6`` judged
route-03 in 55 minutes. It was the first run with the IR drop fed at the
assumed TopMetal2 crossings. It ended::

    SIGNOFF FAIL molding_tpd (not signed off): 27 passed; failed: slack, electrical, record

Every fix of signoff-01 held. Structure, equiv, rtl and crossings passed, so
the netlist's registers now match the RTL's by name, and scan_in and scan_out
meet buffers only. DRC, LVS, antennas and routing passed. The static IR drop
at the 186 VDD and 155 VSS feed points was 0.22% on VDD and 0.26% on VSS,
against the limit of 3%. The record check failed only because runs/signoff.csv
still held route-02's figures.

Hold failed at the slow and typical corners in both modes, on the SRAM data
inputs that route-03's short SRAM clock lead left exposed (route-04 trims the
lead higher)::

    fail hold/func/slow_1p08V_125C: -0.12981 ns (at least 0), u_soft_store.data_q[52]$_DFFE_PP_/Q to u_soft_store.sv1.macro/A_DIN[4]; 18 of 25744 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.030972 ns (at least 0), ...; 5 of 25744 endpoints miss

In the shift mode at the fast corner, rst_n into the first stage of its
synchronizer missed hold by 0.021 ns. That path is timed only in shift, where
the SDC gives rst_n a port budget. route-02 had passed it.

Electrical failed again on SRAM pins, although the repair at global routing
now limited their nets to 25 fF of estimated load::

    fail slew/func/slow_1p08V_125C: 22 pins over; worst u_lane0.u_decode.class_pair[3].u_class_gate.u_cell/GATE 2.713 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_soft_store.sv3.macro/A_DOUT[28] 88.49 fF (at most 64)

The limit on the drivers of SRAM inputs had no effect that the report shows:
the same nets of ch1 and ch3 reached the same 0.79 ns. On the SRAM outputs the
repair did insert buffers, but could only place them up to 290 um from the
pin, beyond the crowded pin band, so the output still drives 80 fF of wire.
The worst slew is a new fault, a sg13g2_nor3_1 driving the enable of a lane's
clock gate and a register 530 um apart over 140 fF. All of these need repair
on the extracted layout, which the ECO stage does not do yet.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-01 (route-02)
     - signoff-02 (route-03)
   * - structure, equiv, rtl
     - failed
     - passed
   * - setup, worst
     - +0.255 ns
     - +0.467 ns
   * - hold, worst
     - +0.006 ns
     - -0.130 ns (slow), 18 endpoints
   * - slew over the limit
     - 10 pins
     - 22 pins
   * - capacitance over the limit
     - 3 pins
     - 8 pins
   * - IR drop, VDD and VSS
     - 0.17% and 0.14%, fed over every pin
     - 0.22% and 0.26%, at the assumed crossings
   * - logic cells, registers
     - 48,569 and 12,576
     - 48,682 and 12,580
