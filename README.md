# Maia-ECA erasure-decode accumulator

`eca` rebuilds lost fragments of 12+4 Reed-Solomon stripes over GF(2^8) for a storage
offload NIC. Four ingress ports take 256-bit fragment beats, each beat is multiplied by one
coefficient per output row and added into partial sums held in SRAM, and completed stripes
are streamed out on one 256-bit egress port. Firmware programs stripes, coefficients and
corrections over APB. The block is built in ASAP7 for 1.0 GHz: a top level with the ports,
coefficient lookup, crossbar, stripe table, egress and APB logic, and four placements of one
hardened bank partition `eca_bank`, each with eight 256x128 partial-sum SRAMs.

![routed top level: four banks beside the spine, ingress pins north, egress and APB south](doc/images/eca_routed.png)

## Release 1.0

Release 1.0 is commit `340a0dc` (tag `v1.0`). `make signoff` ran once from a clean checkout of
it with an empty build folder (14,829 s, `runs/r15_release.rst`, `runs/reports/release_summary.txt`).
Both rebuilt layouts equal those of `3c0af16` (bank) and `f3efee9` (top) byte for byte in DEF.

- Signed off: `eca_bank`, SIGNOFF PASS, 29 checks passed.
- Not signed off: `eca` read SIGNOFF FAIL on the `record` check alone (29 checks passed): the
  bench figure `bench_old_mask_rounds_reached` was missing from `runs/signoff.csv`. A bench run
  with `--record` has since written it; a whole top run on it has not been made.
- Own checks, flat timing (+58.7 ps setup, +9.3 ps hold), flat clock (477.4 ps, skew 93.0 ps),
  the bad cases and `make handoff` passed. `make eca-port-budget` fails: the top reaches the banks'
  `in_*` pins up to 813.8 ps against 600 ps and the northern banks' `scan_in` at 546.2 ps against
  500 ps, while flat timing closes (`doc/plan.rst`, Cycle and port budgets).
- CI from a clean clone of `340a0dc`: 10 passed, 0 failed in 3,864 s.
- Integration notes: `doc/integration.rst`.

## Targets and results

Figures come from the release run at `340a0dc` (layouts equal to those of `f3efee9` and
`3c0af16`), unless the row says otherwise. Sign-off figures are from the
whole runs of `signoff run` (`runs/reports/signoff_eca_bank.txt`, `runs/reports/signoff_eca.txt`);
flat figures from the project's own scripts (`runs/reports/flat_*.txt`). Bench figures are from
the runs of `eca_tb` and `eca_bank_tb` named in the row.

| target | required | measured | where |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +58.7 ps flat (func, SS); sign-off: bank +77.7 ps, top +55.8 ps | flat timing; sign-off `slack` |
| hold | met at SS and FF | +9.3 ps flat (func and shift, FF); sign-off: bank +11.2 ps, top +9.0 ps | flat timing; sign-off `slack` |
| clock insertion, flat | at most 595 ps | 477.4 ps | flat clock report |
| clock skew, flat | at most 100 ps | 93.0 ps (35.8 inside a bank, 2.7 between bank means, 4.1 between banks and the top's flops; the top's own flops spread 74.7 ps) | flat clock report |
| ingress throughput | 64 bytes per cycle | 64.00 | bench `workload` |
| ingress to partial-sum write | at most 10 cycles, equal for all banks | 9 cycles, spread 0 | bench `latency` |
| a correction stalls only its stripe | other stripes keep their rate | mix A 130.6% of the rate without the correction (bar 95%), mix B 50.87 bytes per cycle (bar 16); longest correction 2,869 cycles (bound 3,280) | bench `correct_traffic` (four-state, seed 1) |
| bank utilization | 52% | 52.7% placed | `make utilization` |
| outline | bank 29,934 um2, top 159,816 um2 | 29,933 and 159,815 um2 | sign-off `goals` |
| channels between banks | at most 12 um, plain | 2.16 um | floorplan |
| SLVT share | at most 35% at each level | bank 1.2%, top 14.0% | `make vt-share` |
| static IR drop | 0.5% in a bank, 1.5% top grid | bank 0.295% VDD, 0.254% VSS; top 0.711% VDD, 0.726% VSS (bumps as 16 um pads) | sign-off `ir` |
| cells | about 112,000 and 36 SRAMs | bank 22,574 synthesized (x 4), 36 SRAMs | sign-off `size` |
| power | none stated | bank 59.7 mW, top 266.3 mW with the banks | sign-off `power` |
| hold buffers | fixed at their cause | bank 1,483, top 3,195 on these layouts (4,691 and 6,601 before record r11); 1,740 of the top's stand on input ports | `runs/r11_hold_buffers.rst`, `runs/r13_final_layouts.rst` |
| port budgets | ingress 450 ps, egress 500 ps, APB 4 ns | in the SDC, met in flat timing | constraints |

## Status

The bank is signed off and the top is not. Both verdicts come from the release run, `make signoff`
from a clean checkout of `340a0dc` with an empty build folder (`runs/r15_release.rst`), whose
layouts equal those of `3c0af16` (bank) and `f3efee9` (top) in DEF.

