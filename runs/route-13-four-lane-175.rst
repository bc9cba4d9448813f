Route 13: the four-lane speed grade's first layout
==================================================

Route-13 is the first layout of the four-lane speed grade,
``molding_tpd_four_lane_175``, the four-lane derivative's function with the
speed grade's register move at 5.70 ns, in the derivative's die and pins. It
was built in the project's working build folder by four_lane_175/flow.sh on six
threads, synthesis to the ECO stage from 10:57 to 13:16 and the revision's
own setup stage from 13:48 to 14:38, with trials and a CI run
sharing the machine. Global placement took 6 minutes 15 seconds, the tree
stage 12 minutes, global routing 7 minutes 37 seconds, detailed routing 47
minutes 39 seconds, the ECO stage 57 minutes in two rounds and the setup
stage 50 minutes in two rounds, each round with the sign-off's extraction of
its input database. Its whole sign-off is
signoff-23-four-lane-175.

Settings that follow the period
-------------------------------

four_lane_175/config.mk includes the derivative's configuration and sets
only what the period, the outline and the pins need.

============================================  ====================  ====================================
Setting                                       four-lane derivative  four-lane speed grade
============================================  ====================  ====================================
``CORE_PERIOD``, ``SCAN_APB_BUDGET``          7.30, 3.65 ns         5.70, 10.0 ns
``ABC_CLOCK_PERIOD_IN_PS``, ``SYNTH_NORDFF``  7300, off             5700, on
``FLOORPLAN_CORE_SIZE``                       from the netlist      2,355.84 x 1,572.48 um
pins                                          spread by rule        at views/four_lane's places
``SRAM_CLOCK_LEAD``, placement model          0.8 ns                1.45 ns
``SRAM_CLOCK_LEAD_TARGET``                    1.25 ns               1.50 ns
``SETUP_SLACK_MARGIN``                        none                  0.5 ns
``ECO_SIGNOFF``                               the derivative's      the speed grade's
sign-off ``func`` vars                        none                  ``CORE_PERIOD``, ``SCAN_APB_BUDGET``
============================================  ====================  ====================================

The lead comes from four_lane_175/lead_trial.sh, which runs
scripts/sram_lead_trial.tcl on route-12's signed-off layout and its sign-off
extraction at 5.70 ns, one corner a session. At route-12's lead of 1.164 to
1.287 ns the read had +0.452 ns of setup at slow and gained 0.105 ns for
each 0.1 ns of lead, while the inputs' setup at slow (+2.710 ns) and the
read's hold at fast (+1.139 ns) stayed far away. Route-12 lost up to 0.09 ns
of its target by sign-off, so the target of 1.50 ns aims at about 1.41 to
1.54 ns::

    added    read setup slow  input setup slow  read hold fast  input hold fast
    +0.000   0.452            2.710             1.139           0.109
    +0.200   0.662            2.520             1.060           0.197
    +0.300   0.767            2.425             1.020           0.241

The repair's setup margin of 0.5 ns is route-12's gap between the flow's
slack and the sign-off's (0.26 ns) plus the aim of +0.2 ns. It also makes the
tree stage's hold repair leave a path within 0.5 ns of its setup limit to the
later stages' smaller cells, so no sg13g2_dlygate4sd3_1 lands on such a port
path there.

Worst paths by stage
--------------------

Each stage's worst setup slack at slow, the flow's own figure beside the
sign-off's where there is one:

=======================  ============  ===============  ===========================================
Stage                    Flow (slow)   Sign-off (slow)  Worst path class
=======================  ============  ===============  ===========================================
placement (ideal clock)  +0.198 ns                      demapper capture to ``frames_dropped``
tree                     +0.462 ns                      ``pt_out``, then the lane decode
global route             +0.404 ns
ECO stage                +0.459 ns     +0.215 ns        lane 3 emit, ``class_hit`` to ``select_value``
setup stage              +0.458 ns     +0.429 ns        lane 2 decode, ``stage_slot`` to ``best_metric``
=======================  ============  ===============  ===========================================

At placement the worst paths were the frame-drop counter, driven through an
sg13g2_nand2_1 on 87 fF from the demapper's capture flag (+0.198 ns), then
``pt_out`` (+0.229 ns from stage 2's register to the pin, clock ideal) and
lane 1's decode metrics (+0.401 ns). No unit pair failed. The speed grade's
register move took the lane decode from the derivative's worst class (route-12
+1.003 ns at 7.30 ns, about -0.6 ns at 5.70 ns before any work) to +0.4 ns.
The global-route judge's report gives the worst slack only, so the classes
were not read there.

After the ECO stage the sign-off read 0.244 ns less than the flow, close to
route-12's 0.26 ns. Its worst paths were three of lane 3's emit unit, +0.215,
+0.222 and +0.227 ns, then lane 2's decode at +0.429 ns.

Hold and the port paths
-----------------------

