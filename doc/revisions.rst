=====================
Molding-TPD revisions
=====================

Molding-TPD ships in three revisions: the base, which is the frozen two-lane
design, and two functional ECOs taken after the netlist freeze. Each revision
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
     - see ECO 2
     - early stop, with a sticky status bit
     - see ECO 2

ECO 1 waits for the customer's link-budget approval. Nothing in the base
depends on it, so the base can be released without it. ECO 2 belongs to the
second stepping.

Every revision is judged against the same limits, signoff/molding_tpd.limits.toml.
An ECO's configuration adds a ``[frozen]`` table whose start is the routed
database of the revision it is taken on, and its own goals.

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

Only the write-back's combinational logic changes. The registers keep their
names and widths, and no flip-flop is added, so clock-gate leaves and scan
chains are not touched. Halving by the arithmetic shift already rounds a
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
limits and IR drop feed points. Its ``[frozen]`` table starts from the base's
routed database and keeps the ports, the clock tree, the pin shapes and order
and the outline. A goal holds the cells moved or resized to 2% of the base's
instances. The netlist ECO copies the fan-in cones of the ``out_extrinsic``
registers of every lane from the resynthesized RTL into that database.

ECO 2, early stop
=================

*This section is written with ECO 2.* It states the change, the RTL and test
patches in their own folder under eco/, the revision's sources built from ECO
1's, and the sign-off configuration, whose ``[frozen]`` start is ECO 1's
routed database.
