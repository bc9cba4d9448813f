Setup 1: the setup stage on the four-lane derivative at 5.70 ns
===============================================================

The four-lane speed grade judges setup in a stage of its own after the ECO
stage, on the sign-off's slow extraction, because the flow reads setup about
0.26 ns kinder than the sign-off on this outline (Molding-TPD revisions,
section Four-lane speed grade). four_lane_175/setup_eco/run.sh takes the ECO
stage's routed database of a work folder and times it with the revision's
functional constraints on the sign-off's SPEF at slow and fast. targets.tcl
swaps cells on the setup paths under the margin for stronger cells of the same
function and pins. A swap is kept only where it gains at the endpoint, where
no other path through the cell's input nets falls under the margin or below
its slack before, where hold at every pin of the cell stays at +0.05 ns or
more, and where the cell's row has the extra width free beside it. edit.tcl
makes the swaps on the routed database, legalizes the resized cells with every
other cell locked, removes the wires of their nets, routes them incrementally,
repairs antennas and fills. The flow's final report and GDS follow, and the
sign-off extracts the result for the next round or for the judgement, which
fails where hold at a resized cell is under the floor.

These runs were the stage's test bed, made on a copy of the four-lane
derivative's signed-off ECO-stage database (route-12-four-lane,
eco/6_final.odb, sha256 dab9732a...) with the sign-off's extraction of that
same database in build/signoff/molding_tpd_four_lane (``SETUP_ECO_PARASITICS``),
timed at 5.70 ns. The derivative lacks the speed grade's register move, so its
lane decode class starts about 0.55 ns worse than the revision's. The
revision's own layout ran the stage in route-13, whose record gives those
figures. Every run here was made on three threads in a work folder of its own.

Runs
----

Runs A to C were made while the stage was written, with the sizing alone at a
margin of 0.25 ns. Run A had no row check. Its legalizer moved 54 of the 88
resized cells, one by 70.7 um, and the register paths came out 0.07 ns below
the estimate. Run B added the row check, which held the largest move to
3.8 um, and still lost 0.05 ns on the rerouted nets, leaving eight register
endpoints under the margin. Run C added the second round on the first round's
own extraction, which took seven more cells. Run D is the stage as route-13 ran it,
with the scripts of commit db687e3 (margin 0.30 ns, delay cells on input port
paths under 0.07 ns of hold at fast, two rounds). It also left out of the
sizing every cell not placed as PLACED, which excluded none, since the only
firm cells are the spares. Its first round lost 0.11 ns against the estimate on the
worst register path, spread over a dozen rerouted stages of up to 28 ps each
(the a21oi_2 net of that path grew from 24 to 29 fF). The second round gained
0.05 ns more than its estimate::

    [INFO FLW-1011] setup: before, setup at slow -0.5971 ns (registers -0.5971), 165 endpoints below 0 (89 of registers) and 263 below 0.30 ns (184), hold at fast 0.0604 ns, at slow 0.1909 ns, 0 slew and capacitance violations
    [INFO FLW-1014] setup: 88 cells resized in 95 swaps
    [INFO FLW-1022] setup: swaps refused, 284 for want of room in the row, 10 for a slower path through an input net, 0 for hold
    [INFO FLW-1025] setup: port path delay cells 10 (sg13g2_buf_1 10), 0 without a fitting cell
    [INFO FLW-1011] setup: before, setup at slow -0.2287 ns (registers 0.1241), 74 endpoints below 0 (0 of registers) and 91 below 0.30 ns (16), hold at fast 0.0615 ns, at slow 0.1891 ns, 0 slew and capacitance violations
    [INFO FLW-1014] setup: 5 cells resized in 5 swaps
    [INFO FLW-1011] setup: on its own extraction, setup at slow -0.2279 ns (registers 0.2661), 74 endpoints below 0 (0 of registers) and 78 below 0.30 ns (3), hold at fast 0.0615 ns, at slow 0.1895 ns, 0 slew and capacitance violations
    [INFO FLW-1021] setup: worst hold over the pins of the 93 resized cells 0.2527 ns, at fanout25113

Every figure is the stage's own timer on a sign-off SPEF at 5.70 ns: for the
input its signed-off extraction, for an estimate the input's SPEF after the
swaps, and for a result the sign-off's new extraction of the routed database.
On the input this timer reads setup as the sign-off does at 7.30 ns less
1.60 ns, and hold at fast 1.3 ps below it (+0.0604 against +0.0617 ns).

