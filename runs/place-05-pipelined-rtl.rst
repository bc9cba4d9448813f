Placement 5: pipelined lanes and registered die-crossing controls
==================================================================

Placements 2 to 4 left every violation in logic depth, not in the flow. The
lanes' decode stage ran up to 67 logic levels between two registers, the
receive stage formed the soft input and merged it into the least-reliable list
in one cycle, and the emit stage's competitor selection took 42 levels. Outside
the lanes, one scheduler register (issue_pair) decoded the read address, the
lane controls and the SRAM enables on its way across a die of about 2.3 x 1.5
mm::

    u_lane1.u_decode.decode_slot[0] -> u_lane1.u_decode.on_lrp[3], 67 levels   -1.909
    issue_pair -> u_chan_buffer.address_q[16], 21 levels                       -1.664

The lanes gained stages in receive, decode and emit (LANE_LATENCY from 30 to 34
cycles, so the drain grows from 35 to 39 cycles). The scheduler now issues from a
register, each SRAM has its own address, enable and capture registers, each lane
gets its own registered copy of the valid, first, alpha and beta controls in the
transpose region, and dec_ready reaches its registers through a skid register.
Copies that flat synthesis would merge are kept apart with keep attributes on
separate processes. Port flops (slot_ready, dec_valid, apb_pready) are cleared
through their D inputs only.

The run used commit 8ce357b from a clean folder: ``make place`` then ``make
check-floorplan``::

    placed timing: slow setup WNS 0.153 ns, TNS 0.0 ns; fast hold WNS 0.056 ns
    ok   utilization 47.5% within 44..50%
    check_floorplan: passed

.. list-table::
   :header-rows: 1

   * - figure
     - placement 4
     - placement 5
   * - slow setup WNS (ns)
     - -0.723
     - +0.153
   * - slow setup TNS (ns)
     - -40.3
     - 0.0
   * - fast hold WNS (ns, ideal clocks)
     - 0.050
     - 0.056
   * - core (um)
     - 2,310.72 x 1,542.24
     - 2,337.60 x 1,557.36
   * - utilization at detailed placement
     - 47.6%
     - 47.5%
   * - logic_cells at synthesis (signoff size)
     - 46,346 (placement 2's netlist)
     - 47,537
   * - registers
     - 11,425
     - 12,396
   * - bench frame cycles
     - 2,294
     - 2,322

The worst remaining path is inside lane 1's emit stage (emit_group to
class_hit, +0.153 ns), driven through two sg13g2_buf_1 fan-out buffers that
the repair left in place. The figures rest on placement parasitics and ideal
clocks with the SRAM clock lead modelled as a flow-only latency of -0.8 ns. No
clock tree, routing or extraction was run on this netlist, and hold was not
judged with a real tree.
