Rebuild 4: the released revisions' views with the period check
===============================================================

The views' own check (flow/views/check_views.py) now compares the clock
periods of each hand-off ``func`` SDC with the design JSON of its revision,
and flow/views/views.sh passes that JSON (``VIEWS_DESIGN``, the checkout's
design.json by default). The speed grade's target names its own JSON. No
flow script changed, so no released layout was rebuilt, but every released
revision's views were written again with the changed script.

The run wrote the views of the eight released revisions one after another
from their signed-off databases in the project's working build folder, whose final DEF
and GDS files match the recorded hashes of the released layouts
(``sha256sum -c``), with the same settings as each revision's views target,
from 14:50 to 15:04 beside the four-lane speed grade's sign-off. Each
revision's configuration then judged its written views against the committed
ones with the sign-off's own ``rebuilt`` check
(``signoff run CONFIGURATION --only rebuilt``).

===================  ===================  =======================
Revision             views' own check     rebuilt
===================  ===================  =======================
base                 passed               PASS, 7 of 7 items
ECO 1 rounding       passed               PASS, 7 of 7 items
ECO 2 early stop     passed               PASS, 7 of 7 items
speed grade          passed               PASS, 7 of 7 items
tape-out base        passed               PASS, 7 of 7 items
ECO 3                passed               PASS, 7 of 7 items
low-power stepping   passed               PASS, 7 of 7 items
four-lane            passed               PASS, 7 of 7 items
===================  ===================  =======================

Every released revision's views came out equal to the committed ones, and
each ``func`` SDC states the period of its design JSON, 7.30 ns or, for the
speed grade, 5.70 ns. Before the speed grade's target named its JSON, the
new check failed its views as it should ("clk at 5.7000 ns, the design
states 7.30 ns"). The check also fails views/four_lane's SDC against the
four-lane speed grade's JSON (flow/views/check_views_test.sh, case
``period``).

Not checked: the check compares clock periods only, so a ``func`` SDC with
chain 7's scan budget left at 3.65 ns would pass it. The released layouts
were not rebuilt, since no script that builds them changed.
