Release 1.0: full sign-off from a clean checkout, hand-off and port budgets
===========================================================================

Release run
-----------

Commit 340a0dc was cloned into an empty folder and `make signoff` was run there once, with an
empty HOME, an empty build folder and the defaults (layout with 4 threads, 12 jobs for the
signoff command). The target rebuilt both levels from synthesis to GDS, ran the whole sign-off
of the bank and then of the top, and then the own checks, the budget and spine scripts, the
placement query and the hand-off, each with its bad case. It took 14,829 s (4 h 7 min) and exited 2, because two steps failed (below).

Both rebuilt layouts equal the layouts signed off in record r14: the bank's `final.def` has the
same SHA-256 as the one built from 3c0af16, and the top's the same as that of f3efee9, which
the whole run of r14 lists among its inputs.

====================== ==========================================================================
step                   result (runs/reports/release_summary.txt as committed with this record)
====================== ==========================================================================
`eca_bank`             SIGNOFF PASS, 29 passed: setup +77.7 ps, hold +11.2 ps, 59.7 mW, drop 0.295%
`eca`                  SIGNOFF FAIL, 29 passed, `record` failed: setup +55.8 ps, hold +9.0 ps,
                       266.3 mW, drop 0.711% VDD and 0.726% VSS
own checks, flat       pass: flat setup +58.7 ps, hold +9.3 ps, insertion 477.4 ps, skew 93.0 ps
`eca-port-budget`      FAIL (below)
bad cases, hand-off    pass
====================== ==========================================================================

The top's only failure is `record`: the figure `bench_old_mask_rounds_reached`, which the bench
has printed since the old-mask rounds were added, was not in runs/signoff.csv, because no run
with `--record` had been made on that bench. Every design check of the top passed. A run of the
bench group alone with `--record` (3,141 s) has since written the bench's figures into
runs/signoff.csv; a whole run of the top on that file has not been made.

The bank's mutant check now proves 103 equivalent (and 109, drawn for control), so the bank's
survivors are 12, 14, 24 and 99; control reads 95% (19 of 20 caught, 2 proved equivalent).

Bank port budgets
-----------------

`make eca-port-budget` reads the arrival at every bank pin in each of the four placements on
the flat timing at SS, from each copy's mean clock arrival, against the split of doc/plan.rst.
Two groups miss (runs/reports/port_budget.txt): the top's paths reach the `in_*` pins up to
704.2, 740.0, 806.3 and 813.8 ps in banks 0 to 3 against 600 ps, and the top's `scan_in` ports
reach the northern banks at 536.6 and 546.2 ps against 500 ps. Flat timing closes on the same
paths (+78.2 ps on the worst `in_*` path, into bank 3), because each bank input register sits
behind one input buffer. By pin group, on the release layout:

=========== ========= ========= ========= =========
group       bank 0    bank 1    bank 2    bank 3
=========== ========= ========= ========= =========
`in_data`   704.2     740.0     806.3     813.8
`in_coef`   668.4     740.0     729.8     752.9
`in_word`   643.2     719.4     713.8     756.5
`in_stripe` 580.4     617.5     685.2     661.2
`in_valid`  622.5     605.4     631.9     639.4
`in_kind`   455.9     487.3     488.7     558.5
`in_drain`  512.4     502.4     449.6     441.7
=========== ========= ========= ========= =========

Two trials on a branch (not merged) looked for a consistent split:

- The top at 85% on every `in_*` pin: the bank missed by 103.8 ps at routing, on `in_valid`
  into the input register's clock-gate enable (80.5 ps of setup).
- A split by pin group from the table above (commit 7c5d397, check 7d92980): `in_kind` and
  `in_drain` 60%, `in_valid` 68%, `in_stripe` 72%, `in_word` 80%, `in_data` and `in_coef` 85%,
  `scan_in` 60%. The bank closed at routing (+35.2 ps setup, +8.8 ps hold at FF) and both
  levels flat (+42.9 ps setup at SS, +10.4 ps hold at FF, insertion 462.0 ps, skew 83.0 ps).
  The top, rebuilt on the new bank views, placed the crossbar differently, and the check then
  failed `in_stripe` in three banks (up to 743.5 ps against 720), `in_valid` in bank 2 (680.6
  against 680) and the `in_kind` and `in_drain` group in bank 2 (636.9 against 600).

The top's layout times bank pins only against the bank's views, so a split fitted to one top
layout moves with the next. The budgets stay as planned and the miss is listed; closing them
needs a budget view of the bank for the top's flow, or the spine repeater stage that the
pipeline keeps.

Hand-off
--------

`make handoff` wrote every file of doc/integration.rst (Views) with its size under the commit
in `MANIFEST.txt` (21 files, commit 340a0dc). The SDCs by mode are written from each routed level at SS, with
each port budget's clock reference resolved to the register pin that the sign-off's helper
chose, so that they read without the environment or the helper. `make bank-instances` shows one
`eca_bank` master behind the four placements (the west pair MY) and one `eca_bank` cell placed
four times in the top's GDS (runs/reports/bank_instances.txt); both checks fail on the bank
alone (`make bank-instances-bad`).

Not run or not judged
---------------------

- CI from a clean clone of 340a0dc (empty HOME, 6 cores, beside the release run): 10 passed,
  0 failed in 3,864 s.
- The DRC of both levels is judged on the windows that the sign-off draws.
