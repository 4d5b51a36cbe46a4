Release 1.2: metal-only change for the read-only write error
============================================================

Change and tests
----------------

Release 1.2 makes a write to `ID`, `STRIPE_STATE`, `STRIPE_SEEN` or `STRIPE_CFG` complete with
`apb_pslverr` high. The bench patch (`eco/read_only_error_bench.patch`) writes all 25 read-only
registers and reads every register back, with a slot open, while the core is in reset, as the
first access after that reset and with the reset edge swept across the access. On the release
1.1 RTL it fails `refuse` (25 mismatches), `drain_apb` (4) and `reset_core` (18) in both
simulators, each on the missing error::

  MISMATCH test=refuse cycle=5560 time=5560000: write 0xf135fffe to 0x000: pslverr 0, expected 1
  MISMATCH test=reset_core cycle=6450 time=6450000: write 0xffffffff to 0x088: pslverr 0, expected 1

With the RTL patch all twelve runs pass in both simulators. Sign-off's coverage reads 99.64% of
lines and 99.69% of branches, and its mutants 29 of 30 and 18 of 20 (survivors 29, 97 and 109,
as at release 1.1). No drawn mutant fell in the new lines. Seven hand mutants of them (ID
dropped, each address constant flipped, `pwrite` inverted or stuck, OR turned to AND, the decode
stuck at 1) failed `refuse` and `reset_core`. So did two that let a read-only write take effect.

Patch
-----

The base is the routed top rebuilt from the files of c821c86 (`make eco-base`, the tag `v1.1`
once set). Its `final.def` equals that of the release 1.1 run at both levels. `make eco-final`
ran the net search and the patch stage in 2 min 35 s::

  upper_zero: _07973_    not_id: _07993_    stripe: _07977_    write: net543 net544
  old: net3350, sink: rebuffer3348/A
  spare group spare_10_7
  spare spare_10_7_nand0 NAND2x1_ASAP7_75t_R, nearest other pin of each net (um): A _07973_ 6.10, B _07977_ 5.32, Y eco_read_only_term 0.86
  spare spare_10_7_nand1 NAND2x1_ASAP7_75t_R, nearest other pin of each net (um): A _07993_ 5.62, B eco_read_only_term 0.86, Y eco_read_only 1.54
  spare spare_10_7_ao AO22x1_ASAP7_75t_R, nearest other pin of each net (um): A1 net543 3.08, A2 eco_read_only 1.54, B1 net3350 4.59, B2 net3350 4.59, Y eco_pslverr 48.14
  nets_touched 9
  spares_left 520
  setup_before 35.5 hold_before 7.7
  setup_after 35.5 hold_after 7.7

Three trials decided the routing:

=========================================== ============ ================== ======================
trial                                       nets changed layers changed     router slack after
=========================================== ============ ================== ======================
detailed router limited to M2-M4            10,915       all signal layers  -179.3 / -50.4 ps
global M2-M4, tapped nets' wires destroyed  9            M1-M5, V1-V4       +35.5 / +7.7 ps
global M2-M3, only nets that lost a pin     9            M1-M4, V1-V3       +35.5 / +7.7 ps
  lose their wires (kept)
=========================================== ============ ================== ======================

A detailed route narrower than the base's range reroutes every net with wire above it
(DRT-9675, 517,026 violations in the first pass), so the router keeps M2-M7 and the global
routes of the touched nets hold them low. The router still reaches one layer above the global
routes at pin access and jogs, so M2-M3 global routes give changes on M1 to M4.

Sign-off of the patched layout
------------------------------

Runs of `signoff/eca_eco.toml` in the working build, on the layout of `make eco-final`:

- `frozen` 19 of 19 passed: ports, placement, base layers, pins, pin order, outline and clock
  tree kept, and V4 to Pad unchanged; cells_added, cells_removed, cells_resized and cells_moved
  0, nets_rerouted 9.
- `equiv` (against the new RTL synthesised), `rtl` (against the new RTL) and `structure` passed.
- A first run listed M1 to M4 and V1 to V3 under `layers` and failed exactly those, 6 to 9
  changes each: the table lists the layers that must stay unchanged.

Whole run
---------

A whole run of `signoff/eca_eco.toml` with `--record` (runs/reports/signoff_eca_eco_r18.txt) passed
29 checks, among them frozen, equiv, rtl, bench (16 items), coverage, mutants, gatesim, slack
(setup +43.8 ps, hold +7.5 ps, as at release 1.1), electrical, ir, lvs and drc. It wrote the 27
figures of `eca_eco` into runs/signoff.csv. Its `power_mw` of 27.942 mW left out the four banks,
since no run of the bank had judged that bank GDS (see `levels` below); the release 1.2 run failed
`record` on it and the figure was written again (runs/r20_release_1_2.rst). It failed `levels`
alone::

  FAIL  levels       0 of 1 items passed, 0 s
          fail eca_bank: no run of its own has judged this GDS; see 'signoff help levels'

The bank's GDS of the working build had been streamed again by `make eco-final` after the bank's
last whole run, and the stream is not byte for byte repeatable (the three bank GDS files of the
working build, the release 1.1 clone and the base differ, while their DEFs are equal). In
`make signoff` the bank's run judges the same GDS just before. The design file of the patched
sources now takes every file that no patch touches from `rtl/`, so that the bank's RTL is the
same files that the bank's run judged.

Own checks on the patched top
-----------------------------

The own checks of `make signoff` ran one by one on `build/eco/top` in the working build, as
`make signoff` runs them, and all passed. Flat timing and clock read as at release 1.1 (setup
+37.0 ps, hold +7.5 ps, insertion 450.6 ps, skew 65.8 ps), since the patch adds no clocked cell
and its path runs at 10 ns. The hand-off took the top from the patched database.

After a new whole run of the bank in the working build (SIGNOFF PASS, 29 passed, working bars),
`signoff run signoff/eca_eco.toml --only levels` passed. `make eco-full` laid the new RTL out on all layers: the router reports +34.1 ps
setup, +9.8 ps hold and no DRC violation.
