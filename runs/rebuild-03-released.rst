Rebuild 3: the released revisions with the zero-slack slew parse
================================================================

The ECO stage's target script, flow/eco_targets.tcl, reads each pin that the
timer reports over its slew or capacitance limit and stops on a line it
cannot read. A trial layout of the four-lane derivative stopped there on a
slew at exactly its limit, whose slack the timer prints as 0.0000 without a
sign. Commit a218edc lets the pattern read such a slack as well. Every
revision's ECO stage reads the script, so its stamp changed and each released
revision's ECO stage ran again. A released layout whose targets held no such
line is expected to come out the same.

This run reran the ECO stage of each released revision in its folder under
build/rebuild, with the flow of commit a218edc, one after another on six
threads from 23:40 to 01:30, beside the four-lane derivative's clean-checkout
layout and a CI run. The folders are those of rebuild-02-released, whose
earlier stages stayed up to date, and ECO 3 was made again on the rebuilt
tape-out base by eco/stop_switch/flow.sh. scripts/same_layout.sh compared each
final DEF as written and each GDS with its dates set to zero against the
database that its sign-off judged::

    same 6_final.def 2eb22d3ce222e02b78aa0664e87a6eb1dad874ae988264bcdb6419c2ef0f3ee1
    same 6_final.gds without dates 22abd2c53c5b9cbe02bae30da438cad3fa79990fa76a3ea0d219ea39f599f7b5
    same 6_final.def 275a50f83764781c297fee64cb0a05c5696829c0bf5c610f318d5b4e8ab6ff55
    same 6_final.gds without dates 2d0c82c084649614d118c54ccb9eb23fffeed27a0041da6ed1cb9040c3d34ac6

.. list-table::
   :header-rows: 1

   * - revision
     - released database
     - finished
     - 6_final.def
     - 6_final.gds without dates
   * - base
     - build/flow, ECO variant (signoff-11-release-base)
     - 23:53
     - same, 2eb22d3ce222e02b...
     - same, 22abd2c53c5b9cbe...
   * - speed grade
     - build/flow_175, ECO variant (signoff-13-speed-grade)
     - 00:25
     - same, e95ea00e99cc30dc...
     - same, fcdf6f6e2f35e6f8...
   * - tape-out base
     - build/flow_spares, ECO variant (signoff-15-spares)
     - 00:54
     - same, aa1563c053fc8be3...
     - same, dc95375de2c4bf50...
   * - ECO 3
     - build/flow_spares, variant stop_switch (signoff-16-stop-switch)
     - 01:03
     - same, 378e7504f2014056...
     - same, cd044e7c85213467...
   * - low-power stepping
     - build/flow_low_power, ECO variant (signoff-18-low-power)
     - 01:30
     - same, 275a50f83764781c...
     - same, 2d0c82c084649614...

Not rebuilt here: the stages before the ECO stage, whose inputs did not
change, the base's two ECO revisions, which read none of the changed
scripts, and the released views and sign-offs. The new file
four_lane/gate_clusters.tcl and the hook four_lane/pre_cts.tcl are read by
the four-lane derivative's configuration only.
