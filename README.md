# Maia-ECA erasure-decode accumulator

`eca` rebuilds lost fragments of 12+4 Reed-Solomon stripes over GF(2^8) for a storage
offload NIC. Four ingress ports take 256-bit fragment beats, each beat is multiplied by one
coefficient per output row and added into partial sums held in SRAM, and completed stripes
are streamed out on one 256-bit egress port. Firmware programs stripes, coefficients and
corrections over APB. The block is built in ASAP7 for 1.0 GHz: a top level with the ports,
coefficient lookup, crossbar, stripe table, egress and APB logic, and four placements of one
hardened bank partition `eca_bank`, each with eight 256x128 partial-sum SRAMs.

![routed top level: four banks beside the spine, ingress pins north, egress and APB south](doc/images/eca_routed.png)

## Status

Release 1.3 is commit `8050733`: release 1.2 with three defects of its RTL mended, an OPEN held by
its slot's beats, other slots slowed by a correction and the APB answer rewritten by a core
reset (`runs/r21_release_1_2_defects.rst`), and both levels laid out again on all layers. The
write to a read-only register that release 1.2 made in metal is now in the sources. One clean
`make signoff` ran at `8050733` from a fresh clone beside the locked limits, with an empty build
folder and HOME and the release bars (`--release`). Both levels read SIGNOFF PASS, and every
own check passed (4,471 s, `runs/r22_release_1_3.rst`, `runs/reports/release_summary.txt`).
A first clean run at `845975b` read SIGNOFF PASS at both levels but ran no own check, because
its make loop still called the metal-only stage's make command.

Since the release, only the bench has changed: its fragment-ordered phase opens the first
round's four slots before any beat is offered, so the four ports start on the same edge
(`c74d375`). A whole sign-off of `eca` with that bench on the release layouts read SIGNOFF PASS,
29 passed, with the release's slack (`runs/r23_fragment_ordered_in_step.rst`).

Release 1.2 is commit `2180f0b`, tag `v1.2` (`runs/r20_release_1_2.rst`). Its metal-only patch
stage (`eco/`, `tools/eco.mk`, `signoff/eca_eco.toml`) stays in the tree outside the build and
CI; it runs at commit `e11f3a2`. Release 1.1 is commit `c821c86`, tag `v1.1`
(`runs/r17_release_1_1.rst`).

Open:
- `fragment_ordered_throughput` in `signoff/pending`: 59.58 bytes per cycle against 64, sustained
  over six rounds, when each port sends its stripe fragment after fragment, the four ports start
  on the same edge and each slot is reopened as soon as it is free (bench `workload` at
  `c74d375`). Keeping 64 would need 16 to 112 words of
  drain buffer per bank, which does not fit the outline (`doc/plan.rst`, Partial-sum SRAM edge
  budget).
- Surviving mutants, by each level's own bench: bank 12, 14 and 24 (all) and 99 (control); top
  29 (all), 97 and 109 (control). By reading of the RTL they change nothing at the ports, which
  is not proved. Mutant 91, which survived at `845975b` once the OPEN no longer waited long, is
  caught by a step of `refuse` (`4af954c`).
- Hold buffers: the top holds 4,552 and each bank 1,231 (top 4,156 at release 1.2). Their cause
  is written in `doc/plan.rst` (Clocking).
- The defect of the APB answer in reset does not show at the ports in zero-delay simulation,
  since both answers are allowed. The bench reaches it only through the RTL assertion
  `response_held`, which fires on the release 1.2 bridge.
- A waiting beat of the corrected slot can take a drain's forced slot, after which the drain
  needs another one: at most one slot of other traffic per waiting beat
  (`runs/r21_release_1_2_defects.rst`).
- In mix B a port keeps its order, so beats of other stripes behind a waiting beat of the
  corrected stripe in the same port wait with it. The specification states this and its bound
  (16 bytes per cycle; measured 18.60 as a lower bound). Mix B also passes on the release 1.2
  RTL, so it is no test of the mended defect; mix A is.
- The DRC is judged on the windows drawn by the sign-off, not on the whole die.

## Release 1.3

Figures of the clean `make signoff` at `8050733` (`runs/r22_release_1_3.rst`):

| step | result |
|---|---|
| `eca_bank` | SIGNOFF PASS, 29 passed: setup +47.0 ps, hold +8.7 ps, 59.7 mW, IR drop 0.284% VDD, 0.272% VSS |
| `eca` | SIGNOFF PASS, 30 passed: setup +50.7 ps, hold +9.8 ps, 268.1 mW, IR drop 0.834% VDD, 0.791% VSS |
| flat timing and clock | setup +52.1 ps (func, SS), hold +8.9 ps (func, FF); insertion 432.2 ps, skew 47.1 ps |
| bank port budgets | pass in all four placements; least margins 60.3 ps bank side (`in_data`), 76.2 ps top side (`in_word`) |
| mutants and coverage, own benches | bank 27 of 30 and 19 of 20 (2 proved equivalent), top 29 of 30 and 18 of 20; coverage bank 99.17% / 99.38%, top 99.65% / 99.70% |
| own checks, bad cases, hand-off | all pass, among them scan flush through all 41 chains, the four-state reset check, SLVT share (bank 6.5%, top 15.9%) and utilization (52.9%); hand-off made from these layouts |
| CI from a fresh clone of `8050733`, empty HOME | 10 passed, 0 failed, 437 s (beside the release run) |

