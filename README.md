# Maia-ECA erasure-decode accumulator

`eca` rebuilds lost fragments of 12+4 Reed-Solomon stripes over GF(2^8) for a storage
offload NIC. Four ingress ports take 256-bit fragment beats, each beat is multiplied by one
coefficient per output row and added into partial sums held in SRAM, and completed stripes
are streamed out on one 256-bit egress port. Firmware programs stripes, coefficients and
corrections over APB. The block is built in ASAP7 for 1.0 GHz: a top level with the ports,
coefficient lookup, crossbar, stripe table, egress and APB logic, and four placements of one
hardened bank partition `eca_bank`, each with eight 256x128 partial-sum SRAMs.

![routed top level: four banks beside the spine, ingress pins north, egress and APB south](doc/images/eca_routed.png)

## Targets and results

Figures come from the layout built from commit `242ae2b` (the bank's layout is unchanged since
`d3aedee`; RTL of `7156b12`) unless the row says otherwise.
Sign-off figures are from `signoff run`; flat figures from the project's own scripts
(`runs/reports/`). Bench figures are from the workload and latency runs of `eca_tb`.

| target | required | measured | where |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +49.0 ps flat (func, SS); bank alone +96.2 ps | flat timing; bank sign-off |
| hold | met at SS and FF | +10.1 ps flat (func and shift, FF); bank alone +16.5 ps | flat timing; bank sign-off |
| clock insertion, flat | at most 595 ps | 432.5 ps | flat clock report |
| clock skew, flat | at most 100 ps | 38.0 ps (25.1 inside a bank, 2.3 between bank means, 14.7 between banks and the top's flops) | flat clock report |
| ingress throughput | 64 bytes per cycle | 64.00 | bench `workload` |
| ingress to partial-sum write | at most 10 cycles, equal for all banks | 9 cycles, spread 0 | bench `latency` |
| bank utilization | 52% | 52.2% placed | `make utilization` |
| channels between banks | at most 12 um, plain | 2.16 um | floorplan |
| SLVT share | at most 35% at each level | bank 0.1%, top 7.1% | `make vt-share` |
| static IR drop | 0.5% in a bank, 1.5% top grid | bank 0.39% VDD, 0.32% VSS (`d3aedee`); top 0.94% VDD, 0.99% VSS | sign-off `ir` |
| cells | about 112,000 and 36 SRAMs | 4 x 21,602 + 20,498 = 106,906 synthesized, 36 SRAMs | synthesis |
| port budgets | ingress 450 ps, egress 500 ps, APB 4 ns | in the SDC, met in flat timing | constraints |

## Status

The design is at full size and laid out at both levels to GDS. The bank is signed off; the top is not.

Closed:
- RTL of both levels, the reference model and the self-checking benches (twelve runs of the top's
  bench and seven of the bank's, 38 passed and 0 failed in both simulators on commit `8a52f0c`),
  the protocol models (`make model`), and the design review table (`doc/design_review.rst`).
- Both levels from synthesis to routed GDS, flat timing and the flat clock report over both
  levels, and the hand-off views (`make handoff`).
- The project's own checks on the layout of `242ae2b`: scan flush through all 41 chains, the
  four-state reset check (0 of 25 control outputs unknown), the SLVT share and the bank
  utilization (`make own-checks`, pass).
- CI (`bash .ci/run`) passes from a clean clone of commit `e3d7dc8`: 9 passed, 0 failed.

Sign-off (`runs/reports/signoff_eca_bank.txt`, `runs/reports/signoff_eca.txt`):
- `eca_bank`, layout of `242ae2b` (unchanged since `d3aedee`), bench of `8a52f0c`: SIGNOFF PASS, 27 checks passed,
  none failed. Setup +96.2 ps, hold +16.5 ps, static drop 0.39% (VDD) and 0.32% (VSS), mutants
  86.7% of all modules with the bank bench and 90% of control.
- `eca`, layout of `242ae2b`: SIGNOFF FAIL, 28 checks passed, one failed: `levels`, because the
  bank's bench file changed (commit `8a52f0c`) while the run went on, so the bank's report no
  longer matched its inputs. Setup +37.8 ps and hold +9.0 ps (the banks timed by their Liberty
  views), static drop 0.94% (VDD) and 0.99% (VSS), DRC on 329 of 1645 windows, mutants 96.7%.
  After the bank's whole run was repeated on the new bench (SIGNOFF PASS), `levels` alone
  passed on the same layout. The top has no single whole run that reads SIGNOFF PASS yet.

Open:
- Two bench figures stand in `signoff/pending` though the bench check passes: drains take beat
  slots when each port sends its stripe fragment after fragment (61.17 bytes per cycle against
  64), and a correction slows the other stripes of its bank (9.67 bytes per cycle).
- The bank's mutation bar is met only with the bank's own bench: by the top's bench alone it is
  80% (85% needed), the figure a release binds. Six bank mutants survive both benches (10, 12,
  20, 29, 92, 98); none changes what the bank's ports show, except that mutant 92 moves the
  correction report one cycle earlier, which the interface gives no latency for. Three of the
  top's run survive (27, 96, 107): 96 is caught by the bank bench but changes nothing at the
  top's ports, and 27 and 107 change nothing at either level (`runs/r07_bank_mutants.rst`).
- A whole run of the top on the current bank report, which the top needs to be signed off;
  every check has passed on layout `242ae2b`, `levels` in a run of its own.
- The top's DRC is judged on windows drawn by the sign-off (329 of 1645 in its whole run),
  not on the whole die; the bank's on 66 of 330.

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
| `scripts/` | own checks: floorplan and scan targets, flat timing and clock report |
| `signoff/` | sign-off configurations, locked limits, pending lists |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | make includes and scripts that call the tools, with their versions |

## Building and testing

The tools are the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: bench, sign-off groups lock, design and bench of both levels, the bank through placement with its gates, equivalence and early sign-off |
| `make bench` | the twelve runs of the top's bench and the six of the bank's bench, in both simulators |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make eca-place` | each level from synthesis to repaired placement |
| `make bank-final`, `make eca-final` | each level to routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of each, and the own checks |
| `make own-checks`, `make eca-flat-timing`, `make eca-flat-clock` | the project's own checks |
