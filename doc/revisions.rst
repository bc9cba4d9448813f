=====================
Molding-TPD revisions
=====================

Molding-TPD ships in three revisions: the base, which is the frozen two-lane
design, and two functional ECOs taken after the netlist freeze. A 175 MHz
speed grade of the base is laid out anew in the base's outline. The tape-out
base lays the second ECO's function out anew with a spare-cell fabric, and a
third ECO is made on it by a metal-only change. The low-power stepping lays
the third ECO's function out anew in the tape-out base's die with a clock
tree built to a plan, and the four-lane derivative lays it out with four
lanes in a larger outline. Each revision
has its own RTL, netlist, routed database, views and sign-off, and each is
rebuilt from committed files. The frozen RTL in rtl/ is the base. An ECO's RTL
and test changes are patches in eco/, which make applies to a copy of the
frozen files under build/revisions/, so that the base's database can always be
rebuilt from rtl/.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 38 30

   * - Revision
     - Taken on
     - Folder
     - Change
     - Sign-off configuration
   * - base
     - RTL freeze
     - rtl/
     - none
     - signoff/molding_tpd.toml
   * - ECO 1
     - base
     - eco/rounding/
     - write-back rounding in every lane
     - eco/rounding/molding_tpd_rounding.toml
   * - ECO 2
     - ECO 1
     - eco/early_stop/
     - early stop, with a sticky status bit
     - eco/early_stop/molding_tpd_early_stop.toml
   * - tape-out base
     - ECO 2
     - spares/
     - ECO 2's function laid out anew with 45 spare-cell groups
     - spares/molding_tpd_spares.toml
   * - ECO 3
     - tape-out base
     - eco/stop_switch/
     - CONTROL[12] switches the early stop off, on Metal1 to Metal4 only
     - eco/stop_switch/molding_tpd_stop_switch.toml
   * - speed grade
     - base
     - speed_grade/
     - clk at 5.70 ns, the lane decode's syndrome registered a cycle early
     - signoff/molding_tpd_175.toml
   * - low-power stepping
     - ECO 3
     - low_power/
     - ECO 3's function laid out anew with a clock tree built to a plan
     - low_power/molding_tpd_low_power.toml
   * - four-lane derivative
     - ECO 3
     - four_lane/
     - ECO 3's function with four lanes, in an outline of its own
     - four_lane/molding_tpd_four_lane.toml

ECO 1 waits for the link-budget approval. Nothing in the base
depends on it, so the base can be released without it. ECO 2 belongs to the
second stepping. ECO 3 lets software switch ECO 2's early stop off,
and is the function of the metal-only change of the tape-out base with spare
cells.

Every revision is judged against the same limits, signoff/molding_tpd.limits.toml.
An ECO's configuration adds a ``[frozen]`` table whose start is the base's
signed-off routed database, for ECO 2 as well, so that its moved, resized,
added and removed cells count both changes against the base. It also has its
own goals.

Neither ECO moves a register across logic. Every register of the base that a
revision keeps has the same name and clock in its netlist, and the sign-off's
equivalence check proves each revision's netlist against its own RTL by
matching registers by name and comparing the logic between them. No
sequential form of equivalence, such as retiming or a state mapping, is
needed. The registers that an ECO adds or removes are those of its RTL change. ECO
2's netlist also has no register for the issue register's row flag, which
synthesis merged with the inverse of the order flag, and the equivalence
check passed on that netlist (signoff-27-mended).

Revision sources
================

``make revision-rounding`` runs eco/rounding/revision.sh, which copies rtl/,
tb/, tests/lane/ and design.json of the checkout, or of a commit given as its
second argument, into build/revisions/rounding and applies
the patches of eco/rounding/ with ``patch -p1`` and no fuzz, so that a change
of the frozen files that moves a patch's context stops the build. It then
writes the revision's design JSON into the same folder. That file is
design.json with the RTL and bench files moved to the copy and
tests/cases/rounding added to the bench data. The folder also links
tests/cases of the checkout, since the lane testbench reads its vectors below
the folder it runs in.

signoff reads every path of a configuration and of a design JSON relative to
the repository root, and it reads files under build/ like any other. The
revision's configuration therefore names its design JSON through the variable
``revision`` (build/revisions/rounding unless ``-D revision=FOLDER`` is
given), and the design check confirms that every file the JSON names exists.
The testbench runs from the repository root, so it reads the vectors of
tests/cases and tests/cases/rounding from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - eco/rounding/rtl.patch
     - the write-back stage of ``tpd_lane_emit``
   * - eco/rounding/bench.patch
     - the write-back of the testbench's reference model, and the vector
       folders of the top-level and lane testbenches
   * - eco/rounding/revision.sh
     - writes the revision's folder and design JSON
   * - eco/rounding/molding_tpd_rounding.toml
     - the revision's sign-off configuration
   * - tests/cases/rounding/
     - the vectors of the ECO 1 model, written by
       ``python3 model/generate_cases.py --rounding``
   * - tests/rounding/
     - the write-back testbench, its script and the model test of ECO 1

ECO 2 is built in its own folder from ECO 1's sources, with its patches
applied after those of ECO 1.

Base
====

The base is the two-lane design of Revision 1 at its RTL freeze, as the
specification describes it. Its write-back, step 7 of the Chase-II decoding,
halves the extrinsic value and drops the fractional bit towards minus
infinity::

   w'_j = clamp(e_j >>> 1, -32, +31)

A positive half is therefore rounded towards zero and a negative one away
from it, and the written range is not symmetric.

The write-back stage is the last stage of ``tpd_lane_emit``. It takes the four
10-bit signed registers ``stage_extrinsic[0..3]``, one for each position of
the beat, and loads the 24-bit register ``out_extrinsic``, the lane's output,
which the flat netlist names after the top's net ``result_extrinsic``. The
stage sits in the transpose region beside the write registers and keeps at
least 1.5 ns of slow-corner slack for ECO 1. In the four-lane layout route-05
its worst setup slack was 4.60 ns at the slow corner, from
``u_lane0.u_emit.stage_extrinsic[0][9]`` to ``result_extrinsic[1]``, in the
timing of that layout's whole sign-off.

ECO 1, write-back rounding
==========================

Function
--------

In every lane the write-back rounds the halved extrinsic value half away from
zero and saturates it symmetrically::

   w'_j = clamp(sign(e_j) x ((abs(e_j) + 1) >> 1), -31, +31)

The decisions of a half-iteration do not change. The values it writes do, and
so the soft inputs, and possibly the decisions, of the half-iterations after
it. The value -32 is never written.

Input range
-----------

The stage's input e_j is held in a 10-bit two's-complement register, which
can hold -512 to 511. The lane's arithmetic bounds it at 378 in magnitude, the
largest competitor margin (315) plus the largest soft magnitude (63). The
decoding bounds it further, at 315:

* Without a competitor, e_j is plus or minus beta, so at most 63 in magnitude.
* Where the decision keeps the hard decision at j, e_j = d_j x (M_C(j) - M_D -
  m_j). M_C(j) - M_D lies between 0 and 315 and m_j between 0 and 63, so
  abs(e_j) is at most 315.
* Where the decision flips position j, m_j is one of the terms of M_D, so
  abs(e_j) = M_C(j) - M_D + m_j, which is at most M_C(j), at most 315.

The values reached in the model's vectors and in random searches of the model
lie between -189 and +189. Every value from +61 up is written as +31 and every
value from -61 down as -31, so the table covers the stage's whole input.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Stage input e_j
     - Base w'_j
     - ECO 1 w'_j
   * - -315 to -63
     - -32
     - -31
   * - -62 and -61
     - -31
     - -31
   * - -2n and -2n+1, n = 1 to 30 (-60 to -1)
     - -n
     - -n
   * - 0
     - 0
     - 0
   * - 2n-1, n = 1 to 30 (1, 3 to 59)
     - n-1
     - n
   * - 2n, n = 1 to 30 (2, 4 to 60)
     - n
     - n
   * - 61
     - 30
     - 31
   * - 62 to 315
     - 31
     - 31

The revisions differ only at the odd values from 1 to 61 and at the values
from -315 to -63. The RTL applies the formula to every code of its register,
also to those that no decoding produces (-512 to -316 and 316 to 511).

Implementation
--------------

Only the write-back's combinational logic changes in the RTL. The registers
keep their names and widths. In the netlist, however, bit 0 of each
``stage_extrinsic[k]`` returns. The base's truncation never read it, so
synthesis had removed those eight flip-flops (four a lane), and the rounding
reads it to tell an odd value. The netlist ECO adds them on the clock-tree
leaves and in the scan chains of their neighbours (run route-14-mended).
Halving by the arithmetic shift already rounds a
negative half away from zero, so the stage adds one to bits 6 to 1 of an odd
positive input. The saturation compares the input with +60 and -60 beside that
add, in place of the base's compares after the shift. Synthesized alone at the
slow corner without wires, ``tpd_lane_emit`` takes 1.30 ns from the clock to
the D pin of ``out_extrinsic`` with the change and 0.69 ns without it, so the
change costs about 0.6 ns of the 4.60 ns measured on route-05.

