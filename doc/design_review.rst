=========================
Molding-TPD design review
=========================

The plan was reviewed before design work by reading the requirements and the
plan alone, in three separate reviews, each looking for one kind of failure:
ordinary operation, limits and errors and mode changes, and budgets. Each
worked concrete cases through the plan and reported only faults that it could
show with a failing case. Findings R1 to R7 come from that round and S1 to S5
from a second review, of the interface decisions. Revision 1, which changed
the lane count, was reviewed the same way (section Revision 1). The plan and
the specification have been changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With decode at 16 cycles, group g's emit reads soft-input entries 4c to
       4c+3 at cycle 33+c or later, but group g+2, issued 32 cycles after g,
       rewrites them at cycle 32+c. Column 0's extrinsic value is then formed
       from column 8's soft inputs in every half-iteration.
     - high
     - Decode takes at most 8 cycles, so emit reads every entry before the
       rewrite, and two buffers a lane stay. The margin is three cycles, not
       the four first stated (T5).
     - the order assertion in the lane, tests/lane against the model's lane
       vectors
   * - R2
     - The 36-cycle drain counted the read, decode, emit and write, but not the
       pin-band register, sort, merge or decision, so its 32-cycle target could
       not be met.
     - medium
     - The drain is derived from the register list, 35 cycles with decode at
       8, so 2,309 cycles a frame with four lanes. It may grow to 40 (2,344).
       The RTL's drain is 39 cycles.
     - test=workload, whose ``FIGURE frame_cycles`` times ``FIGURE lanes`` the
       sign-off goal holds to 9,600
   * - R3
     - A register beside an SRAM pin on the same clock (0.34 ns
       clock-to-output at slow) misses the input hold of 0.85 ns on the
       address and 1.08 ns on data and mask by 0.4 to 0.8 ns on 704 pins, which
       would take 700 to 1,400 delay cells in the densest bands.
     - medium
     - Every SRAM clock pin leads the registers around it by about 0.8 ns at
       slow, from a branch taken near the root. The read path gains the same.
     - sign-off slack (hold at slow and fast on the routed layout), the clock
       script's report of the lead, the hold-buffer count in the run record. In
       route-05, of the four-lane design, the lead is 0.808 ns at slow with
       2,164 hold buffers from the flow and 40 delay cells that the ECO stage
       put at SRAM data inputs within 0.04 ns of their hold limit. Hold passes
       at every corner in run signoff-04-route-05
   * - R4
     - ``apb_presetn`` asserted 0.5 ns before the core's capture edge changes
       the count from 3 to 8 inside the capture setup window, so the core can
       load 0, 9 or 11, or go metastable. While the reset is held, the core
       cannot tell it from a slow acknowledge and stops decoding.
     - medium
     - The core's copy register is not reset by ``apb_presetn`` and loads only
       on a completed handshake. The APB reset is synchronized into ``clk``
       and aborts a copy. The core clamps the count to 1 to 8.
     - test=reset_apb, counts of 0 and 9 to 15 in test=config
   * - R5
     - Status sampled only at a frame start stays stale after the last frame,
       after ``rst_n`` alone, and while every frame is cut short by an early
       ``slot_sof``.
     - medium
     - Status is carried continuously, a new snapshot as soon as the last
       completes.
     - status reads after the last frame in test=workload, after ``rst_n`` in
       test=reset_core, during cut frames in test=sof
   * - R6
     - The demapper fills frame n+2 while the decoder starts frame n+1. A copy
       requested at decode start lands 8 to 11 cycles later, so the first six
       to nine symbols of frame n+2 are scaled with the old LLR scale.
     - medium
     - One copy a frame, before the demapper takes symbol 0, stored with the
       frame's channel pair, from which the scheduler loads count, alpha and
       beta at decode start.
     - test=config
   * - R7
     - The rule that a hierarchy shares the IR-drop limit between its levels
       was read as asking for a split of the 3% with the chip.
     - medium
     - None. The block is one level, and 3% per rail is its own target,
       measured from its TopMetal1 pins fed at the assumed crossings with the
       chip's straps. The chip's drop to those pins is the chip's share, as
       the integration notes state.
     - sign-off ir with the power sources at the assumed crossings
   * - S1
     - An APB reset during a copy returns CONTROL, ALPHA and BETA to their
       reset values while the core samples them, so the core can load factors
       that nobody wrote. A core reset during a status snapshot does the same
       to STATUS.
     - medium
     - Holding registers without reset on the source side, for the copy and
       for the status snapshot. A holding register loads only before its
       acknowledge or request rises and is stable while the other side
       samples it. The status holding register loads nothing while the core
       is in reset.
     - test=reset_apb and the status test of tests/faults, which reads
       through core resets swept over a snapshot. RTL simulation cannot show
       a per-bit race, so the structure is the cover, with sign-off crossings
       checking the held data scheme
   * - S2
     - The code polynomial, the parity-check columns, the parity position, the
       systematic layout, the product-code order and the symbol bit order
       were undefined. A decoder built on another polynomial or with the parity
       at position 0 passes its own model and fails every frame from the
       transmit encoder.
     - high
     - The specification states all of them.
     - open, since no frame from the transmit encoder is available
   * - S3
     - The moment of the copy was open, so a write completed a few cycles
       before symbol 0 could apply to the frame in the RTL and not in the
       model, or the reverse.
     - medium
     - The copy is made when symbol 0 is transferred. Earlier writes apply,
       and writes during the copy apply to this frame or the next.
     - test=config
   * - S4
     - An early ``slot_sof`` on symbol 1 arrives while the acknowledge of the
       dropped frame's copy is still high, so a new copy cannot start, and the
       plan said neither whether the port stalls nor which configuration the
       new frame uses.
     - medium
     - The new frame keeps the dropped frame's configuration, with no copy
       and no stall, and its symbol 0 is stored normally.
     - test=sof
   * - S5
     - ``rst_n`` asserted just before a ``clk`` edge cleared ``slot_ready`` and
       ``dec_valid`` asynchronously, inside the neighbours' setup window, so
       the front end could count a symbol that the block never took.
     - medium
     - Reset assertion and release are both synchronized, and the outputs are
       cleared through their D inputs.
     - sign-off timing of the outputs, test=reset_core