The tree stage repaired 519 hold misses with 355 cells and left the rest,
which were within 0.5 ns of setup, at -0.046 ns at fast. Global routing's
repair added 105 and the ECO stage 132, the second round one. The ECO stage's
target script leaves a path with under 1.0 ns of setup slack to other means,
and at 5.70 ns that left 19 ``pt_in`` paths after the first round and 36
after the second, with hold at fast down to -0.029 ns on the flow's targets
and -0.006 ns at sign-off (``pt_in[59]``).

The port window trial (runs/ports-01-four-lane-175.rst,
four_lane_175/trials/port_window_trial.tcl) was run again on this layout's
routed database before the ECO stage. It gives ``pt_in`` +0.659 ns of setup at
slow and -0.032 ns of hold at fast with no delay cell, so every ``pt_in``
bit sat in a window of its own that one small cell closes:

=========  ================  ==============  ===================================
Cell       Setup at slow     Hold at fast    Paths meeting +0.2 and +0.05 ns
=========  ================  ==============  ===================================
none       +0.659 ns         -0.032 ns       1 of 144
buf_1      +0.542 ns         +0.010 ns       15 of 144
sd1_1      +0.407 ns         +0.059 ns       144 of 144
sd2_1      +0.316 ns         +0.092 ns       144 of 144
sd3_1      +0.019 ns         +0.209 ns       140 of 144
=========  ================  ==============  ===================================

``dec_ready`` took no delay cell, with +0.879 ns of setup and +0.187 ns of
hold. The slot inputs kept one sg13g2_dlygate4sd3_1 each with +0.545 ns of
setup, outside the 0.5 ns within which the plan bars that cell. ``pt_out`` had
+0.432 ns of setup and +0.177 ns of hold with no remedy, so none was made.
The trial's leaf moves were not made either.

Setup stage
-----------

four_lane_175/setup_eco/run.sh is the revision's own stage after the ECO
stage, so that no shared flow script changed. Each round reads the sign-off's
extraction of its input, sizes the slowest cells of every setup path under
0.3 ns at slow where the row has room, and gives each input port path under
0.07 ns of hold at fast, the ECO stage's port margin, the smallest cell whose
delay lifts it there while setup keeps 0.35 ns (buf_1, then sg13g2_dlygate4sd1_1,
then sd2_1, chosen from the trial's median delays). The changes are
legalized with the other cells locked, their nets routed again, and the
result extracted by the sign-off for the next round::

    [INFO FLW-1011] setup: before, setup at slow 0.2146 ns (registers 0.2146), 0 endpoints below 0 (0 of registers) and 3 below 0.30 ns (3), hold at fast -0.0062 ns, at slow 0.0821 ns, 0 slew and capacitance violations
    [INFO FLW-1013] setup: sg13g2_buf_1 to sg13g2_buf_16, 1 cells
    [INFO FLW-1025] setup: port path delay cells 100 (sg13g2_buf_1 84 sg13g2_dlygate4sd1_1 16), 0 without a fitting cell
    [INFO FLW-1025] setup: port path delay cells 6 (sg13g2_buf_1 6), 0 without a fitting cell
    [INFO FLW-1011] setup: on its own extraction, setup at slow 0.4288 ns (registers over the margin), 0 endpoints below 0 (0 of registers) and 0 below 0.30 ns (0), hold at fast 0.0607 ns, at slow 0.2028 ns, 0 slew and capacitance violations

One buffer, the fanout buffer that fed lane 3's emit select, was the whole
setup class. The 106 port cells went to 105 ``pt_in`` bits and one APB input
register. These figures are the stage's own on the sign-off's SPEF with both
corners in one session, and so estimates against the sign-off.

=========================  ==========  ===========  ============
Figure                     ECO stage   setup stage  aim
=========================  ==========  ===========  ============
setup at slow, sign-off    +0.215 ns   +0.429 ns    +0.2 ns
hold at fast, sign-off     -0.006 ns   +0.061 ns    +0.05 ns
setup at slow, flow        +0.459 ns   +0.458 ns
hold at fast, flow         -0.029 ns   +0.047 ns
cells                      74,533      74,642
utilization                49.9%       49.9%
=========================  ==========  ===========  ============

What failed or went unchecked
-----------------------------

The first attempt at the setup stage stopped twice on the new port step: a
slack query updated timing and left the path list stale (a crash in the
timer), and the new cells were looked up by a name that insert_buffer does
not keep. Both were fixed before the run above, which used the scripts of
commit db687e3. Commit 48fb789 later changed only a comment in
four_lane_175/setup_eco/targets.tcl, which the stage's stamp counts, so a
rebuild runs the setup stage again. The global-route stage's worst paths were not grouped by class.
The trial's leaf windows were not used. Register skew, the launch-to-capture
skew of the worst paths and the clock figures at each corner are in
signoff-23-four-lane-175.
