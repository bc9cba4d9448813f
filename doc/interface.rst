==============================
Molding-TPD interface
==============================

Molding-TPD takes slot counts from the detector front end on its west edge,
delivers decoded frames to the framer on its east edge, carries the transmit
encoder's slot-pattern bus from south to north, and is configured over APB3
from the north. This document specifies what is seen at the ports and in the
registers, cycle by cycle where it matters, so that a checker can be built from
it. The function behind the ports (code, demapper and decoder arithmetic) is
given in the specification.

Ports
=====

The top module ``molding_tpd`` has exactly these ports, in this order. Every
output is driven from a register. A budget is the external delay before the
capturing edge for an input, or after the launching edge for an output, in the
``func`` mode, counted from the mean clock arrival at the block's registers.
In the ``shift`` mode every port's budget is 16 ns of the 40 ns test clock.
Every input is driven by sg13g2_buf_4 and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 10 42

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and function
   * - ``clk``
     - in
     - 1
     - clock
     - north
     - core clock, 7.30 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``apb_pclk``
     - in
     - 1
     - clock
     - north
     - APB clock, 20.0 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``slot_valid``
     - in
     - 1
     - ``clk``
     - west
     - 3.3 ns, a symbol is offered
   * - ``slot_sof``
     - in
     - 1
     - ``clk``
     - west
     - 3.3 ns, the symbol starts a frame
   * - ``slot_ready``
     - out
     - 1
     - ``clk``
     - west
     - 3.3 ns, the block takes a symbol
   * - ``slot_data``
     - in
     - 192
     - ``clk``
     - west
     - 3.3 ns, bits [6k+5:6k] hold the count of slot k
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - east
     - 2.9 ns, a decoded word is offered
   * - ``dec_sof``
     - out
     - 1
     - ``clk``
     - east
     - 2.9 ns, word 0 of a frame
   * - ``dec_eof``
     - out
     - 1
     - ``clk``
     - east
     - 2.9 ns, word 63 of a frame
   * - ``dec_rows``
     - out
     - 1
     - ``clk``
     - east
     - 2.9 ns, the words are rows (1) or columns (0)
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - east
     - 2.9 ns, the framer takes a word
   * - ``dec_data``
     - out
     - 64
     - ``clk``
     - east
     - 2.9 ns, the decoded word
   * - ``pt_in``
     - in
     - 144
     - ``clk``
     - south
     - 3.65 ns, slot-pattern bus in
   * - ``pt_out``
     - out
     - 144
     - ``clk``
     - north
     - 3.65 ns, after rising edge n of ``clk``, ``pt_in`` as sampled at edge
       n-1 (two register stages)
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     - north
     - 8.0 ns
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     - north
     - 8.0 ns
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - north
     - 8.0 ns
   * - ``apb_paddr``
     - in
     - 8
     - ``apb_pclk``
     - north
     - 8.0 ns, byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - north
     - 8.0 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - north
     - 8.0 ns
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - north
     - 8.0 ns
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - north
     - 8.0 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - both
     - north
     - 3.65 ns in ``func``, one bit a chain
   * - ``scan_out``
     - out
     - 8
     - both
     - north
     - 3.65 ns in ``func``, one bit a chain, low in the RTL

Seven scan chains run on ``clk`` and one on ``apb_pclk``. Which bit of
``scan_in`` and ``scan_out`` serves which chain, and the order of the
flip-flops in it, come from the scan netlist. In ``shift`` both resets are held
high.

Parameter
=========

``molding_tpd`` has one parameter, ``LANES``, the number of Chase lanes. It
changes no port, no register and no decoded result, only the group size and
the cycles a frame on the decoded port.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Name
     - Default
     - Values
   * - ``LANES``
     - 2
     - 2, the signed-off value, or 4. Any other value stops elaboration with
       an error.

Handshakes
==========

All ports on ``clk`` are sampled at its rising edge, and all ports on
``apb_pclk`` at its rising edge.

Slot port
   A transfer is a rising edge of ``clk`` at which ``slot_valid`` and
   ``slot_ready`` are both high. ``slot_sof`` and ``slot_data`` are read only
   at a transfer. ``slot_ready`` is a register output and does not depend on
   ``slot_valid`` in the same cycle. The block places no rule on
   ``slot_valid`` and takes nothing at an edge without a transfer.

