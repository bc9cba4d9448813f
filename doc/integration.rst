==============================
Molding-TPD integration notes
==============================

Molding-TPD is one flat hard block, ``molding_tpd``, placed by the chip as a
macro. These notes give what the chip needs beyond the ports and registers of
the interface document: the outline, the pins, the supply and its assumed feed,
and the clocks. The figures come from the layout of run route-04 and its whole
sign-off, signoff-03.

Outline
=======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, lower left at the origin
     - 2,372.64 x 1,591.38 um (3,775,771 um2)
   * - core
     - (10.08, 11.34) to (2,362.56, 1,580.04) um, 2,352.48 x 1,568.70 um
   * - signal layers
     - Metal1 to Metal5
   * - supply layers
     - Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps
   * - TopMetal2
     - not used, it belongs to the chip

The slot port lies on the west edge between the channel SRAMs, the decoded
port on the east edge between the soft-value SRAMs, ``pt_in`` on the south
edge and every other port on the north edge, all within the corridor between
the SRAM columns. The pins are on Metal2 and Metal4 on the north and south
edges and on Metal3 on the east and west edges.

Supply
======

VDD and VSS are the vertical TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um, 31 of each. The block is signed off with its static IR drop of at
most 3% on each rail, measured from feed points where the chip's TopMetal2
straps are assumed to cross these pins. The assumed straps are horizontal, one
for each net every 300 um, VDD at 75 um and VSS at 225 um above the die's lower
edge and every 300 um from there. The feed points, 186 on VDD and 155 on VSS,
are written by ``make power-sources`` into signoff/molding_tpd.sources.toml.
The chip's own drop down to these crossings is the chip's share of the budget
and is not part of the block's 3%. A chip grid with fewer or narrower
TopMetal2 straps than assumed must be judged again.

Clocks
======

``clk`` (7.30 ns) and ``apb_pclk`` (20.0 ns) enter on the north edge, each
into its own tree. Port budgets count from the mean arrival at the block's
registers, so the chip balances the block's ports against that mean. The
eight SRAM clock pins lead the registers by about 0.8 ns at the slow corner
on a branch of their own. The arrivals below are from the block's own clock
report of the final layout, with the extracted parasitics of the flow.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register arrival, mean (range)
     - SRAM clock pins against the mean
   * - ``clk``
     - slow
     - 2.461 ns (2.228 to 2.729 ns)
     - 0.806 ns earlier (0.743 to 0.871 ns)
   * - ``clk``
     - fast
     - 1.143 ns (1.044 to 1.257 ns)
     - 0.413 ns earlier (0.391 to 0.438 ns)
   * - ``apb_pclk``
     - slow
     - 0.994 ns (0.960 to 1.031 ns)
     -
   * - ``apb_pclk``
     - fast
     - 0.442 ns (0.424 to 0.458 ns)
     -

Test
====

``test_mode`` and ``scan_en`` are held low in functional operation. The eight
scan chains run from ``scan_in[i]`` to ``scan_out[i]``, seven on ``clk`` and
chain 7 on ``apb_pclk``, and each ends on a flip-flop with a reset, so
``scan_out`` is known after reset.
