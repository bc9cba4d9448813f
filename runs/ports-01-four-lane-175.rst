Ports 1: port windows of the four-lane speed grade
==================================================

At 5.70 ns a port path's setup at slow and hold at fast are 1.60 ns closer
together than in the four-lane derivative, so the delay on each input path
and the clock arrival of its register have to be chosen together. This trial
times the derivative's signed-off layout (route-12-four-lane, after the ECO
stage) at the speed grade's period, with the sign-off's extraction of that
layout from make signoff-four-lane, and derives from it the delay cells and
register leaves of the new revision's port paths::

    PORT_TRIAL_ODB=build/flow_four_lane/results/ihp-sg13g2/molding_tpd/eco/6_final.odb \
    PORT_TRIAL_SPEF_DIR=build/signoff/molding_tpd_four_lane/parasitics \
        openroad -exit -no_init -threads 2 four_lane_175/trials/port_window_trial.tcl

The script reads ``CORE_PERIOD`` (5.70) and ``SCAN_APB_BUDGET`` (10.0) from
four_lane_175/config.mk and times flow/molding_tpd.sdc in mode ``func`` as
the sign-off reads it, one openroad session for each of the slow, typical and
fast corners, so that each session picks its own port reference. The run
took 27 minutes on two threads. Its hold figures are the port table of
signoff-21-four-lane to the picosecond (``pt_in[120]`` +0.198 ns,
``dec_ready`` +0.417 ns, ``pt_out[17]`` +0.155 ns at fast), and its setup
figures are that table's less 1.60 ns, or less 0.80 ns for the ``clk`` scan
inputs, whose budget is half the period.

A port path's delay cells are those reached from an input through buffers
and delay cells only. They are taken out by annotating their arcs to zero
delay in the timer, so the path is timed again without their delay while the
driver still sees their input pin. For one cell of a kind, the first cell on
each branch takes the kind's master on the layout's wires and the cells
behind it are set to zero. The windows are estimates from those timed slacks.
A capturing register moved by x at slow gains 0.95 x of setup and loses
1.05 x s of hold at a corner, where s is the ratio of the corner's mean
clock arrival to that at slow (0.622 typical, 0.411 fast; the registers'
offsets from the reference regress on those at slow with 0.613 and 0.407).
Moving each input group's registers 0.1 ns either way in the timer changed
the group's worst slack by exactly that.

Port groups as laid out
-----------------------

Worst slack in ns at 5.70 ns, as laid out and with the port path's delay
cells at zero delay (none). ``scan_en`` is held low in ``func`` and has no
timed path there.

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, laid / none
     - hold fast, laid / none
     - hold typical, laid / none
     - hold slow, laid / none
   * - ``pt_in``
     - -0.220 (``pt_in[96]``) / +0.752
     - +0.198 (``pt_in[120]``) / -0.110
     - +0.324 / -0.124
     - +0.559 / -0.173
   * - ``dec_ready``
     - -0.232 / +0.469
     - +0.417 / +0.161
     - +0.687 / +0.308
     - +1.155 / +0.545
   * - ``slot_*`` inputs
     - +0.535 (``slot_data[164]``) / +1.208
     - +0.185 (``slot_data[160]``) / -0.049
     - +0.294 / -0.044
     - +0.516 / -0.034
   * - ``apb_*`` inputs
     - +7.291 (``apb_paddr[5]``) / +7.291
     - +0.062 (``apb_pwdata[8]``) / +0.034
     - +0.133 / +0.087
     - +0.252 / +0.170
   * - ``scan_in[6:0]``
     - +0.613 (``scan_in[0]``) / +1.837
     - +0.218 (``scan_in[3]``) / -0.032
     - +0.368 / -0.026
     - +0.618 / -0.033
   * - ``scan_in[7]``
     - +9.138 / +9.138
     - +0.068 / +0.068
     - +0.134 / +0.134
     - +0.241 / +0.241
   * - ``pt_out``
     - +0.181 (``pt_out[108]``)
     - +0.155 (``pt_out[17]``)
     - +0.262
     - +0.457
   * - ``dec_*`` outputs
     - +1.688 (``dec_valid``)
     - +0.119 (``dec_data[43]``)
     - +0.204
     - +0.353
   * - ``slot_ready``
     - +1.076
     - +0.290
     - +0.496
     - +0.883
   * - ``apb_*`` outputs
     - +10.764 (``apb_prdata[23]``)
     - +0.160 (``apb_prdata[15]``)
     - +0.270
     - +0.477
   * - ``scan_out[6:0]``
     - +1.392 (``scan_out[6]``)
     - +0.275 (``scan_out[3]``)
     - +0.470
     - +0.822
   * - ``scan_out[7]``
     - +8.721
     - +0.267
     - +0.451
     - +0.805

