Fragment-ordered rate with the ports in step
============================================

Cause
-----

The workload's second phase (`tb/eca_tb.sv`, `test_workload`) opened the first round's four
slots one after another, and each port started once its own slot was open. An OPEN takes about
100 cycles over APB, so the four ports started about one OPEN apart, and their stripes did not
end together. The phase read 60.57 bytes per cycle (runs/r22_release_1_3.rst), a figure that
firmware opening all four slots before the data arrives does not get. The later rounds were
also reopened in port order, so a port whose slot was free waited for the ports before it.

Change
------

At c74d375 the phase opens the first round's four slots before any beat is offered, and the
four ports start on the same edge. Each port's next slot is then opened as soon as it is free,
whatever the other ports wait for. The traffic is otherwise unchanged: six stripes per port,
slot p and slot p+4 taking turns, fragment mask 0x0FFF, row mask 0xF, 1,536 beats a stripe,
buffer 0 of every slot loaded for fragments 0 to 11, `dma_ready` high. The rate is taken over
the same steady-state window (doc/plan.rst, Throughput).

================================================================ ===========================
second phase (Verilator, seed 1, RTL of 8050733)                 bytes per cycle
================================================================ ===========================
first round opened slot by slot, later rounds in port order      60.57 (release 1.3 bench)
four ports on the same edge, later rounds in port order          59.14 (trial, not kept)
four ports on the same edge, each slot reopened once free        59.58 (c74d375)
================================================================ ===========================

With the bench of c74d375, the ports of the first two rounds start together; from the third
round on, each port waits for its own slot to drain, and the ports start apart again.

Runs
----

- `tests/run_bench.sh` with Verilator only (23 runs): all passed, `workload` 59.58.
- `signoff run signoff/eca.toml --only bench`: 16 of 16 items passed, 59.58 in the sign-off
  simulator as well.
- `signoff run signoff/eca.toml --record -j 12` on the working build, whose layouts are those
  of release 1.3 (bank `final.def` SHA-256 1f35570f..., top d21b948b...), with the bench of
  c74d375, 34 min 47 s: SIGNOFF PASS, 29 passed. Setup +50.7 ps, hold +9.8 ps, as at release
  1.3. Power 268.0 mW (268.06 at release 1.3; the activity comes from the bench, whose second
  phase changed). Mutants 29 of 30 and 18 of 20, survivors 29, 97 and 109 as before; coverage
  99.65% of lines and 99.70% of branches. `runs/signoff.csv` now holds 59.58 and 268.015 mW.

The pending row `fragment_ordered_throughput` gives 59.58 bytes per cycle against 64.

CI
--

A fresh clone of a7dc743 ran `bash .ci/run` with an empty HOME: 10 passed, 0 failed, 347 s.
