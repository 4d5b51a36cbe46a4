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

Figures come from the layout built from commit `f9d6ddf` (RTL of `7156b12`) unless the row says
otherwise.
Sign-off figures are from `signoff run`; flat figures from the project's own scripts
(`runs/reports/`). Bench figures are from the workload and latency runs of `eca_tb`.

| target | required | measured | where |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +58.9 ps flat (func, SS); bank alone +88.4 ps | flat timing; bank sign-off |
| hold | met at SS and FF | +11.8 ps flat (func and shift, FF); bank alone +13.6 ps | flat timing; bank sign-off |
| clock insertion, flat | at most 595 ps | 423.4 ps | flat clock report |
| clock skew, flat | at most 100 ps | 54.2 ps (14.2 inside a bank, 9.9 between banks, 52.6 over the top's flops) | flat clock report |
| ingress throughput | 64 bytes per cycle | 64.00 | bench `workload` |
| ingress to partial-sum write | at most 10 cycles, equal for all banks | 9 cycles, spread 0 | bench `latency` |
| bank utilization | 52% | 52.2% placed, 53.5% routed | `make utilization`; bank sign-off |
| channels between banks | at most 12 um, plain | 2.16 um | floorplan |
| SLVT share | at most 35% at each level | bank 0.1%, top 4.8% | `make vt-share` |
| static IR drop | 0.5% in a bank, 1.5% top grid | bank 0.558% on VSS (missed, see Status), VDD within; top not yet run | sign-off `ir` |
| cells | about 112,000 and 36 SRAMs | 4 x 21,602 + 20,823 = 107,231 synthesized, 36 SRAMs | synthesis |
| port budgets | ingress 450 ps, egress 500 ps, APB 4 ns | in the SDC, met in flat timing | constraints |

## Status

The design is at full size and laid out at both levels to GDS. It is not signed off.

Closed:
- RTL of both levels, the reference model and the self-checking bench (twelve runs, all pass in
  both simulators), the protocol models (`make model`), and the design review table
  (`doc/design_review.rst`).
- Both levels from synthesis to routed GDS, flat timing and the flat clock report over both
  levels, and the hand-off views (`make handoff`).
- The project's own checks: scan flush through all 41 chains, the four-state reset check, the SLVT
  share and the bank utilization (`make own-checks`).
- CI (`bash .ci/run`) passes from a clean clone of commit `aa2c28d`: 9 passed, 0 failed.

Sign-off (`runs/reports/`):
- `eca_bank`, layout of `f9d6ddf`: SIGNOFF FAIL with 25 checks passed. Two misses, both in
  `signoff/pending`: the mutation bar over the bank's modules (24 of 30 caught, 85% needed, with
  each survivor traced in `runs/r07_bank_mutants.rst`) and static IR drop on VSS (0.558% against
  the bank's 0.5% share).
- `eca`, layout of `f9d6ddf`: the whole run did not finish in this session. Lock, size,
  structure, design, equivalence, crossings, LVS, RTL and placement passed; timing, layout, power,
  IR, DRC, bench, gate simulation, coverage and mutants have no verdict yet. An earlier run of the
  source groups (CI) passed bench and mutants.

Open (each miss is listed with its figure in `signoff/pending`):
- The top's whole sign-off, and the bank's VSS grid and mutation bar as above.
- Drains take beat slots when each port sends its stripe fragment after fragment (61.17 bytes
  per cycle), and a correction slows the other stripes of its banks (9.67 bytes per cycle).
- Three mutants of the top's sign-off (27, 97, 108) change nothing seen at the ports and stay
  survivors; the top's mutation bars pass.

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
| `make bench` | the twelve testbench runs in both simulators |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make eca-place` | each level from synthesis to repaired placement |
| `make bank-final`, `make eca-final` | each level to routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of each, and the own checks |
| `make own-checks`, `make eca-flat-timing`, `make eca-flat-clock` | the project's own checks |