Decoded port
   A transfer is a rising edge of ``clk`` at which ``dec_valid`` and
   ``dec_ready`` are both high. ``dec_valid`` and the word with its marks
   (``dec_data``, ``dec_sof``, ``dec_eof``, ``dec_rows``) are register
   outputs. Once ``dec_valid`` is high, it stays high and the word and its
   marks stay unchanged until the transfer, unless ``rst_n`` intervenes.
   ``dec_ready`` may change in any cycle and need not wait for ``dec_valid``.

APB
   APB3 with zero wait states. A transfer is a setup phase (``apb_psel`` high,
   ``apb_penable`` low) followed by an access phase (both high), which
   completes at the rising edge at which ``apb_pready`` is high.
   ``apb_pready`` is high whenever the APB side is out of reset. ``apb_prdata``
   and ``apb_pslverr`` are registered. They are loaded at the edge that ends
   the setup phase and again at every edge of the access phase at which
   ``apb_pready`` is low, and they are valid in the access phase. A write
   takes effect at the edge that completes the transfer.

Pass-through
   ``pt_out`` after rising edge n of ``clk`` equals ``pt_in`` as sampled at
   edge n-1 (two register stages), exactly, in every cycle. Neither reset
   affects it. It runs whenever ``clk`` runs, including while ``rst_n`` or
   ``apb_presetn`` is asserted. Its stages are in the scan chains, so in
   ``shift`` it carries scan data, and for two cycles after power-up its value
   is unknown.

Frames on the slot port
=======================

Each transferred symbol carries the 6-bit counts of the 32 slots. Outside a
frame the block keeps ``slot_ready`` high and discards every transferred
symbol without ``slot_sof``. A transferred symbol with ``slot_sof`` outside a
frame is symbol 0 of a new frame. From the edge that transfers it, the block
holds it in its input register with ``slot_ready`` low while it copies the
configuration and until a channel pair is empty, and then goes on with
symbol 0. The copy takes at most 8 ``clk`` and 5 ``apb_pclk`` cycles while the
APB side is out of reset. ``slot_ready`` rises again as the demapper has room,
at most four LLRs (0.8 symbol) a cycle on average. With a symbol offered in
every cycle, symbols 1 to 819 are taken within 1,030 cycles of the end of
symbol 0's hold.

Symbols 1 to 819 of the frame follow, one a transfer, with ``slot_sof`` low.
After symbol 819 the frame is complete, its channel pair is full, and the
block is outside a frame again.

A channel pair becomes empty when the decoder has read it for the last time,
in the last half-iteration of the frame it holds. With both pairs full, a new
frame's symbol 0 waits in the input register, and the front end sees
``slot_ready`` low.

Early, late and missing ``slot_sof``
-------------------------------------

A symbol with ``slot_sof`` at the place of symbol 1 to 819 of a frame is an
early start. The frame in progress is dropped and counted in the dropped
frames of FRAME_COUNT. The new symbol is taken normally as symbol 0 of a new
frame into the same channel pair, with no stall and no new configuration copy.
The new frame keeps the configuration copied for the dropped one.

When ``slot_sof`` is missing or late, the symbols after symbol 819 are
discarded until the next symbol with ``slot_sof``, which starts the next frame
as above. A frame that is not dropped takes exactly the 820 symbols from its
symbol 0.

Decoded frames
==============

Each decoded frame is 64 words, in order, from the word with ``dec_sof`` to
the word with ``dec_eof``. Word k is codeword k of the frame's last
half-iteration, which is row k when ``dec_rows`` is high and column k when it
is low, and bit i of the word is position i of that codeword's decision.
``dec_rows`` is the same for all words of a frame and is 1 exactly when the
frame's half-iteration count (after the clamp) is odd. The information bits
are positions 6 to 62 of words 6 to 62. Frames leave in the order of their
symbol 0 and never interleave, and a frame dropped at the slot port never
appears here.

Back-pressure acts a group of ``LANES`` codewords at a time, words
``LANES`` x G to ``LANES`` x G + ``LANES`` - 1 of the frame for group G. The
output buffer holds four groups, and each group takes ``LANES`` words of
output credit, two with two lanes. The port's skid and output registers hold
up to two more words, so after a long stall 10 words wait with two lanes and
16 with four. In the last half-iteration a group is issued only when one of
the four slots is free, so the lanes never stall inside a codeword.
While ``dec_ready`` is low the decoder stops between groups, the next frame's
decoding waits for the current frame's last group, the demapper fills the
other channel pair, and a further frame waits at the slot port with
``slot_ready`` low. Nothing is lost.