| level | verdict of the release run | checks passed | failed |
|---|---|---|---|
| `eca_bank` | SIGNOFF PASS | 29 | none |
| `eca` | SIGNOFF FAIL | 29 | `record` |

The top failed `record` because the bench figure `bench_old_mask_rounds_reached` was not in
`runs/signoff.csv`. A run of the bench group with `--record` has since written it, but the top is
signed off only by a whole run that reads SIGNOFF PASS, and none has been made on that file. The
whole runs of record r14, which read SIGNOFF PASS at both levels, used the bench of `cd38f02`,
from before the old-mask rounds were added to the run `correct`.

Closed:
- RTL of both levels with the correction that stalls only its own stripe (a bank wait register
  and rewrite in ungranted slots, `runs/r12_correction_stall.rst`), reviewed in a third round
  (`doc/design_review.rst`) and checked by the bank pipeline model (`make model`).
- The self-checking benches: twelve runs of the top's bench and eleven of the bank's. The bank's
  own bench is its design bench, and the top's bench is its extra bench. The old-mask case of the
  design review (T2) is exercised by four rounds of the run `correct`, which fail when the check
  is taken out of the crossbar.
- Both levels from synthesis to routed GDS with 0 router violations. Flat timing and the flat
  clock report over both levels pass, and the project's own checks pass on these layouts (scan
  flush through all 41 chains, the four-state reset check with 0 of 25 control outputs unknown,
  the SLVT share, the bank utilization and the bump feed points, `make own-checks`).
- The top grid: each bump is modelled by its 16 um pad (`scripts/bump_sources.py`), and each bank
  has its own M7 straps with VDD over its centre line, where the drop solver feeds a block's
  current (`flow/top/pdn.tcl`, record r14). The top's drop went from 1.961% to 0.726%.
- CI (`bash .ci/run`) passes from a clean clone of `e5bf457` with an empty HOME on 15 cores: 10
  passed, 0 failed in 3,233 s. It runs the lock, design, bench, coverage and mutant checks of both
  levels, the bench's 23 four-state runs and the layout chain. Most of that time is spent by the
  sign-off command's own builds of the top's bench, five of them side by side, each compiling for
  47 to 52 minutes on one core. The commits after `e5bf457` change documents only.

Sign-off figures of the release run (`runs/reports/signoff_eca_bank.txt`,
`runs/reports/signoff_eca.txt`):
- `eca_bank`: setup +77.7 ps, hold +11.2 ps, power 59.7 mW, drop 0.295% VDD and 0.254% VSS.
  Mutants reach 90% of all modules and 90% of control by the bank's own bench alone, with
  survivors 12, 14, 24 and 99, and coverage 99.2% of lines and 99.4% of branches.
- `eca`: setup +55.8 ps and hold +9.0 ps (the banks by their Liberty views), power 266.3 mW, drop
  0.711% VDD and 0.726% VSS, mutant survivors 29, 97 and 109 (an always-true term, a drain report
  the top reads only after the event, a flag read only at slot edges).

Open:
- `fragment_ordered_throughput` in `signoff/pending`: 61.17 bytes per cycle against 64 when each
  port sends its stripe fragment after fragment. Such arrival leaves exactly 32 spare read edges
  per stripe and bank, all in the first fragment, and keeping 64 bytes per cycle would need 16 to
  112 words of drain buffer per bank, which does not fit the outline (`doc/plan.rst`, Partial-sum
  SRAM edge budget).
- `abort_beside_correction_report` in `signoff/pending`: the bank bench could not make an abort
  report and a correction report fall in one cycle.
- In mix B a port keeps its order, so beats of other stripes behind a waiting beat of the
  corrected stripe in the same port wait with it; the specification states this and its bound.
- The flat clock skew is 93.0 ps against 100 ps, up from 52.7 ps on the previous top layout: the
  latest sinks are port 3's coefficient capture flops behind the buffer that hangs its RAM on
  the tree.
- The top's input ports carry 1,740 hold buffers, not yet fixed at their cause.
- The bank's surviving mutants by its own bench (12, 14, 24 and 99 in the release run, where 103
  was proved equivalent) change nothing at the bank's ports by reading of the RTL: a flag read
  only at slot edges, a reset value overwritten at the first slot edge, two rewrite steps swapped
  (the same products in another order), and a drain stripe reloaded while no drain start can
  arrive. None of these was proved.
- The DRC is judged on the 329 windows drawn by the sign-off, not on the whole die.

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
| `bash .ci/run` | the continuous-integration test: sign-off groups lock, design, bench, coverage and mutants of both levels, the bench in the four-state simulator (the bench checks make its Verilator runs), the bank through placement with its gates, equivalence and early sign-off of both levels; 3,233 s from a clean clone of `e5bf457` |
| `make bench` | the twelve runs of the top's bench and the eleven of the bank's bench, in both simulators |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make bank-place`, `make eca-place` | each level from synthesis to repaired placement |
| `make bank-final`, `make eca-final` | each level to routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and the supply bump map in `build/handoff` |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of each, and the own checks |
| `make own-checks`, `make eca-flat-timing`, `make eca-flat-clock` | the project's own checks |