The review also checked and found sound the demapper's bit mapping and sign,
the 819 x 5 + 1 frame bits, the tile addressing and masked writes, the row and
column tile orders and the transpose back, the absence of any SRAM read and
written in one cycle, the set alternation for even and odd counts, the output
order with ``dec_rows``, back-pressure between groups, the 100 ns reset length,
the merge recurrence, the pass-through's step across the die, the widths of
the west column and east region, and the pin count at the corridor's north
end.

Revision 1
==========

Revision 1 takes the block from four Chase lanes to two, the lane count that
comes nearest the planned size. It was reviewed by reading the requirements,
the plan with Revision 1, the specification, and the RTL of the scheduler,
transpose, soft store, output and lane. The review found no serious fault in
the two-lane schedule. It checked and found sound the tile reads, the
half-tile writes (a full word in row order, two masked 12-bit fields a word in
column order), the use of each SRAM's port within and across half-iterations
and frames, the reuse of the lane's buffers, the output order and
back-pressure, the timing of the early stop, about 4,370 to 4,400 cycles a
frame against 4,800, and the outline.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The interface bounds a decoded frame at 2,400 cycles and reserves four
       words a group, and the specification keeps four lanes and a transpose
       that feeds exactly four. A checker written from the interface fails on
       the second two-lane frame, about 4,370 cycles after the first.
     - low
     - Both documents carry Revision 1: 32 groups of two codewords, two words
       of output credit a group, and a frame bound of 9,600 / ``LANES``
       cycles.
     - the testbench's frame-cycle figure in test=workload,
       ``FIGURE frame_cycles`` times ``FIGURE lanes``, which the sign-off goal
       holds to the interface's 9,600
   * - T2
     - A lane count of three passes the limits, which accept two to four lanes
       as the requirements do, but cannot work. 64 codewords do not split into
       groups of three, and three of a tile's four rows cannot come from its
       two SRAM words under a fixed mask.
     - low
     - The limits keep the requirements' range. The RTL accepts only 2 and 4
       and stops elaboration on any other value of ``LANES``.
     - tests/lanes/run.sh, an elaboration with ``LANES`` = 3 that fails, seen
       in CI
   * - T3
     - The RTL freeze and the frozen SRAM placement, grid and clock tree still
       belong to the four-lane die, so the ECOs' 2% and their proofs would
       refer to a database that no longer ships.
     - low
     - Revision 1 starts a new base with its own freeze, and both ECO patches
       are taken on the two-lane RTL and database.
     - the freeze of the two-lane RTL at commit afd3ab1, and the
       ECO configurations, whose [frozen] start names the two-lane base
   * - T4
     - The soft-value SRAMs' bit masks were tied with four lanes. The
       column-order half-tile writes drive them, so 192 mask pins need the
       input hold of the data pins, 1.08 ns at slow against a clock lead of
       0.74 to 0.87 ns.
     - low
     - Mask registers at the SRAM pins, repaired for hold with the data pins.
     - sign-off hold at slow and fast, and the run record's count of delay
       cells on mask pins, 30 of 192 in run route-07-data-flow
   * - T5
     - The specification and R1's fix have emit read each soft-input entry at
       least four cycles before the codeword two later rewrites it. The lane's
       timing comment, read as an emit fetch at cycle 31+c and a rewrite at
       33+c, gives two. Neither figure was derived from the lane's registers.
     - low
     - The specification now states the margin derived from the RTL. Emit's
       fetch register takes group c at the end of cycle 31+c, and the codeword
       two later rewrites it at the end of cycle 34+c, three cycles later.
       Cycle 33+c is the lane's write-back register, not the rewrite. The
       order assertion stays.
     - the lane's assertion ``buffer_read_before_rewrite``, and tests/lane
       with codewords back to back

