Integration
===========

The erasure-decode accumulator `eca` is a hard block in ASAP7 for 1.0 GHz. It takes fragment
beats on four 256-bit ingress ports, accumulates GF(2^8) products in SRAM partial sums and
streams rebuilt fragments on one 256-bit egress port, with firmware access over APB. The top
level holds the ports, coefficient lookup, crossbar, stripe table, egress and APB logic, and
four placements of one hardened partition `eca_bank`. The block contains 36 SRAM macros: eight
`fakeram_256x128` in each bank and four `fakeram7_256x32` at the top. Its ports and registers
are specified in doc/interface.rst and its structure in doc/plan.rst. The figures below come
from the top layout f3efee9, the bank layout 3c0af16 and the runs named beside them.

Outline and pins
----------------

========== ==================== ==================== ================ ===========================
level      die (um)             core (um)            core area (um2)  signal layers
========== ==================== ==================== ================ ===========================
`eca_bank` 141.048 x 212.22     139.968 x 211.14     29,553           M1 to M6, supply pins M6
`eca`      342.144 x 467.1      342.144 x 467.1      159,815          M1 to M7, supply M8 and M9
========== ==================== ==================== ================ ===========================

The ingress ports lie along the north edge, ports 0 to 3 from west to east, each within
a quarter of the edge. All other ports lie on the south edge between x = 91.048 and
251.096 um, around the spine, with `clk` on the spine axis (flow/top/pins.tcl). The east and
west edges carry no pins. Every top pin is a 0.024 x 0.084 um shape on M5. The spans below are
the pin centres along the edge in the routed DEF of top layout f3efee9.

====== ================================================ ====== ================= =====
side   group                                            layer  span x (um)       pins
====== ================================================ ====== ================= =====
north  `rx0_*`                                          M5     56.172-83.532     272
north  `rx1_*`                                          M5     141.708-169.068   272
north  `rx2_*`                                          M5     173.292-200.652   272
north  `rx3_*`                                          M5     258.636-285.996   272
south  `dma_*`                                          M5     152.844-185.868   271
south  `apb_*`                                          M5     91.116-189.900    82
south  `scan_en`, `scan_in`, `scan_out`                 M5     91.308-201.900    83
south  `clk`, `rst_n`, `pclk`, `presetn`                M5     171.084, 152.748, 4
                                                               187.212, 186.252
====== ================================================ ====== ================= =====

Every bank pin lies on the bank's west edge, in a band of 48 um at the middle of the edge
(flow/bank/pins.tcl), so that it faces the spine in every placement. M4 pins are
0.084 x 0.024 um and M6 pins 0.069 x 0.032 um. The spans below are y in the bank's own
coordinates, from the routed DEF of bank layout 3c0af16.

============================================== ====== ================= =====
group                                          layer  span y (um)       pins
============================================== ====== ================= =====
`in_*` inputs, `in_drain*` included            M4, M6 83.664-130.092    307
`in_hold`, `in_wait_full`                      M6     125.072, 126.480  2
`out_*`, `out_ready` included                  M4, M6 86.992-125.676    271
`scan_in`, `scan_out`                          M4, M6 82.128-85.712     16
`scan_en`                                      M4     119.724           1
`rst_n`                                        M4     126.444           1
`clk`                                          M4     106.092           1
`VDD`, `VSS`                                   M6     straps across the 39 and 40
                                                      core width
============================================== ====== ================= =====

The pin positions are in the abstracts `eca.lef` and `eca_bank.lef` of the hand-off, and in
its tables `eca_pins.csv` and `eca_bank_pins.csv` (signal pin, direction, layer, centre x and y
in um, side), which `make handoff` generates from the routed DEF of each level.

Bumps and power
---------------

The top is supplied from bumps on 16 um square pads above M9. Each rail's bumps are 50 um apart
in both axes: VDD at 8.125 um plus multiples of 50 um, VSS at 30 um plus multiples of 50 um.
A pad is joined through vias over its whole footprint to every M9 strap of its own rail that
lies wholly under it (three straps, two for the westmost VDD column), and the other rail's
straps pass under it unconnected. The bump map `eca_bumps.csv` of the hand-off (rail, x and y
of the centre, pad side, in um) is printed by scripts/bump_sources.py, which also writes the
drop check's feed points into signoff/eca_common.toml and checks that the two agree.

