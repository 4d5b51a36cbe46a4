Release 1.3: clean sign-off with the release bars
=================================================

Release run
-----------

Commit 8050733 was cloned into an empty folder beside the locked limits, and `make signoff` ran
there once, with an empty HOME, a new empty build folder and the pinned defaults: layout with 4
threads and 12 jobs for the signoff command, each level run with `--release`. The target
rebuilt both levels from synthesis to GDS, ran the whole sign-off of the bank and then of the
top, and then the own checks, the budget and spine scripts, the placement query, the hand-off
and every bad case. It ran from 19:12 to 20:27 UTC on 2026-12-25 (4,471 s) and exited 0.

====================== ==========================================================================
step                   result (runs/reports/release_summary.txt)
====================== ==========================================================================
`eca_bank`             SIGNOFF PASS, 29 passed: setup +47.0 ps, hold +8.7 ps, 59.7 mW, drop
                       0.284% VDD and 0.272% VSS
`eca`                  SIGNOFF PASS, 30 passed: setup +50.7 ps, hold +9.8 ps, 268.1 mW, drop
                       0.834% VDD and 0.791% VSS
own checks, flat      pass: flat setup +52.1 ps (func, SS), hold +8.9 ps (func, FF), insertion
                       432.2 ps, skew 47.1 ps; scan flush through 41 chains, four-state reset,
                       SLVT share 6.5% bank and 15.9% top, bank utilization 52.9%
`eca-port-budget`      pass: least margins 60.3 ps on the bank's side (`in_data`), 76.2 ps on the
                       top's (`in_word`)
bad cases, hand-off    pass
====================== ==========================================================================

The release bars count no extra bench. The bank's own bench catches 27 of 30 mutants over all
modules and 19 of 20 in control logic, with two more proved equivalent (bars 26 and 14);
survivors 12, 14 and 24 (all) and 99 (control). Its coverage is 99.17% of lines and 99.38% of
branches. The top's own bench catches 29 of 30 and 18 of 20
(survivors 29, 97 and 109), and covers 99.65% of lines and 99.70% of branches.

The pending row `fragment_ordered_throughput` stands, as a figure of the bench that no check
judges (60.57 bytes per cycle against 64).

First attempt
-------------

A first clean run at 845975b (18:16 to 19:08 UTC, 3,131 s) read SIGNOFF PASS at both levels with
the same figures, but ran none of the own checks: the loop over them still called the make
command of the metal-only stage, which had left the build with `tools/eco.mk`, so every own
check ended with exit 127 and the target failed. 8050733 calls make again. The bench of 845975b
lacked the step of `refuse` that opens a slot behind beats of a corrected slot (4af954c), so its
top mutant check left survivor 91 (29 of 30, 17 of 20).

Repeatability
-------------

The layouts rebuilt in the clone equal the working ones: the bank's `final.def` has SHA-256
1f35570f..., the top's d21b948b..., in the working build (layouts of 47e519b) and in both clean
runs.

CI
--

A fresh clone of 8050733 ran `bash .ci/run` with an empty HOME beside the release run: 10
passed, 0 failed, 437 s. A clone of 42ab985, before the mutant-91 step and the fix of the loop,
had passed 10 of 10 in 643 s.
