===============================
Molding-TPD specification
===============================

Molding-TPD is the receive decoder of the optical terminal modem. A 2x16-PPM
demapper turns the photon counts of 32 slots into 4-bit log-likelihood ratios
(LLRs), and a turbo product decoder with two Chase-II lanes decodes a 64x64
extended BCH(64,57) product code in up to eight half-iterations. The decoded
frame leaves as 64 words of 64 bits. The block also carries the transmit
encoder's 144-bit slot-pattern bus from its south edge to its north edge
through two register stages.

The block is one flat level, ``molding_tpd``, in IHP SG13G2. It runs at
137 MHz on the core clock and takes its configuration over APB3 on a second,
asynchronous clock. The ports, registers and handshakes are specified in the
interface specification. This document gives the function bit-exact, the
units, the schedule and the implementation plan: timing budget, resets,
clocking, floorplan, power grid and test.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level, top module, sign-off configuration
     - ``molding_tpd``, ``signoff/molding_tpd.toml``
   * - Core clock and reset
     - port and SDC clock ``clk`` at 7.30 ns, reset ``rst_n``, active low
   * - APB clock and reset
     - port and SDC clock ``apb_pclk`` at 20.0 ns, asynchronous to ``clk``,
       reset ``apb_presetn``, active low
   * - Modes
     - ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
       (``test_mode`` 1, ``scan_en`` 1, both clocks 40 ns)
   * - Corners
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - Lane count
     - parameter ``LANES`` of ``molding_tpd``, 2 (default and signed off) or 4

The SRAMs' fast view is characterized at -55 C. It stands in for the fast
corner.

Function
========

Code
----

Rows and columns are codewords of the extended BCH(64,57) code, which is the
Hamming(63,57) code with primitive polynomial g(x) = x^6 + x + 1 and an
overall even parity bit. The positions of a codeword are numbered 0 to 63.

Position i from 0 to 62 has the parity-check column col(i) = alpha^i, a 6-bit
vector whose bit b is the coefficient of x^b in x^i mod g(x). The first
columns are col(0) = 0x01, col(1) = 0x02 up to col(5) = 0x20, then
col(6) = 0x03 and col(7) = 0x06. Every nonzero 6-bit value is the column of
exactly one position. Position 63 carries the overall parity and has
col(63) = 0.

The syndrome s of a 64-bit word is the XOR of col(i) over the positions 0 to
62 that hold a 1. The parity p is the XOR of all 64 bits. A word is a codeword
when s = 0 and p = 0.

The code is systematic. Information bits u_0 to u_56 sit at positions 6 to 62
(u_k at position 6 + k). Positions 0 to 5 hold the remainder of x^6 u(x)
divided by g(x), the coefficient of x^b at position b. Position 63 makes the
parity even.

Product code
------------

A frame holds 4,096 code bits. Frame bit n (0 to 4,095) sits at row n/64 and
column n%64. The 3,249 information bits q = 0 to 3,248 sit at row 6 + q/57 and
column 6 + q%57. The encoder codes rows 6 to 62 first and then all 64 columns,
after which every row and every column is a codeword.

Symbols
-------

Each channel symbol is one of 32 slots, 16 positions in each of two
polarizations. Slot k = 16 x polarization + position carries the 5-bit value
k. Symbol m carries frame bits 5m to 5m+4 with the most significant bit of k
first, so frame bit 5m+j is bit 4-j of k. A frame is exactly 820 symbols.
Symbol 819 carries frame bit 4,095 as its bit 4. Its bits 3 to 0 are not frame
bits. The transmitter sends 0 there, and the demapper drops them.

Demapper arithmetic
-------------------

The detector front end delivers the unsigned 6-bit count (0 to 63) of every
slot for each symbol. For each symbol bit b from 0 to 4 the demapper forms the
difference between the largest count over the slots whose bit b is 0 and the
largest count over the slots whose bit b is 1::

   diff_b = max{count_k : bit b of k = 0} - max{count_k : bit b of k = 1}
   LLR_b  = clamp((diff_b * llr_scale + 8) >>> 4, -7, +7)

Here diff_b ranges from -63 to 63, ``llr_scale`` is the unsigned 4-bit factor
of the frame (0 to 15), and ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity. The LLR is a 4-bit two's-complement value, and
a positive LLR favours bit 0. Throughout the decoder the hard decision of a
value v is 1 exactly when v < 0.

Units
=====

Every unit is one module in its own file. SRAMs, clock gates and synchronizers
sit behind wrappers. The instance names in the top are given with each unit.

The number of Chase lanes is the parameter ``LANES`` of ``molding_tpd``, which
the top passes to the units that depend on it. Only 2 and 4 are legal, and
elaboration stops with an error on any other value, because 64 codewords do not
split into groups of three and three rows of a tile cannot come from its two
SRAM words under a fixed mask. The block is built and signed off with two
lanes, the default. Four lanes must still elaborate and pass a short testbench
run, so that a four-lane derivative is one parameter away. The decoded results
do not depend on the lane count, because every codeword of a half-iteration is
decoded from the previous half-iteration's values alone.

