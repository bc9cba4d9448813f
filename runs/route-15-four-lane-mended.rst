Route 15: the four-lane revisions finished with the mended RTL
==============================================================

Route-14 stopped both four-lane layouts of the mended RTL before their end,
the derivative in detailed routing and the four-lane speed grade in the
second round of its setup stage. Route-15 finished both from the databases
that route-14 had saved, with nothing in their inputs changed, on six threads
each and side by side with one sign-off.

The derivative ran ``four_lane/flow.sh route final eco`` from its clock tree
database. The speed grade ran its setup stage again from the ECO stage's
result (``four_lane_175/flow.sh setup``), on the sign-off's extraction of that
database that route-14 had made, so the stage skipped its first extraction.
Both keep the derivative's released core of 2,355.84 x 1,572.48 um and place
every pin from its committed abstract, and the abstracts written from the new
layouts equal the committed one byte for byte.

Derivative
----------

Global routing ended with no overflow, and the judge let detailed routing
start. The router took 53 min 9 s and ended with no violation::

    global route: overflow 0, antenna violations 0
    [INFO DRT-0199]   Number of violations = 0.
    slow setup WNS 1.305 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.044 ns, TNS 0.000 ns; slow hold WNS 0.181 ns; fast setup WNS 2.572 ns

Four-lane speed grade
---------------------

The setup stage resized no cell in either round, since no setup path was
within its margin, and put delay cells on the port paths whose hold at fast
was under the 0.07 ns port margin, 43 in the first round (23 sg13g2_buf_1 and
20 sg13g2_dlygate4sd1_1) and 3 in the second::

    [INFO FLW-1025] setup: port path delay cells 43 (sg13g2_buf_1 23 sg13g2_dlygate4sd1_1 20), 0 without a fitting cell
    [INFO FLW-1025] setup: port path delay cells 3 (sg13g2_buf_1 3), 0 without a fitting cell
    slow setup WNS 0.508 ns, TNS 0.0 ns, 0 failing endpoints
    fast hold WNS 0.024 ns, TNS 0.000 ns; slow hold WNS 0.209 ns; fast setup WNS 1.222 ns

Results
-------

The flow's own figures on its extraction.

==============================  =========  =========  =========  =====  ===========
layout                          setup      hold fast  hold slow  cells  utilization
==============================  =========  =========  =========  =====  ===========
derivative, routed (base)       +1.309 ns  +0.038 ns  +0.181 ns
derivative, ECO stage (eco)     +1.305 ns  +0.044 ns  +0.181 ns  74376  49.7%
speed grade, ECO stage (eco)    +0.506 ns  -0.038 ns  +0.069 ns
speed grade, setup stage        +0.508 ns  +0.024 ns  +0.209 ns  74702  50.1%
==============================  =========  =========  =========  =====  ===========

Both sign-offs began in signoff-26-mended, which stopped them for memory,
and ended in SIGNOFF PASS in signoff-27-mended.

What failed or was not run
--------------------------

- Both fast hold figures of the flow lie under the +0.05 ns aim. The flow's
  extraction is not the sign-off's, whose figures count.
- The four-lane speed grade's stage stamps are those of a flow that began
  before commits c4bc894 and 460cdb0. Neither changes its effective settings,
  but both enter the stamps, so ``make four-lane-175`` would run it again. A
  clean rebuild was not run.
- The routed pictures in runs/ (routed*.png) now show the mended layouts of
  route-14 and route-15. The placement, congestion and clock pictures are
  still those of the released layouts.