The three defects and their tests (`runs/r21_release_1_2_defects.rst`):

| defect | test | release 1.2 RTL | release 1.3 |
|---|---|---|---|
| an OPEN held by a stream of its slot's beats | `refuse`: OPEN under 3,000 beats on one port, and 90 cycles on four ports, within 6 wait states | 302 and 11 wait states | 4 and 4 |
| other slots slowed by a correction (mix A) | `correct_traffic`: ports 1 to 3 from the take edge to the clear of `correcting`, five take points, at least 95% | 84.4% worst | 99.0% worst |
| APB answer rewritten in core reset | assertion `response_held`, hit by a core reset in `reset_core` | fires | holds |

## Release 1.2

Figures of the clean `make signoff` at `2180f0b` (`runs/r20_release_1_2.rst`):

| step | result |
|---|---|
| `eca_bank` | SIGNOFF PASS, 29 passed: setup +38.5 ps, hold +7.3 ps, 59.7 mW, IR drop 0.283% VDD, 0.248% VSS |
| `eca_eco` | SIGNOFF PASS, 31 passed: `frozen` 19 of 19, setup +43.8 ps, hold +7.5 ps, 266.8 mW, IR drop 0.712% VDD, 0.730% VSS |
| patch | cells added, removed, resized and moved 0; nets rerouted 9 (3 new); layers changed M1, V1, M2, V2, M3, V3, M4 |
| spares used | `spare_10_7_nand0` (NAND2, 6.10 um from its logic), `spare_10_7_nand1` (NAND2, 5.62 um), `spare_10_7_ao` (AO22, 4.59 um at its inputs, 48.14 um from its output to the output buffer along the old path); 520 of 523 left |
| slack before and after the patch | router +35.5 ps setup, +7.7 ps hold, both; sign-off +43.8 ps and +7.5 ps |
| flat timing and clock | setup +37.0 ps (func, SS), hold +7.5 ps (func, FF); insertion 450.6 ps, skew 65.8 ps |
| bank port budgets | pass in all four placements; least margins 36.0 ps bank side, 65.6 ps top side (`in_data`) |
| mutants and coverage, own benches | bank 27 of 30 and 19 of 20 (2 proved equivalent), top 29 of 30 and 18 of 20; coverage bank 99.17% / 99.38%, top 99.64% / 99.69% |
| own checks, bad cases, hand-off | all pass; the top's views come from the patched database, the bank's are those of release 1.1 |
| CI from a fresh clone of `v1.2`, empty HOME | 10 passed, 0 failed, 436 s |

The product of release 1.2 was the patched top of its metal-only patch stage, with the bank of
release 1.1. That stage and its patches stay in the tree outside the build and CI, and run at
commit `e11f3a2` (`make eco-base`, `make eco-final`).

## Release 1.1

Figures of the clean `make signoff` at `c821c86` (`runs/r17_release_1_1.rst`):

| step | result |
|---|---|
| `eca_bank` | SIGNOFF PASS, 28 passed: setup +38.5 ps, hold +7.3 ps, 59.7 mW, IR drop 0.283% VDD, 0.248% VSS |
| `eca` | SIGNOFF PASS, 29 passed: setup +43.8 ps, hold +7.5 ps, 266.8 mW, IR drop 0.712% VDD, 0.730% VSS |
| flat timing and clock | setup +37.0 ps (func, SS), hold +7.5 ps (func, FF); insertion 450.6 ps, skew 65.8 ps |
| bank port budgets | pass in all four placements; least margins 36.0 ps bank side, 65.6 ps top side (`in_data`) |
| own checks, bad cases, hand-off | all pass |
| CI from a fresh clone of `v1.1`, empty HOME | 10 passed, 0 failed, 675 s |

The rebuilt layouts equal the working ones (same `final.def` at both levels), so the flow
repeats at its pinned thread counts.

## Release 1.0

Release 1.0 is commit `340a0dc` (tag `v1.0`). `make signoff` ran once from a clean checkout of
it with an empty build folder (14,829 s, `runs/r15_release.rst`).
The bank read SIGNOFF PASS (29 checks passed) and the top SIGNOFF FAIL on the `record` check
alone (29 checks passed), because a bench figure was missing from `runs/signoff.csv`.
`make eca-port-budget` failed on that layout. CI from a clean clone of `340a0dc` passed 10 of 10
in 3,864 s.

## Targets and results