``tpd_demapper`` (``u_demapper``)
   Registers one symbol per accepted cycle and computes its five LLRs with ten
   16-input maximum trees. A gearbox packs the LLRs into row segments of four
   and writes each segment into the channel buffer once all four of its LLRs
   exist, so it takes at most four LLRs, or 0.8 symbol, a cycle. Symbol 0 of a
   frame is marked by ``slot_sof`` and waits in the input register for the
   configuration copy and a free channel pair. A frame cut short by an early
   ``slot_sof`` is dropped and counted. The demapper scales with the
   ``llr_scale`` copied for its frame.

``tpd_chan_buffer`` (``u_chan_buffer``)
   Holds the four 256x32 channel SRAMs ``ch0`` to ``ch3`` as two pairs. The
   demapper fills one pair while the decoder reads the other, and the pairs
   change roles at frame boundaries. The configuration copied for a frame
   stays with the frame's pair.

``tpd_soft_store`` (``u_soft_store``)
   Holds the four 256x48 soft-value SRAMs ``sv0`` to ``sv3`` as two sets,
   which alternate between the reads and the writes of successive
   half-iterations. Address, data and bit mask come from registers at the SRAM
   pins.

``tpd_transpose`` (``u_transpose``)
   Reads one tile a cycle from a channel pair and a soft set at the same
   address, registers it at the SRAM pins (pin-band register), selects the
   pair and the set (select register), and routes the tile rows or columns of
   the group to the lanes through the read crossbar (crossbar register). The
   write crossbar places the lanes' results in the words and bit masks of the
   other soft set. In column order it transposes on the way in and back on the
   way out.

``tpd_chase_lane`` (``lane[j].u_lane`` for j = 0 to ``LANES`` - 1)
   Decodes one codeword of 64 positions in 16 beats of four positions, with
   receive, decode and emit stages of at most 16 cycles each. Decode issues
   the 16 test patterns in 8 cycles, two a cycle. The lane is specified
   bit-exact below. Its sub-modules are named ``tpd_lane_*``.

``tpd_scheduler`` (``u_scheduler``)
   Sequences frames and half-iterations, generates the tile addresses, starts
   the lanes a group at a time, and hands channel pairs between the demapper
   and the decoder. At decode start it loads the half-iteration count, alpha
   and beta from the configuration stored with the frame's pair, and clamps
   the count to 1 to 8. In the last half-iteration it issues a group only
   against a credit for one slot of the output buffer.

``tpd_output`` (``u_output``)
   Collects the lanes' decisions of each beat into 64-bit words, one a
   codeword, in four slots of ``LANES`` words, one slot a group, and drives
   the ``dec_`` port from them.

``tpd_apb_regs`` (``u_apb_regs``)
   The APB3 slave in the ``apb_pclk`` domain. It holds the configuration
   registers and the APB side of the status registers.

``tpd_cdc`` (``u_cdc``)
   Carries the configuration copy from the APB registers into the core once a
   frame, and the continuous status snapshot from the core to the APB side,
   each by a four-phase handshake with a holding register without reset on its
   source side. It also synchronizes the APB reset into ``clk``.

``tpd_passthrough`` (``u_passthrough``)
   Two register stages, ``stage1`` and ``stage2``, from ``pt_in`` to
   ``pt_out`` on ``clk``, without reset and without a clock gate, both in scan.

Wrappers
   ``tpd_sram_256x32`` and ``tpd_sram_256x48`` instantiate
   RM_IHPSG13_1P_256x32_c2_bm_bist and RM_IHPSG13_1P_256x48_c2_bm_bist as
   ``macro``, with ports ``clk``, ``enable``, ``write``, ``address``,
   ``write_data``, ``write_mask`` and ``read_data``. They hold no logic but
   the ties: the BIST inputs are tied low and A_DLY is tied high. The SRAM
   instance paths end in ``ch0`` to ``ch3`` and ``sv0`` to ``sv3``
   (``u_chan_buffer.ch0.macro``, for example). ``tpd_clock_gate`` is
   sg13g2_slgcp_1 with GATE as the enable and SCE as ``test_mode``.
   ``tpd_sync`` is a two-stage synchronizer. ``tpd_reset_sync`` is the reset
   synchronizer described under Resets, instantiated as ``u_core_reset`` and
   ``u_apb_reset``.

The lane has fixed ports, which the lane's own test drives directly.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and core reset
   * - ``test_mode``
     - in
     - 1
     - holds the lane's clock gates open
   * - ``in_valid``, ``in_first``
     - in
     - 1
     - a beat, and beat 0 of a codeword, whose 16 beats come on 16
       consecutive cycles
   * - ``in_channel``
     - in
     - 16
     - c of position 4c+k at bits [4k+3:4k]
   * - ``in_extrinsic``
     - in
     - 24
     - w of position 4c+k at bits [6k+5:6k]
   * - ``in_alpha``, ``in_beta``
     - in
     - 4, 6
     - alpha and beta of the half-iteration, held for the 16 beats
   * - ``out_valid``, ``out_first``
     - out
     - 1
     - an output beat, and beat 0, on 16 consecutive cycles a codeword
   * - ``out_decision``
     - out
     - 4
     - D of position 4c+k at bit k
   * - ``out_extrinsic``
     - out
     - 24
     - w' of position 4c+k at bits [6k+5:6k]