Synthesis folds the saturation into the synchronous set and reset of
``out_extrinsic``. With the change, bit 0 of each value saturates to 1 at both
ends, so its register changes kind and its name in the flat netlist changes
suffix. In lane 0, for example, ``result_extrinsic[0]$_SDFF_PN1_`` becomes
``result_extrinsic[0]$_SDFF_PP1_``, and bits 6, 12 and 18 change in the same
way. The netlist ECO therefore matches registers by name without that suffix.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Width
     - Function
   * - ``stage_extrinsic[k]``
     - 10, signed
     - e of position 4c+k, unchanged register
   * - ``rounded``
     - 6
     - bits 6 to 1 of e, plus one where e is odd and positive
   * - ``written``
     - 24
     - w' of position 4c+k at bits [6k+5:6k]
   * - ``out_extrinsic``
     - 24
     - ``written``, registered, unchanged register

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Test
     - Covers
     - Command
   * - model test, tests/rounding
     - the formula and the table for every code of the stage's register,
       halves of both signs, both saturation ends, the switch off giving the
       base, the bound of 315, and the vectors of tests/cases/rounding against
       a fresh run of the generator
     - ``python3 -m pytest -q tests/rounding``
   * - write-back testbench, tests/rounding
     - every code from -512 to 511 in each of the four positions of a beat,
       through the lane's soft-input buffer and both sums of the emit stage,
       against the formula, with no -32 written
     - ``tests/rounding/run.sh``
   * - lane testbench of the revision
     - the 396 codewords of tests/cases/rounding/lane in the five runs of
       tests/lane
     - ``tests/rounding/run.sh``
   * - top-level testbench of the revision
     - every lane, decisions bit-exact against the testbench's reference
       model, which rounds and is itself compared with
       tests/cases/rounding
     - ``signoff run eco/rounding/molding_tpd_rounding.toml --only
       lock,design,bench``

Of the committed frames, only one decoded word differs between the revisions
(frame_02 in configuration h3), since the noisy frames are corrected by both.
At the top level the testbench's crafted frames and random configurations set
the revisions apart: the base RTL fails the runs noisy, config and reset_both
of the revision's testbench. The lane vectors differ in 376 of their 396
codewords.

Sign-off
--------

The configuration eco/rounding/molding_tpd_rounding.toml includes the base's
limits and IR drop feed points and eco/rounding/frozen.toml, which the netlist
ECO stage writes (flow/eco_netlist/frozen.py). Its ``[frozen]`` table starts
from the base's routed database and keeps the ports, the placement of every
cell and SRAM, the clock tree, the pin shapes and order, the outline and the
TopMetal1 straps and vias. The cells the ECO removes and the flip-flops it
adds are its only exceptions. A goal holds the cells moved or resized to 2% of
the base's instances. The netlist ECO copies the fan-in cones of the
``out_extrinsic`` registers of every lane from the resynthesized RTL into that
database.

The whole sign-off of the revision passes (SIGNOFF PASS, 31 checks, run
signoff-26-mended), with 355 cells added, 144 removed and none moved or
resized. runs/route-14-mended.rst and runs/signoff-26-mended.rst give its
layout and sign-off figures.

ECO 2, early stop
=================

The second ECO ends a frame's decoding once a half-iteration leaves every
codeword as it found it, and reports that in STATUS. It is taken on the first
ECO (write-back rounding) and ships as the second stepping. The lanes, the
scheduler, the status crossing and the APB registers change. The memories, the
tile schedule of a half-iteration, the drain and the output port's handshake
stay as they are.

Rule
----

A codeword of a half-iteration is settled when its decision D equals its hard
input h and the syndrome of h is zero. An iteration is a row half-iteration and
the column half-iteration after it, so the second iteration begins with
half-iteration 2. When every one of the 64 codewords of half-iteration h is
settled, for h from 2 to H - 3, half-iteration h + 1 becomes the frame's last.
H is the frame's half-iteration count after the clamp to 1 to 8. The earliest
stop therefore decodes four half-iterations and ends on columns.

A settled half-iteration H - 2 changes nothing, because half-iteration H - 1
is the last anyway, and a settled last half-iteration has nothing left to
shorten. Only a stop that makes a frame shorter than its count is a stop in
the sense of this section, which is what STATUS[2] reports. Frames with a count
of 1 to 4 never stop.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Count H after the clamp
     - Half-iterations decoded
     - ``dec_rows``
   * - 1 to 4
     - H
     - 1 when H is odd
   * - 5 to 8
     - 4 to H
     - 1 when the number decoded is odd

The stop takes effect for the next half-iteration only. That half-iteration
uses the alpha and beta of its own index from the frame's configuration,
reads the soft set that half-iteration h wrote, writes none and delivers its
decisions, exactly as a last half-iteration does without the stop.

A codeword is settled exactly when its hard input is already a codeword
(s = 0 and p = 0), and that is what the lanes test. Every test pattern with
odd parity p_t is valid, so a decision always exists, and D = h means that the
chosen flip set is empty. A flip set is empty either for pattern 0 without a
correction, which needs s = 0 and p = 0, or for one test position i corrected
at i itself, which needs p = 0 and s_t = s XOR col(i) to point at i, so again
s = 0. Conversely, with s = 0 and p = 0 pattern 0 is valid with metric 0,
which no pattern undercuts, and ties go to the lowest t, so D = h. The model
computes the rule as stated from D and h, and the model test checks the
equivalence on the lane vectors and on 2,000 random codewords.

Output port
-----------

The last half-iteration of a stopped frame streams its 64 words under the
output credit like any last half-iteration, word k being codeword k of that
half-iteration, from ``dec_sof`` to ``dec_eof``. ``dec_rows`` follows the order
of the last half-iteration actually decoded, so a frame with an odd count that
stops ends on columns or rows as the stop falls. The channel pair is released
by the last half-iteration's last read, and the next frame's first
half-iteration follows that read with no drain, as it does after a frame that
runs its whole count.

A frame that stops after D half-iterations takes D x 512 + (D - 1) x 39 cycles
of decoding with two lanes, where 39 is the drain (``LANE_LATENCY`` + 5). The
earliest stop, four half-iterations, takes 2,165 cycles, which is still more
than the demapper's fill of about 1,030 cycles, so a stream of such frames
is limited by the decoder. The figure ``frame_cycles`` of the specification
stays the figure of frames that don't stop.

Status
------

STATUS[2], reserved in the base design, becomes the early-stop bit. It is set
when a stop has occurred and stays set until software clears it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 14 52

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x14
     - STATUS
     - RO, bit 2 W1C
     - 0x0000_0000
     - [0] decoder busy, [1] demapper inside a frame, [2] early stop,
       other bits reserved

A write to STATUS now completes with ``apb_pslverr`` low. Writing 1 to bit 2
clears it at the edge that completes the write, and every other bit of the
written word is ignored. A write to ID or FRAME_COUNT still ends with
``apb_pslverr`` high and changes nothing.

The bit travels on the status path like bits 0 and 1. A stop raises a pending
flag in the core, the next status snapshot takes it in its holding register
and clears it, and the APB side sets STATUS[2] when it loads a snapshot that
carries it. A stop in the cycle in which the holding register loads stays
pending for the next snapshot. Each read while both domains are out of reset
shows every field as its definition gives it at some time at most 400 ns
before the read, except the reads that the reset sections of the interface
specification give the last snapshot before a core reset or 0 after an APB
reset. STATUS[2] therefore reads 1 no later than 400 ns after the stop. The
stop is taken at least 58 ``clk`` cycles before the stopped frame's word 0 is
offered, exactly 58 when the output has a free slot.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - write of 1 to STATUS[2]
     - reads 0 from the next access on, unless a stop is carried in again
   * - snapshot with a stop loaded at the edge of that write
     - the bit stays set, the stop is not lost
   * - stop up to 400 ns before a write of 1 to STATUS[2]
     - the bit may be set again by it after the write, order free
   * - write of 0 to STATUS[2], or any write to bits other than 2
     - no effect, ``apb_pslverr`` low
   * - ``apb_presetn``
     - STATUS[2] reads 0. A stop while the APB reset is seen in the core is
       held and reported after the release, and a stop up to 400 ns before
       the reset may or may not be.
   * - ``rst_n`` alone
     - STATUS[2] keeps its value. The core's pending flag is cleared, so a
       stop of a frame that the reset cuts off may or may not be reported.

A stopped frame delivers its last word at least one half-iteration, 512
cycles, after its stop, so the stop of every frame that leaves the port
complete while the APB side is out of reset reaches STATUS[2].

Interface changes
-----------------

The interface specification of the base design holds for the second stepping
with these changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Section
     - Second stepping
   * - Decoded frames
     - ``dec_rows`` is 1 exactly when the number of half-iterations decoded
       is odd, which differs from the count's parity only for a frame that
       stops. A frame that stops takes the cycles given above.
   * - Registers, STATUS
     - bit 2 is the early-stop bit, write 1 to clear
   * - Registers, error cases
     - a write to STATUS completes without ``apb_pslverr``
   * - Where requests meet
     - the cases of the table under Status