Revision 2
==========

Revision 2 adds a 175 MHz speed grade of the base, with ``clk`` at 5.70 ns in
the base's outline. It was reviewed by reading the requirements, the plan with
Revision 2, the speed grade's limits, the base's constraints, flow settings
and sign-off records, and the SRAM timing models. The review found the SRAM
read and input budgets, the port shares, the pass-through step across the
die, the reset recovery, the shift mode and the binding of every limit entry
sound, and two serious faults and three minor ones.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - The base holds the scan ports in func to 3.65 ns in and out, half of
       7.30 ns. At 5.70 ns that leaves 1.83 ns inside the block for a chain
       end stitched by location, and the base's chain ends lie up to 2,450 um
       from their pins.
     - serious
     - The speed grade's limits hold the scan ports in func to half the period
       of their clock, 2.85 ns on ``clk`` and 10 ns for chain 7, which its SDC
       sets. Each ``clk`` chain starts on the flop nearest its scan_in pin and
       ends on the nearest flop that may end a chain (``SCAN_ENDS_AT_PINS``).
     - sign-off setup in func on the scan ports (signoff-13-speed-grade), and
       the floorplan check's table of each chain end's distance from its pin,
       bounded at 400 um for the speed grade
   * - U2
     - Synthesis at 7,300 ps, the design JSON's ``clk`` at 7.30 ns and the
       SRAM lead's placement model of 0.8 ns and trim target of 0.95 ns would
       leave the read at about 0 ns of slack.
     - serious
     - ABC's target, the design JSON's clock, the SDC's clock with its
       crossing and reset bounds, and the lead's model and trim target follow
       the period (Molding-TPD revisions, section Speed grade). ABC's area
       script maps without a delay target, so its netlist is the same at
       both periods, and the period acts through placement and repair.
     - the speed grade's synthesis log ("Setting clock period to 5700") and
       design JSON, and the own clock report's SRAM lead on the sign-off's
       parasitics (signoff-13-speed-grade)
   * - U3
     - A throughput goal divided by the SDC's period would rise with a
       tighter SDC without any gain at 175 MHz.
     - minor
     - The goal divides by 5.70 ns in the limits.
     - the sign-off goal ``information_mbps``, 130.4 Mb/s at 4,370 cycles
   * - U4
     - The plan's SRAM paragraph gave the data pins' hold range as input setup
       and left the clock path's OCV and the read register's offset out of the
       read budget, so a 1.2 ns lead leaves only 0.1 to 0.35 ns.
     - minor
     - The lead is about 1.3 to 1.4 ns at slow after extraction, modelled at
       1.35 ns in placement and trimmed to 1.50 ns after the tree.
     - sign-off setup and hold on the SRAM paths at slow and fast
       (signoff-13-speed-grade)
   * - U5
     - Only the die area holds the drop-in, so another outline or pin order
       of the same area would pass the limits.
     - minor
     - The speed grade places every pin from the base's abstract
       (flow/pins_abstract.tcl) and keeps the base's core size.
     - scripts/check_abstract.py in the speed grade's own checks, comparing
       its abstract's outline and every pin's name, direction, layer and
       shape with views/base, seen to fail on a pin moved by one track and on
       one moved to another layer

