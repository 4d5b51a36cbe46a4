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

Release 1.2 is signed off. It is commit `2180f0b`, tag `v1.2`: release 1.1 with a metal-only
change, after which a write to a read-only register completes with `apb_pslverr` high
(`doc/plan.rst`, Metal-only change of release 1.2). One clean `make signoff` ran there from a
fresh clone beside the locked limits, with an empty build folder and HOME and the release bars
(`--release`). The bank and the patched top (`signoff/eca_eco.toml`, its `frozen` check
included) read SIGNOFF PASS, and every own check passed (6,995 s, `runs/r20_release_1_2.rst`,
`runs/reports/release_summary.txt`).

Release 1.1 is commit `c821c86`, tag `v1.1` (`runs/r17_release_1_1.rst`); it still builds from
its tag, and `make eco-base` builds it as the base of release 1.2.

Open:
- `fragment_ordered_throughput` in `signoff/pending`: 61.17 bytes per cycle against 64 when each
  port sends its stripe fragment after fragment. Keeping 64 would need 16 to 112 words of drain
  buffer per bank, which does not fit the outline (`doc/plan.rst`, Partial-sum SRAM edge budget).
- Surviving mutants at release 1.2, by each level's own bench: bank 12, 14 and 24 (all) and 99
  (control); top 29, 97 and 109. By reading of the RTL they change nothing at the ports, which is
  not proved. Of release 1.1's other bank survivors, the bank's bench now catches 110
  (`runs/r19_bank_forced_drain.rst`), and the release run proved 103 equivalent.
- Hold buffers: the top holds 4,156, 2,657 of them on chains from input ports (3,195 and 2,443 on
  release 1.0). Their cause is written in `doc/plan.rst` (Clocking). Clocking the ingress skid
  registers earlier added buffers instead.
- The bank's hold slack at sign-off is +7.3 ps (release 1.0: +11.2 ps).
- In mix B a port keeps its order, so beats of other stripes behind a waiting beat of the
  corrected stripe in the same port wait with it. The specification states this and its bound.
- The DRC is judged on the windows drawn by the sign-off, not on the whole die.
- The clean runs of releases 1.0 and 1.1 were made in folders without the locked limits beside
  them, so `lock` read not applicable there; the same commits passed `lock` from a clone beside
  them. The release 1.2 run stood beside them and passed `lock` at both levels.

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

The base rebuilt in the clone from the files of `v1.1` has the same `final.def` as the release
1.1 run at both levels, and the patched top's `final.def` equals the working build's. A first
clean run at `7597854` failed `record` at the top alone: the recorded `power_mw` of `eca_eco` had
been written by a run that counted no bank power. The figure was written again by a run of
signoff with `--record` and the run was repeated (`runs/r20_release_1_2.rst`).

The sources of release 1.1 stay in `rtl/`, `model/` and `tb/`. The new RTL, reference model and
bench are the patches in `eco/`, which `make eco-source` applies to a copy. `make eco-base`
rebuilds the routed top of tag `v1.1` from the tag's files, and `make eco-final` rewires the
three spares and reroutes the nine nets. The bench patch fails `refuse`, `drain_apb` and
`reset_core` on the release 1.1 RTL (`runs/r18_metal_eco.rst`). `make eco-full` lays the new RTL
out on all layers for the next revision (+34.1 ps setup, +9.8 ps hold at the router, no DRC
violation); the product of release 1.2 is the patched layout (`doc/plan.rst`).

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

Figures are from the clean release 1.2 run at `2180f0b` (tag `v1.2`, `runs/r20_release_1_2.rst`):
sign-off figures from its whole runs, flat figures from the project's own scripts in that run
(`runs/reports/flat_*.txt`), bench figures from the runs of `eca_tb` and `eca_bank_tb` named in
the row.

| target | required | measured | where |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +37.0 ps flat (func, SS); sign-off: bank +38.5 ps, top +43.8 ps | flat timing; sign-off `slack` |
| hold | met at SS and FF | +7.5 ps flat (func, FF); sign-off: bank +7.3 ps, top +7.5 ps | flat timing; sign-off `slack` |
| clock insertion, flat | at most 595 ps | 450.6 ps | flat clock report |
| clock skew, flat | at most 100 ps | 65.8 ps (34.4 inside a bank, 10.3 between bank means, 16.9 between banks and the top's flops; the top's own flops spread 41.7 ps) | flat clock report |
| bank port budgets | each side keeps 20 ps of its share, all four placements | least 36.0 ps (bank side, `in_data`), 65.6 ps (top side, `in_data`) | `make eca-port-budget` |
| ingress throughput | 64 bytes per cycle | 64.00 | bench `workload` |
| ingress to partial-sum write | at most 10 cycles, equal for all banks | 9 cycles, spread 0 | bench `latency` |
| a correction stalls only its stripe | other stripes keep their rate | mix A 130.6% of the rate without the correction (bar 95%), mix B 50.87 bytes per cycle (bar 16) | bench `correct_traffic` |
| bank utilization | 52% | 52.9% placed with spares, 52.7% without | `make utilization` |
| outline | bank 29,934 um2, top 159,816 um2 | 29,933 and 159,815 um2 | sign-off `goals` |
| channels between banks | at most 12 um, plain | 2.16 um | floorplan |
| SLVT share | at most 35% at each level | bank 5.0%, top 11.6% | `make vt-share` |
| static IR drop | 0.5% in a bank, 1.5% top grid | bank 0.283% VDD, 0.248% VSS; top 0.712% VDD, 0.730% VSS | sign-off `ir` |
| cells | about 112,000 and 36 SRAMs | bank 22,513 synthesized (x 4), top 20,731 synthesized at release 1.1 and kept by the patch (the new RTL synthesizes to 21,004, which `equiv` compares with), 36 SRAMs | sign-off `size` |
| power | none stated | bank 59.7 mW, top 266.8 mW with the banks | sign-off `power` |
| spare cells | for metal-only changes | bank 517 cells (1.18%), top 585 (1.11%) | `make spare-cells` |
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
| `eco/` | the release 1.2 change: patches of RTL, model and bench, the net search, the patch stage, the design file of the patched sources |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | make includes and scripts that call the tools, with their versions |
| `mk/` | make includes for the hand-off, the full sign-off and the own checks, which reach the tools through `tools/` |

## Building and testing

The tools are the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: sign-off groups lock, design, bench, coverage and mutants of the bank and of the top as release 1.2 patches it, that bench in the four-state simulator (the bench checks make its Verilator runs), the bank through placement with its gates, equivalence and early sign-off of both levels; 436 s from a fresh clone of `v1.2` with an empty HOME (675 s from `v1.1`, whose CI checked the top of release 1.1) |
| `make bench` | the twelve runs of the top's bench and the eleven of the bank's bench, in both simulators |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make eca-place` | each level from synthesis to repaired placement |
| `make bank-final`, `make eca-final` | each level to routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and the supply bump map in `build/handoff` |
| `make signoff` | release 1.2: the bank and the patched top rebuilt to GDS (the base from tag `v1.1`), the whole sign-off of each with the release bars, and the own checks on the patched top |
| `make eco-base`, `make eco-source`, `make eco-final`, `make eco-full` | the release 1.1 base, the patched sources, the metal-only patch, and the new RTL on all layers |
| `make own-checks`, `make eca-flat-timing`, `make eca-flat-clock` | the project's own checks |