Hardware
--------

Each lane tests its codeword where receive hands the finished list to decode,
in the cycle after beat 15's merge, from the syndrome and parity that it
already forms. It registers ``out_unsettled`` high for one cycle when the
syndrome is not zero or the parity is odd, four cycles after the codeword's
beat 15 entered the lane. The scheduler ORs the lanes' pulses into
``half_unsettled``, which the last cycle of every drain clears. In that cycle,
when the half-iteration just finished is the third or later, no pulse has
come and the next half-iteration is not already the last, the scheduler sets
``final_half`` and pulses ``early_stop`` to the status crossing.

The pulses of a half-iteration are complete early in the drain. Counting
from the cycle in which the half-iteration's last read is in the issue
register, its beat reaches the lanes 5 cycles later (address, SRAM, pin-band,
select and crossbar registers), the pulse of its codeword reaches the
scheduler at cycle 9 and ``half_unsettled`` at cycle 10. The drain's last
cycle is cycle 38, and the next half-iteration's first read is in the issue
register at cycle 40, after the 39 idle cycles of the drain
(``LANE_LATENCY`` + 5). The pulse could therefore come 28 cycles later and
still count, and the stop is decided before ``final_half`` is first used for
the stall on output credit, the write enables and the delivery of the next
half-iteration. The pulse sits in the lane ahead of decode and emit, so it
comes inside the drain for any lane latency. Pulses of a frame's last
half-iteration arrive while the next frame decodes its first half-iteration,
which the rule never judges, and the drain after it clears them. Two
assertions in the scheduler check the timing: a pulse comes only while its
group is in flight, and no group is in flight at the end of a drain.

``dec_rows`` is taken from the order of the last half-iteration
(``~half[0]`` when its groups are queued) instead of the count's parity, which
removes the pair configuration's row flags.

.. list-table::
   :header-rows: 1
   :widths: 24 20 10 46

   * - Register
     - Unit
     - Bits
     - Clock and reset
   * - ``out_unsettled``
     - ``tpd_chase_lane``, each lane
     - 1 a lane
     - ungated ``clk`` beside the receive stage's valid flops, ``rst_n``
       of the lane
   * - ``half_unsettled``
     - ``tpd_scheduler``
     - 1
     - ungated ``clk`` with the sequence registers, core reset
   * - ``stop_pending``
     - ``tpd_cdc``, core side
     - 1
     - ungated ``clk`` with the snapshot handshake, core reset
   * - ``status_flags[2]``
     - ``tpd_cdc``, holding register
     - 1
     - behind ``u_cdc.u_status_gate`` with bits 0 and 1, no reset
   * - ``status_stop``
     - ``tpd_apb_regs``
     - 1
     - ungated ``apb_pclk`` with the port registers, APB reset
   * - ``rows_register`` (removed)
     - ``tpd_scheduler``, each pair
     - -2
     - was behind ``u_config_gate`` of its pair

With two lanes the ECO adds six flip-flops and removes two, all plain
scan-replaceable flops in the block's reset style, five on the core clock in
the existing chains of the lane, scheduler and crossing regions and one on
``apb_pclk`` in the APB chain. No clock gate is added or changed. The
netlist loses a third flip-flop, the issue register's row flag
``issue_info.rows``, which now always equals the inverse of the order flag
beside it, so synthesis keeps only the order flag (run route-14-mended).

Sources
-------

``make revision-early-stop`` runs eco/early_stop/revision.sh, which writes
revision ECO 1 into build/revisions/early_stop with eco/rounding/revision.sh,
from the checkout or from the commit given as its second argument, applies the
patches of eco/early_stop/ on top with ``patch -p1`` and no fuzz, and adds
tests/cases/early_stop and the two early-stop runs to the revision's design
JSON.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - eco/early_stop/rtl.patch
     - the lanes' ``out_unsettled``, the scheduler's stop and ``dec_rows``,
       the status crossing's pending flag and STATUS[2]
   * - eco/early_stop/bench.patch
     - the early stop of the testbench's reference model, its vectors and
       STATUS checks, the runs ``early_stop`` and ``stop_status``, and the
       lane testbench's check of ``out_unsettled``
   * - eco/early_stop/revision.sh
     - writes the revision's folder and design JSON
   * - eco/early_stop/molding_tpd_early_stop.toml
     - the revision's sign-off configuration
   * - tests/cases/early_stop/
     - the vectors of the model with both ECOs, written by
       ``python3 model/generate_cases.py --early-stop``
   * - tests/model/test_early_stop.py
     - the model test of ECO 2

Verification
------------

