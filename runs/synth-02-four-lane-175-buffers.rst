Synthesis 2: the four-lane speed grade's buffers
================================================

The four-lane speed grade's synthesized netlist holds 100,047 cells by the
sign-off's size count (signoff-23-four-lane-175), against 60,053 for the
four-lane derivative (signoff-21-four-lane), while its cells without buffers
and ties and its placed area are within 0.6% of the derivative's. Release 1.5
listed the cause as not traced. A trial now traces it to one setting.

four_lane_175/trials/synth_buffers.sh synthesizes the revision's and the
derivative's sources with the flow's synthesis script, changing one setting
at a time, and four_lane_175/trials/buffer_roots.py counts the buffers in each
netlist and follows every buffer tree back to the net at its root. The five
syntheses ran side by side on one thread each. Counts here are Yosys's, which
include the eight SRAMs that the sign-off's count leaves out.

.. list-table::
   :header-rows: 1

   * - sources
     - setting changed
     - cells
     - ABC buffers
     - cells without buffers and ties
   * - four-lane speed grade
     - none (``SYNTH_NORDFF`` 1, ABC at 5,700 ps)
     - 100,055
     - 50,804
     - 49,249
   * - four-lane speed grade
     - ``ABC_CLOCK_PERIOD_IN_PS`` 7300
     - 100,055
     - 50,804
     - 49,249
   * - four-lane speed grade
     - ``SYNTH_NORDFF`` 0
     - 60,179
     - 11,008
     - 49,169
   * - four-lane derivative
     - none
     - 60,061
     - 10,982
     - 49,077
   * - four-lane derivative
     - ``SYNTH_NORDFF`` 1
     - 60,061
     - 10,982
     - 49,077

``SYNTH_NORDFF`` alone accounts for all 39,796 extra buffers. It stops Yosys
from folding the registered syndrome into the position table's read port, so
that the equivalence check finds the speed grade's register by name, and it
changes nothing in the derivative's sources, which have no register there. The
period that ABC maps against changes nothing in either netlist, as the
revision's configuration states. The extra buffers are not local to the lane
decode. Their roots spread over the whole netlist, such as the lane buffers'
``group_data`` (3,584, not among the derivative's six largest root
families), ``bank_select`` (1,532 against 511) and the output crossbar's
``lane_word`` (1,024), and 32,466 hang from ABC's own internal nets::

    revision: 100055 cells, 50804 buffers, 49249 without buffers and ties
       32466 _#_
        3584 lane[].u_lane.u_buffer.group_data[]
        1532 lane[].u_lane.u_buffer.bank_select[][]
        1024 u_output.slot[].lane[].lane_word[]
    revision_read_registers: 60179 cells, 11008 buffers, 49169 without buffers and ties
        5055 _#_
         511 lane[].u_lane.u_buffer.bank_select[][]

The layout does not see them. The floorplan step removes every ABC buffer
(``REMOVE_ABC_BUFFERS``), 50,806 on route-13-four-lane-175 against 10,982 on
route-12-four-lane (``RSZ-0026``), and the placement's repair then buffers
both netlists on their own timing. The sign-off's size check counts cells
without buffers and ties and passed (49,239).

Why ABC's buffering grows by a factor of four across the whole netlist once
that one register stays was not traced. The trial did not take the flop count
apart either (12,632 flops with the setting, 12,654 without). The setting
stays, since the speed grade's proof needs the register by name, and no
layout changed.