Output beat c follows input beat c by exactly ``LANE_LATENCY`` cycles, a
parameter that the lane states and that the scheduler and the transpose use.
Codewords may follow each other back to back, one every 16 cycles, or with any
gap.

Chase-II decoding
=================

A lane decodes one codeword from the channel LLRs c_i (4-bit signed, -7 to 7)
and the stored extrinsic values w_i (6-bit signed, -32 to 31, zero in the first
half-iteration) of its 64 positions, with the half-iteration's alpha a (4-bit
unsigned) and beta b (6-bit unsigned). Arithmetic shifts round towards minus
infinity. The steps are exact.

1. Soft input. y_i = clamp(c_i + ((a x w_i) >>> 3), -63, +63), where the
   signed product a x w_i lies between -480 and 465. The hard decision is
   h_i = 1 when y_i < 0, and the magnitude is m_i = abs(y_i), from 0 to 63.

2. Syndrome and parity. s and p of the word h, as defined for the code.

3. Least reliable positions. LRP[0] to LRP[3] are the four positions with the
   smallest pairs (m_i, i) compared lexicographically, so that ties go to the
   lower position, in ascending order. In hardware the four pairs of each beat
   are sorted in one stage, the lower position first on equal magnitudes, and
   merged with the held sorted list in the next. On equal magnitudes the held
   entry wins, which gives the same order because earlier beats carry lower
   positions.

4. Test patterns. For t = 0 to 15, F_t is the set of LRP[k] for which bit k of
   t is 1. The pattern's syndrome is s_t = s XOR the XOR of col(i) over F_t,
   and its parity is p_t = p XOR (the number of ones in t, modulo 2). The
   pattern is decoded by the extended Hamming rule:

   * s_t = 0 and p_t = 0: valid, with no correction.
   * s_t != 0 and p_t = 1: valid, the correction e_t is the position i from 0
     to 62 with col(i) = s_t.
   * s_t = 0 and p_t = 1: valid, e_t = 63.
   * s_t != 0 and p_t = 0: a double error, no candidate.

   A valid pattern's flip set Delta_t is the symmetric difference of F_t and
   {e_t}. Its candidate C_t is h with the positions of Delta_t inverted, and
   its metric M_t is the sum of m_i over Delta_t (0 to 315, 9 bits).

5. Decision. D is the valid candidate with the smallest metric, ties going to
   the lowest t, and M_D is its metric. When no pattern is valid, D = h and no
   position has a competitor.

6. Extrinsic value. For each position j, d_j = +1 when D_j = 0 and -1 when
   D_j = 1. A competitor at j is any valid candidate C_t with C_t[j] != D_j,
   that is, one whose flip set differs from D's in whether it holds j. M_C(j)
   is the smallest metric among the competitors at j. The extrinsic value is
   e_j = d_j x (M_C(j) - M_D) - y_j when a competitor exists, and e_j = d_j x b
   when none does. It is signed and lies between -378 and 378 (10 bits).

7. Write-back. w'_j = clamp(e_j >>> 1, -32, +31). The fractional bit is
   truncated towards minus infinity.

8. Outputs. Each codeword yields D (64 bits, used only in the last
   half-iteration) and w' (64 values of 6 bits, written back in every
   half-iteration but the last).

The lane keeps two 64-entry soft-input buffers, used by alternate codewords
and clock-gated in groups of four entries. Counting from the cycle in which
the lane takes input beat 0 of a codeword as cycle 0, the receive stage writes
the group of beat c at the end of cycle c + 2, and emit takes the same group
into its fetch register at the end of cycle 31 + c. The codeword two later,
following back to back, takes beat c in cycle 32 + c and writes the group
again at the end of cycle 34 + c. Emit therefore reads every entry three
cycles before it is rewritten. Up to three stages may be added between the
buffer write and the emit fetch, since a rewrite at the edge that loads the
fetch register still leaves the old value in it. A fourth would need a third
buffer.

An assertion in the lane (``buffer_read_before_rewrite``) checks that order at
every buffer write: the group must have been read by emit since it was last
written, or be read in the same cycle. A second assertion
(``bank_shared_by_codewords``) checks that decode and emit, which share each
bank's read port, never read the same bank in one cycle.

Memories and tile layout
========================

The frame is stored as 256 tiles of 4x4 positions. Row r and column c lie in
tile t = 16 x (r/4) + c/4, at tile row r%4 and tile column c%4. Tile t is
address t of both SRAMs of a pair or set. The first SRAM holds tile rows 0 and
1 and the second tile rows 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Store
     - SRAMs
     - Word at address t
   * - channel pair P0
     - ``ch0``, ``ch1`` (256x32)
     - LLR of tile row tr, tile column tc at bits
       [4(4(tr%2)+tc)+3 : 4(4(tr%2)+tc)]
   * - channel pair P1
     - ``ch2``, ``ch3`` (256x32)
     - as P0
   * - soft set S0
     - ``sv0``, ``sv1`` (256x48)
     - extrinsic value of (tr, tc), signed 6 bits, at bits
       [6(4(tr%2)+tc)+5 : 6(4(tr%2)+tc)]
   * - soft set S1
     - ``sv2``, ``sv3`` (256x48)
     - as S0