The model's ``decode_frame`` takes the rule behind its switch ``early_stop``,
next to the first ECO's ``rounding``, and the generator writes the second
stepping's vectors with both switches on. The vectors of tests/cases and
tests/cases/rounding stay as they are. The revision's bench reads the new
vectors, and its workload takes the hard frames, which don't stop, so that
``frame_cycles`` stays the sustained figure.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - What it checks
   * - tests/model, early stop
     - a settled codeword is one whose hard input is a codeword, on the lane
       vectors and 2,000 random codewords. A stopped frame decodes the words
       of the same frame with its count set to the half-iterations decoded.
       Counts of 1 to 4 never stop, the switch off gives the base model, and
       the committed vectors match a fresh run.
   * - bench run ``early_stop``
     - frames that stop after four, five and six half-iterations and one
       that never stops, back to back with ``dec_ready`` high, each interval
       between ``dec_sof`` transfers within 3 cycles of the later frame's
       half-iterations times 512 plus 39 for each drain. Counts of 5 (one
       frame that stops and one that doesn't), 4 and 3. A stream of
       stopping and hard frames under random back-pressure, with the last
       group of a frame held back while the next frame starts. It prints
       ``FIGURE stop_frame_cycles``.
   * - bench run ``stop_status``
     - STATUS[2] stays 0 after a frame that never stops and after a settled
       frame of count 4, is set by a stop, holds through reads and a write
       of 0, clears on a write of 1 and is set again by the next stop, holds
       through ``rst_n``, clears on ``apb_presetn``, and reports a stop that
       came while ``apb_presetn`` was held.
   * - every bench run
     - the word, ``dec_rows`` and half-iterations of each frame of the
       vectors against stops.txt, STATUS[2] against the stops that the bench
       can place (1 only after a possible stop since the last clear, 1 after
       a frame that stopped with every configuration it may have had), and
       writes to STATUS without ``apb_pslverr``
   * - lane test
     - one ``out_unsettled`` pulse, four cycles after beat 15, for exactly
       the codewords whose hard input is no codeword
   * - scheduler assertions
     - ``unsettled_in_flight`` and ``drain_ends_empty``

The sign-off command's design and bench checks pass on the revision of the
two-lane RTL, all twelve runs, with ``bench_frame_cycles`` 4,370,
``bench_lanes`` 2 and ``bench_stop_frame_cycles`` 2,166. Its coverage check
gives 100% of lines and 99.48% of branches, and its mutants check 96.7% of 30
and 95.0% of 20 in control logic. The two survivors are in logic that the ECO
leaves as it was (the merge select of a lane's decode stage and a constant of
the demapper's frame start), and the mutant that holds ``out_unsettled`` high
is caught. The lane test of the revision passes in its five runs, with 324
settled and 1,260 unsettled codewords a run, and the write-back bench of the
first ECO passes on it.

Each new check was seen to fail on a bad input: the first ECO's RTL under the
revision's bench (nine of the twelve runs fail, the early-stop runs among
them), throwaway copies of the RTL with the clear, the sticky hold, the lanes'
pulses, the first judged half-iteration, ``dec_rows``, the pulse timing or the
frame overlap changed, and with STATUS[2] set by every snapshot, a lane that
ignores the parity, a stops.txt with one line changed, and a model that judges
from half-iteration 1 or ignores the decision.

The whole sign-off of the revision passes (SIGNOFF PASS, 31 checks, run
signoff-27-mended), including the gate-level simulation and the equivalence
of the ECO netlist with the revision's RTL. Its ``[frozen]`` table
(eco/early_stop/frozen.toml) starts from the base's database and lists the
cells and flip-flops of both ECOs, so that 559 cells added, 189 removed and
none moved or resized count both changes against the base.
runs/route-14-mended.rst gives its layout figures and runs/signoff.csv its
sign-off figures.

Not run: a bench run of the revision with four lanes, which was only
elaborated.

ECO 3, early-stop switch
========================

The third ECO lets software switch the second ECO's early stop off, so that
the lab and a framer that needs a constant latency can run every frame for its
whole count. It is taken on the second ECO and is the function of revision
``stop_switch``. That revision is meant as a metal-only change of the tape-out
base with spare cells, so its RTL change is held to a few registers and gates
that spare cells can take (Molding-TPD architecture, section Revision 3).

Register
--------

CONTROL gains one read-write bit. Its reset value stays 0x0000_0608, so a
design that never writes the bit behaves as the second ECO.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0608
     - [3:0] half-iteration count (8), [11:8] ``llr_scale`` (6),
       [12] ``early_stop_off`` (0), other bits reserved

CONTROL[12] reads back as written. ``apb_presetn`` returns it to 0, and
``rst_n`` leaves it as it is.

Function
--------

The bit is copied into the core with the rest of CONTROL, once a frame, by
the configuration copy, and travels with the frame's channel pair like the
pair's count, alpha and beta. The rules of the interface specification's
section Configuration copy decide which write a frame takes. A write acts from
the next copy and never inside a frame, neither on the frame being decoded nor
on one already copied and filling.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Frame copied with
     - Half-iterations and ``dec_rows``
     - STATUS[2]
   * - 0
     - as in the second ECO: the frame may stop, and ``dec_rows`` follows the
       last half-iteration decoded
     - set by a stop, as in the second ECO
   * - 1
     - all H half-iterations, as in the first ECO, so ``dec_rows`` is 1
       exactly when H is odd and decoding takes H x 512 + (H - 1) x 39 cycles
       with two lanes
     - never set by this frame

STATUS[2] keeps the second ECO's rules. It is sticky until a write of 1
clears it, so a stop of an earlier frame copied with 0 stays reported. After
``rst_n`` alone the core's copy returns to 0 until the copy of the next frame,
which brings the bit from CONTROL again.

Hardware
--------

Five registers hold the bit on its way. Each loads on the enable of the clock
gate that its neighbours sit behind, but on the ungated clock, so that a spare
flip-flop of the tape-out base can take it with a multiplexer in front. Each
keeps its neighbours' choice of reset. CONTROL[12] and the core's copy are
reset to 0 by their domain's reset, and the holding register's bit and the
pairs' bits have no reset, as the registers beside them have none.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Register (flat netlist name)
     - Unit
     - Loads on
     - Clock and reset
   * - ``register_stop_off``
     - ``tpd_apb_regs``, CONTROL[12]
     - ``u_control_gate`` enable
     - ``apb_pclk``, APB reset
   * - ``u_cdc.held_stop_off``
     - ``tpd_cdc``, holding register
     - ``copy_hold``
     - ``apb_pclk``, no reset
   * - ``config_stop_off``
     - ``tpd_cdc``, core copy
     - ``u_copy_gate`` enable
     - ``clk``, core reset
   * - ``u_scheduler.pair_config[p].stop_off_register``
     - ``tpd_scheduler``, each pair
     - ``u_config_gate`` enable of the pair
     - ``clk``, no reset

The scheduler selects the bit of the pair being decoded and gates
``early_stop`` with it, which keeps both the scheduler's ``final_half`` and the
status crossing's pending flag from seeing a stop. The read-back adds the bit
to bit 12 of the CONTROL read.

Against the second ECO's synthesized netlist (flow/synth.tcl), the change is
the five flip-flops and nine gates, eight MUX2 and one NAND2, with three pins
of existing cells rewired: the two loads of the inverted stop and the D pin of
``apb_prdata[12]``. A multiplexer in front of each of the five registers
loads it, one selects the decoded pair's bit, one with an input tied high
gates the inverted stop, and a NAND2 with a multiplexer adds the read-back. The second ECO's netlist with
exactly these edits is equivalent to the synthesis of the third ECO's RTL by
flow/eco_netlist/compare.py, with no changed end of 25,683 registers and
ports, and the same comparison finds two changed registers when the pair
select is swapped.

Model
-----

``model.Config`` reads the switch as ``early_stop_off``, CONTROL[12], and
``decode_frame`` with ``early_stop`` makes no stop for a configuration that
has it set. The vectors stay as they are. A frame with the switch set decodes
to the first ECO's vectors in tests/cases/rounding, and one without it to the
second ECO's in tests/cases/early_stop. tests/model/test_stop_switch.py checks
both for every frame and named configuration of tests/cases.

Sources
-------

``make revision-stop-switch`` runs eco/stop_switch/revision.sh, which writes
revision ECO 2 into build/revisions/stop_switch with eco/early_stop/revision.sh,
from the checkout or from the commit given as its second argument, and applies
the patches of eco/stop_switch/ on top with ``patch -p1`` and no fuzz. The
sign-off command allows twelve bench runs, which the second ECO's design JSON
already has, so the revision's design JSON runs ``stop_switch`` in place of
``stop_status``, and the new run begins with the checks of ``stop_status``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - eco/stop_switch/rtl.patch
     - CONTROL[12], its holding and copy registers, the pairs' bits and the
       gated stop
   * - eco/stop_switch/bench.patch
     - the switch in the testbench's reference model and CONTROL mask, the
       first ECO's vectors for frames copied with it, and the run
       ``stop_switch``
   * - eco/stop_switch/revision.sh
     - writes the revision's folder and design JSON
   * - eco/stop_switch/molding_tpd_stop_switch.toml
     - the revision's sign-off configuration, with its files in the spares
       revision's flow folder
   * - tests/model/test_stop_switch.py
     - the model test of ECO 3

Verification
------------

The testbench's reference model honours the switch, and its CONTROL mask
includes bit 12, so every run checks each frame against the configuration it
was copied with, the random CONTROL writes of ``apb`` read back bit 12, and
STATUS[2] is judged against the stops that the model allows. A frame of
tests/cases copied with the switch set is compared with tests/cases/rounding,
and one without it with tests/cases/early_stop.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - What it checks
   * - bench run ``stop_switch``
     - the checks of ``stop_status``, then CONTROL's reset value after
       ``apb_presetn`` and the read-back of bit 12. Eight frames back to
       back with the bit changed while the frame before fills, so that each
       pair takes both values, each frame with the value copied at its
       symbol 0 and each interval between ``dec_sof`` transfers that of the
       half-iterations the value gives. Two writes while a frame decodes and
       the next one fills, which act from the frame after. Five frames that
       would stop, copied with the bit set, which run eight half-iterations
       and leave STATUS[2] at 0. A frame after ``rst_n``, which copies the
       bit again, and one after ``apb_presetn``, which stops.
   * - every bench run
     - the words and ``dec_rows`` of each frame against the reference model
       with the switch copied, and against the vectors of either ECO
   * - tests/model/test_stop_switch.py
     - bit 12 is the switch, frames with it set match tests/cases/rounding
       and run their count, and frames without it stop as in
       tests/cases/early_stop

The sign-off command's design and bench checks pass on the revision, all
twelve runs, with ``bench_frame_cycles`` 4,370, ``bench_lanes`` 2 and
``bench_stop_frame_cycles`` 2,166, the second ECO's figures. Its coverage
check gives 100% of 1,263 lines and 99.49% of 393 branches, and its mutants
check 96.7% of 30 and 95.0% of 20 in control logic. Two mutants of the draws
fall in the new logic, the pair select and a pair's bit each stuck at 1, and
both are caught. The two survivors are the second ECO's, in logic that
neither ECO changes. The model test passes.

Each new check was seen to fail on a bad input. The second ECO's RTL under
the revision's bench fails ``stop_switch`` and ``apb`` on the read-back of
bit 12. Throwaway copies of the revision's RTL that ignore the switch, gate
the stop with the core's copy instead of the pair's bit, or take the other
pair's bit each fail ``stop_switch`` on the first frame whose words or
``dec_rows`` the switch decides, and the one with the core's copy still passes
``early_stop``. The model test fails on the second ECO's model.

The revision's gate-level simulation, equivalence and layout checks run in
its whole sign-off on the metal-only change (section Metal-only change below,
run signoff-27-mended).

Speed grade
===========

The speed grade runs the base's function at 175 MHz, with ``clk`` at 5.70 ns,
in the base's die with every pin at the base's position and on its layer, so
that it takes the base's place in the chip. It is the configuration
``molding_tpd_175`` of the level ``molding_tpd`` and has limits of its own,
signoff/molding_tpd_175.limits.toml. Those hold the scan ports in func to half
the period of their clock and set a goal of 125 Mb/s of information at 5.70
ns. Everything else is the base's. The ECO revisions are not carried into it.

Function and latency
--------------------

The function, the ports and the registers that software sees are the base's.
The locked top-level bench passes unchanged on the speed grade's RTL, with
``bench_frame_cycles`` 4,370 and ``bench_lanes`` 2, the base's figures. That
is 130.4 Mb/s of information at 5.70 ns. The one RTL change moves a register
and adds no cycle to any path, so the frame cycles and every port's latency
are the base's.

RTL change
----------

speed_grade/rtl.patch changes ``tpd_lane_decode`` alone. In the base the
syndrome of a slot's pattern a is formed from the registers ``pattern_issue``,
``syndrome`` and ``lrp_column`` and feeds the position table, whose result
addresses the lane buffer's group select. That path was the base's longest,
6.02 ns at slow. The speed grade forms the syndrome a cycle early from the
values that load ``pattern_issue`` and holds it in a new register,
``syndrome_issue``. It loads on the same conditions as ``pattern_issue``, from
``capture_syndrome`` and ``capture_column`` on a capture and from the captured
list in a decode step. The table then starts at a register.

Yosys folds a register that addresses a constant table into the table's read
port and leaves a register after the table instead. The speed grade's
synthesis keeps the register in front of the table (``SYNTH_NORDFF``), so that
the netlist keeps the RTL's registers and the sign-off's equivalence check
matches them by name.

speed_grade/revision.sh writes the speed grade's sources into
build/revisions/speed_grade. It copies rtl/ and design.json of the checkout,
applies the patch with no fuzz and writes the speed grade's design JSON with
``clk`` at 5.70 ns. The bench and its vectors stay those of the checkout.

Equivalence
-----------

The change is proved by sequential equivalence after a reboot under a state
mapping, in the sense of On Formal Equivalence Verification of Hardware
(Khasidashvili), pages Hardware Equivalence and Alignability Equivalence. The
reboot is the core reset, held low until the first clock edge. Each register
of the frozen decode maps to the same register of the speed grade and starts
from the same unknown value, and ``syndrome_issue`` starts from any value. From
every such pair of states, and for every input sequence with ``test_mode`` at
0, the two decodes give the same value on every output in every cycle. The one
exception is ``request_position``, which agrees from the first capture on.
Before that ``request_valid`` is low and the position can differ. The
buffer's magnitude needs to agree only in the cycle after a read. The proof
also holds the mapping itself. The shared registers agree, and those that the
syndrome feeds agree while their stage is valid. Once a capture has loaded the
list, ``syndrome_issue`` equals the syndrome of ``pattern_issue`` over that
list.

tests/speed_grade/run.sh (``make speed-grade-proof``) runs the proof with
SymbiYosys by k-induction on a miter of both decodes, with the clock gates as
a latch model of the kit's cell. In the same setup it finds a counterexample
for two bad patches. One loads the columns of the previous list on a capture,
and the other takes the pattern of the previous slot on a decode step. A cover
task shows that the reset and the mapping still let a whole decode run.

.. list-table::
   :header-rows: 1

   * - task
     - expected
     - result
   * - equivalent
     - proved
     - successful proof by k-induction, 43 s
   * - reach
     - both covers reached
     - a whole decode at step 25, 10 s
   * - capture_list
     - counterexample
     - request_position differs at step 1, 1 s
   * - stale_pattern
     - counterexample
     - request_position differs at step 5, 25 s

The figures are from one run of tests/speed_grade/run.sh, which took 1 minute
22 seconds and ended with "4 passed, 0 failed". The proof covers
``tpd_lane_decode`` alone with ``test_mode`` at 0. It does not cover scan, the
lane, the top level or the netlist. That the result carries to the lane rests
on the buffer using ``request_position`` only under ``request_valid``, which
was read in the RTL and not proved. The sign-off's equivalence check compares
the netlist with the speed grade's RTL.

What follows the period
-----------------------

Everything in the flow and the constraints that follows the core period
follows it in the speed grade, through switches whose default is the base's
value. speed_grade/config.mk includes flow/config.mk and sets them.

.. list-table::
   :header-rows: 1

   * - setting
     - base
     - speed grade
   * - ``clk`` in the functional SDC, crossing and reset bounds
     - 7.30 ns
     - 5.70 ns (``CORE_PERIOD``)
   * - scan ports in func, on ``clk``
     - 3.65 ns
     - 2.85 ns, half the period
   * - scan ports in func, chain 7 on ``apb_pclk``
     - 3.65 ns
     - 10 ns, half the period (``SCAN_APB_BUDGET``)
   * - ABC's delay target
     - 7,300 ps
     - 5,700 ps
   * - ``clk`` in the design JSON, which the bench and sign-off read
     - 7.30 ns
     - 5.70 ns
   * - SRAM clock lead modelled in placement
     - 0.8 ns
     - 1.35 ns (``SRAM_CLOCK_LEAD``)
   * - SRAM clock lead aimed at by the trim after the tree
     - 0.95 ns
     - 1.50 ns (``SRAM_CLOCK_LEAD_TARGET``)
   * - ECO stage's hold margin
     - 0.04 ns
     - 0.08 ns (``ECO_HOLD_MARGIN``)

ABC's area script, which both use, maps without a delay target, so its
netlist is the same at 5,700 ps as at 7,300 ps. The period acts through
timing-driven placement and repair.

The SRAM lead follows from the read budget. The macros' clock-to-output is
5.15 to 5.57 ns at slow, so with a lead L the read needs 5.70 + L to cover the
clock-to-output with 5% derate, the wire, the register's setup, 0.22 ns of
uncertainty, the clock path's OCV and the capturing register's offset from the
registers' mean. About 1.3 to 1.4 ns at slow after extraction leaves the read
a few hundred ps. The inputs have several ns to spare, and the larger lead
eases their hold and takes from the read's hold at fast, which keeps about
1 ns.

Layout
------

The speed grade is laid out anew, with the base's flow and the settings above,
in build/flow_175. Its outline is the base's (``FLOORPLAN_CORE_SIZE``), and
with it the SRAM places and the grid, which follow the core. Every pin is
placed at the position and on the layer that the base's abstract,
views/base/molding_tpd.lef, gives it (flow/pins_abstract.tcl). The scan ports
keep only half the period in func, so each ``clk`` chain starts and ends on a
register beside its scan pin (``SCAN_ENDS_AT_PINS``). The start is the flop
nearest the scan_in pin and the end the nearest flop with a reset that may end
a chain, port registers left out, and each stripe runs south and back north so
that both its ends face the pins on the north edge. The register tree is
trimmed once more after global routing, on routed parasitics
(flow/clock_trim_routed.tcl).

After the ECO stage the speed grade has a load stage of its own
(speed_grade/load_eco). It reads every driver's load on the sign-off's
extraction of the ECO stage's result and gives each driver over 95% of its
capacitance limit the next stronger cell with the same pins. The ECO stage
reads its load targets on the flow's own extraction and only from OpenSTA's
list of violators, which leaves out a pin over its limit by a fraction of a
femtofarad. The sign-off read 300.1 fF on one register output against the
cell's limit of 300 fF. The load stage swapped that register,
``u_transpose.band[1].channel_register[10]``, from sg13g2_sdfrbpq_1 to
sg13g2_sdfrbpq_2 (route-16-speed-grade-load). Its result is the variant
``load``, which the views and the sign-off read.

Sign-off
--------

signoff/molding_tpd_175.toml includes the speed grade's locked limits and the
IR drop feed points that ``make power-sources-speed-grade`` writes from its
layout, which equal the base's. Its functional mode reads the constraints
with ``CORE_PERIOD`` at 5.70 ns and ``SCAN_APB_BUDGET`` at 10 ns, and it
compares the committed views in views/speed_grade with those that ``make
views-speed-grade`` writes. The whole sign-off passes (SIGNOFF PASS, 30
checks, run signoff-28-mended) with +0.082 ns of setup and +0.021 ns of hold
slack, and the own checks pass on the same layout.
runs/route-16-speed-grade-load.rst and runs/signoff-28-mended.rst give the
figures against the base.

Tape-out base with spare cells
==============================

The tape-out base is the stepping that goes to the chip: the second ECO's
function, on the first ECO's rounding, at 137 MHz. None of the earlier
revisions has a spare cell, so a fix found after their masks were made would
need a whole new mask set. The tape-out base lays the second ECO's sources out
anew with a fabric of spare cells, and the third ECO proves that fabric with a
change on Metal1 to Metal4 alone. It is the configuration
``molding_tpd_spares`` of the level ``molding_tpd`` (revision ``spares``),
judged against the base's locked limits.

Layout
------

spares/revision.sh writes the second ECO's sources into build/revisions/spares
and spares/flow.sh runs the base's flow on them in build/flow_spares with
spares/config.mk. The die is the base's, 2,023.68 by 1,357.02 um at the
origin, and every pin takes the position and layer of views/base/molding_tpd.lef
(flow/pins_abstract.tcl). The SRAM rows, the grid on Metal5 and TopMetal1 and
the data-flow floorplan are the base's. As in the speed grade, the register
tree is trimmed once more after global routing, the ECO stage takes every
hold endpoint within 0.08 ns in two rounds, and a clock net over the fanout
limit is split below its first buffer. Each ``clk`` chain starts and ends on a
register beside its scan pin (``SCAN_ENDS_AT_PINS``). With the base's stripe
ends, chain 6 had no register with a reset to end on, since only 294 of this
netlist's 7,869 flip-flops may end a chain (route-14-mended).

Spare fabric
------------

The spares are placed after global placement (spares/spare_groups.tcl), ahead
of the scan stitching, in groups of 20 cells. No wire crosses an SRAM strip
north to south, so the groups are sited by region, and a group's reach is the
length of a path round the SRAMs and their halos, along x and y as a wire
runs (spares/spare_sites.py). Each half of pin bands A and B has one group,
the demapper column two columns of three, the corridor a column, and the east
region a lattice of rows 211 um apart with groups two rows' pitch apart along
each row, every other row shifted. Where a corner of a region is still beyond
215 um of its groups, a group is added there. The result is 45 groups, 900
cells, 3% of the logic cells.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Connection
   * - sg13g2_inv_1
     - 2
     - input tied low, output open
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - inputs tied low, output open
   * - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1,
       sg13g2_xor2_1, sg13g2_xnor2_1, sg13g2_buf_1
     - 1 each
     - inputs tied low, output open
   * - sg13g2_dlygate4sd1_1
     - 1
     - the ECO stage's delay cell, input tied low, output open
   * - sg13g2_sdfrbpq_1
     - 2
     - D tied low, RESET_B tied high, CLK on ``clk`` or ``apb_pclk``, in a
       scan chain of its clock
   * - sg13g2_tielo, sg13g2_tiehi
     - 4 and 1
     - at most seven inputs each

The logic spares and ties are ``dont_touch``. The flip-flops are left free for
the tree builder, which stops on a ``dont_touch`` sink. They hang on ``clk``,
except in the four groups nearest the APB registers, whose eight flip-flops
hang on ``apb_pclk`` and join chain 7. All spares are fixed where detailed
placement put them before the clock tree is built (spares/pre_cts.tcl) and
keep those places through every later stage. Instance names are
``spareNN_ROLE``, with roles inv0, inv1, nand0, nand1, nor0, nor1, aoi, oai,
mux, xor, xnor, buf, delay, flop0, flop1, low0 to low3 and high, and the tie
nets are ``spareNN_tie_low0`` to ``spareNN_tie_low3`` and ``spareNN_tie_high``.

scripts/check_spares.py reads the final database and the placed one and
lists the spares by kind and group, each region's farthest standard cell from
a group of its own region, and the spare flip-flops by clock and chain. It
fails above 250 um, on a removed or incomplete group, on a moved spare or a
changed master, on a tie that drives more than eight inputs and on a spare
flip-flop outside a chain of its clock. tests/spares shows it failing on each
of these.

Sign-off of the tape-out base
-----------------------------

spares/molding_tpd_spares.toml includes the base's locked limits and IR drop
feed points, since the die, pins and grid are the base's. Its design is
revision ECO 2's, so the sign-off's rtl and equiv checks prove the netlist
against ECO 2's RTL and its synthesis, and the bench is ECO 2's with its
early-stop runs. The whole sign-off passes (SIGNOFF PASS, 30 checks, run
signoff-25-mended) with +1.433 ns of setup and +0.079 ns of hold slack, and
the own checks, the spare check among them, pass on the same layout.

Metal-only change
-----------------

ECO 3 is made on the tape-out base's signed-off database by
eco/stop_switch/flow.sh, as the flow variant ``stop_switch`` beside the
tape-out base's in build/flow_spares. flow/metal_eco/run.sh applies the edits
of eco/stop_switch/edits.tcl, refuses any added, removed, moved, turned or
resized cell, and routes only the nets whose pins changed, in a scratch
session from the DEF where every other net is held as special wiring, on
Metal1 to Metal4. The new wiring is spliced into the database, and the
stage compares every other net's wiring and every cell with the start. The
edits take the nearest free spare of each kind, and a spare flip-flop of the
register's clock for each new register. A design net that runs on Metal5 keeps
its pins, so the stop is gated at an input of the NAND3 that forms it, the
enable of the second pair's clock gate is formed again by a spare NOR2 from
the two inputs of the NOR2 that forms it, and a new register's reset takes a
branch of the reset tree with a load to spare. A net at the fanout limit
would give its signal through a spare buffer, which eco-04-stop-switch did
not need.

eco/stop_switch/molding_tpd_stop_switch.toml takes the synthesis of ECO 3's
RTL as files.synth, so the equiv and rtl checks prove the edited netlist
against ECO 3. Its ``[frozen]`` table starts at the tape-out base's signed-off
database and keeps the ports, the cells and their places with fill
(``base_layers``), the clock tree, the pins, their order and the outline, with
Metal5, Via4, TopVia1 and TopMetal1 held. ``make stop-switch-layers`` lists
the layers whose shapes changed between the two GDS files
(scripts/gds_layers.py): Metal1 to Metal4 and Via1 to Via3, seven masks
(run eco-04-stop-switch).

Low-power stepping
==================

The low-power stepping is the third ECO's function laid out anew in the
tape-out base's die, pins and spare fabric, with a clock tree built to a
written plan. It is the configuration ``molding_tpd_low_power`` of the level
``molding_tpd`` (revision ``low_power``, folder low_power/), judged against the
base's locked limits, with the clock network's power and the total power on
the workload as goals of its own configuration: ``clock_power_mw`` at most 27
and ``power_mw`` at most 92. Its clocks, modes, ports and budgets are the
base's. It changes every mask, so it is a new stepping and not an ECO.

low_power/revision.sh writes the sources with eco/stop_switch/revision.sh and
changes nothing in them. low_power/flow.sh runs the flow on them in
build/flow_low_power with low_power/config.mk, which includes the tape-out
base's configuration. Every setting that differs from the tape-out base's is
in that file or in a hook of low_power/, and each switch that it turns on in a
shared flow script leaves the script's released behaviour when unset.

Clock tree plan
---------------

The tape-out base's tree was built from sg13g2_buf_16 alone, since the builder
had no buffer list, and its clock network takes 35.62 mW of 100.0 mW on the
workload (signoff-25-mended). The plan below sets the tree's buffers by role.
Its figures were measured in scratch tree runs on the stepping's placed
database before the flow's first tree run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Plan
   * - sinks
     - 7,964 flip-flops and 106 clock gates on ``clk`` and ``apb_pclk``. The
       builder builds one tree for the free registers of each clock, one for
       its clock gates, and one below each gate. The eight SRAM clock pins
       leave the tree and hang on the base's SRAM branch afterwards.
   * - leaves
     - at most eight sinks of one clock net (one gate branch or the free tree)
       within 100 um (``-sink_clustering_size 8``,
       ``-sink_clustering_max_diameter 100``), driven by sg13g2_buf_4
   * - leaf size
     - Eight sdfrbpq_1 clock pins are 23.5 fF and the leaf's wire 12 to 20 fF,
       35 to 45 fF in all. On 40 fF a buf_4 gives 60 ps of slew at typical and
       90 ps at slow, against the sign-off's 150 ps at registers' clock pins at
       typical. The kit's own 2.5 ns transition limit would allow buf_1, which
       gives about 170 ps there. After the tree, each leaf takes the smallest of
       buf_4, buf_8 and buf_16 whose load is within 60, 120 or any fF
       (low_power/clock_sizing.tcl), which leaves the routed wire room below
       150 ps.
   * - levels
     - buf_4 or buf_8, as the builder's characterization picks for each wire
       segment (``-buf_list``), with a buffer every 300 um of trunk. A 300 um
       run of the clock's wire adds about 10 ps at slow against 90 to 110 ps
       for a buffer stage, so the distance is set by the trunk's slew, not by
       its delay. 200 um, as in the tape-out base, gave more levels and 110 ps
       more spread; 400 um gave 300 ps more spread.
   * - balancing
     - The builder makes every balancing buffer of the root buffer's master,
       so the root buffer is buf_8 and no buf_16 is named at all. The clock
       pins are driven by the chip's clock, as in the base.
   * - dummy loads
     - none (``-dont_use_dummy_load``)
   * - clock gates
     - placed among their registers by global placement, with only the
       buffers their own tree needs
   * - SRAM branch
     - the base's, with its lead trimmed to 0.95 ns at slow
   * - clock wire
     - The tree builder, the tree stage's trim and its repair estimate the
       clock nets with a resistance and capacitance fitted to the sign-off's
       extraction of the tape-out base's clock (low_power/clock_rc.tcl), and
       global routing measures the registers' arrivals on layers fitted the
       same way (low_power/clock_rc_routed.tcl). The platform's figures put
       the registers 0.26 ns late on placement and 0.30 ns late with 95 ps
       more spread on global routes.
   * - trims
     - The tree stage's trim balances the registers on the fitted clock wire.
       No routed trim runs. In a trial on the stepping's global routes its
       first round added 88 buffers, and the incremental router then stopped
       on congestion (GRT-0116).

``CTS_ARGS`` replaces ``CTS_CLUSTER_SIZE`` and ``CTS_BUF_DISTANCE``, so the
stepping's flags repeat the cluster size of eight, which the kit's fanout
limit of eight needs, and the buffer distance.

Scan and hold
-------------

Each scan chain runs through a clock gate's flip-flops and then back through
the free tree (``SCAN_ORDER_BY_GATE``), so that few shift hops cross between
clock branches, and the spare flip-flops stay in their clocks' chains, the
eight on ``apb_pclk`` in chain 7. The flow's repairs keep a hold margin of
0.05 ns, and the ECO stage closes hold on the sign-off's own extraction of
its input database (``ECO_SIGNOFF``). It reads slow, typical and fast
(``ECO_CORNERS``) and takes every endpoint whose hold at some corner is below
its class margin (``ECO_HOLD_CLASSES``), 0.06 ns for SRAM inputs and
registers and 0.07 ns for output ports. SRAM data and mask inputs bind at
slow and typical as well as fast, since their input hold is 1.08 ns at slow.

Sign-off of the low-power stepping
----------------------------------

low_power/molding_tpd_low_power.toml includes the base's locked limits and IR
drop feed points and adds the two power goals. Its design is revision ECO 3's,
so the sign-off's rtl and equiv checks prove the netlist against ECO 3's RTL,
and the bench is ECO 3's. The whole sign-off passes (SIGNOFF PASS, 30 checks,
run signoff-27-mended) with the clock network at 14.3 mW and the total at
78.5 mW on the workload, +0.923 ns of setup and +0.057 ns of hold slack, and
the own checks pass on the same layout. The variable ``variant`` of the
configuration names the flow variant judged. The ECO stage sets it to
``base`` or ``eco`` to have the parasitics check extract its input database.

