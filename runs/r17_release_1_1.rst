Release 1.1: clean sign-off with the release bars
=================================================

Release run
-----------

Commit c821c86 was cloned into an empty folder (`/var/cache/eca-rel11`) and `make signoff` ran
there once, with an empty HOME, no build folder and the pinned defaults: layout with 4 threads
and 12 jobs for the signoff command, each level run with `--release`. The target rebuilt both
levels from synthesis to GDS, ran the whole sign-off of the bank and then of the top, and then
the own checks, the budget and spine scripts, the placement query and the hand-off, each with its
bad case. It ran from 21:24 to 23:59 UTC on 2026-12-24 (9,311 s) and exited 0. The tag `v1.1`
stands on c821c86.

====================== ==========================================================================
step                   result (runs/reports/release_summary_1_1.txt)
====================== ==========================================================================
`eca_bank`             SIGNOFF PASS, 28 passed: setup +38.5 ps, hold +7.3 ps, 59.7 mW, drop
                       0.283% VDD and 0.248% VSS
`eca`                  SIGNOFF PASS, 29 passed: setup +43.8 ps, hold +7.5 ps, 266.8 mW, drop
                       0.712% VDD and 0.730% VSS
own checks, flat       pass: flat setup +37.0 ps (func, SS), hold +7.5 ps (func, FF), insertion
                       450.6 ps, skew 65.8 ps
`eca-port-budget`      pass: least margins 36.0 ps on the bank's side, 65.6 ps on the top's
                       (both `in_data`)
bad cases, hand-off    pass
====================== ==========================================================================

The release bars count no extra bench. The bank's own bench then catches 27 of 30 mutants drawn
over all modules and 17 of 20 in control logic (bars 26 and 14). The survivors are 12, 14 and 24
in all modules and 99, 103 and 110 in control. Mutant 110 was caught only by the top's bench,
which the working runs counted as an extra bench; 103 survives with that bench too. The bank's coverage without that bench
is 99.17% of lines and 99.38% of branches. The top's mutants read 29 of 30 and 18 of 20 (survivors
29, 97 and 109), and its coverage 99.64% and 99.69%.

`lock` is not applicable in both runs, because the clone's folder has no locked copy beside it.
The same commit, cloned beside that copy, passed `lock` at both levels (`--only lock`). The
pending row `fragment_ordered_throughput` stands, as a figure of the bench that no check judges,
and the release bars opened nothing for it.

Repeatability
-------------

The layouts rebuilt at the pinned thread counts equal the working ones. The `final.def` of the
bank has the same SHA-256 (068c35a4...) in the working build (bank layout 5371e34), in the
release clone and in the base of the release 1.2 change, built from the tag's files. The top's
`final.def` likewise matches in all three (626e99cc..., top layout 308be4c). The sign-off
figures, the flat timing and clock reports and the budget margins equal those of the whole runs
in record r16.

CI
--

A fresh clone of tag `v1.1` ran `bash .ci/run` with an empty HOME; its result and time are given
in the README.