Revision 3
==========

Revision 3 adds the tape-out base with a spare-cell fabric and the third ECO
as a metal-only change on it. It was reviewed by reading the requirements, the
plan with Revision 3, the interface's register map and configuration copy, the
APB register and crossing units, the floorplan's macro script, the route-07
and route-08 records and the sign-off's notes on frozen checks and ECOs. The
review found the third ECO's function sound on the RTL, and three serious
faults and three minor ones in the fabric and in how the metal-only change is
held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Routed with an incremental global and detailed route, as the first two
       ECOs were, the change would move neighbouring nets and clock trunks,
       Metal5 among them, and shift hold on short paths. The plan's
       ``[frozen]`` table also left the clock tree out.
     - serious
     - Only the changed nets are routed (flow/metal_eco), with every other
       net held as special wiring in a scratch session and the new wiring
       spliced in, on Metal1 to Metal4. ``[frozen]`` keeps ``clock_tree`` and
       holds Metal5, Via4, TopVia1 and TopMetal1. Where a net to be changed
       ran on Metal5, the edit moves to a neighbouring net that does not:
       the stop is gated at an input of its NAND3, and a new register's
       reset takes a branch of the reset tree.
     - the sign-off's frozen check of ``molding_tpd_stop_switch``
       (signoff-16-stop-switch), the stage's comparison of every net with the
       start and the GDS comparison layer by layer (eco-03-stop-switch)
   * - V2
     - A 250 um grid with the SRAM areas left out puts a group in a pin band
       only by chance, and a Manhattan reach measured through an SRAM strip
       hides registers about 420 um or 1 mm from their nearest group.
     - serious
     - Groups are sited region by region, one in each half of pin bands A
       and B, two columns in the demapper column, a column in the corridor
       and a lattice over the east region, and the reach is measured round
       the SRAMs and their halos to a group of the cell's own region.
     - scripts/check_spares.py on the final databases (signoff-15-spares,
       signoff-16-stop-switch), seen to fail on a removed group, a moved
       spare and a cell beyond the reach (tests/spares)
   * - V3
     - Spare flip-flops outside the chains would be unknown in scan capture
       once used, and stitching one in after tape-out would make shift hold
       paths that no metal change can repair.
     - serious
     - Every spare flip-flop is stitched into a chain of its own clock at
       placement, ``apb_pclk`` ones into chain 7, data tied low and reset
       tied inactive, so its shift hold is repaired with the rest.
     - the scan flush and own scan check of both revisions, and the spare
       check's table of each spare flip-flop's clock and chain
   * - V4
     - One tie cell a group would drive 15 to 30 inputs, over the fanout
       limit of eight.
     - minor
     - Four tie-low and one tie-high cells a group, at most seven inputs
       each.
     - the sign-off's electrical check, and the spare check's tie loads
   * - V5
     - A group had no delay cell, though the ECO stage needed 38 in route-07
       and 87 in route-08, and a metal-only change can add none.
     - minor
     - One sg13g2_dlygate4sd1_1, the ECO stage's delay cell, in each group.
     - the spare check's table of kinds
   * - V6
     - The core's copy loads on the synchronized acknowledge, and a used
       spare keeps its instance name, so the crossing entry ``u_cdc.held_*``
       would not match it.
     - minor
     - The new registers load on the enables of the configuration copy's
       held registers and core copy, and the used spares' output nets take
       the RTL registers' names.
     - the sign-off's crossings and equiv checks of
       ``molding_tpd_stop_switch`` (signoff-16-stop-switch)