With symbols offered in every cycle and ``dec_ready`` held high, a frame of
eight half-iterations takes at most 9,600 / ``LANES`` cycles, 4,800 with two
lanes and 2,400 with four, measured between consecutive ``dec_sof`` transfers.

Registers
=========

Addresses are byte addresses on ``apb_paddr``. A register at offset A answers
only ``apb_paddr`` == A. Reserved bits read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5450_4401
     - constant
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0608
     - [3:0] half-iteration count (8), [11:8] ``llr_scale`` (6), other bits
       reserved
   * - 0x08
     - ALPHA
     - RW
     - 0xFFEB_8530
     - [4h+3:4h] alpha of half-iteration h, h = 0 to 7
   * - 0x0C
     - BETA_LOW
     - RW
     - 0x120E_0A06
     - [8h+5:8h] beta of half-iteration h, h = 0 to 3, bits [8h+7:8h+6]
       reserved
   * - 0x10
     - BETA_HIGH
     - RW
     - 0x221E_1A16
     - [8(h-4)+5:8(h-4)] beta of half-iteration h, h = 4 to 7, bits
       [8(h-4)+7:8(h-4)+6] reserved
   * - 0x14
     - STATUS
     - RO
     - 0x0000_0000
     - [0] decoder busy, [1] demapper inside a frame, [2] early stop
       (reserved, reads 0), other bits reserved
   * - 0x18
     - FRAME_COUNT
     - RO
     - 0x0000_0000
     - [15:0] frames decoded, [31:16] frames dropped

The reset values give alpha 0, 3, 5, 8, 11, 14, 15, 15 and beta 6, 10, 14,
18, 22, 26, 30, 34 for half-iterations 0 to 7.

An access ends with ``apb_pslverr`` high, changes nothing and returns
``apb_prdata`` = 0 in these cases:

* an address that matches no register, which includes 0x1C to 0xFF,
* a misaligned address (``apb_paddr[1:0]`` not 0),
* a write to ID, STATUS or FRAME_COUNT.

Every other access ends with ``apb_pslverr`` low. A read returns the value
left by every write completed before it.

Half-iteration count
--------------------

CONTROL[3:0] reads back exactly what was written. The decoder clamps it for
the frame that it is copied for.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Written
     - Half-iterations H
     - ``dec_rows``
   * - 0
     - 1
     - 1
   * - 1 to 8
     - as written
     - 1 when odd
   * - 9 to 15
     - 8
     - 0

Status
------

STATUS[0] is high while the decoder holds a frame, from the start of its first
half-iteration until its last word is transferred. STATUS[1] is high while the
demapper is inside a frame, from the transfer of symbol 0 until the transfer of
symbol 819. FRAME_COUNT[15:0] counts ``dec_eof`` transfers, and
FRAME_COUNT[31:16] counts frames dropped by an early ``slot_sof``. Both counts
wrap from 65,535 to 0. A frame cut off by ``rst_n`` is counted in neither.

STATUS and FRAME_COUNT are a snapshot of the core, carried continuously by a
four-phase handshake through two-stage synchronizers. The core loads its
holding register one cycle before it raises the request. The APB side loads
STATUS and FRAME_COUNT from it together at one edge of ``apb_pclk`` and
acknowledges, and the core starts the next snapshot once it sees the
acknowledge low. One round trip passes four synchronizers, about 8 ``clk`` and
8 ``apb_pclk`` cycles, so each read while both domains are out of reset shows
every field as its definition above gives it at some time at most 400 ns
before the read, except the reads that the reset sections give the last
snapshot before a core reset or 0 after an APB reset.

Configuration copy
==================

CONTROL, ALPHA, BETA_LOW and BETA_HIGH are copied into the core once a frame,
when symbol 0 of a frame is transferred outside a frame. The copy is a
four-phase handshake. The core raises the copy request, the APB side loads a
holding register from all four registers at one edge of ``apb_pclk`` and
raises the acknowledge at the next, and the core loads its copy register from
the holding register and drops the request. The APB side drops the
acknowledge when it sees the request low, and the core starts a new request
only when it sees the acknowledge low. The holding register has no reset and
changes only at the next request. The copy travels with the frame's channel
pair, so the demapper and the decoder of one frame use the same values.

