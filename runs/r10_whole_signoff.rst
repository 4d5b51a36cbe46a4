Whole sign-off of both levels
=============================

Both levels were rebuilt from commit 242ae2b and run through the whole sign-off, the bank
first. Reports: `runs/reports/signoff_eca_bank.txt` and `runs/reports/signoff_eca.txt`.

================= ================ ================
figure            eca_bank         eca
================= ================ ================
verdict           SIGNOFF PASS     SIGNOFF FAIL
checks passed     27 of 27         28 of 29
setup, SS         +96.2 ps         +37.8 ps
hold, FF          +16.5 ps         +9.0 ps
static drop       0.39% / 0.32%    0.94% / 0.99%
DRC windows       66 of 330        329 of 1645
mutants, all      86.7%            96.7%
================= ================ ================

The top's only failure was `levels`: the bank's bench gained the run `forced` (commit 8a52f0c)
while the top's run went on, so the bank's report no longer matched its inputs when `levels`
read it. The bank's whole run was repeated on that bench and read SIGNOFF PASS again, and the
top's `levels` check, run alone on the same layout, then passed. The lesson for the next pass:
no file that a level's report lists as an input changes between that level's run and the end
of the top's run. The top's slack here is timed with the banks' Liberty views; the flat figures
over both levels are in `runs/reports/flat_timing.txt` (+49.0 ps setup at SS, +10.1 ps hold at
FF).
