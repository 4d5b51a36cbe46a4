Bank bench: a drain against beats in every slot
===============================================

The bank's own bench missed control mutant 110 (`drain_wait` never counts, so a drain never
forces a slot through `in_hold`): every earlier drain of that bench found spare read edges or
idle slots. The top's bench caught it in its hazards scenario, but the release bars count the
bank's own bench alone.

The `starve` test of `tb/eca_bank_tb.sv` now ends with a drain of stripe 3 while beats of stripes
1 and 2, each to a valid word other than the one before, fill every slot that `in_hold` leaves
free. No read edge is then spare, so each of the 32 drain words waits its 16 slots and takes a
slot through `in_hold`. The test fails unless the drain holds exactly 32 slots and a drain row
comes at least every 42 cycles (a word every 20 slots, one slot more for the start). It reports
two bench figures, `forced_drain_cycles` and `forced_drain_gap_cycles`.

With mutant 110 applied by hand to a copy of the RTL, `test=starve` failed in the four-state
simulator ("no drain row for 43 cycles"); the RTL as committed passes every run.

Whole run
---------

`signoff run signoff/eca_bank.toml --record -j 12` on the working build (bank layout 5371e34,
bench of 31d3db5), 19 min 4 s: SIGNOFF PASS, 28 passed. The layout checks repeat those of release
1.1 (setup +38.5 ps, hold +7.3 ps, 59.7 mW). The bench measured `forced_drain_cycles` 1,277 and
`forced_drain_gap_cycles` 39; both figures are now in `runs/signoff.csv`.

The mutant check drew the same mutants as before. By the bank's own bench alone, which is what
binds at a release, it caught 27 of 30 over all modules and 18 of 20 in control logic (bars 26
and 14). Survivors: 12, 14 and 24 (all), 99 and 103 (control). Coverage by the bank's own bench
alone: 99.2% of lines, 99.4% of branches.

Mutant 103 (`~phase` stuck at 1 in the enable of `old_load_half1`) is not caught by either bench.
Its extra load of the correction buffer's half 1 falls in the phase-0 cycle, where the operand
stage reads half 0 only, and the regular load at the next edge overwrites it before any use. This
run left it as a survivor. The release 1.2 run, with the release bars, proved it equivalent
(its mutant check lists 103 as proved equivalent; runs/r20_release_1_2.rst).