Revision 4
==========

Revision 4 adds the low-power stepping, the third ECO's function laid out anew
with a clock tree built to a plan. It was reviewed by reading the
requirements, the plan with Revision 4, the route-09, signoff-15, signoff-16
and eco-03 records, the flow's clock, trim, scan, hold and SRAM clock scripts,
the kit's Liberty files and the installed tree builder's options and source.
The review found five serious faults and three minor ones in how the tree, the
hold margins and the proof of the released revisions were planned. It found
the lock, the power aims' arithmetic, the SRAM lead and the setup and IR
margins sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The builder makes every balancing buffer of the ``-root_buf`` master,
       so with buf_16 named for the root, some 900 balancing and wire buffers
       of buf_16 alone would take about 20 mW, and 27 mW could not be met.
     - serious
     - The root buffer is buf_8 and no buf_16 is named, so balancing buffers
       are buf_8.
     - clock cells by master and role in route-10-low-power, and the
       sign-off's ``clock_power_mw`` against the configuration's goal
       (signoff-18-low-power)
   * - W2
     - SRAM data and mask inputs bind hold at slow (1.08 ns input hold,
       against 0.42 ns at fast), so delay cells only where fast hold is short
       leave misses at slow and typical.
     - serious
     - The ECO stage reads the sign-off's own extraction of its input
       database at slow, typical and fast, and takes every endpoint whose hold
       at some corner is below its class margin (``ECO_HOLD_CLASSES``).
     - the sign-off's hold at all three corners (signoff-18-low-power), and
       hold cells by cause and stage in route-10-low-power
   * - W3
     - Balancing on placement estimates ends where route-09's trim ended, and
       the routed trim only adds delay while the late end is the free tree.
     - serious
     - The clock's resistance and capacitance are fitted to the sign-off's
       extraction, for placement estimates and for global routes, and the tree
       builder sizes its segments and the trim balances on them. The routed
       trim was tried and is not run, since global routes then already kept
       the registers within the aim.
     - register skew at slow at the tree stage, global route and sign-off in
       route-10-low-power and signoff-18-low-power
   * - W4
     - Every change acts after placement, so equal placed databases prove
       nothing about the released revisions.
     - serious
     - Each change is in low_power/ or behind a switch whose default is the
       released behaviour, and the base's, the speed grade's and the tape-out
       base's final DEF and GDS, and ECO 3's DEF on the rebuilt tape-out base,
       were rebuilt and compared byte for byte.
     - rebuild-01-released
   * - W5
     - Leaves sized to the kit's 2.5 ns transition limit would be buf_1, about
       170 ps on a 40 fF leaf at typical against the sign-off's 150 ps.
     - serious
     - Leaves are buf_4, or larger where their load is over 60 fF.
     - the sign-off's clocks and electrical checks, and the worst clock-pin
       slew at typical in route-10-low-power
   * - W6
     - The leaf load was taken as 25 fF, where eight clock pins are 23.5 fF
       and the leaf's wire adds 12 to 20 fF.
     - minor
     - Leaves are sized on their pins and wire, 35 to 45 fF.
     - as W5
   * - W7
     - The plan named a power script that the project does not have.
     - minor
     - The figures are the sign-off's own groups, ``clock_power_mw``,
       ``sequential_power_mw``, ``combinational_power_mw`` and
       ``macro_power_mw``, and power/instances.tsv for the tree by master.
     - the power table of signoff-18-low-power
   * - W8
     - ``CTS_ARGS`` replaces ``CTS_CLUSTER_SIZE`` and ``CTS_BUF_DISTANCE``, so
       a plan that sets it loses the cluster size of eight, and the scan hold
       count of 207 was measured at the tree stage only.
     - minor
     - The stepping's flags repeat the cluster size and the buffer distance,
       and scan hold cells are counted after every stage that adds them.
     - the sign-off's fanout check, and hold cells by cause and stage in
       route-10-low-power