.. list-table::
   :header-rows: 1

   * - Aim
     - Result (signoff-27-mended, route-14-mended)
   * - clock network at most 27 mW on the workload at typical
     - 14.3 mW, met
   * - total at most 92 mW
     - 78.5 mW, met
   * - register skew at most 300 ps at slow on the sign-off's parasitics
     - 430 ps, missed by 130 ps
   * - hold at least +0.05 ns at every corner
     - +0.151, +0.097 and +0.057 ns at slow, typical and fast, met
   * - at most 1,000 hold cells, at most 300 on scan shift
     - 845, of which 152 on scan shift alone and 1 shared, met
   * - setup at least +0.5 ns at slow
     - +0.923 ns, met

The released revisions build as before. The switches in the shared flow
default to their released behaviour, and the base's, the speed grade's and
the tape-out base's final databases and ECO 3's DEF on the rebuilt tape-out
base were rebuilt and compared byte for byte (run rebuild-01-released).

Four-lane derivative
====================

The four-lane derivative is the third ECO's function with four Chase lanes,
laid out in an outline of its own with the low-power stepping's flow. It is
the configuration ``molding_tpd_four_lane`` of the level ``molding_tpd``
(revision ``four_lane``, folder four_lane/), judged against its own locked
limits, signoff/molding_tpd_four_lane.limits.toml. Those keep every clock,
mode, port budget, IR and layer limit of the base and set goals of exactly
four lanes, at most 2,400 cycles a frame, at least 185 Mb/s of information
and a die of at most 4.0 mm2. A terminal at the requirements' full rate needs
this block. Its ports and modes are the base's, and every mask is new.