No output path carries a delay cell. The hold cells on input-port paths, by
group and master:

.. list-table::
   :header-rows: 1

   * - group
     - ports with one cell / two
     - sg13g2_dlygate4sd3_1
     - sg13g2_dlygate4sd1_1
   * - ``pt_in``
     - 70 / 74
     - 218
     - 0
   * - ``dec_ready``
     - 1 / 0
     - 1
     - 0
   * - ``slot_*`` inputs
     - 194 / 0
     - 194
     - 0
   * - ``apb_*`` inputs
     - 8 of 43 carry one on a timed path
     - 6
     - 5
   * - ``scan_in[6:0]``
     - 5 / 2
     - 9
     - 0
   * - ``rst_n``
     - 0 / 1
     - 0
     - 2
   * - all
     -
     - 428
     - 7

The 435 cells are the 426 of the derivative's functional paths from input
ports and the 9 on ``scan_in[6:0]`` that its hold table counts under scan
shift. ``scan_in[7]`` and ``scan_en`` have none, and no delay cell beyond
logic lies on a timed path from a port.

Input windows
-------------

One delay cell on the timed path costs, in ns (median over 372 port paths):

.. list-table::
   :header-rows: 1

   * - cell
     - slow, setup
     - typical, hold
     - fast, hold
   * - sg13g2_buf_1
     - 0.113
     - 0.062
     - 0.041
   * - sg13g2_dlygate4sd1_1
     - 0.250
     - 0.127
     - 0.089
   * - sg13g2_dlygate4sd2_1
     - 0.339
     - 0.175
     - 0.120
   * - sg13g2_dlygate4sd3_1
     - 0.635
     - 0.349
     - 0.239

For each group and delay, the worst timed slack with the registers where they
are now, the worst slack estimated with the capturing register at the
reference (S0 setup at slow, H0 hold at fast), and the window of the
register's clock arrival at slow, relative to the reference, in which setup
keeps +0.2 ns and hold +0.05 ns at every corner (estimates). In every case
hold at fast bounds the window from above. ``e`` marks a cell that the group
does not carry today, whose delay is the median above.

