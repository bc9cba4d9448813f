Rebuild 5: mended layouts from clean checkouts
==============================================

The flows of the speed grade, the tape-out base, the low-power stepping and
the four-lane speed grade began before commits c4bc894 and 460cdb0, which
enter their stage stamps without changing their effective settings. Rebuild-5
ran those flows again, each in a fresh clone of the repository with an empty
build folder and an empty HOME (``env -i`` with the tool paths only), on six
threads, and compared each final layout with the signed-off one by
scripts/same_layout.sh, the DEF as written and the GDS without its dates.

The speed grade's clone was made at commit 2f83ec9 and ran ``make
speed-grade`` from synthesis to the load stage in 64 min 32 s. It was then
brought to commit 42ff778, whose load stage script differs in a comment, and
``make speed-grade views-speed-grade`` found every stage up to date but the
load stage, which ran again in 11 min 5 s. The tape-out base's clone, at
commit 0746f24, ran ``make spares`` in 55 min 12 s, and the low-power
stepping's, at commit 42ff778, ran ``make low-power`` in 74 min 38 s. Nothing
that builds either changed after those commits.

===============================  ==========  ==========================================
layout                           commit      result
===============================  ==========  ==========================================
speed grade, routed (base)       2f83ec9     same DEF 8035604a..., same GDS 9731ee3c...
speed grade, ECO stage (eco)     2f83ec9     same DEF cfd66167..., same GDS e190e3bb...
speed grade, load stage (load)   42ff778     same DEF 090ab6b1..., same GDS 7221fa98...
tape-out base, routed (base)     0746f24     same DEF 2fb02e7a..., same GDS 09adfd69...
tape-out base, ECO stage (eco)   0746f24     same DEF a6e7be44..., same GDS 35f3fa6c...
low-power, routed (base)         42ff778     same DEF 681ba5c5..., same GDS 138659ad...
low-power, ECO stage (eco)       42ff778     same DEF 8423fcab..., same GDS 7379e333...
===============================  ==========  ==========================================

The speed grade's views written in its clone at commit 42ff778 equal the
committed views/speed_grade file for file, and their own check passed. Its
placed and clock-tree databases are the same by SHA-256, while the global
route database 5_1_grt.odb differs (d268d47d... against c33bd649...) although
every later result is the same. That difference was not traced.

What was not run
----------------

No sign-off ran in a clean checkout. The signed-off layouts are the same
byte for byte, so signoff-25-mended, signoff-27-mended and
signoff-28-mended hold for them.
ECO 3, which is a metal change on the tape-out base, and the four-lane speed
grade were not rebuilt. The four-lane speed grade's rebuild was started and
stopped within minutes, since it needs about two hours.
