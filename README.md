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

Both levels read SIGNOFF PASS in whole runs on the current layouts, but neither is signed off at a release commit yet. The current layouts are those of commit
`308be4c` (bank layout unchanged since `5371e34`), built with the bank port budgets held by a
budget view, spare cells in both levels and the top's new clock tree (`runs/r16_budgets_spares.rst`).
Their whole sign-off runs were made in the working build, one level after the other, not by a
clean `make signoff`:

| level | whole run on the current layouts | checks passed | failed |
|---|---|---|---|
| `eca_bank` | SIGNOFF PASS (`runs/reports/signoff_eca_bank.txt`) | 28 | none |
| `eca` | SIGNOFF PASS (`runs/reports/signoff_eca.txt`) | 29 | none |

Release 1.1 (one clean `make signoff` reading SIGNOFF PASS at both levels, tag `v1.1`) has not
been made: `runs/signoff.csv` now holds the figures of both whole runs above, which such a run
compares against.

Closed on the current layouts:
- Bank port budgets: each pin group's share is stated once in `constraints/bank_budgets.tcl`,
  read by the bank's SDC, compared with `signoff/eca_bank.toml` (`make bank-budgets`) and built into
  a budget view of the bank that the top's flow reads. `make eca-port-budget` passes in all four
  placements with both sides keeping at least 20 ps: least margins 36.0 ps on the bank's side and
  65.6 ps on the top's, scan pins judged in func and shift mode (`runs/reports/port_budget.txt`).
- Flat timing: +37.0 ps setup at SS, +7.5 ps hold at FF (func and shift). Flat clock: insertion
  450.6 ps (144.4 ps to spare), skew 65.8 ps (34.2 ps to spare), down from 93.0 ps, because the
  top's coefficient SRAMs hang on taps rather than on flop leaves.
- Spare cells: 53 groups in each bank and 62 in the top (inverters, NAND2, NOR2, AOI22, AO22 as
  the multiplexer, a scan-less flop where registers stand near), 1.18% and 1.11% of the cell area,
  bank utilization 52.9% with them and 52.7% without (`doc/plan.rst`, Spare cells).
- The abort and correction reports of a bank never fall in one cycle: the bank bench's `report`
  run sweeps an abort across a correction's last step and every bank run checks their spacing, so
  the pending row `abort_beside_correction_report` is closed.
- CI (`bash .ci/run`) from a clean clone of `308be4c` with an empty HOME: 10 passed, 0 failed in
  1,012 s, beside a whole top sign-off run on the same machine. It runs the lock, design, bench,
  coverage and mutant checks of both levels. The top bench compiles in under a minute instead of
  about 50, after its tasks were kept out of line.
- No file outside `tools/` names the synthesis, layout, simulation or equivalence tools; the
  sign-off, hand-off and own-check rules that call them through `tools/` stand in `mk/`.

Open:
- `fragment_ordered_throughput` in `signoff/pending`: 61.17 bytes per cycle against 64 when each
  port sends its stripe fragment after fragment. Keeping 64 would need 16 to 112 words of drain
  buffer per bank, which does not fit the outline (`doc/plan.rst`, Partial-sum SRAM edge budget).
- Surviving mutants: bank 12, 14, 24 and 99 (whole bank run above); top 29, 97 and 109 (whole top run above). By reading
  of the RTL they change nothing at the ports, which is not proved.
- Hold buffers: the top holds 4,156, 2,657 of them on chains from input ports (3,195 and 2,443 on
  release 1.0). Their cause is written in `doc/plan.rst` (Clocking); clocking the ingress skid
  registers earlier added buffers instead.
- The bank's hold slack at sign-off is +7.3 ps (release 1.0: +11.2 ps).
- In mix B a port keeps its order, so beats of other stripes behind a waiting beat of the
  corrected stripe in the same port wait with it; the specification states this and its bound.
- The DRC is judged on the windows drawn by the sign-off, not on the whole die.

## Release 1.0

Release 1.0 is commit `340a0dc` (tag `v1.0`). `make signoff` ran once from a clean checkout of
it with an empty build folder (14,829 s, `runs/r15_release.rst`, `runs/reports/release_summary.txt`).
The bank read SIGNOFF PASS (29 checks passed) and the top SIGNOFF FAIL on the `record` check
alone (29 checks passed), because a bench figure was missing from `runs/signoff.csv`.
`make eca-port-budget` failed on that layout. CI from a clean clone of `340a0dc` passed 10 of 10
in 3,864 s.

## Targets and results

Figures are from the current layouts (`308be4c`): sign-off figures from the whole runs named in
Status, flat figures from the project's own scripts (`runs/reports/flat_*.txt`), bench figures
from the runs of `eca_tb` and `eca_bank_tb` named in the row.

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
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | make includes and scripts that call the tools, with their versions |
| `mk/` | make includes for the hand-off, the full sign-off and the own checks, which reach the tools through `tools/` |

## Building and testing

The tools are the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: sign-off groups lock, design, bench, coverage and mutants of both levels, the bench in the four-state simulator (the bench checks make its Verilator runs), the bank through placement with its gates, equivalence and early sign-off of both levels; 1,012 s from a clean clone of `308be4c` |
| `make bench` | the twelve runs of the top's bench and the eleven of the bank's bench, in both simulators |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make eca-place` | each level from synthesis to repaired placement |
| `make bank-final`, `make eca-final` | each level to routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and the supply bump map in `build/handoff` |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of each, and the own checks |
| `make own-checks`, `make eca-flat-timing`, `make eca-flat-clock` | the project's own checks |