The copy decides which writes a frame uses:

* a write completed before the transfer of symbol 0 applies to that frame,
* a write completed after the next rise of ``slot_ready`` applies to the next
  frame,
* a write completed between the two applies to this frame or the next. The
  order is free, but the frame always gets the four registers as they stood at
  one edge of ``apb_pclk``. Of two writes in that window, the second never
  applies without the first.

A frame started by an early ``slot_sof`` makes no copy and uses the
configuration of the frame that it replaced.

Resets
======

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each
passes a synchronizer in its domain for both assertion and release, so a reset
acts on clock edges only. Each must last at least 100 ns, with both clocks
running. A shorter pulse is outside this specification. The pass-through runs
through both resets.

Core reset alone
----------------

``slot_ready`` and ``dec_valid`` fall no later than the fourth rising edge of
``clk`` after ``rst_n`` falls, and stay low until after ``rst_n`` rises. The
transfers that happen in between belong to frames that the reset drops. Frames
in flight are dropped, both channel pairs are emptied, and the counters are
cleared. A decoded frame cut off by the reset ends without ``dec_eof``. The
core's copy of the configuration returns to the reset values, and the APB
registers keep theirs.

``slot_ready`` rises at the third or fourth rising edge of ``clk`` after
``rst_n`` rises. The first transfer after that is taken like any other: a
symbol with ``slot_sof`` starts a frame, which copies the configuration that
the APB registers hold, and a symbol without it is discarded. A checker waits
for ``slot_ready`` rather than counting cycles. ``dec_valid`` stays low until a
frame has been decoded.

The APB port keeps working. Until the first snapshot after the release, STATUS
and FRAME_COUNT read the last snapshot taken before the reset. The core drops a
copy or snapshot request in progress, and the APB side returns its side to idle
when it sees the request low.

APB reset alone
---------------

``apb_pready`` falls no later than the fourth rising edge of ``apb_pclk`` after
``apb_presetn`` falls and rises at the third or fourth rising edge of
``apb_pclk`` after it rises. The registers return to their reset values, and
STATUS and FRAME_COUNT read 0 until the next snapshot. An access whose setup
phase falls in the reset waits with ``apb_pready`` low and completes as if it
had started in the first cycle out of reset: a read returns the reset value,
and a write takes effect.

The core goes on decoding. A copy in progress, or one that would start while
the APB reset is seen in the core, is aborted, and that frame uses the
configuration last copied. When the abort and the acknowledge reach the core
together, the frame takes either the configuration last copied or the complete
set in the holding register, never a mixture. A snapshot in progress is
completed or repeated once the APB side is out of reset.

Both resets together
--------------------

Both domains reset as above. The core's copy register and the APB registers
have the same reset values, so the first frame after the release uses the
reset values whichever domain is released first.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB write to CONTROL, ALPHA or a BETA register during a copy
     - this frame or the next, order free, with all four registers taken at
       one edge
   * - read of STATUS or FRAME_COUNT while a snapshot arrives
     - the old or the new snapshot, order free, each register whole
   * - read of STATUS, then of FRAME_COUNT
     - the two reads may come from different snapshots
   * - write, then read of the same register
     - the read returns the written value (reserved bits 0)
   * - ``dec_ready`` low in the last half-iteration while the next frame is
       stored
     - the next frame waits, frames leave in order, nothing is lost
   * - both channel pairs full when symbol 0 arrives
     - symbol 0 waits in the input register with ``slot_ready`` low
   * - ``slot_sof`` early, late or missing
     - as specified for the slot port, the dropped frame counted
   * - ``rst_n`` during a copy
     - the copy is abandoned, the next frame copies afresh
   * - ``apb_presetn`` during a copy
     - the frame uses the last copy, or the whole holding register when the
       acknowledge arrives with the abort
   * - ``rst_n`` during output
     - the frame ends without ``dec_eof`` and is not counted
   * - ``rst_n`` and ``apb_presetn`` together
     - both reset, the first frame after them uses the reset values
   * - count of 0 or of 9 to 15 written
     - read back as written, decoded with 1 or 8 half-iterations
   * - either reset, any time
     - ``pt_out`` after rising edge n of ``clk`` equals ``pt_in`` as sampled
       at edge n-1 (two register stages)
