Route 14: the mended RTL laid out in the released outlines
==========================================================

Route-14 lays out the RTL that mends the three port faults of commit 187e038
(slot_ready alternating with nothing offered, STATUS[0] falling before the
last word, a status snapshot loaded in a core reset) in the revisions whose
flows build a new layout from the RTL: the base, the tape-out base, the
low-power stepping, the speed grade and the four-lane speed grade. Each ran in
the project's working build folder with its own flow script on six threads,
several side by side on the machine's 15 cores, from 03:45 on. ECO 3 on the
mended tape-out base is eco-04-stop-switch, and the sign-offs are
signoff-25-mended.

Outline and pins
----------------

The base sized its core from the netlist at 46% utilization, and the mended
netlist gave a core one site wider than the frozen RTL's (2,004.00 against
2,003.52 um), with the pin placer's own pin places. The four-lane derivative
did the same (2,356.32 against 2,355.84 um). Either block would then no longer
fit its place in the chip, so both now keep their released core and place
every pin from their committed abstract (commit 460cdb0), as the speed grade,
the tape-out base, the low-power stepping and the four-lane speed grade
already did. Both runs were stopped and the base started again from the
floorplan::

    [INFO FLW-0903] floorplan: core 2003.52 x 1334.34 um at 46%, die 2023.68 x 1357.02 um
    [INFO FLW-0942] pins: 651 pins placed as in .../views/base/molding_tpd.lef

The base's abstract written from the new layout equals the committed one
byte for byte, so the flows that read it see no change.

Scan stitch
-----------

The base's first run with the mended netlist and its own sized outline
stopped at the stitch (FLW-0934), since chain 6, the easternmost stripe of
``clk`` flops, held no flop with a reset to end on. A chain without one now
takes the nearest end-capable flop of a neighbouring stripe (commit c4bc894),
which that run did from chain 5, 34 um beyond the stripe. In the released
outline every chain of every layout below has a flop of its own to end on,
so none of them used it (no FLW-0937 in any gp log).

Results
-------

The flow's own figures on its extraction, at the end of each revision's ECO
stage (the four-lane speed grade's at the end of its setup stage).

==============================  =========  =========  =========  =====  ===========
revision                        setup      hold fast  hold slow  cells  utilization
==============================  =========  =========  =========  =====  ===========
base (eco)                      +1.303 ns  +0.066 ns  +0.022 ns  46471  51.9%
ECO 1 on it (rounding)          +1.303 ns  +0.063 ns  +0.021 ns  46683  52.0%
ECO 2 on it (early_stop)        +1.303 ns  +0.067 ns  +0.020 ns  46842  52.0%
speed grade, 5.70 ns            +0.234 ns  +0.080 ns  +0.228 ns  47169  52.3%
tape-out base                   +1.687 ns  +0.079 ns  +0.070 ns  48150  52.8%
ECO 3 on it (eco-04)            +1.686 ns  +0.079 ns  +0.070 ns  48150  52.8%
low-power stepping              +1.188 ns  +0.046 ns  +0.123 ns  46397  49.8%
four-lane speed grade (setup)   +0.508 ns  +0.016 ns  +0.203 ns  74699  50.1%
==============================  =========  =========  =========  =====  ===========

All routed with no router DRC marker and no antenna violation. The netlist
ECOs of ECO 1 and ECO 2 ran on the mended base by ``make eco-early-stop`` and
rewrote eco/rounding/frozen.toml (144 removed cells and 8 new flip-flops) and
eco/early_stop/frozen.toml (189 removed cells and 14 flip-flops), which
frozen.py generates. The abstracts of the tape-out base, the low-power
stepping and ECO 3 written from the new layouts equal the committed ones byte
for byte.

Hold cells by cause on the final layouts of the base and the tape-out base,
counted by scripts/hold_causes.tcl and scripts/hold_causes.py as ``make
clock-low-power`` counts them, a cell's stage read against the database
after the clock tree:

====================================  ============  =============
cause                                 base          tape-out base
====================================  ============  =============
scan shift                            613           747
shared scan and functional            58            92
SRAM inputs, all from the ECO stage   71            81
functional from input ports           354           359
functional register to register       233           277
all                                   1,329         1,556
====================================  ============  =============

The tape-out base's routed clock trim ended with the registers 353 ps apart
on global routes::

    [INFO FLW-0974] routed clock trim: registers 2.390 to 2.743 ns at slow with 212 more trim buffers

What failed or was not run
--------------------------

- The four-lane derivative's run with its released outline was stopped in
  detailed routing to leave the machine to the sign-offs, so it has no new
  layout. Its first run, with the core sized from the netlist, was stopped
  in detailed routing too.
- The four-lane speed grade was stopped in its setup stage's second round.
  The figures above are its first round's, on the flow's extraction, and its
  fast hold is short of the +0.05 ns aim. It has no new layout.
- The flows of the low-power stepping, the tape-out base, the speed grade
  and the four-lane speed grade began before commits c4bc894 (scan stitch)
  and 460cdb0 (base and derivative outline), which change none of their
  effective settings but enter their stage stamps, so ``make`` would run them
  again. A clean rebuild that shows the same layouts was not run.
- Up to five flows and four sign-offs shared the 15 cores, with a load of up
  to 44, so the run times say little.