.. list-table::
   :header-rows: 1

   * - group (registers now)
     - delay
     - setup now
     - hold fast now
     - S0
     - H0 fast
     - window
   * - ``pt_in`` (-0.001 to +0.200)
     - as laid out
     - -0.220
     - +0.198
     - -0.378
     - +0.216
     - none
   * -
     - none
     - +0.752
     - -0.110
     - +0.697
     - -0.024
     - -0.523 to -0.171
   * -
     - sg13g2_buf_1
     - +0.655
     - -0.066
     - +0.600
     - +0.013
     - -0.421 to -0.087
   * -
     - sg13g2_dlygate4sd1_1
     - +0.543
     - -0.018
     - +0.488
     - +0.058
     - -0.303 to +0.019
   * -
     - sg13g2_dlygate4sd2_1
     - +0.460
     - +0.018
     - +0.405
     - +0.094
     - -0.216 to +0.101
   * -
     - one sg13g2_dlygate4sd3_1
     - +0.152
     - +0.131
     - +0.097
     - +0.209
     - +0.108 to +0.367
   * - ``dec_ready`` (gate -0.760, registers up to +0.031)
     - as laid out
     - -0.232
     - +0.417
     - -0.186
     - +0.342
     - +0.406 to +0.676
   * -
     - none
     - +0.469
     - +0.161
     - +0.488
     - +0.087
     - -0.303 to +0.085
   * -
     - sg13g2_dlygate4sd1_1
     - +0.184
     - +0.257
     - +0.214
     - +0.183
     - -0.014 to +0.307
   * - ``slot_*`` inputs (-0.030 to +0.040)
     - as laid out, one sg13g2_dlygate4sd3_1
     - +0.535
     - +0.185
     - +0.517
     - +0.207
     - -0.333 to +0.364
   * -
     - none
     - +1.208
     - -0.049
     - +1.180
     - -0.025
     - -1.031 to -0.174
   * -
     - sg13g2_dlygate4sd1_1
     - +0.951
     - +0.032
     - +0.933
     - +0.055
     - -0.771 to +0.011
   * -
     - sg13g2_dlygate4sd2_1
     - +0.862
     - +0.068
     - +0.843
     - +0.091
     - -0.677 to +0.094
   * - ``scan_in[6:0]`` (+0.013 to +0.083)
     - as laid out
     - +0.613
     - +0.218
     - +0.582
     - +0.231
     - -0.402 to +0.420
   * -
     - none
     - +1.837
     - -0.032
     - +1.824
     - -0.008
     - -1.709 to -0.135
   * -
     - sg13g2_dlygate4sd1_1
     - +1.624
     - +0.054
     - +1.608
     - +0.077
     - -1.482 to +0.063
   * -
     - one sg13g2_dlygate4sd3_1
     - +1.220
     - +0.200
     - +1.206
     - +0.223
     - -1.059 to +0.401
   * - ``scan_in[7]`` (-0.018)
     - as laid out, none
     - +9.138
     - +0.068
     - +9.155
     - +0.060
     - up to +0.022
   * -
     - sg13g2_dlygate4sd1_1 e
     - +8.888
     - +0.157
     - +8.905
     - +0.149
     - up to +0.231
   * - ``apb_*`` inputs (-0.550 to +0.085)
     - as laid out
     - +7.291
     - +0.062
     - +7.302
     - +0.067
     - up to +0.041
   * -
     - none
     - +7.291
     - +0.034
     - +7.302
     - +0.067
     - up to +0.041
   * -
     - sg13g2_dlygate4sd1_1 e
     - +7.041
     - +0.125
     - +7.052
     - +0.157
     - up to +0.250

The ``pt_in`` window is 0.26 to 0.35 ns wide at slow, whichever cell the
path takes, and a longer cell moves it later. With the registers where they are,
one sg13g2_dlygate4sd2_1 leaves 102 of the 144 ``pt_in`` paths within both
aims and one sg13g2_dlygate4sd1_1 leaves 78; those that miss are the
registers later than the window. ``dec_ready`` meets both aims at all five
endpoints without a delay cell, since its setup is bound at the port's clock
gate, 0.76 ns early, and its hold at registers near the reference.

pt_out
------

Only ``pt_out[108]`` is near the aim. Its stage 2 register sits 1,357 um
from its pin, counted along x and y, and drives a sg13g2_buf_2 repeater into 239 fF of wire, so the
path from the clock pin is 0.414 ns to the register's output, 0.645 ns
through the repeater, 0.115 ns of wire and 0.413 ns through the sg13g2_buf_1
output buffer, whose input slew is 0.79 ns. The register's clock is 0.058 ns
after the reference. Every other bit's register is within 249 um of its pin
(median 117 um) with no repeater, and the next worst bit, ``pt_out[58]``, has
+0.884 ns. Each remedy was timed on the layout's wires. Stage 2 at its pin is
an estimate: the repeater and the wires from the register to the output
buffer at zero delay, the buffer's input slew set to the register's, and the
register's clock unchanged. The earlier leaves move all 144 registers.

