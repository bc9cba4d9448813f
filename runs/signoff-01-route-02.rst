Sign-off 1: the whole sign-off of route-02
==========================================

The first whole ``signoff run signoff/molding_tpd.toml -j 6 --record`` judged
the routed layout of route-02 (frozen RTL 88c6746, flow of that day) in
68 minutes. DRC took most of it (4,079 s). It ended::

    SIGNOFF FAIL molding_tpd (not signed off): 25 passed; failed: equiv, rtl, structure, electrical

Timing passed in both modes at every corner, with extracted parasitics and
5% OCV. The worst setup slack was +0.255 ns at slow, inside a lane's decode
stage, and the worst hold slack +0.006 ns. DRC, LVS, antennas, routing, the
grid, clocks, crossings, gatesim and the bench passed. The static IR drop was
0.17% on VDD and 0.14% on VSS, but with the feed points spread over every
TopMetal1 pin, which the plan does not assume.

Four faults failed the rest.

The port buffer that the clock-tree stage puts on scan_out[5] moved the port
to a new net and left the old net with the port's name. In the written
netlist both are the same wire, which then has two drivers and a loop::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (load_slew15189)
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[5]

The database itself was connected correctly. The clock-tree stage now renames
the net it leaves, and the ECO stage renames any other net that shadows a
port. Renamed on this layout, structure and equiv passed.

The rtl check found 469 registers whose next states differ from the RTL, all
in the lanes' two-dimensional register arrays (bin_metric, bin_found,
class_metric, class_error), with 116 RTL registers and 252 netlist registers
left without a partner::

    fail registers: 469 of 12501 registers' next states differ from the RTL: u_lane0.u_decode.bin_found[1][0], ...

The gate-level simulations of both netlists passed the bench, so the netlist
was right and its names were not. Yosys keeps an unpacked array as a memory,
and the synthesis's memory optimizations regrouped the words (bin_found
became two words of four bits where the RTL has four of two), so that a flop
named after word and bit held another element than the RTL's register of that
name. The synthesis now maps register arrays to flops before it optimizes.
With that change the rtl check passed on the synthesized netlist in 59 s.

Electrical failed on ten SRAM data inputs and three SRAM data outputs at the
slow corner, the same in both modes::

    fail slew/func/slow_1p08V_125C: 10 pins over; worst u_chan_buffer.ch1.macro/A_DIN[4] 0.7899 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_soft_store.sv3.macro/A_DOUT[20] 80.26 fF (at most 64)

Each failing input net runs from one sg13g2_sdfrbpq_1 to the same bit of both
halves of a word, 240 um apart, and carries 90 fF. The SRAM pins lie off the
routing grid, and the router's detours to them gave these nets about 1.8 times
the capacitance that global routing had estimated, so the repair at global
routing, working to 70% of the limits, did not see them. The repair now limits
every SRAM output and every driver of an SRAM input to 25 fF of estimated
load. The last electrical item was scan_in[4], which met a flop with no buffer
because the scan stitch joins the chains to the ports after the ports were
buffered. The stitch now gives each scan_in port a buffer.

A routing ECO on this layout inserted 23 buffers, but the detailed router
then stopped on 51 untouched nets whose existing wires it could not read::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(397.92, 247.8) end=(399.965, 249.61), layer Metal2 on net net224

Since three of the four faults needed a new synthesis anyway, the flow was run
again from the RTL (route-03) and the routing ECO was left out.

.. list-table::
   :header-rows: 1

   * - check
     - route-02
     - fix
   * - structure, equiv
     - scan_out[5] with two drivers
     - renamed in the clock-tree stage and the ECO stage
   * - rtl
     - 469 registers differ by name
     - register arrays mapped before optimization
   * - electrical, slew and capacitance
     - 13 SRAM pins over at slow
     - SRAM pin nets repaired to 25 fF of estimated load
   * - electrical, port buffers
     - scan_in[4] unbuffered
     - a buffer for each scan_in port in the scan stitch
   * - ir
     - 0.17%, fed over every pin
     - fed at the assumed TopMetal2 crossings (make power-sources)

The runs/signoff.csv that this run wrote was replaced by that of the whole
run on route-03.