==== ===== ================= ================= ==========================
rail bumps x (um)            y (um)            feed points in the check
==== ===== ================= ================= ==========================
VDD  70    8.125 to 308.125  8.125 to 458.125  1,000
VSS  63    30 to 330         30 to 430         945
==== ===== ================= ================= ==========================

=============== =============================================================================
grid            straps (flow/bank/grid.tcl, flow/top/pdn.tcl)
=============== =============================================================================
bank            rails on M1 and M2, M5 every 2.7 um, M6 every 5.4 um (the bank's supply pins)
top             rails on M1 and M2, M5 and M6 every 5.4 um, M7 every 10.8 um, M8 and M9 straps
                2 um wide every 6.25 um for each rail (first VDD M9 strap at 7.125 um, first
                VSS strap at 4.0 um)
over each bank  its own M7 straps every 10.8 um, VDD over the bank's centre line and VSS
                1.088 um to either side, joined to the bank's M6 pins
=============== =============================================================================

Static IR drop is at most 2% of the supply on each rail, shared between the levels because
their drops add. Both figures are the sign-off `ir` check of the whole runs
(runs/reports/signoff_eca_bank.txt, runs/reports/signoff_eca.txt), at the power below.

=============== ====== ======== ======== =====================
share           limit  VDD      VSS      layout
=============== ====== ======== ======== =====================
inside a bank   0.5%   0.284%   0.272%   47e519b
top grid        1.5%   0.834%   0.791%   47e519b
=============== ====== ======== ======== =====================

The top's worst points, on both rails, are at a coefficient RAM's clock buffer near the north
edge (158.1, 444.7 um). Each `fakeram_256x128` is counted at 3 mW and each
`fakeram7_256x32` at 1 mW (`power.macro_mw` in signoff/eca_bank.limits.toml and
signoff/eca.limits.toml), added by the sign-off to what the macro's Liberty gives. The sign-off
`power` check reads the TT libraries and TT parasitics in func mode, with activity from a bench
run without cell delays, so glitch power is left out.

=========== ========= =====================================================================
level       power     run
=========== ========= =====================================================================
`eca_bank`  59.7 mW   whole sign-off of bank layout 3c0af16, TT, func
`eca`       266.3 mW  whole sign-off of top layout f3efee9, TT, func, each bank at 59.67 mW
=========== ========= =====================================================================

Clocks
------

=========== ========================== ====================================================
clock       period                     entry
=========== ========================== ====================================================
`clk`       1.0 ns (func), 10 ns       south edge on the spine axis, M5, x = 171.084 um,
            (shift)                    and each bank's `clk` pin at the middle of its spine
                                       edge, M4, y = 106.092 um
`pclk`      10 ns in both modes        south edge, M5, x = 187.212 um
=========== ========================== ====================================================

`clk` and `pclk` are asynchronous. The top's tree runs a trunk north along the spine to the
centre, where it branches to the four bank clock pins and the spine logic, and any delay that
the banks need is added in the trunk ahead of that branch. `pclk` has a separate small tree.
Both SDCs set a clock uncertainty of 30 ps for setup and 10 ps for hold. Every port budget counts
from the mean clock arrival at the level's registers, not from the clock port (the SDCs take
it from `at_mean_arrival`), which for the top's flops is 415.3 ps after `clk` at SS.

Insertion and skew are read flat over both levels at SS, from the `clk` port to every flop and
SRAM clock pin, with no uncertainty added (runs/reports/flat_clock.txt, layouts of 47e519b).

========================================= ========= =========================================
figure                                    budget    measured
========================================= ========= =========================================
insertion, `clk` port to every sink       595 ps    432.2 ps
skew over every sink                      100 ps    47.1 ps
spread inside a bank, SRAM pins included  50 ps     30.3 ps in each bank
spread between banks and the top's flops  40 ps     5.4 ps between bank means, 0.5 ps to the
                                                    top's flops
========================================= ========= =========================================

The latest sinks are flops of the top, whose own flops spread 30.0 ps. Each bank's SRAM clock
pins are hung 15 ps at SS ahead of the accumulate registers that write them, because the write
data leaves those registers through a single inverter and the SRAM model asks for 50 ps of
hold.