.. list-table::
   :header-rows: 1

   * - remedy
     - ``pt_out[108]`` setup slow
     - ``pt_out[108]`` hold fast
     - group setup slow
     - group hold fast
   * - as laid out
     - +0.181
     - +0.465
     - +0.181
     - +0.155 (``pt_out[17]``)
   * - output buffer sg13g2_buf_2
     - +0.200
     - +0.461
     - +0.200
     - +0.144
   * - output buffer sg13g2_buf_4
     - +0.162
     - +0.454
     - +0.162
     - +0.141
   * - output buffer sg13g2_buf_8
     - +0.238
     - +0.456
     - +0.238
     - +0.149
   * - repeater sg13g2_buf_4
     - +0.475
     - +0.403
     - +0.475
     - +0.155
   * - repeater sg13g2_buf_8
     - +0.655
     - +0.383
     - +0.655
     - +0.155
   * - repeater sg13g2_buf_8, output buffer sg13g2_buf_4
     - +0.678
     - +0.370
     - +0.678
     - +0.141
   * - leaf 0.10 ns earlier at slow
     - +0.286
     - +0.426
     - +0.286
     - +0.116
   * - leaf 0.25 ns earlier at slow
     - +0.444
     - +0.367
     - +0.444
     - +0.057
   * - leaf 0.30 ns earlier at slow
     - +0.496
     - +0.347
     - +0.496
     - +0.038
   * - stage 2 at its pin (estimate)
     - +1.093
     - +0.206
     - +0.891 (``pt_out[58]``)
     - +0.155

A stronger output buffer gains little, because the buffer is slow on the
repeater's slew, and a sg13g2_buf_4 there loses setup by loading the long
wire. The repeater sg13g2_buf_8 gains 0.47 ns. An earlier leaf gains 1.05 ns
of setup per ns at slow, and moved for the whole group it is held to about
0.25 ns by ``pt_out[17]``'s hold at fast. Stage 2 at its pin gains 0.91 ns and
leaves ``pt_out[108]`` with +0.206 ns of hold at fast. Its stage 1 to stage 2
path has +4.127 ns of setup at slow now, enough to take the 0.76 ns of
repeater and wire.

Settings for the new revision
-----------------------------

* ``pt_in``: one sg13g2_dlygate4sd2_1 on every bit and none of
  sg13g2_dlygate4sd3_1, with the stage 1 registers' clock between 0.22 ns
  before and 0.10 ns after the mean at slow, aiming at 0.06 ns before it.
  There the estimate gives about +0.35 ns of setup and +0.12 ns of hold at
  fast. sg13g2_dlygate4sd1_1 gives the same margins only with the leaves 0.30
  to 0.02 ns early (aim 0.14 ns), so it suits a tree that places them early
  on purpose. No cell at all needs them 0.17 to 0.52 ns early.
* ``dec_ready``: no delay cell, which gives +0.469 ns of setup and +0.161 ns
  of hold at fast with the gate and registers where they are.
* ``slot_*`` inputs: one sg13g2_dlygate4sd3_1 each, as today. Their registers
  sit in the middle of that cell's window, and setup keeps +0.535 ns, just
  outside the 0.5 ns within which the plan allows no sg13g2_dlygate4sd3_1. If
  the new layout brings them within it, sg13g2_dlygate4sd2_1 holds +0.068 ns
  at fast with the registers where they are.
* ``scan_in[6:0]``: one sg13g2_dlygate4sd3_1 each instead of up to two, which
  gives +1.220 ns of setup and +0.200 ns of hold at fast.
* ``scan_in[7]`` and ``apb_*`` inputs: the hold repair's choice, since setup
  is over 7 ns away. ``scan_in[7]`` has +0.068 ns of hold at fast without a
  cell and one sg13g2_dlygate4sd1_1 would give about +0.157 ns.
* ``pt_out``: every stage 2 register beside its pin with no repeater, which
  removes the only bit near the aim and leaves the group at +0.884 ns. Where
  that cannot be had, a sg13g2_buf_8 in place of the repeater gives
  +0.655 ns.

The 435 hold cells on input-port paths would become 144 on ``pt_in``, 194 on
``slot_*`` inputs, 7 on ``scan_in[6:0]`` and the repair's few on ``apb_*``
inputs and ``rst_n``, about 350.

What was not checked
--------------------

Every figure comes from one layout at a period it was not built for. The
windows and the cell swaps are timer estimates on the derivative's wires and
registers; the new revision's tree, placement and extraction will move them.
Mode ``shift`` was not timed, so ``scan_en`` and the scan ports' hold in shift
are not covered. The swapped cells were not legalized or routed, and stage 2
at its pin keeps the register's present clock arrival.

The first whole run timed stage 2 at its pin before the leaf moves, and the
slew set on the output buffers' inputs was still in force for the first
leaf move (+1.145 ns for ``pt_out[108]``). The script now times that remedy
last, and the figures above are from the run after the fix, whose other
tables equal the first run's.