The demapper writes row segments. Segment s holds frame bits 4s to 4s+3,
which are row s/16 and columns 4(s%16) to 4(s%16)+3. It goes to address
16 x ((s/16)/4) + s%16 of the first or second SRAM of the pair by its tile
row, as 16 bits under the write mask: bits [15:0] for an even tile row and
bits [31:16] for an odd one. A frame is 1,024 segment writes.

Each SRAM has one port. A read takes one cycle, and A_DOUT holds its value
until the next read. No SRAM is read and written in the same cycle: within a
half-iteration the lanes read one soft set and write the other, a channel pair
is written only by the demapper and read only by the decoder, and the
schedule below keeps the boundaries between half-iterations and between frames
apart.

Half-iteration schedule
=======================

A frame is decoded in H half-iterations, h = 0 to H-1, where H is the frame's
count after the clamp (1 to 8). Even half-iterations work on rows and odd ones
on columns, so the last half-iteration works on rows exactly when H is odd.

A half-iteration issues 64 / ``LANES`` groups G of ``LANES`` codewords, each
in 16 beats c = 0 to 15, one tile read a beat. Every beat reads both SRAMs of
the channel pair and, from half-iteration 1 on, both SRAMs of the soft set.
With PARTS = 4 / ``LANES``, group G covers tile row g = G / PARTS in row order,
or tile column g in column order, and part p = G % PARTS of its tiles. Lane j
decodes tile row (in column order tile column) p x ``LANES`` + j of each tile,
so it decodes codeword k = 4g + p x ``LANES`` + j = G x ``LANES`` + j of the
half-iteration.

In row order beat c reads tile 16g + c, at address {g, c}, and lane j gets
columns 4c to 4c+3 of row k. In column order beat c reads tile 16c + g, at
address {c, g}, and lane j gets rows 4c to 4c+3 of column k. Lane j returns
positions 4c to 4c+3 of codeword k for beat c, and they are written back at
the address that the beat read, in the other soft set.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Per half-iteration
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - groups, each of ``LANES`` codewords
     - 32
     - 16
   * - parts of a tile (PARTS)
     - 2
     - 1
   * - tile reads
     - 512, each tile twice
     - 256
   * - soft SRAMs written a beat in row order
     - one, full word
     - both, full words
   * - soft SRAMs written a beat in column order
     - both, two 12-bit fields a word
     - both, full words
   * - decoded words a group (last half-iteration)
     - 2
     - 4

Half-iteration 0 reads no soft set, so its extrinsic input is zero, and writes
S0. Half-iteration h >= 1 reads S[(h+1)%2] and writes S[h%2]. The last
half-iteration writes no soft set and delivers its decisions to the ``dec_``
port instead. With H = 1 the only half-iteration reads none, writes none and
delivers.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - h
     - Order
     - Reads
     - Writes (when not the last)
   * - 0
     - rows
     - channel pair
     - S0
   * - 1, 3, 5, 7
     - columns
     - channel pair and S0
     - S1
   * - 2, 4, 6
     - rows
     - channel pair and S1
     - S0

The next half-iteration of a frame reads the set that the current one writes,
so it issues its first read only after the last tile of the current one is
written. The first half-iteration of the next frame reads no soft set and
writes S0, which the current frame has finished reading by then, so it follows
the current frame's last read with no gap.

Write-back
----------

In row order the lanes return whole tile rows. With two lanes they are tile
rows 2p and 2p+1, which fill one word of the SRAM that holds them, so only
that SRAM of the set is written: the first SRAM for p = 0 and the second for
p = 1. With four lanes both SRAMs are written with full words.

In column order the lanes return tile columns of all four tile rows, so both
SRAMs of the set are written a beat. With two lanes each word takes the two
12-bit fields of tile columns 2p and 2p+1 in its two tile rows, which are bits
[24r + 12p + 11 : 24r + 12p] for r = 0 and 1, under the bit mask. The group of
the other part writes the rest of the word at its own pass. With four lanes
every write is a full word, and the mask is all ones.

The mask, like the address and data, comes from a register at the SRAM pins,
so the 192 mask pins of the soft-value SRAMs take the same input hold repair
as their data pins.

Output credit
-------------

In the last half-iteration each group delivers ``LANES`` words, codewords
G x ``LANES`` to G x ``LANES`` + ``LANES`` - 1 in that order, so word k of the
frame is codeword k. The output buffer holds four slots of ``LANES`` words, one
slot a group. The scheduler starts with four credits, takes one when it issues
the first beat of a group of the last half-iteration, and gets it back when
the last word of a slot has left the buffer. A group without a credit waits
before its first beat, so a lane never stalls inside a codeword. With two
lanes a credit stands for two words.

Throughput
==========