Figures are from the clean release 1.3 run at `8050733` (`runs/r22_release_1_3.rst`): sign-off
figures from its whole runs, flat figures from the project's own scripts in that run
(`runs/reports/flat_*.txt`), bench figures from the runs of `eca_tb` and `eca_bank_tb` named in
the row.

| target | required | measured | where |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +52.1 ps flat (func, SS); sign-off: bank +47.0 ps, top +50.7 ps | flat timing; sign-off `slack` |
| hold | met at SS and FF | +8.9 ps flat (func, FF); sign-off: bank +8.7 ps, top +9.8 ps | flat timing; sign-off `slack` |
| clock insertion, flat | at most 595 ps | 432.2 ps | flat clock report |
| clock skew, flat | at most 100 ps | 47.1 ps | flat clock report |
| bank port budgets | each side keeps 20 ps of its share, all four placements | least 60.3 ps (bank side, `in_data`), 76.2 ps (top side, `in_word`) | `make eca-port-budget` |
| ingress throughput | 64 bytes per cycle | 64.00 | bench `workload` |
| ingress throughput, fragment after fragment | 64 bytes per cycle | 59.58 sustained over six rounds, ports starting on the same edge, open (`signoff/pending`) | bench `workload`, second phase, at `c74d375` |
| ingress to partial-sum write | at most 10 cycles, equal for all banks | 9 cycles, spread 0 | bench `latency` |
| a correction stalls only its stripe | other stripes keep their rate | mix A 99.0% of the rate without the correction at the worst of five take points (bar 95%), mix B 18.60 bytes per cycle (bar 16), both lower bounds from the take edge to the clear of `correcting` | bench `correct_traffic` |
| bank utilization | 52% | 52.9% placed with spares, 52.7% without | `make utilization` |
| outline | bank 29,934 um2, top 159,816 um2 | 29,933 and 159,815 um2 | sign-off `goals` |
| channels between banks | at most 12 um, plain | 2.16 um | floorplan |
| SLVT share | at most 35% at each level | bank 6.5%, top 15.9% | `make vt-share` |
| static IR drop | 0.5% in a bank, 1.5% top grid | bank 0.284% VDD, 0.272% VSS; top 0.834% VDD, 0.791% VSS | sign-off `ir` |
| cells | about 112,000 and 36 SRAMs | bank 22,582 synthesized (x 4), top 20,809 (planned 24,000 and 16,000), 36 SRAMs | sign-off `size` |
| power | none stated | bank 59.7 mW, top 268.1 mW with the banks | sign-off `power` |
| spare cells | for metal-only changes | bank 515 cells (1.17%), top 588 (1.10%) | `make spare-cells` |
| port budgets of the top | ingress 450 ps, egress 500 ps, APB 4 ns | in the SDC, met in flat timing | constraints |

RTL freeze is declared in `doc/plan.rst` with the outlines below. After freeze an RTL change needs
a reason from a report, a review or a failing test, given in its commit and in `runs/`.

| level | die (um) | core (um) | core area (um2) |
|---|---|---|---|
| `eca_bank` | 141.048 x 212.22 | 139.968 x 211.14 | 29,553 |
| `eca` | 342.144 x 467.1 | 342.144 x 467.1 | 159,815 |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL: package, wrappers (`lib/`), bank partition (`bank/`), top level (`top/`) |
| `sim/` | simulation models of both SRAMs (overwriting) and of the clock gate |
| `tb/`, `model/eca_ref_pkg.sv` | self-checking testbench and its reference model |
| `model/*.m` | protocol models, run by `make model` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, power grid, placement, clock tree, routing and check scripts by level |
| `scripts/` | own checks (floorplan and scan targets, flat timing and clock report, bump feed points) and the grid drop solve |
| `signoff/` | sign-off configurations, locked limits, pending lists |
| `eco/` | the metal-only change of release 1.2 (patches, net search, patch stage, design file), kept outside the build; it runs at commit `e11f3a2` with `tools/eco.mk` and `signoff/eca_eco.toml` |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | make includes and scripts that call the tools, with their versions |
| `mk/` | make includes for the hand-off, the full sign-off and the own checks, which reach the tools through `tools/` |

## Building and testing

The tools are the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: sign-off groups lock, design, bench, coverage and mutants of both levels, the bench in the four-state simulator (the bench checks make its Verilator runs), the bank through placement with its gates, equivalence and early sign-off of both levels; 437 s from a fresh clone of `8050733` with an empty HOME, beside the release run |
| `make bench` | the twelve runs of the top's bench and the eleven of the bank's bench, in both simulators |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make eca-place` | each level from synthesis to repaired placement |
| `make bank-final`, `make eca-final` | each level to routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and the supply bump map in `build/handoff` |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off of each with the release bars, and the own checks with their bad inputs |
| `make own-checks`, `make eca-flat-timing`, `make eca-flat-clock` | the project's own checks |
