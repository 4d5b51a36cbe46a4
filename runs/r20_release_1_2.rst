Release 1.2: clean sign-off with the release bars
=================================================

Release run
-----------

Commit 2180f0b was cloned into an empty folder beside the locked limits, and `make signoff` ran
there once, with an empty HOME, a new empty build folder and the pinned defaults: layout with 4
threads and 12 jobs for the signoff command, each level run with `--release`. The target
rebuilt the bank from synthesis to GDS and the routed top of tag `v1.1` from the tag's files,
applied the metal-only patch, ran the whole sign-off of the bank and then of the patched top
(`signoff/eca_eco.toml`), and then the own checks, the budget and spine scripts, the placement
query, the hand-off and every bad case, with `make eco-bad`. It ran from 06:21 to 08:17 UTC on
2026-12-25 (6,995 s) and exited 0. The tag `v1.2` stands on 2180f0b.

====================== ==========================================================================
step                   result (runs/reports/release_summary_1_2.txt)
====================== ==========================================================================
`eca_bank`             SIGNOFF PASS, 29 passed: setup +38.5 ps, hold +7.3 ps, 59.7 mW, drop
                       0.283% VDD and 0.248% VSS
`eca_eco`              SIGNOFF PASS, 31 passed: frozen 19 of 19 (cells added, removed, resized
                       and moved 0, nets rerouted 9), setup +43.8 ps, hold +7.5 ps, 266.8 mW,
                       drop 0.712% VDD and 0.730% VSS
own checks, flat       pass: flat setup +37.0 ps (func, SS), hold +7.5 ps (func, FF), insertion
                       450.6 ps, skew 65.8 ps
`eca-port-budget`      pass: least margins 36.0 ps on the bank's side, 65.6 ps on the top's
                       (both `in_data`)
bad cases, hand-off    pass, `eco-bad` included; the top's views come from the patched database
====================== ==========================================================================

`lock` passed at both levels, since the clone stood beside the locked limits. `levels` passed at
the top: the bank's run had judged the same GDS just before.

Functional figures under the release bars, which count each level's own bench alone:

- Bank: 27 of 30 mutants over all modules and 19 of 20 in control logic caught (bars 26 and 14),
  and 2 more in control proved equivalent by sign-off, 103 among them. Survivors 12, 14 and 24
  (all) and 99 (control). Coverage 99.17% of lines and 99.38% of branches.
- Top (`eca_eco`): 29 of 30 and 18 of 20 (survivors 29, 97 and 109). Coverage 99.64% of lines
  and 99.69% of branches. The bench's sixteen items passed, with the read-only write checks.

Patch
-----

The base rebuilt in the clone from the files of `v1.1` has the same `final.def` as the release
1.1 run and the working build (top 626e99cc..., bank 068c35a4...), and the patched top's
`final.def` equals the working one (2d20e7a6...). The patch stage printed the same spares,
distances and slack as record r18:

============================ ============ ===========================================================
spare                        cell         distance from its logic (nearest other pin of each net)
============================ ============ ===========================================================
`spare_10_7_nand0`           NAND2x1      A 6.10 um, B 5.32 um, Y 0.86 um
`spare_10_7_nand1`           NAND2x1      A 5.62 um, B 0.86 um, Y 1.54 um
`spare_10_7_ao`              AO22x1       A1 3.08 um, A2 1.54 um, B1 and B2 4.59 um, Y 48.14 um (to the
                                          output buffer, along the old path)
============================ ============ ===========================================================

Spares left: 520 of 523. Nets rerouted: 9 (3 of them new). Layers changed: M1, V1, M2, V2, M3,
V3 and M4. Router slack before and after the patch: +35.5 ps setup, +7.7 ps hold. Sign-off of
the patched top: +43.8 ps setup and +7.5 ps hold, as for the base at release 1.1.

First attempt
-------------

A first clean run at 7597854 (03:57 to 06:21 UTC, 8,652 s) read SIGNOFF PASS for the bank (29
passed) and passed every own check, but `eca_eco` read SIGNOFF FAIL on `record` alone:

  fail power_mw: 266.82, recorded as 27.942 (within 0.559)

The recorded figure came from the whole `eca_eco` run of record r18, in which no run of the bank
had judged the bank's GDS, so the four banks' power was left out of it. `signoff run
signoff/eca_eco.toml --only power --record` in the working build, with the bank's run judging its
GDS, wrote 266.825 mW (commit 2180f0b), and the clean run was made again. Its layouts, DEFs and
every other figure equal those of the first attempt.

Flat figures
------------

The flat timing and clock reports (runs/reports/flat_timing.txt, flat_clock.txt) read as at
release 1.1 in func mode: setup +37.0 ps at SS, hold +7.5 ps at FF, insertion 450.6 ps, skew
65.8 ps. In shift mode the worst setup moved from +549.3 to +548.0 ps at SS and from +781.1 to
+780.6 ps at FF, on the patched top. The port budgets (runs/reports/port_budget.txt) kept their
least margins, 36.0 ps on the bank's side and 65.6 ps on the top's (`in_data`).

CI
--

A fresh clone of tag `v1.2` ran `bash .ci/run` with an empty HOME from 08:18 to 08:26 UTC: 10
passed, 0 failed, 436 s. Its bench step (the four-state runs of both benches, 23 passed) printed
the same bench figures as the sign-off runs.