four_lane/revision.sh writes the sources with eco/stop_switch/revision.sh and
sets ``LANES`` to 4 in their copy of molding_tpd.sv, with no other change.
four_lane/flow.sh runs the flow on them in build/flow_four_lane with
four_lane/config.mk, which includes the stepping's configuration and changes
only what the outline, the pins, the SRAM lead, the tree's gate clusters and
the ECO stage's port reference need. Each setting that differs from the stepping's is in that file
or in a script of four_lane/, and the one switch that it turns on in a shared
flow script leaves the script's released behaviour when unset.

Function and throughput
-----------------------

The lane path's latency is the released RTL's. The locked early-stop and
stop-switch runs of ECO 3's bench expect each frame to take its
half-iterations times 1,024 / ``LANES`` read cycles and 39 cycles of drain
between half-iterations, within 3 cycles, so a stage added to a lane would
fail them. A frame of eight half-iterations takes 8 x 256 + 7 x 39 = 2,321
cycles by the plan's formula.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-27-mended)
     - Result
     - Limit
   * - lanes read from the RTL
     - 4
     - exactly 4
   * - cycles between frame starts, sustained
     - 2,322
     - at most 2,400
   * - information at 7.30 ns
     - 191.7 Mb/s
     - at least 185 Mb/s
   * - cycles of a frame stopped early
     - 1,142
     -

