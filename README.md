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

Figures come from the layout built from commit `31ef5ba` (the bank's layout is unchanged since
`77faa06`; RTL of `ed25a1b`) unless the row says otherwise. Sign-off figures are from
`signoff run`; flat figures from the project's own scripts (`runs/reports/`). Bench figures are
from the runs of `eca_tb` and `eca_bank_tb` named in the row.

| target | required | measured | where |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +66.0 ps flat (func, SS); router: bank +54.5 ps, top +62.1 ps | flat timing; router |
| hold | met at SS and FF | +11.7 ps flat (func and shift, FF); router: bank +11.8 ps, top +11.7 ps | flat timing; router |
| clock insertion, flat | at most 595 ps | 429.5 ps | flat clock report |
| clock skew, flat | at most 100 ps | 65.8 ps (44.9 inside a bank, 21.0 between bank means, 5.7 between banks and the top's flops) | flat clock report |
| ingress throughput | 64 bytes per cycle | 64.00 | bench `workload` |
| ingress to partial-sum write | at most 10 cycles, equal for all banks | 9 cycles, spread 0 | bench `latency` |
| a correction stalls only its stripe | other stripes keep their rate | mix A 130.6% of the rate without the correction (bar 95%), mix B 50.87 bytes per cycle (bar 16); longest correction 2,869 cycles (bound 3,280) | bench `correct_traffic` (four-state, seed 1) |
| bank utilization | 52% | 52.7% placed | `make utilization` |
| outline | bank 29,934 um2, top 159,816 um2 | 29,933 and 159,815 um2 | sign-off `goals` |
| channels between banks | at most 12 um, plain | 2.16 um | floorplan |
| SLVT share | at most 35% at each level | bank 0.8%, top 9.9% | `make vt-share` |
| static IR drop | 0.5% in a bank, 1.5% top grid | bank 0.552% VSS (fails) on `77faa06`, 0.295% VDD and 0.254% VSS on the flow of `309b4ec` (ir alone); top 1.855% VDD, 1.961% VSS (fails) | sign-off `ir` |
| cells | about 112,000 and 36 SRAMs | bank 22,565 synthesized (x 4), 36 SRAMs | sign-off `size` |
| hold buffers | fixed at their cause | bank 1,435 (4,691 before), top 3,358 (6,601 before) | `runs/r11_hold_buffers.rst`, `runs/r13_final_layouts.rst` |
| port budgets | ingress 450 ps, egress 500 ps, APB 4 ns | in the SDC, met in flat timing | constraints |

## Status

The design is at full size and laid out at both levels to GDS. Neither level is signed off. The
bank's whole run on layout `77faa06` failed only `ir` (VSS 0.552% against 0.5%); the top's on
`31ef5ba` failed `electrical` (no buffer behind `presetn`), `ir` (1.96% against 1.5%, the first
top run to count the banks' own power) and so `levels`. The flow of `309b4ec` mends the bank's
drop and the port buffer, as checks run alone show; the top grid is open.

Closed:
- RTL of both levels with the correction that stalls only its own stripe (a bank wait register
  and rewrite in ungranted slots, `runs/r12_correction_stall.rst`), reviewed in a third round
  (`doc/design_review.rst`) and checked by the bank pipeline model (`make model`).
- The self-checking benches: twelve runs of the top's bench and eleven of the bank's; the bank's
  own bench is now its design bench, the top's bench its extra bench. In the four-state
  simulator and in Verilator all runs pass (CI of `cd38f02`, 46 passed, 0 failed), and within
  the sign-off's `bench` check of both whole runs.
- Both levels from synthesis to routed GDS with 0 router violations, flat timing and the flat
  clock report over both levels.
- The project's own checks on the layout of `31ef5ba`: scan flush through all 41 chains, the
  four-state reset check (0 of 25 control outputs unknown), the SLVT share and the bank
  utilization (`make own-checks`, pass).
- CI (`bash .ci/run`) passes from a clean clone of `cd38f02`: 9 passed, 0 failed, the bench 46
  runs passed and 0 failed in both simulators (mutants by the design bench alone: bank 90% of
  all modules and 90% of control). The flow changes after it (`309b4ec`) touch no CI step's
  result but the layouts, which CI rebuilds only to placement.

Sign-off (`runs/reports/signoff_eca_bank.txt`, `runs/reports/signoff_eca.txt`):
- `eca_bank`, layout of `77faa06`, bench of `cd38f02`: SIGNOFF FAIL, 27 checks passed, `ir`
  failed (VSS 0.552% at a BUFx16f clock leaf buffer, VDD passes). Setup +72.1 ps, hold +11.6 ps,
  power 59.7 mW, mutants 90% of all modules and 90% of control by the bank's own bench alone.
  With BUFx16f kept out of the leaves (`309b4ec`) the rebuilt bank reads 0.295% and 0.254% in
  `ir` run alone.
- `eca`, layout of `31ef5ba`: failed `electrical` (port_buffers: setup repair removed the buffer
  behind `presetn`), `ir` (1.855% VDD, 1.961% VSS at `u_bank0`) and, with the bank failing,
  `levels`; the other 26 checks passed, `drc` among them. Setup +77.2 ps and hold +11.3 ps (the
  banks by their Liberty views), power 266.4 mW, mutant survivors 29, 97 and 109 (an always-true
  term, a drain report the top reads only after the event, a flag read only at slot edges). The
  bench figures in Verilator match the four-state runs (mix A 130.6%, mix B 50.87, starved
  correction 2,869 cycles). The top rebuilt on the flow of
  `309b4ec` passes `electrical`, `slack` and `clocks` run alone, with a flat skew of 52.7 ps.

Open:
- `fragment_ordered_throughput` in `signoff/pending`: 61.17 bytes per cycle against 64 when each
  port sends its stripe fragment after fragment. Such arrival leaves exactly 32 spare read edges
  per stripe and bank, all in the first fragment, and keeping 64 bytes per cycle would need 16 to
  112 words of drain buffer per bank, which does not fit the outline (`doc/plan.rst`, Partial-sum
  SRAM edge budget).
- In mix B a port keeps its order, so beats of other stripes behind a waiting beat of the
  corrected stripe in the same port wait with it; the specification states this and its bound.
- The bank bench could not make an abort report and a correction report fall in one cycle (in
  `signoff/pending`).
- The top grid: with each bank counted at the 59.7 mW of its own run, the top's static drop is
  1.96% against its 1.5% share (`ir_top`); the earlier top run counted only the banks' Liberty
  power. Then one whole run of each level on the flow of `309b4ec`, bank first.
- The bank's surviving mutants by its own bench (12, 14, 24, 99 in the CI run of `cd38f02`) change
  nothing at the bank's ports: a flag read only at slot edges, a reset value overwritten at the
  first slot edge, two rewrite steps swapped (the same products in another order), and a drain
  stripe reloaded while no drain start can arrive.
- The DRC is judged on windows drawn by the sign-off, not on the whole die.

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
| `make bench` | the twelve runs of the top's bench and the eleven of the bank's bench, in both simulators |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make eca-place` | each level from synthesis to repaired placement |
| `make bank-final`, `make eca-final` | each level to routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of each, and the own checks |
| `make own-checks`, `make eca-flat-timing`, `make eca-flat-clock` | the project's own checks |
