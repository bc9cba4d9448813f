Clock tree 1: the SRAM clock branch
===================================

The plan clocks the eight SRAMs about 0.8 ns (slow corner) ahead of the
registers around them, from a branch taken near the root (design review, R3).
The tree builder balances every sink of a net and ignores set_clock_latency on
pins, so the SRAM clock pins are taken off the clk net before the tree is built
(sram_clock_detach.tcl) and hung on a branch of their own afterwards
(sram_clock_branch.tcl). This record covers the three attempts on the placed
design of that day's RTL (placed slow WNS -0.416 ns).

The first branch was built by the tree builder itself, with a second
clock_tree_synthesis on the branch net in the same session. That stopped at
once::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The same command ran in a fresh session, and a second build ran in one session
once cts::reset_wire_segment_distance_unit cleared the first build's unit. The
tree it made was unusable, though. The builder ends an H-tree when a leaf holds
eight sinks, so eight SRAMs spread over the die got one level, and each leaf
buffer drove four SRAMs over long wires::

    [INFO CTS-0101]  Average sink wire length 1464.12 um
    [INFO CTS-0102]  Path depth 4 - 4

The SRAM clock pins then saw 0.68 to 0.81 ns of slew at the slow corner.
Neither -sink_clustering_size 1 nor leaving out sink clustering changed the
tree.

The branch is now built by the script. Each SRAM gets a chain of sg13g2_buf_8
from the branch root, upright to its pin band and then along it, a repeater
every 300 um and the last beside the clock pin. sg13g2_buf_2 cells at the head
of each chain trim its lead to 0.8 ns at the slow corner. The first trimming
edited the database directly and disagreed with a fresh estimate by up to
0.1 ns, because the parasitics of the edited nets were not all re-estimated.
It now uses insert_buffer and remove_buffers, and trims once more after
detailed placement, because legalizing the trim cells that start on one spot
costs up to 0.09 ns of lead.

.. list-table::
   :header-rows: 1

   * - branch, placement parasitics
     - SRAM clock slew, slow
     - lead at slow (mean, range)
     - lead at fast
     - branch cells
   * - tree builder, 8 sinks a leaf
     - 0.68 to 0.81 ns
     - 0.74 ns, 0.69 to 0.77
     - 0.30 ns
     - 7 and 2 delay cells
   * - own chains, trimmed once
     - 0.04 ns
     - 0.74 ns, 0.65 to 0.81
     - 0.57 ns
     - 38 and 73 trim cells
   * - own chains, trimmed again after placement
     - 0.04 ns
     - 0.79 ns, 0.76 to 0.84
     - 0.59 ns
     - 38 and 69 trim cells

With the last branch the step after the tree (post_cts.tcl) repaired setup and
hold at both corners with a hold margin of 0.1 ns in 4 min 52 s::

    [INFO RSZ-0046] Found 1980 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1874 hold buffers.

Of the hold buffers' loads, 1,298 are scan inputs of the stitched chains, 221
functional D inputs, 106 SRAM data inputs and most of the rest further hold
buffers. The slow corner ended at -0.038 ns (one lane path of the RTL) and the
fast corner's hold at +0.100 ns.

This branch was taken at the clk pin. The routed design of the same run
(route-01-first-route) showed that the lead measured with placement parasitics
does not survive extraction, and the branch root moved to the core tree's root.