A half-iteration issues 1,024 / ``LANES`` tile reads on consecutive cycles,
512 with two lanes. The drain between two half-iterations of a frame follows
from the register list of the path from the tile address to the written tile.
The table follows the last beat of the last group and gives the cycle at whose
end each register takes it, counting the cycle in which the scheduler's issue
register takes it as cycle 0. The lane's part is ``LANE_LATENCY`` = 34 cycles,
from cycle 6 to cycle 39, and it does not depend on the lane count.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Register or step
     - Cycles
     - Last beat, end of cycle
   * - issue register (``u_scheduler``)
     - 1
     - 0
   * - SRAM input registers at the pins
     - 1
     - 1
   * - SRAM read
     - 1
     - 2
   * - pin-band register
     - 1
     - 3
   * - select register (pair and set)
     - 1
     - 4
   * - crossbar register
     - 1
     - 5
   * - lane: alpha times extrinsic
     - 1
     - 6
   * - lane: soft input
     - 1
     - 7
   * - lane: sort of the beat's four magnitudes, buffer write
     - 1
     - 8
   * - lane: merge into the held list
     - 1
     - 9
   * - lane: decode, eight issue cycles, magnitudes, metrics, search
     - 11
     - 20
   * - lane: decision
     - 1
     - 21
   * - lane: emit select and fetch, 16 beats
     - 16
     - 37
   * - lane: extrinsic value
     - 1
     - 38
   * - lane: write-back register (lane output)
     - 1
     - 39
   * - write registers at the pins (address, data, mask)
     - 1
     - 40
   * - SRAM write
     - 1
     - 41

The last tile is written at the end of cycle 41. The scheduler leaves
``LANE_LATENCY`` + 5 = 39 issue cycles idle after the last read of a
half-iteration, so the first read of the next one is issued in cycle 40 and
reaches the SRAM at the end of cycle 42, one cycle after the last write. The
first half-iteration of the next frame follows the last read with no idle
cycle. A frame of H = 8 half-iterations then takes

   8 x 1,024 / ``LANES`` + 7 x (``LANE_LATENCY`` + 5) cycles,

which is 8 x 512 + 7 x 39 = 4,369 cycles with two lanes and
8 x 256 + 7 x 39 = 2,321 with four, plus a few cycles that the formula does not
count (the four-lane design measured one more than its formula). The bound is
one frame per 9,600 / ``LANES`` cycles, 4,800 with two lanes and 2,400 with
four, so two lanes leave about 430 cycles (9%). At 137 MHz, 4,369 cycles a
frame carry 102 Mb/s of information (3,249 bits a frame), and the bound
93 Mb/s. Each stage added to the path costs 7 cycles a frame.

The figure that counts is the one measured. The testbench's sustained workload
prints ``FIGURE lanes N``, the lane count of the RTL it runs, and
``FIGURE frame_cycles N``, the mean number of cycles between consecutive
``dec_sof`` transfers in steady state with ``dec_ready`` high. The sign-off
goals hold ``FIGURE frame_cycles`` times ``FIGURE lanes`` at 9,600 at most and
``FIGURE lanes`` between 2 and 4. With two lanes the workload measures
4,370 cycles a frame (run signoff-06-route-06). The four-lane design measured 2,322 in
run signoff-04-route-05.

The demapper needs at least 1,024 cycles for a frame (about 1,030 with the
gearbox). With two lanes the decoder is the slower side for every H of 2 or
more (2 x 512 + 39 = 1,063 cycles), and the input is back-pressured. With
H = 1 the decoder needs fewer cycles than the demapper, so the symbol rate sets
the frame rate. With four lanes the decoder is the slower side from H = 4 on.

Timing budget
=============

The core clock period is 7.30 ns. Setup is checked at the slow corner with
220 ps of uncertainty and hold at both corners with 50 ps, with 5% derates on
cells and nets. A scan flip-flop (sg13g2_sdfrbpq_1) has about 0.35 ns of
clock-to-output and 0.35 ns of setup at the slow corner, and about 0.15 ns of
clock-to-output at the fast corner.

SRAM read path
--------------

The SRAM's clock-to-output is 5.15 to 5.55 ns at the slow corner over its
characterized slews and loads. With the 5% derate the worst case is 5.83 ns,
and 7.30 - 0.22 - 5.83 leaves 1.25 ns, or about 0.9 ns after the setup of the
capturing register. Every SRAM output therefore goes straight into a register
at its pin edge, the pin-band register, with no logic or multiplexer in front
of it.

SRAM input hold and the clock lead
----------------------------------

The SRAM's input setup is negative, but its input hold is large. The table
gives the hold that a register beside the pin must meet if both are clocked at
the same time, with the derates applied.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Corner, pins
     - SRAM hold
     - Register clock-to-output
     - Shortfall with no lead
     - Lead available
   * - slow, address
     - 0.85 ns
     - 0.34 ns
     - 0.62 ns
     - 0.80 ns
   * - slow, data and mask
     - 1.08 ns
     - 0.34 ns
     - 0.86 ns
     - 0.80 ns
   * - fast, address
     - 0.34 ns
     - 0.15 ns
     - 0.26 ns
     - about 0.36 ns
   * - fast, data and mask
     - 0.42 ns
     - 0.15 ns
     - 0.35 ns
     - about 0.36 ns

