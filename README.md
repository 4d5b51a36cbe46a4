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

Release 1.1 is signed off. It is commit `c821c86`, tag `v1.1`. One clean `make signoff` ran
there from a fresh clone, with an empty build folder and HOME and the release bars
(`--release`). Both levels read SIGNOFF PASS and every own check passed (9,311 s,
`runs/r17_release_1_1.rst`, `runs/reports/release_summary.txt`).

Release 1.2 is in work and not released. It is a metal-only change on release 1.1: a write to a
read-only register now completes with `apb_pslverr` high (`doc/plan.rst`, Metal-only change of
release 1.2; `runs/r18_metal_eco.rst`). The patched top and its sign-off configuration
`signoff/eca_eco.toml` are built, and `make signoff` now signs off the bank and that variant. The
checks run so far on the patched layout are listed under Release 1.2 below. No clean release 1.2
run has been made and there is no tag `v1.2`.

Open:
- `fragment_ordered_throughput` in `signoff/pending`: 61.17 bytes per cycle against 64 when each
  port sends its stripe fragment after fragment. Keeping 64 would need 16 to 112 words of drain
  buffer per bank, which does not fit the outline (`doc/plan.rst`, Partial-sum SRAM edge budget).
- Surviving mutants: bank 12, 14 and 24 (all) and 99 and 103 (control), by the bank's own bench
  (`runs/r19_bank_forced_drain.rst`; release 1.1 also left 110, which that bench now catches);
  top 29, 97 and 109. By reading of the RTL they change nothing at the ports, which is not proved.
- Hold buffers: the top holds 4,156, 2,657 of them on chains from input ports (3,195 and 2,443 on
  release 1.0). Their cause is written in `doc/plan.rst` (Clocking). Clocking the ingress skid
  registers earlier added buffers instead.
- The bank's hold slack at sign-off is +7.3 ps (release 1.0: +11.2 ps).
- In mix B a port keeps its order, so beats of other stripes behind a waiting beat of the
  corrected stripe in the same port wait with it. The specification states this and its bound.
- The DRC is judged on the windows drawn by the sign-off, not on the whole die.
- The clean runs were made in folders without the locked limits beside them, so `lock` reads
  not applicable there. The same commits passed `lock` from a clone beside them.

## Release 1.2 (in work)

The sources of release 1.1 stay in `rtl/`, `model/` and `tb/`. The new RTL, reference model and
bench are the patches in `eco/`, which `make eco-source` applies to a copy. `make eco-base`
rebuilds the routed top of tag `v1.1` from the tag's files. Its `final.def` equals that of the
release 1.1 run at both levels. `make eco-final` then rewires three spare cells of group
`spare_10_7` (two NAND2 and the AO22), each within 6.1 um of its logic, and reroutes 9 nets.
Only M1 to M4 and V1 to V3 change. No cell is added, removed, resized or moved, and the router's
slack is +35.5 ps setup and +7.7 ps hold, before and after the patch. `make eco-full` lays the
new RTL out on all layers for the next revision. The hand-off of release 1.2 takes the top from
the patched database and the bank unchanged.

Checks on the patched layout, in the working build (`runs/r18_metal_eco.rst`):
- The bench patch fails `refuse`, `drain_apb` and `reset_core` on the release 1.1 RTL. All twelve
  runs pass in both simulators on the new RTL.
- A whole run of `signoff/eca_eco.toml` with `--record` (`runs/reports/signoff_eca_eco.txt`)
  passed 29 checks and failed `levels` alone. `frozen` passed 19 of 19, with nets_rerouted 9 and
  no cell added, removed, resized or moved. `equiv` and `rtl` proved the patched netlist against
  the new RTL. Setup is +43.8 ps and hold +7.5 ps. Coverage is 99.64% of lines and 99.69% of
  branches, and 29 of 30 and 18 of 20 mutants were caught.
- `levels` failed because the bank's GDS had been streamed again after the bank's last run, and
  the stream is not byte for byte repeatable. After a new whole run of the bank (SIGNOFF PASS, 29
  passed, working bars), `--only levels` passed. In `make signoff` the bank's run comes first.
- Every own check of `make signoff` passed on the patched top: flat setup +37.0 ps and hold
  +7.5 ps, insertion 450.6 ps, skew 65.8 ps, port budgets, spine buses, bank placements, every
  bad case with `make eco-bad`, and the hand-off from the patched database.
- `make eco-full`: the new RTL routed on all layers at +34.1 ps setup and +9.8 ps hold at the
  router, with no DRC violation.
- CI from a fresh clone of `1043fcb`, with an empty HOME, passed 10 of 10 in 1,019 s. It ran
  beside a whole bank run.

Still to do for release 1.2: one clean `make signoff` with the release bars at one commit, its
record, and the tag `v1.2`. The run takes about three hours.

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

Figures are from the clean release 1.1 run at `c821c86` (tag `v1.1`, `runs/r17_release_1_1.rst`):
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
| cells | about 112,000 and 36 SRAMs | bank 22,513 synthesized (x 4), top 20,731 synthesized, 36 SRAMs | sign-off `size` |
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
| `bash .ci/run` | the continuous-integration test: sign-off groups lock, design, bench, coverage and mutants of the bank and of the top as release 1.2 patches it, that bench in the four-state simulator (the bench checks make its Verilator runs), the bank through placement with its gates, equivalence and early sign-off of both levels; 1,019 s from a fresh clone of `1043fcb` (675 s from `v1.1`, whose CI checked the top of release 1.1) |
| `make bench` | the twelve runs of the top's bench and the eleven of the bank's bench, in both simulators |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make eca-place` | each level from synthesis to repaired placement |
| `make bank-final`, `make eca-final` | each level to routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and the supply bump map in `build/handoff` |
| `make signoff` | release 1.2: the bank and the patched top rebuilt to GDS (the base from tag `v1.1`), the whole sign-off of each with the release bars, and the own checks on the patched top |
| `make eco-base`, `make eco-source`, `make eco-final`, `make eco-full` | the release 1.1 base, the patched sources, the metal-only patch, and the new RTL on all layers |
| `make own-checks`, `make eca-flat-timing`, `make eca-flat-clock` | the project's own checks |