Resets
------

Both resets are active low with asynchronous assertion, and each is applied synchronously in
its own domain through a two-register synchronizer. The scan flops have no asynchronous reset,
so the reset pins are sampled as data.

========= ====== ========================================== ============================
reset     clock  path                                       minimum length
========= ====== ========================================== ============================
`rst_n`   `clk`  two `clk` flops (`u_core_reset`), one more 40 ns, 40 cycles of `clk`
                 in each bank, then two `pclk` flops
                 (`u_core_seen`)
`presetn` `pclk` two `pclk` flops (`u_apb_reset`), then two 40 ns, 4 cycles of `pclk`
                 `clk` flops in `eca_apb_bridge`
========= ====== ========================================== ============================

The minimum is given in doc/interface.rst. It covers the stages of the reset's own domain and
then two stages of the other domain, so that the other side sees the reset and abandons a
pending handshake. The four-state reset check holds both resets for 40 ns and found 0 of 25
control outputs unknown (scripts/reset_x.sv, top layout f3efee9, record r14).

`rst_n` alone clears every slot to FREE with its masks and counts, `IRQ_STATUS`, `IRQ_ENABLE`,
the active buffers and every bank's partial sums, corrections and drains. It keeps the
coefficient memories, `ARG` and `MATRIXi`. `rxN_ready` and `dma_valid` are gated by the pin
itself, so they fall without a clock. A pending APB handshake completes with `apb_pslverr`,
and `rxN_ready` can rise at most 3 `clk` cycles after `rst_n` rises (`RX_READY_DELAY`).

`presetn` alone clears `ARG` and `MATRIXi` and ends any APB access. The core abandons a
request that it has not yet carried out and keeps all slots as they are.

Modes and scan
--------------

The constraints of both levels hold two modes, chosen by the environment variable
`SIGNOFF_MODE` (func when it is not set). In func mode `clk` has a period of 1.0 ns and
`scan_en` is held at 0 by case analysis, so that capture and functional paths are timed. In
shift mode `clk` has a period of 10 ns and `scan_en` is held at 1, so that only the shift
paths are timed. `pclk` has 10 ns in both.

Scan is full mux-D with `SDFHx1`. Its only output is QN, so each flop inverts the data passed
along its chain. Chains are stitched one clock leaf after another once the tree is built, and
never end on a synchronizer's first stage. The chain lengths below are from the stitch of top
layout f3efee9 and bank layout 3c0af16.

=================== ================== ====== =============================== ============
chains              `scan_in`,         clock  flops per chain                 flops
                    `scan_out` bits
=================== ================== ====== =============================== ============
top core, 8         0 to 7             `clk`  803 (chains 0 and 4) or 804     6,430
APB, 1              8                  `pclk` 248                             248
bank `b`, 8 each    `9+8b` to `16+8b`  `clk`  734 (chains 0 to 6) or 735      5,873 a bank
=================== ================== ====== =============================== ============

To shift, hold `scan_en` high with `rst_n` and `presetn` released, and run `clk` and `pclk` at
the shift period. A full load takes 804 `clk` cycles for the longest chain and 248 `pclk`
cycles for the APB chain. Clock gates take `scan_en` as their test enable, so every register
is clocked during shift. Capture runs with `scan_en` low at the func timing. With `scan_en`
low the scan inputs have no effect and the scan outputs carry no data. The scan flush
(`make scan-flush`) shifts all 41 chains of the routed netlists and reports each chain's
length and whether its output is inverted.

Constraints by mode
-------------------

The constraints are constraints/eca.sdc and constraints/eca_bank.sdc, each reading
`SIGNOFF_MODE` and taking each port budget's reference from `at_mean_arrival`, a procedure of
the sign-off's own SDC helpers. The hand-off carries them resolved for each mode as
`eca_func.sdc`, `eca_shift.sdc`, `eca_bank_func.sdc` and `eca_bank_shift.sdc`: each is written
from the routed level at SS with the mode fixed, and every port delay names the register clock
pin that `at_mean_arrival` chose as its `-reference_pin`, so that the files read in any SDC
reader without the environment or the helpers. The reasons for each exception are in the
commented sources. Inputs
are driven by `BUFx4_ASAP7_75t_R` and outputs loaded with 10 fF. Cell and net delays are
derated by 5% each way. The top's port budgets follow the specification and are absolute, so
they stay the same in shift mode.