The shortfall is the hold times 1.05, plus the 50 ps hold uncertainty, less
the clock-to-output times 0.95. Delay cells on 704 pins (address, data and mask
of all eight SRAMs) in the densest part of the floorplan would take 700 to
1,400 cells, and delaying only the capturing registers does nothing for these
pins. Every SRAM clock pin is instead clocked about 0.8 ns ahead of the
registers around it at the slow corner, from a branch taken near the root of
the tree. The lead is a difference of buffer delays, so at the fast corner it
shrinks with them to about 0.36 ns. It covers the address pins at both
corners and leaves the data and mask pins within a few tens of picoseconds,
which the wires and a few delay cells make up. The clock script sets the lead
and reports it at both corners. The soft-value SRAMs' 192 mask pins were tied
in the four-lane design. With two lanes the column-order writes drive them
from registers at the pins, and they are repaired with the data pins.

The lead adds 0.8 ns to the read path, which then has about 1.7 ns for the
wire from the pin to the pin-band register. It takes 0.8 ns from the paths into
the SRAM, which start at registers in the pin band and still have over 5 ns to
spare, the largest SRAM setup (on the enables) being under 0.5 ns.

Logic paths and ports
---------------------

A register-to-register path has 7.30 - 0.22 - 0.35 - 0.35 = 6.38 ns, or
about 6.1 ns of logic and wire after the derate. The only recurrence is the
merge of the least reliable positions: the four new magnitudes are sorted in
the stage before, and only the merge of two sorted lists of four, three levels
of compare-and-exchange, is in the loop. The write-back stage keeps at least
1.5 ns of slow-corner slack in the base design for the rounding that the first
ECO adds there.

Every input port goes straight into a register and every output comes straight
from one. ``slot_valid`` and ``slot_sof`` also reach the ``slot_ready``
register through a few gates, since the symbol offered in a cycle decides
whether the next may follow. Port budgets count from the mean clock arrival
at the registers.
What is left inside the block is the period less the budget, the uncertainty
and a register's setup or clock-to-output (0.35 ns). That is
7.30 - 3.3 - 0.22 - 0.35 = 3.43 ns on the slot port, 3.83 ns on the ``dec_``
port (2.9 ns budget), 3.08 ns on ``pt_in`` and ``pt_out`` (3.65 ns) and
20.0 - 8.0 - 0.22 - 0.35 = 11.4 ns on the APB port. The pass-through's middle
stage crosses the die from south to north in about 1 ns of buffered wire
within its 6.38 ns.

Resets
======

Each domain has one reset synchronizer, ``tpd_reset_sync``. Its first two
stages are flip-flops without reset that take the raw port, so assertion and
release both pass two ``clk`` or ``apb_pclk`` edges. Their output clears the
domain's port outputs (``slot_ready`` and ``dec_valid`` in the core,
``apb_pready`` on the APB side) through their D inputs. A third stage drives
the asynchronous reset of the rest of the domain. Every reset therefore takes
effect on clock edges, and a domain's outputs change only within their
budgets. In ``test_mode`` the domain reset is the raw port.

The core's copy register is reset by ``rst_n`` to the APB registers' reset
values and not by ``apb_presetn``. The holding registers of both handshakes
have no reset. The APB reset reaches the core through a two-stage synchronizer
and aborts a configuration copy in progress.

Minimum length
--------------

A reset must last until both sides of every handshake it touches are idle, so
that the first transfer after the release starts from idle on both sides. Both
clocks must run during a reset.

For ``rst_n`` the chain is the core's three reset stages (3 x 7.30 = 21.9 ns),
then the APB side seeing the dropped request through two synchronizer stages
and dropping its acknowledge in one more edge (3 x 20.0 = 60 ns), then the
core's synchronizer seeing the acknowledge low (2 x 7.30 = 14.6 ns), 96.5 ns
in all.

For ``apb_presetn`` the chain is the APB side's three reset stages
(3 x 20.0 = 60 ns), which clear its acknowledges, then the core seeing the APB
reset through its synchronizer and dropping a copy request
(3 x 7.30 = 21.9 ns), 81.9 ns in all.

The minimum length of either reset is 100 ns, which is 14 ``clk`` cycles at
7.30 ns and 18 at 5.70 ns, and 5 ``apb_pclk`` cycles.

One domain alone
----------------

``rst_n`` alone drops the frames in flight, empties both channel pairs, clears
the counters and returns the core's copy register to the reset values. The
APB registers keep their values, and the configuration is copied again for the
next frame. The pass-through keeps running.

``apb_presetn`` alone returns the APB registers to their reset values, and
STATUS and FRAME_COUNT read 0 until the next snapshot. A copy in progress is
aborted, and the core decodes on with the configuration it last copied.

Each domain's reset returns its side of every handshake to idle, and the other
side sees an aborted transfer, never a hang. The outcome at the ports, cycle
by cycle, is in the interface specification.

Clocking
========

``clk`` has one tree with its root at the north pin, at the corridor's north
end. It is built with the kit's fanout limit of 8, on clock pins too. The
eight SRAM clock pins are fed from a branch taken near the root, so that they
lead the registers by about 0.8 ns at the slow corner. The pass-through stages
are on the main tree and are not gated. Port registers are held near the mean
clock arrival of the registers.