.. list-table:: Setup at slow
   :header-rows: 1

   * - run
     - worst, all (ns)
     - worst, register paths (ns)
     - endpoints below 0 (register paths)
     - endpoints below the margin (register paths)
   * - input
     - -0.597
     - -0.597
     - 165 (89)
     - 217 (139) under 0.25 ns
   * - A, one round, no row check
     - -0.208
     - +0.179
     - 75 (0)
     - 82 (7)
   * - B, one round, estimate
     - -0.220
     - over +0.25
     - 74 (0)
     - 75 (0)
   * - B, one round
     - -0.228
     - +0.198
     - 75 (0)
     - 83 (8)
   * - C, two rounds
     - -0.228
     - +0.216
     - 75 (0)
     - 76 (1)
   * - D, first round, estimate
     - -0.220
     - +0.235
     - 74 (0)
     - 79 (4) under 0.30 ns
   * - D, first round
     - -0.229
     - +0.124
     - 74 (0)
     - 91 (16)
   * - D, two rounds, the stage of db687e3
     - -0.228
     - +0.266
     - 74 (0)
     - 78 (3)

.. list-table:: Hold, cells and time
   :header-rows: 1

   * - run
     - hold at fast (ns)
     - hold at the resized cells (ns)
     - cells resized, added
     - largest legalization move (um)
     - time
   * - input
     - +0.0604
     -
     -
     -
     -
   * - A
     - +0.0600
     - +0.237
     - 88
     - 70.7
     - 73 min 38 s
   * - B
     - +0.0600
     - +0.253
     - 76
     - 3.8
     - 51 min 18 s
   * - C
     - +0.0604
     - +0.253
     - 83
     - 3.8
     - 76 min 22 s
   * - D
     - +0.0615
     - +0.253
     - 93, 10 buf_1
     - 3.8
     - 73 min 28 s

In run D the ECO sessions took 41 and 16 minutes, nearly all of it detailed
routing (the first with one antenna repair of one diode), the final report
and GDS about five minutes a round, and each extraction about two minutes. No slew or capacitance limit was broken and no swap was refused for
hold. The ten delay cells went to APB register inputs (``register_beta``,
``register_alpha`` and ``register_count`` bits) and lifted hold at fast from
+0.0604 to +0.0615 ns.

Cells resized in run D, counted by master in the final netlist against the
input's:

====================================  =====
from and to                           cells
====================================  =====
sg13g2_buf_1 to sg13g2_buf_2          21
sg13g2_nand2_1 to sg13g2_nand2_2      17
sg13g2_nor2_1 to sg13g2_nor2_2        15
sg13g2_buf_1 to sg13g2_buf_8          13
sg13g2_buf_1 to sg13g2_buf_4          8
sg13g2_a21oi_1 to sg13g2_a21oi_2      4
sg13g2_nor2b_1 to sg13g2_nor2b_2      4
sg13g2_buf_2 to sg13g2_buf_8          3
sg13g2_inv_1 to sg13g2_inv_4          3
sg13g2_nand2b_1 to sg13g2_nand2b_2    2
sg13g2_buf_2 to sg13g2_buf_16         1
sg13g2_inv_1 to sg13g2_inv_2          1
sg13g2_inv_1 to sg13g2_inv_8          1
====================================  =====

What is left
------------

The register paths end above the aim, but a round's reroute moves them by
-0.11 to +0.05 ns against its estimate, so only the sign-off's extraction of
the result can say where they stand. The worst one in run D is the lane decode
to the lane buffer's bank select (lane 2, ``pattern_issue[0]`` to
``bank_select[0][9]``, +0.266 ns). Its launch register's clock arrives
0.331 ns after the capture register's, 0.152 ns after the reconvergence
credit, and it holds the sg13g2_o21ai_1 on 60 fF (0.773 ns), which has no
stronger twin.

All 74 endpoints below zero are ``pt_in`` bits (worst -0.228 ns), each behind
two sg13g2_dlygate4sd3_1 hold cells of the derivative's layout, which the port
plan remedies and sizing cannot. ``dec_ready`` rose from -0.233 to +0.021 ns
and ``pt_out`` above the margin.

Not run: the stage's own extraction of its input (given by
``SETUP_ECO_PARASITICS``), any sign-off check other than the parasitics
(DRC, LVS, antenna, timing, electrical), the shift mode and the typical
corner, and clock leaf moves for the skew above, which the stage does not
make. The hold floor's failure was seen once, on run B's result with the floor
raised to 0.30 ns (FLW-1023, exit 2), and the stage rerun on unchanged inputs
printed ``setup: up to date``.
