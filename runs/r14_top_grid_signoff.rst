Top grid over the banks, and whole sign-off of both levels
==========================================================

Both levels were rebuilt from the flow of commit 309b4ec (layouts of 3c0af16), the bank went
through its whole sign-off, and the top's static drop was taken apart before its own whole run.

Bank
----

The bank built from 3c0af16 (no BUFx16f at the clock leaves) read +55.95 ps setup and +11.44 ps
hold at the router's final timing, 1 gcell edge over after global routing and 0 router
violations. Its whole sign-off (`signoff run signoff/eca_bank.toml -j 6 --record`, 82 minutes,
excerpt `runs/reports/signoff_eca_bank.txt`) reads SIGNOFF PASS, 28 checks passed: setup
+77.7 ps, hold +11.2 ps, power 59.7 mW, `ir` passing on both rails (it had failed on VSS at
0.552% with the BUFx16f leaves). Mutants: the bar holds by the bank's own bench; the survivors
are 12, 14, 24 and 99 as before, and 103 is new (`'~phase'` stuck at 1 in the load of the
correction buffer's second half, so that half also loads one edge early; by reading the RTL the
early load is overwritten by the proper one at the next edge before the buffer is read, so it
changes nothing at the ports; this was read, not proved, and no test was added).

Top static drop
---------------

The whole run of layout 31ef5ba read 1.855% on VDD and 1.961% on VSS against the top grid's
1.5%, at `u_bank0`. Two causes were found.

1. Each bump was one feed point, a 2 um square on one M9 strap. A bump lands on a pad; the
   plan now gives the pad as 16 um square, joined to every M9 strap of its rail wholly under
   it, and the check's feed points model that footprint (`scripts/bump_sources.py`, 1,000 VDD
   and 945 VSS points for 70 and 63 bumps). A first run of `ir` alone on these points stopped
   on a VDD point that lay on no wire, because the generator put the first VDD strap at
   0.875 um where the grid has none (the first is at 7.125 um); its VSS solve, without the
   banks' power (no bank run was on record yet), read 0.83%, worst beside port 0's
   coefficient RAM.
2. The drop solver feeds a block's current into each of its pin shapes at the shape's centre.
   A bank's supply pins are M6 straps across its whole width, so each bank's 59.7 mW entered
   the grid on its centre line. On the western banks (mirrored) the nearest top M7 VSS strap
   stood 3.7 um from that line, and the current solve showed 1.25 mA in each M6 pin over those
   3.7 um. The top now gives each bank its own M7 straps at the core's pitch with a VDD strap
   over the bank's centre line and a VSS strap 1.088 um to either side (`flow/top/pdn.tcl`).

The options were compared with `scripts/grid_drop.py` and `scripts/grid_drop.tcl`, a static
solve of one net in the layout tool with the kit's sheet and cut resistances, the instance
power of the `ir` run above (top cells 11.9 mW, coefficient RAMs 2.8 mW each) and each bank at
59.7 mW. It is no sign-off check; it steered the grid, and the sign-off's `ir` judges it.

============================================== ========== ==========
grid and feed points                           VDD        VSS
============================================== ========== ==========
whole sign-off of 31ef5ba, one point a bump    1.855%     1.961%
solve: pads, core M7 over the banks (3c0af16)  1.33%      1.42%
solve: pads, banks' own M7 straps (f3efee9)    0.71%      0.73%
whole sign-off of f3efee9, pads                0.711%     0.726%
============================================== ========== ==========

In the 3c0af16 solve the four worst points were the banks' centre nodes (VSS: 0.99% on the
western banks, 0.44% on the eastern, whose centre line lay 0.38 um from a strap), and the
spine's worst point, beside port 0's coefficient RAM, read 0.80%.

Top layout of f3efee9
---------------------

The grid change moved the top's placement and tree. Router: setup +58.3 ps, hold +9.3 ps, 28
gcell edges over after global routing, 0 router violations. Flat over both levels
(`runs/reports/flat_timing.txt`, `runs/reports/flat_clock.txt`): setup +58.7 ps (func, SS), hold
+9.3 ps (FF), insertion 477.4 ps, skew 93.0 ps against the 100 ps limit, up from 52.7 ps on the
layout of 3c0af16. The latest sinks are port 3's coefficient capture flops
(`g_port[3].u_ingress.stage_coef`, 510 ps at the router's own timing), behind the buffer that
hangs its RAM on the tree; the top's flops spread 74.7 ps and its RAMs 80.0 ps. The limit holds,
with 7 ps to spare. Own checks pass: scan flush of all 41 chains, reset check 0 of 25 control
outputs unknown, SLVT bank 1.2% and top 14.0%, bank utilization 52.7%. Hold buffers by
`scripts/cell_classes.tcl`: bank 1,483 (1,458 at SRAM inputs), top 3,195 (1,740 at input ports,
1,235 between registers), against 1,435 and 3,358 on the layouts of record r13.

Top whole sign-off
------------------

The top's whole run on the layout of f3efee9 (`signoff run signoff/eca.toml -j 10 --record`,
2 hours 51 minutes, after the bank's run, excerpt `runs/reports/signoff_eca.txt`) reads SIGNOFF
PASS, 29 checks passed, `levels` among them on the bank's PASS. Setup +55.8 ps and hold +9.0 ps
(the banks by their Liberty views), power 266.3 mW with each bank at the 59.67 mW of its own run,
drop 0.711% on VDD (at `u_bank1`) and 0.726% on VSS (at port 0's coefficient RAM), `electrical`
passing with the buffer behind `presetn` kept, `drc` on the 329 windows that the sign-off drew.
Mutant survivors 29, 97 and 109, as in record r13.

    PASS  ir           2 of 2 items passed, 7546 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS eca: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both whole runs used the bench of cd38f02. The bench was changed after them: the old-mask case
of the design review (T2) is now exercised by four rounds in the bench run `correct`, timed at the
ports from a command latency that doc/interface.rst now states. The sign-off's lock, design,
bench and mutant checks of both levels ran on that bench in CI (below); the whole runs were not
repeated.

CI
--

The CI run on record ran out of its three hours. The bench runner compiled Verilator's C++ at
its default optimisation, and the top bench's main file (23 MB) alone took over 20 minutes
under load. It now compiles without optimisation (3 minutes; each run stays within seconds)
and runs the 46 runs four side by side: 3 minutes 46 seconds here. From a clean clone of
e80177a with an empty HOME, on 7 cores beside the bank's whole run: 10 passed, 0 failed, in
3,119 s, the two sign-off groups (lock, design, bench, mutants) being the longest steps
(3,017 s and 3,118 s).

The bench with the old-mask rounds (b9e1bba), from a clean clone with an empty HOME on 6 cores,
beside the top's whole run for its first half hour: 10 passed, 0 failed, in 3,863 s. A first try
of that change had added a thirteenth run and read the design's internal signals, and the
sign-off's design check refused both (at most 12 runs, no reference inside the design), so the
rounds moved into the run `correct` and are timed at the ports.