============================================= ======= ============= =============
ports                                         clock   input delay   output delay
============================================= ======= ============= =============
`rxN_valid`, `rxN_data`, `rxN_stripe`,        `clk`   450 ps        \-
`rxN_frag`, `rxN_offset`
`rxN_ready`                                   `clk`   \-            450 ps
`dma_ready`                                   `clk`   500 ps        \-
`dma_valid`, `dma_data`, `dma_stripe`,        `clk`   \-            500 ps
`dma_row`, `dma_offset`, `dma_last`
`apb_paddr`, `apb_psel`, `apb_penable`,       `pclk`  4 ns          \-
`apb_pwrite`, `apb_pwdata`
`apb_prdata`, `apb_pready`, `apb_pslverr`,    `pclk`  \-            4 ns
`apb_irq`
`scan_in`, `scan_out` except bit 8            `clk`   20% of period 20% of period
`scan_in[8]`, `scan_out[8]`                   `pclk`  2 ns          2 ns
============================================= ======= ============= =============

Minimum delays are 0 at every top port. The scan ports get a fifth of the period in both
modes (200 ps in func, 2 ns in shift), because the banks' views time their scan pins in func
mode too. The exceptions of the top, with their reasons:

=================================================== ================================================
exception                                           reason
=================================================== ================================================
max delay of one `clk` period from `rst_n` and from asynchronous resets feed two-flop synchronizers,
`presetn`, no hold check                            and the bound keeps each wire within the cycle
                                                    that the minimum reset length counts on
max delay of 1.5 periods, less the port's output    the wire crosses the die from the south edge to
delay, from `rst_n` to `rxN_ready`                  the north ports, and a beat taken meanwhile is
                                                    cleared by the synchronized reset that follows
max delay of 1,000 ps each way between `clk` and    every crossing is a two-flop synchronizer or a
`pclk`, no hold check                               payload held stable for the whole toggle
                                                    handshake
10% derate each way on `fakeram7_256x32` and on     typical-only SRAM views, see Estimates
`eca_bank` (top), on `fakeram_256x128` (bank)
=================================================== ================================================

The bank's SDC has no timing exception.

Bank port budgets
-----------------

The bank's port budgets share each cycle with the top (doc/plan.rst, Cycle and port budgets).
constraints/bank_budgets.tcl states them by pin group. For an input, constraints/eca_bank.sdc
sets the top's share as the input delay, and the bank owns the rest of the period up to its
input register, less setup and uncertainty. For an output, the top's share is the output delay,
and the bank owns the rest from its clock to the pin. Every bank output comes from a register,
and every bank input goes into a register. The shares are of the 1.0 ns period in func mode.
In shift mode the scan pins get 50% of 10 ns and every other pin its func share of 10 ns. Each
budget counts from the bank copy's mean clock arrival at its own flops.

================ ===== ===== ============ ========= ========================================
group            dir   mode  top's share  min delay top's part
================ ===== ===== ============ ========= ========================================
`in_valid`       in    func  68%, 680 ps  50 ps     grant and spine wire
`in_kind`        in    func  70%, 700 ps  50 ps     lookup register, grant, select, wire
`in_drain*`      in    func  65%, 650 ps  50 ps     drain command register and wire
`in_stripe`      in    func  75%, 750 ps  50 ps     lookup register, grant, select, wire
`in_word`        in    func  80%, 800 ps  50 ps     lookup register, grant, select, wire
`in_data`        in    func  84%, 840 ps  50 ps     lookup register, grant, select, wire
`in_coef`        in    func  80%, 800 ps  50 ps     lookup register, grant, select, wire
`in_hold`,       out   func  75%, 750 ps  0         crossbar grant in the same cycle
`in_wait_full`
`out_*` drain    out   func  70%, 700 ps  0         egress
`out_written`,   out   func  72%, 720 ps  0         stripe table
`out_done*`
`out_ready`      in    func  55%, 550 ps  50 ps     egress register down the spine
`rst_n`          in    func  60%, 600 ps  50 ps     reset register beside the spine
`scan_in`        in    func  62%, 620 ps  50 ps     top's scan port and feed
`scan_out`       out   func  55%, 550 ps  0         feed to the top's scan port
`scan_in`        in    shift 50%, 5 ns    50 ps     top's scan port and feed
`scan_out`       out   shift 50%, 5 ns    0         feed to the top's scan port
`scan_en`        in    both  50%          50 ps     held by case analysis in each mode
`clk`            in    \-    \-           \-        trunk and branch to the bank pin, within
                                                    395 ps of insertion