The sign-off's design, bench, coverage and mutants checks pass on the four-lane
sources. The mutation run leaves three survivors, which
tests/mutants_four_lane settles. Two are the two-lane and four-lane RTL's
``decode_take_second`` and ``demapper_hold_first``, whose proofs pass again on
the revision's files. The third holds lane 2's early-stop pulse low. At four
lanes no test-case frame leaves unsettled codewords in lane 2 alone, so the
bench cannot see it, and a new frame test with one unsettled codeword in one
lane at a time catches it.

Outline and pins
----------------

The derivative has an outline of its own at 1.5:1, which its first netlist
filled to 46%. The flow keeps that core, 2,355.84 x 1,572.48 um
(``FLOORPLAN_CORE_SIZE`` in four_lane/config.mk), in a die of
2,376.00 x 1,595.16 um or 3,790,100 um2, so that later netlists still fit the
chip's place for the derivative. The SRAMs take the base's places relative to
the core's edges. The pins are the base's 651 signal pins on the same edges,
layers and order, and the flow places every pin where the derivative's
committed abstract, views/four_lane/molding_tpd.lef, has it. The first layout
spread the base's pins over the longer edges (four_lane/pins_spread.tcl). The
west slot pins and the east ``dec_`` pins kept their height above the start
of their span between the SRAMs in proportion to the span, which grows by the
238.14 um of extra die height. The north and south pins kept their places in
the corridor, which does not move. The own abstract check compares the
derivative's abstract with the stepping's in its order mode.

Clock tree, SRAM lead and hold
------------------------------

The tree is the stepping's plan. The SRAM branch's lead is set to 1.25 ns at
slow (``SRAM_CLOCK_LEAD_TARGET``) by scripts/sram_lead_trial.tcl, which times
a signed-off layout's SRAM paths with the SRAM clock pins moved earlier, one
corner a session. On the stepping's layout the 256x48 inputs cleared 0.06 ns
of hold at every corner without their delay cells from a lead of about 1.07
to 1.14 ns at slow, while the inputs' setup and the read's hold at fast stayed
over 1 ns away. In the derivative's layout no SRAM input took a hold cell.

The ECO stage judges port paths against the reference register that the
sign-off picks at each corner (``ECO_PORT_REFERENCE_BY_CORNER``). The flow's
constraints keep the register that the tree stage picked over both of its
corners, which left the released stepping 2 ps short of its hold aim on a
port-launched scan path (release 1.3).

The tree builder clusters a net's sinks only above 200 of them, so the first
buffer of a gate with 57 to 200 registers can drive 16 or 32 leaves. No flag
of the builder changes that. Clustering such a gate's registers before the
tree, as the builder clusters larger nets, meets the fanout of eight as built
in trials on both placed databases (four_lane/tree_trial.sh, trial
``clusters``). four_lane/pre_cts.tcl does that after the stepping's hook
(four_lane/gate_clusters.tcl), and each cluster's buffer net is left out of
the tree. In route-15-four-lane-mended it put 359 cluster buffers under 18
gates, no clock net drives more than eight loads at the tree stage, after
routing or after the ECO stage, and the ECO stage split none, where route-11,
laid out before the fix, had 15 such nets split.

Sign-off of the four-lane derivative
------------------------------------

four_lane/molding_tpd_four_lane.toml includes the derivative's locked limits
and its own supply sources. Its design is the four-lane sources, so the rtl
and equiv checks prove the netlist against that RTL, and the bench is ECO 3's.
Its whole sign-off on the mended layout, signoff-27-mended, ends in SIGNOFF
PASS with 30 checks and nothing pending, and the own checks give 9 passed,
0 failed. That run used the working build folder, not a clean checkout. In
release 1.4 the released layout's sign-off, signoff-21-four-lane, passed the
same way from a clean clone at the commit that held the views. The first
whole run, signoff-20-four-lane on route-11, had failed only ``rebuilt``,
since its views were committed after it started.

.. list-table::
   :header-rows: 1

   * - Aim
     - Result (signoff-27-mended, route-15-four-lane-mended)
   * - exactly four lanes, at most 2,400 cycles a frame, at least 185 Mb/s
     - 4 lanes, 2,322 cycles, 191.7 Mb/s, met (goals)
   * - die at most 4.0 mm2
     - 3,790,100 um2, met (goal)
   * - utilization at the first placement 46 to 48%
     - 47.9%, met
   * - setup at least +0.5 ns at slow
     - +1.126 ns, met
   * - hold at least +0.05 ns at every corner
     - +0.216, +0.119 and +0.061 ns at slow, typical and fast, met
   * - at most 1,500 hold cells, at most 300 on scan shift
     - 871, of which 75 on scan shift alone and 6 shared, met
   * - worst clock-pin slew at typical under 150 ps
     - 109.9 ps, met
   * - clock network at most a fifth of the total power
     - 19.86 of 103.08 mW, 19.3%, met
   * - register skew at slow, reported against 300 ps
     - 436 ps, missed by 136 ps, reported only
   * - every clock net within the fanout of eight as the tree builds it
     - met, no clock net over eight loads at the tree stage, after routing or
       after the ECO stage, none split

