Rebuild 2: the released revisions with the four-lane derivative's flow
======================================================================

The four-lane derivative changes two shared flow scripts after routing. The
ECO stage's target script, flow/eco_targets.tcl, gains a switch that judges
port paths against the reference register that the sign-off picks at each
corner (``ECO_PORT_REFERENCE_BY_CORNER``, off unless a configuration sets
it), and the stage script, flow/stage.sh, hands the work folder to the
sign-off's parasitics run of an ECO round (``-D flow_work``), so that a
rebuild in another folder extracts its own database. The first script is an
input of every revision's ECO stage, so its stamp changed and each released
revision's ECO stage ran again.

This run reran the ECO stage of each released revision in its folder under
build/rebuild, with the flow of commit 17707e1, beside the derivative's
layout and sign-off, one after another on six threads from 20:13 to 21:58.
The base, the speed grade and the tape-out base were the folders of
rebuild-01-released, whose earlier stages stayed up to date. ECO 3 was made
again on the rebuilt tape-out base by eco/stop_switch/flow.sh. The
low-power stepping's work folder was copied from build/flow_low_power to
build/rebuild/low_power and its ECO stage ran there, its parasitics run
reading build/rebuild/low_power's own base variant (the layout export's
script names that folder's 6_final.odb). scripts/same_layout.sh compared
each final DEF as written and each GDS with its dates set to zero against
the database that its sign-off judged::

    same 6_final.def 2eb22d3ce222e02b78aa0664e87a6eb1dad874ae988264bcdb6419c2ef0f3ee1
    same 6_final.gds without dates 22abd2c53c5b9cbe02bae30da438cad3fa79990fa76a3ea0d219ea39f599f7b5
    same 6_final.def 275a50f83764781c297fee64cb0a05c5696829c0bf5c610f318d5b4e8ab6ff55
    same 6_final.gds without dates 2d0c82c084649614d118c54ccb9eb23fffeed27a0041da6ed1cb9040c3d34ac6

The script reported both files different for the base against the low-power
stepping, two layouts that differ.

.. list-table::
   :header-rows: 1

   * - revision
     - released database
     - rebuilt from
     - 6_final.def
     - 6_final.gds without dates
   * - base
     - build/flow, ECO variant (signoff-11-release-base)
     - ECO stage
     - same, 2eb22d3ce222e02b...
     - same, 22abd2c53c5b9cbe...
   * - speed grade
     - build/flow_175, ECO variant (signoff-13-speed-grade)
     - ECO stage
     - same, e95ea00e99cc30dc...
     - same, fcdf6f6e2f35e6f8...
   * - tape-out base
     - build/flow_spares, ECO variant (signoff-15-spares)
     - ECO stage
     - same, aa1563c053fc8be3...
     - same, dc95375de2c4bf50...
   * - ECO 3
     - build/flow_spares, variant stop_switch (signoff-16-stop-switch)
     - the rebuilt tape-out base
     - same, 378e7504f2014056...
     - same, cd044e7c85213467...
   * - low-power stepping
     - build/flow_low_power, ECO variant (signoff-18-low-power)
     - ECO stage, on a copy of its work folder
     - same, 275a50f83764781c...
     - same, 2d0c82c084649614...

Not rebuilt here: the stages before the ECO stage, whose inputs did not
change since rebuild-01-released (the stepping's were not rebuilt at all, its
earlier stages being copied), the base's two ECO revisions, which read none
of the changed scripts, and the released views and sign-offs.
