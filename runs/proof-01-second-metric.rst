Proof 1: the mutant decode_second_metric7
=========================================

The mutation run's draw of ``--seed 2`` left one survivor that no test caught
and no proof settled since release 1.0. It inverts bit 7 of ``second_metric``
where a lane's decode stage reads it. The earlier attempt proved the whole
argument on the decode stage alone, with the lane's invariants assumed, and
did not finish in 900 seconds, since a decision is reached only after 12
cycles of decode and each further cycle of the search took minutes.

Commit 0a9bf1d splits the argument at the boundary between decode and emit.
The decode half (tests/mutants/decode_competitor.sv) shows that the mutant
changes no output of ``tpd_lane_decode`` but the error competitor, and that
where a result corrects the watched position off the list, both competitors
are equal or both lie so far above the decision that emit's write-back
saturates alike. It closes by induction with a bound of 13 cycles, where
ABC's own induction ran out of time on the step, so both checks run bounded
model checking with CaDiCaL, the step on a copy of the harness whose registers
start free. The emit half (tests/mutants/emit_competitor.sv) shows that two
copies of ``tpd_lane_emit`` that get the same results and competitors related
in this way give the same outputs, by induction with a bound of 3. Two new
lane invariants, ``list_least`` and ``emit_magnitude``, which the halves
assume, join the checker that the lane bench runs.

The figures come from ``make mutant-checks`` on a clean clone of commit
0a9bf1d with an empty HOME, from 07:22 to 08:10, while the four-lane
derivative's clean-checkout layout ran beside it::

    decode_second_metric7: PROVED (No output asserted in 13 frames. ... Time =    75.75 sec No output asserted in 14 frames. ... Time =   253.59 sec): pass
    emit_second_metric7: PROVED (No output asserted in 3 frames. ... Time =    39.69 sec Networks are equivalent.  Time =    15.59 sec): pass
    proof rejects decode_second_metric7_unleast: pass
    proof rejects decode_second_metric7_crowded: pass
    proof rejects emit_second_metric7_unread: pass
    25 passed, 0 failed
    ...
    14 passed, 0 failed
    mutant-checks rc 0 after 2874 s

.. list-table::
   :header-rows: 1

   * - check
     - before (release 1.4 notes)
     - after (this run)
   * - decode_second_metric7
     - open, undecided at 900 s
     - decode half proved in 76 s and 254 s, emit half in 40 s and 16 s
   * - bad inputs of the new harnesses
     - none
     - without ``list_least`` and without the capture spacing the decode half
       fails in 12 cycles, and with emit free to read another magnitude the
       emit half fails in 3
   * - lane invariants, with the two new ones
     - 4 checked over 5 runs
     - 6 checked over 5 runs, none broken, and the two new bad inputs
       ``receive_list_held`` and ``buffer_emit_bank`` stop every run
   * - tests/mutants/run.sh
     - 18 passed, 1 failed
     - 25 passed, 0 failed
   * - make mutant-checks
     - fails on the open check
     - passes, 25 and 14 passed, none failed, in 47 minutes 54 seconds

What stays unchecked
--------------------

- The emit half compares the extrinsic only in cycles with ``out_valid``.
  Between codewords emit keeps working on whatever the buffer returns, and no
  proof shows that the core never takes the extrinsic there. Two assertions
  of the top-level bench, ``result_timing`` and ``lane_alignment_check``,
  hold the core's writes to those cycles in simulation only.
- The lane invariants that both halves assume, the two new ones included, are
  checked by simulation over the lane bench, not proved. The capture spacing
  that the decode half assumes is proved by tests/mutants_two_lane, which
  this folder's run.sh does not run again.
- Like the other harnesses, both halves start their base case from all-zero
  registers.
- The decode half's step took 254 s here and up to 336 s under heavier load,
  against its 900 s limit.
- The four-lane mutation run's survivors (tests/mutants_four_lane) and the
  sign-off's mutants check were not run again, since neither reads these
  tests.