================ ===== ===== ============ ========= ========================================

The top is laid out against a budget view of the bank, which times each budgeted pin at its
share less 30 ps, so a bank that is later rebuilt to its own SDC cannot take the top past its
share. `make eca-port-budget` checks both sides of every group in each of the four placements
on the flat timing at SS, in func mode and, for the scan groups, in shift mode, and writes
runs/reports/port_budget.txt. Each side must keep 20 ps.

On the layouts of commit 47e519b every group keeps both margins in all four placements. The
least is 60.3 ps, on the bank's side of `in_data`, and the least on the top's side is 76.2 ps,
on `in_word` (runs/reports/port_budget.txt gives every group). The hand-off SDC of the bank carries the
same shares, since it is written from constraints/eca_bank.sdc.

Views
-----

`make handoff` (mk/handoff.mk) fills build/handoff from the routed layouts and lists every
file with its size and source in `MANIFEST.txt`. It fails on a missing or empty file. None of
these files is committed.

====================================== ====================================================
file                                   content and how it was made
====================================== ====================================================
`eca.gds`, `eca_bank.gds`              layout streamed from the routed DEF with the standard
                                       cells' GDS, the SRAMs left as empty cells. `eca.gds`
                                       holds one `eca_bank` cell, placed four times
`eca.lef`, `eca_bank.lef`              abstracts of the routed layout, occupied layers
                                       bloated, written in the SS view session
`eca_{SS,TT,FF}.lib`,                  timing models of the routed layout with its extracted
`eca_bank_{SS,TT,FF}.lib`              parasitics, one corner a session so that each view
                                       keeps its clock-to-output. The SDC has no
                                       `set_driving_cell`, and `scan_en` is left free so that
                                       capture and shift arcs remain. The top's views read
                                       the bank's view of the same corner
`eca.v`, `eca_bank.v`                  routed netlists of the final stage
`eca.spef`, `eca_bank.spef`            one extraction of each routed database with the kit's
                                       extraction rules (flow/top/spef.tcl).
                                       `eca_bank.spef` serves all four bank instances
`eca_func.sdc`, `eca_shift.sdc`,       constraints of each level with the mode fixed and
`eca_bank_func.sdc`,                   each clock reference resolved to a register pin,
`eca_bank_shift.sdc`                   written from the routed level at SS
                                       (flow/common/handoff_sdc.tcl)
`eca_bumps.csv`                        supply bump map, from scripts/bump_sources.py
`eca_pins.csv`, `eca_bank_pins.csv`    signal pin, direction, layer, centre x and y in um,
                                       side, from the routed DEF
`MANIFEST.txt`                         file, size in bytes, source
====================================== ====================================================

One bank database serves all four placements. Banks 0 and 1 stand north, banks 2 and 3 south,
and the west pair (banks 0 and 2) is mirrored (MY) so that every bank's pins face the spine.
runs/reports/bank_instances.txt lists each bank instance's master, location and orientation.

Corners
-------

The corners are those of the kit's libraries. The sign-off configurations name no corner,
so the sign-off uses SS, TT and FF.

====== ============== =========================================================================
corner condition      used by
====== ============== =========================================================================
SS     0.63 V, 100 C  setup in the router's timing and in flat timing (func and shift), flat
                      clock insertion and skew, synthesis, sign-off `slack`
TT     0.70 V, 25 C   sign-off `power`, `ir` and `slack`, and the only view of both SRAMs
FF     0.77 V, 0 C    hold in the router's timing and in flat timing (func and shift), sign-off
                      `slack`
====== ============== =========================================================================

Sign-off times both modes at all three corners. One set of RC rules serves the slow and the
fast corner, as in the hand-off's single SPEF of each level.

Estimates
---------