The released revisions build as before. The new switch defaults to the
released behaviour, and the ECO stage of the base, the speed grade, the
tape-out base and the stepping, and ECO 3 on the rebuilt tape-out base, were
rebuilt and compared byte for byte (run rebuild-02-released), and again after
the ECO stage's target script learned to read a zero slack (run
rebuild-03-released).

Four-lane speed grade
=====================

The four-lane speed grade is the four-lane derivative's function at 175 MHz,
``clk`` at 5.70 ns, in the derivative's die with every pin at the
derivative's position and on its layer, so that it drops into the
derivative's place in the chip. It is the configuration
``molding_tpd_four_lane_175`` of the level ``molding_tpd`` (revision
``four_lane_175``, folder four_lane_175/), judged against its own locked
limits, signoff/molding_tpd_four_lane_175.limits.toml. Those take the speed
grade's clocks and port budgets, with the scan ports in func at half their
clock's period, and the base's drivers, loads, IR drop, layers and cells.
Its goals are exactly four lanes, at most 2,400 cycles a frame, at least 237
Mb/s of information at 5.70 ns and the derivative's die of at most
3.80 mm2.

four_lane_175/revision.sh writes the derivative's sources with
four_lane/revision.sh, applies speed_grade/rtl.patch with no fuzz and writes
the design JSON with ``clk`` at 5.70 ns. four_lane_175/flow.sh runs the flow
in build/flow_four_lane_175 with four_lane_175/config.mk, which includes the
derivative's configuration, and then the revision's own setup stage. No
shared flow script changed for it.

Function and latency
--------------------

The ECO patches leave ``tpd_lane_decode`` alone, so the speed grade's patch
applies to the derivative's sources with no fuzz, and the patched module is
the speed grade's byte for byte. ``make four-lane-175-proof`` shows that and
runs the speed grade's four proof tasks on the revision's sources
(tests/speed_grade/run.sh with the revision's script). The patch moves a
register and adds no cycle, so the lane latency, the drain of 39 cycles and
the frame cycles stay the derivative's, and ECO 3's bench runs unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-27-mended)
     - Result
     - Limit
   * - lanes read from the RTL
     - 4
     - exactly 4
   * - cycles between frame starts, sustained
     - 2,322
     - at most 2,400
   * - information at 5.70 ns
     - 245.5 Mb/s
     - at least 237 Mb/s
   * - cycles of a frame stopped early
     - 1,142
     -

The mutation run leaves the derivative's three survivors, which
tests/mutants_four_lane settles on this revision's sources as well
(``make mutant-checks-four-lane-175``). The proof of ``decode_take_listed``
takes longer on the patched decode, up to 563 s in four runs, and has 900 s.

What follows the period
-----------------------

=============================================  ===================================  ===================================
Setting                                        Where it is set                      Value
=============================================  ===================================  ===================================
``CORE_PERIOD``, ``SCAN_APB_BUDGET``           config.mk, the sign-off              5.70 ns, 10.0 ns
                                               configuration's ``func`` vars, the
                                               Makefile's views, port-timing and
                                               own-check targets
``clk`` in the design JSON                     four_lane_175/revision.sh            5.70 ns
``ECO_SIGNOFF``                                config.mk                            the revision's configuration
SRAM lead, placement model                     ``SRAM_CLOCK_LEAD``                  1.45 ns
SRAM lead, the tree's trim target              ``SRAM_CLOCK_LEAD_TARGET``           1.50 ns
repair's setup margin                          ``SETUP_SLACK_MARGIN``               0.5 ns
setup stage's margin and port hold aim         four_lane_175/setup_eco/run.sh       0.3 ns, 0.07 ns
ABC's delay target                             ``ABC_CLOCK_PERIOD_IN_PS``           5,700 ps, no effect on the netlist
=============================================  ===================================  ===================================

The views' own check compares the clock periods of the hand-off ``func`` SDC
with the revision's design JSON and fails where they differ. On
views/four_lane's SDC against this revision's JSON it fails.

The SRAM lead was chosen by four_lane_175/lead_trial.sh, which times the
derivative's signed-off layout at 5.70 ns with the SRAM clock pins moved
earlier, one corner a session. The read gains about 0.105 ns of setup at slow
for each 0.1 ns of lead, from +0.452 ns at the derivative's lead, while the
inputs' setup at slow and the read's hold at fast stay over 1 ns away.

The repair's margin is the flow's measured kindness to setup on this outline,
0.26 ns in route-12 and 0.244 ns in route-13, plus the aim of +0.2 ns.

Outline, pins and layout
------------------------

The core is the derivative's, 2,355.84 x 1,572.48 um (``FLOORPLAN_CORE_SIZE``),
so the die, the SRAM places, the grid and the supply sources are the
derivative's, and the sign-off configuration includes the derivative's
sources file. Every pin takes its position and layer from views/four_lane's
abstract (flow/pins_abstract.tcl), and the own abstract check compares the
abstract with that one pin by pin. The floorplan and the tree plan are the
derivative's. None of its moves was needed at 5.70 ns.

Port paths
----------

An input port's register sits at its pin, and at 5.70 ns its window between
setup at slow and hold at fast is narrow. four_lane_175/trials/port_window_trial.tcl
times each port group as laid out, without its delay cells and with one cell
of each kind, one corner a session, and derives the window of each group's
register. The tree stage's repair keeps a setup margin of 0.5 ns, judged on
its own estimate of the unrouted paths. The revision's
setup stage then gives each input port path under 0.07 ns of hold at fast
the smallest cell that lifts it there, buf_1 before sg13g2_dlygate4sd1_1 and
sd2_1. In route-15-four-lane-mended that was 22 buf_1 and 20 sd1_1 on
``pt_in``, three buf_1 on APB inputs and one buf_1 on the path from
``slot_valid`` and ``slot_sof`` through logic to the ``slot_ready`` register.
The tree stage there put an sg13g2_dlygate4sd3_1 on 36 ``pt_in`` bits and
global routing one on another, and these 37 bits have the group's least
setup slack at sign-off, +0.443 to +0.518 ns at slow, under the tree stage's
margin. ``dec_ready`` takes no
cell. ``pt_out`` took no remedy, since as laid out it keeps +0.648 ns of
setup at slow and +0.181 ns of hold at fast.

Setup stage
-----------

four_lane_175/setup_eco/run.sh runs after the ECO stage and writes the
variant ``setup``, which is signed off. Each round reads the sign-off's own
extraction of its input, sizes the slowest cells of the paths under 0.3 ns
at slow where the row has room beside them and hold stays at +0.05 ns, adds
the port cells, legalizes with every other cell locked, routes the touched
nets again and is extracted by the sign-off for the next round. It reruns
only when the content of its inputs changes.

Sign-off of the four-lane speed grade
-------------------------------------

four_lane_175/molding_tpd_four_lane_175.toml includes the revision's locked
limits and the derivative's supply sources, sets ``CORE_PERIOD`` and
``SCAN_APB_BUDGET`` in ``func`` and judges the variant ``setup``. Its design
is the revision's sources, so the rtl and equiv checks prove the netlist
against the patched four-lane RTL, and the bench is ECO 3's. Its whole
sign-off on the mended layout, signoff-27-mended, ends in SIGNOFF PASS with
30 checks and nothing pending, and the own checks give 9 passed, 0 failed.
That run used the working build folder, not a clean checkout. In release 1.5
a clean clone of the commit that held the views, with an empty build folder,
rebuilt the released layout byte for byte by ``make signoff-four-lane-175``
with the same verdict and figures (signoff-24-clean-four-lane-175).

.. list-table::
   :header-rows: 1

   * - Aim
     - Result (signoff-27-mended, route-15-four-lane-mended)
   * - exactly four lanes, at most 2,400 cycles a frame, at least 237 Mb/s
     - 4 lanes, 2,322 cycles, 245.5 Mb/s, met (goals)
   * - the derivative's die, at most 3.80 mm2
     - 3,790,100 um2, met (goal)
   * - setup at least +0.2 ns at slow
     - +0.443 ns, met (the flow read +0.508 ns)
   * - hold at least +0.05 ns at every corner
     - +0.208, +0.123 and +0.060 ns at slow, typical and fast, met
   * - at most 1,500 hold cells, at most 300 on scan shift
     - 759, of which 195 on scan shift alone and 2 shared, met
   * - worst clock-pin slew at typical under 150 ps
     - 112.8 ps, met
   * - clock network at most a fifth of the total power
     - 24.50 of 132.01 mW, 18.6%, met
   * - register skew at slow, reported against 300 ps
     - 398 ps, missed by 98 ps, reported only
   * - every clock net within the fanout of eight as the tree builds it
     - met, no clock net over eight loads after the tree, routing, the ECO
       stage or the setup stage