Revision 5
==========

Revision 5 adds the four-lane derivative, the third ECO's function with four
Chase lanes laid out in an outline of its own with the low-power stepping's
flow. It was reviewed by reading the requirements, the plan with Revision 5,
the draft limits of ``molding_tpd_four_lane``, the locked ECO bench patches,
the specification's measured figures, the four-lane records route-04,
route-05, signoff-02, signoff-04 and signoff-06, and the low-power stepping's
records. The review found three serious faults and three minor ones in the
lane latency that the locked benches fix, the planned size in the limits and
the die estimate. It found the throughput arithmetic, the information goal,
the tree plan and the floorplan's data flow sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - An added lane stage makes the drain between half-iterations 40 cycles,
       so an eight-half-iteration frame takes 2,329 cycles against the 2,321
       that the locked early-stop and stop-switch runs expect within 3.
     - serious
     - The lane path's latency is fixed for this revision. Setup closes by
       floorplan, placement and sizing, and the RTL is ECO 3's with only
       ``LANES`` changed.
     - the sign-off's bench check with ECO 3's twelve runs at four lanes, and
       the equiv and rtl checks (signoff-21-four-lane)
   * - X2
     - A cell limit of 96,000 would let the size check admit 144,000
       synthesized cells, 4.5 times the requirements' planned size.
     - serious
     - The derivative's limits keep ``cells`` at 64,000, which allows 96,000.
     - the sign-off's size check (signoff-21-four-lane)
   * - X3
     - The die was estimated at 3.6 mm2 from a measurement read as a bound,
       where route-04 measured the four-lane die at 3,775,772 um2.
     - serious
     - The plan and the limits' comment state 3.8 to 3.85 mm2, and the
       limit is 4.0 mm2.
     - the sign-off's die goal and the own utilization check at the first
       placement (route-12-four-lane, signoff-21-four-lane)
   * - X4
     - The draft counted about 10,700 flops, where four lanes have 12,580
       registers.
     - minor
     - Each ``clk`` chain holds about 1,780 flops.
     - the scan flush and the scan chain report (route-12-four-lane)
   * - X5
     - The base's supply sources lie on the base's die, so the IR check would
       feed the grid over the wrong footprint.
     - minor
     - four_lane/molding_tpd_four_lane.sources.toml is written from this
       outline's straps, and ``make power-sources-four-lane`` shows it equal
       to one written from the final database.
     - the sign-off's ir check (signoff-21-four-lane)
   * - X6
     - The stepping's SRAM lead of 0.95 ns left 226 delay cells at SRAM
       inputs, and the larger lead that clears them is bounded by the inputs'
       setup and the read's hold, not by the read's setup.
     - minor
     - The lead is set to 1.25 ns at slow from a trial on the stepping's
       signed-off layout (scripts/sram_lead_trial.tcl).
     - the lead at each corner and the SRAM input hold cells
       (route-12-four-lane)

Revision 6
==========