Clock gates (``tpd_clock_gate`` on sg13g2_slgcp_1) cover the lanes' soft-input
buffers, one gate for each group of four entries, the lanes' stage registers
and the other banks that load on an enable. The gate's test enable is
``test_mode``, which holds every gate open.

``apb_pclk`` has its own small tree, also rooted at the north edge. The two
clocks are asynchronous and cross only through these schemes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signal
     - Direction
     - Scheme
   * - copy request, status request
     - core to APB
     - two-stage synchronizer
   * - copy acknowledge, status acknowledge
     - APB to core
     - two-stage synchronizer
   * - configuration holding register
     - APB to core
     - held data, loaded by the core on the synchronized acknowledge
   * - status holding register
     - core to APB
     - held data, loaded by the APB side on the synchronized request
   * - APB reset
     - APB to core
     - two-stage synchronizer
   * - ``rst_n``, ``apb_presetn``
     - port to domain
     - reset synchronizer

The modes are ``func``, with ``test_mode`` and ``scan_en`` at 0, and
``shift``, with both at 1 and both clocks at 40 ns (25 MHz). In ``shift`` every
port is budgeted at 16 ns.

Floorplan
=========

The outline is a rectangle 1.5 times as wide as it is tall, whose core gives
46% utilization (standard cells and SRAMs over the core area) at the first
placement. The SRAMs take

   4 x 416.64 x 118.78 + 4 x 596.48 x 118.78 = 481,354 um2 (0.481 mm2).

The cells are estimated at 0.62 to 0.78 mm2 until the first synthesis. The
core then needs (0.481 + 0.62) / 0.46 = 2.39 mm2 to (0.481 + 0.78) / 0.46 =
2.74 mm2, which at 1.5:1 is 1,895 x 1,263 um to 2,028 x 1,352 um. The plan
takes the middle, about 1,950 x 1,300 um. The flow computes the core from the
cell area of the first synthesis.

The four-lane design has a core of 2,352.48 x 1,568.70 um (section Measured
figures). With two lanes the die is estimated at about 2.84 mm2, a core of
about 2,040 x 1,360 um, from the synthesized area of one lane and of the rest
of the four-lane design at its first placement. The specification bounds the
die at 2.95 mm2, which allows 4% for that estimate. A row of one channel SRAM,
the corridor and two soft-value SRAMs with their halos is about 1,890 um wide,
so the north and south rows still fit, with about 150 um to spare east of the
soft-value SRAMs.

The SRAMs block Metal1 to Metal4 and have all their pins on one long edge.
Signals cross an SRAM strip only from west to east on Metal5, and nothing
crosses one from north to south. Macros are placed by a script that finds them
by name and master, on the manufacturing grid, with 20 um halos.

West column, about 460 um wide
   The channel SRAMs (416.64 um wide plus halos). ``ch0`` (R0, pins facing
   south) sits at the north edge facing ``ch1`` (MX) across pin band A.
   ``ch2`` (R0) faces ``ch3`` (MX, at the south edge) across pin band B. The
   demapper sits between ``ch1`` and ``ch2``, with the slot pins on the west
   edge beside it.

Corridor, about 160 um wide, east of the west column
   The pass-through, with ``stage1`` at the south edge and ``stage2`` at the
   north edge. The north end holds the pins of ``pt_out``, APB, clocks, resets
   and test.

East region, about 1,420 um wide
   The soft-value SRAMs in two rows: ``sv0`` and ``sv2`` (R0, pins facing
   south) along the north edge and ``sv1`` and ``sv3`` (MX, pins facing north)
   along the south edge, each set's two strips aligned one above the other.
   The centre band between the rows holds the transpose registers along both
   pin edges, the crossbars on the centre line, one lane north and one south
   of it (two each with four lanes), and the output unit at the east edge
   beside the ``dec_`` pins.

The corridor and the pin bands get placement density limits rather than hard
blockages, where the congestion map asks for them.

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Edge
     - Pins
     - Count
     - Layers
   * - west
     - slot port, beside the demapper
     - 195
     - Metal3, Metal5 (horizontal)
   * - east
     - ``dec_`` port, beside the output unit
     - 69
     - Metal3, Metal5 (horizontal)
   * - south
     - ``pt_in``, at the corridor's south end
     - 144
     - Metal2, Metal4 (vertical)
   * - north
     - ``pt_out``, APB, clocks, resets, test, at the corridor's north end
     - 243
     - Metal2, Metal4 (vertical)

Signals are routed on Metal1 to Metal5. The power grid uses Metal5 and
TopMetal1. TopMetal2 belongs to the chip, and nothing is drawn on it.

Power grid and IR drop
======================

The grid has Metal1 follow-pin rails and vertical TopMetal1 straps, which are
the block's supply pins, and horizontal Metal5 straps over the SRAMs alone,
which cross their vertical Metal4 supply pins. The static IR drop is limited to
3% of the supply on each rail (VDD and VSS), 36 mV at 1.20 V, measured from the
block's TopMetal1 pins.
The block is fed at the crossings of those pins with the chip's TopMetal2
straps that the integration notes assume. The chip's own drop down to the
block's pins is the chip's share of the budget and is not counted here.