Both SRAM models, `fakeram_256x128` and `fakeram7_256x32`, have a typical view only
(0.70 V, 25 C). At every corner their timing is that view with a derate of 10% each way (0.90
early, 1.10 late): `fakeram_256x128` in constraints/eca_bank.sdc and scripts/flat_timing.tcl,
`fakeram7_256x32` in constraints/eca.sdc, and the `eca_bank` views in constraints/eca.sdc
because they contain the partial-sum SRAMs. Every slack on a path to or from an SRAM pin is
therefore an estimate, as is the 15 ps clock lead of the partial-sum SRAMs against their 50 ps
hold.

Their power is assumed as well. In the bank's whole run the eight partial-sum SRAMs make up
48.5 mW of the bank's 59.7 mW, of which 24 mW is the assumed 3 mW an SRAM and the rest their
typical-view Liberty. In the top's whole run the macros (four banks and four coefficient
SRAMs) make up most of its 268.1 mW, of which 100 mW is assumed (3 mW for each of the 32
partial-sum SRAMs and 1 mW for each coefficient SRAM). The IR drop of both levels is solved at
these powers and rests on them too.

The kit has no layout for either SRAM. Both GDS files leave them as empty cells, the layout
checks took them as their LEF pins, and DRC and LVS did not look inside them. The kit's SRAM
models OR each write into the old word. The models in sim/ overwrite and stand for the macros
in RTL and netlist simulation, so the function was verified with overwriting SRAMs.

Spare cells
-----------

Both levels carry spare cells for metal-only changes: 53 groups in each bank and 62 in the top,
each of two `INVx1`, two `NAND2x1`, two `NOR2x1`, an `AOI22x1`, an `AO22x1` and, where
registers stand near, a `DFFHQNx1` (40 in a bank, 27 in the top). Their instances and tie nets
are named `spare_<tier>_<column>_<kind>` and `spare_<tier>_<column>_low`. Inputs are tied low
through the group's `TIELOx1`, outputs are open, and the flops' clocks hang on the nearest clock
leaf. They take 1.18% of the bank's cell area and 1.11% of the top's (doc/plan.rst, Spare
cells), and they stand in the netlists, views and GDS of the hand-off.

Changes from release 1.2
------------------------

Both levels are laid out again from sources that carry three changes of behaviour against
release 1.2 (doc/interface.rst). Every file of the hand-off changes with them.

* An OPEN waits only for the beats of its slot that the ports held at its take edge. Beats
  of the slot that arrive later no longer hold the CMD write and the APB bus, so the write
  completes with the usual wait states unless older beats in the same ports wait for their
  banks. Firmware sends a stripe's beats once the write of its OPEN has completed.
* During a correction a bank adds a waiting beat of the corrected slot only in a slot that no
  beat of another port takes, or in its own forced slot. Such a beat can be added after
  `correcting` has cleared. A correct then waits in the bank until that beat has been added.
* While the core is in reset, the APB bridge loads its error answer only at the edge that
  acknowledges a request, so a read answered just before `rst_n` falls returns either the
  normal answer or `apb_pslverr` with data 0, never a mix of the two.

The write to a read-only register that completes with `apb_pslverr` high, which release 1.2
made in metal, is now part of the sources (doc/plan.rst, Read-only write error).

Open items
----------

============================================= ===================================================
item                                          figure and source
============================================= ===================================================
`fragment_ordered_throughput`                 59.58 bytes per cycle against 64, sustained over
                                              six rounds, when each port sends its stripe
                                              fragment after fragment, the four ports start on
                                              the same edge and each slot is reopened as soon
                                              as it is free (signoff/pending, bench
                                              `workload`)
surviving mutants                             bank 12, 14 and 24 (all) and 99 (control), by
                                              the bank's own bench, which the release bars
                                              count alone; top 29 (all), 97 and 109 (control)
                                              (runs/r22_release_1_3.rst). By reading of the RTL
                                              they change nothing at the ports, which is not
                                              proved
hold buffers                                  4,552 in the top and 1,231 in each bank, kept
                                              with their cause (doc/plan.rst, Clocking;
                                              layouts of 47e519b)
DRC coverage                                  judged on the 329 of 1,645 windows that the
                                              sign-off drew on the top, 66 of 330 on the bank,
                                              not on the whole die
============================================= ===================================================