Revision 6 is the four-lane speed grade, the four-lane derivative's function
with the speed grade's register move at 5.70 ns, in the derivative's die and
pins. It was reviewed by reading the requirements, the plan with Revision 6,
the draft limits of ``molding_tpd_four_lane_175`` beside those of
``molding_tpd_175`` and ``molding_tpd_four_lane``, the speed grade's and the
derivative's configurations, constraints, Makefile targets and views, and the
records signoff-13, route-08, signoff-21 and route-12. The review found three
serious faults and four minor ones, in the port paths, the settings that
follow the period and the flow's reading of setup. It found the limits'
clocks, budgets, goals, cells and die, the patch's carrying over to ECO 3's
sources, the power estimate and the slack arithmetic at 5.70 ns sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Y1
     - The port plan rested on a two-lane precedent that did not happen. The
       derivative puts an sg13g2_dlygate4sd3_1 on every ``pt_in`` bit and on
       ``dec_ready``, which leaves them near -0.2 ns of setup at 5.70 ns,
       and without a delay a port register misses hold at fast.
     - serious
     - Each input group's window is derived from the reports
       (four_lane_175/trials/port_window_trial.tcl), the tree stage's repair
       holds a setup margin of 0.5 ns so that it puts no delay cell on a port
       path near its setup limit, and the revision's setup stage gives each
       port path under the hold aim the smallest cell that its window takes.
     - runs ports-01-four-lane-175 and route-13-four-lane-175, the sign-off's
       port timing in ``func`` (signoff-23-four-lane-175)
   * - Y2
     - The views and the four-lane targets read the constraints without the
       period, so the hand-off ``func`` SDC would state 7.30 ns, and the
       ECO stage would time against the derivative's sign-off configuration.
     - serious
     - ``CORE_PERIOD`` and ``SCAN_APB_BUDGET`` are set in
       four_lane_175/config.mk, in the sign-off configuration's ``func`` vars
       and in the Makefile's views, port-timing and own-check targets, and
       ``ECO_SIGNOFF`` names the revision's configuration. The views' own
       check fails on a ``func`` SDC whose ``clk`` period is not the design
       JSON's.
     - that check, seen to fail on views/four_lane's SDC against the
       revision's design JSON (flow/views/check_views_test.sh), and the
       sign-off's timing check
   * - Y3
     - The flow read 0.26 ns more setup slack than the sign-off on route-12,
       so a repair that stops at the flow's zero leaves about -0.26 ns.
     - serious
     - The repair holds a setup margin of 0.5 ns, and the revision's setup
       stage judges setup on the sign-off's slow extraction.
     - the flow's and the sign-off's slack side by side in
       route-13-four-lane-175 (+0.459 against +0.215 ns after the ECO
       stage)
   * - Y4
     - The area mapping reads no period, and the draft's next path classes
       were the lane decode's own fourth and fifth paths.
     - minor
     - The plan's bullets. The worst paths are grouped by class at placement
       and at sign-off.
     - route-13-four-lane-175
   * - Y5
     - A refit of the clock wire cannot remove a per-net spread of 189 ps.
     - minor
     - Trims for setup after routing on the sign-off's extraction. In
       route-13 sizing one buffer closed the setup class, and no trim was
       needed.
     - register skew and the launch-to-capture skew of the worst setup paths
       (signoff-23-four-lane-175)
   * - Y6
     - The information goal's comment gave 2,400 cycles for a bound of
       about 2,405.
     - minor
     - The limits' comment gives 237.5 Mb/s at 2,400 cycles.
     - the sign-off's goals check
   * - Y7
     - The speed grade's proof script writes the speed grade's sources only.
     - minor
     - tests/speed_grade/run.sh takes a revision script, and ``make
       four-lane-175-proof`` runs its four tasks on the revision's sources
       and shows its ``tpd_lane_decode`` equal to the speed grade's byte for
       byte.
     - ``make four-lane-175-proof``, 6 passed, and the CI