Test
====

Every flip-flop is replaced by sg13g2_sdfrbpq_1 and stitched into eight chains
by location, seven on ``clk`` and one on ``apb_pclk``, from ``scan_in[7:0]``
to ``scan_out[7:0]``. The pass-through stages are in the chains. No chain ends
on the first stage of a synchronizer. In ``test_mode`` the reset synchronizers
are bypassed, so the domain resets follow the reset ports, and every clock gate
is held open. The RTL ties ``scan_out`` low, and scan insertion connects it.

ECO provisions
==============

Two functional changes follow the netlist freeze. The first changes the
write-back in every lane to round half away from zero with symmetric
saturation, w'_j = clamp(sign(e_j) x ((abs(e_j) + 1) >> 1), -31, +31). The
second stops the decoding early: from the second iteration on, a half-iteration
becomes the frame's last after any half-iteration in which every codeword's
decision equals its hard input with zero syndrome, and a sticky status bit
reports it.

The base design prepares for both. The write-back stage keeps at least 1.5 ns
of slow-corner slack and whitespace beside it in the transpose region. STATUS
bit 2 is reserved for the early stop and reads 0. Clock-gate leaves and scan
chains have room for new flip-flops. After the freeze the SRAM placement, the
grid and the clock tree stay as they are, and at most 2% of the base instances
may be moved or resized. The base is the two-lane design. Both ECOs are taken
on its frozen RTL and its routed database, not on the four-lane database.

Measured figures
================

The size and the lane count are decided by the first synthesis. The plan held
four lanes. The requirements accept two to four, with the throughput in
proportion, so that the bound of one frame per 2,400 cycles with four lanes
becomes one frame per 9,600 / ``LANES`` cycles.

The first full synthesis gave 46,346 logic cells with four lanes, about 8,900
of them in each lane and about 10,700 outside the lanes. Two lanes come
nearest the planned 32,000 cells (about 28,500), three would give about
37,400. The four-lane design was first kept, on the reading that fewer lanes
would miss 2,400 cycles a frame. That misread the requirement, which scales
the bound with the lane count, so that two lanes must deliver one frame per
4,800 cycles at most. Revision 1 of the design therefore has two lanes. Three
lanes are not legal, as the section Units explains. No function was added or
removed to move the count.

The four-lane design was signed off in run signoff-04-route-05 and is kept at
commit e82fedb. Its figures stay in the table, marked four lanes, because they
are the measured basis of the two-lane estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Plan
     - Measured
   * - Chase lanes
     - 4, two to four accepted
     - 2 (``LANES``)
   * - standard cells
     - about 32,000
     - two lanes: 29,557 logic cells and 7,858 registers at the frozen RTL
       (run signoff-06-route-06). Four lanes: 46,346 logic cells at
       the first full synthesis, 47,537 at commit 8ce357b and 48,682 for the
       frozen RTL (signoff's logic_cells, buffers and ties aside)
   * - die and core size
     - core about 1,950 x 1,300 um, two lanes: die about 2.84 mm2, at most
       2.95 mm2
     - two lanes: core 2,003.52 x 1,334.34 um, die 2,023.68 x 1,357.02 um
       (2,746,174 um2), 47.3% at the first placement and 51.9% routed (run
       route-07-data-flow). Four lanes: core 2,352.48 x
       1,568.70 um, die 2,372.64 x 1,591.38 um (3,775,772 um2), 46.0% at the
       first placement and 53.0% routed (run route-04-sram-lead)
   * - SRAM clock lead at slow
     - about 0.8 ns
     - two lanes: 0.832 ns mean, 0.774 to 0.904 ns, in the flow's extraction
       (run route-07-data-flow). Four lanes: 0.806 ns mean, 0.743 to
       0.871 ns (run route-04-sram-lead)
   * - cycles a frame, H = 8
     - at most 9,600 / ``LANES``, 4,369 by the formula with two lanes
     - two lanes: 4,370 (run signoff-06-route-06). Four lanes: 2,322 (run
       signoff-04-route-05)
   * - delay cells on soft-value mask pins
     - few, with the data pins
     - two lanes: 30 of the 192, all from the ECO stage (run
       route-07-data-flow). Four lanes: none, the masks were
       tied

RTL freeze
==========

The RTL of the four-lane design was frozen at commit 88c6746. Revision 1 starts
a new base, and the two-lane RTL is frozen at commit afd3ab1, with a die of
2,023.68 x 1,357.02 um at the origin (die_area_um2 2,746,174) and a core of
2,003.52 x 1,334.34 um from (10.08, 11.34) um. A later change of rtl/ needs a
reason from a report, a review or a failing test. From there on rtl/ changes
only through the ECOs of the section ECO provisions, each
as a patch on a copy, so that the frozen design's database can always be
rebuilt. The ECO configurations name the two-lane routed database built from
that commit as the start of their [frozen] tables. The flow, the constraints,
the testbench and the own checks may still change. A change of the flow that
alters the netlist is judged again by the equivalence checks of the sign-off.
