Port budgets held by a budget view, spare cells, top clock tree
===============================================================

Bank port budgets
-----------------

Release 1.0 gave the top 60% of every `in_*` pin, and the routed top reached them at up to
813.8 ps. Its layout timed the bank pins only against the bank's own view, which times them as
built, so a split fitted by hand moved with each top layout (record r15). The split is now read
from both sides' needs on the flat timing of the release layouts and stated once, by pin group,
in constraints/bank_budgets.tcl (doc/plan.rst, Cycle and port budgets). The bank's SDC takes the
shares as its port delays, `make bank-budgets` holds signoff/eca_bank.toml to them, and the top
is laid out against a budget view of the bank: the slow view with each budgeted setup and clock
to output replaced by constants that put every share 30 ps inside it. `make eca-port-budget` now
judges both sides of every share, each to keep 20 ps, in func mode and, for the scan pins, in
shift mode with `scan_en` left free, since the timer passes no edge through the clock gates at
the start of every bank chain while the enable is held.

A first rebuild at 85% and 82% for `in_data` and `in_coef` left the bank's input paths 24.5 ps
inside its share at routing, so they went to 84% and 80%. On the final layouts the least margins
are 36.0 ps on the bank's side (`in_data`) and 65.6 ps on the top's (`in_data`), and the top
reaches the `in_*` pins at up to 774.4 ps (runs/reports/port_budget.txt).

Spare cells and the clock trees
-------------------------------

Spare groups went into both levels after detailed placement (doc/plan.rst, Spare cells). With
every flop on the clock port through tree synthesis, the bank's insertion rose by 34 ps and the
top's setup fell from 40.6 to 12.3 ps at the tree. The flops now leave the tree while it is
built and hang on the leaf with the nearest sink. Hung one to a leaf, the top's flops in the
edge bands drew leaves out to 247 um and its flops spread 161 ps; a group now gets a flop only
where a design register stands within 20 um, and the longest stub is 16 um.

The top's coefficient SRAMs were hung on leaf nets, and the SRAM wire on port 3's leaf delayed
its capture flops by about 50 ps. Each SRAM is now clocked through a tap on a tree net that feeds
only buffers: the top's flops spread 21.3 ps on the first rebuild, against 74.7 ps.

The first whole top run failed `electrical` on `dma_ready`, whose input buffer setup repair had
removed at placement. Placement now keeps every input port's net as buffer_ports left it. That
rebuild spreads the top's flops 41.7 ps, and the flat skew is 65.8 ps.

Clocking the ingress skid registers up to 24 ps ahead of the mean, to spare hold buffers on the
input ports, added buffers instead (3,756 against 1,469 at the tree), because the misses moved
onto the short paths from the skid to the stage registers. The buffers stay, with their cause in
doc/plan.rst (Clocking).

================================ ================= ================= =================
figure                           release 1.0       first rebuild     308be4c
================================ ================= ================= =================
bank route setup / hold          +56.0 / +11.4     +36.7 / +8.1      +36.7 / +8.1
top route setup / hold           +58.3 / +9.3      +31.3 / +9.9      +35.5 / +7.7
flat setup SS / hold FF          +58.7 / +9.3      +47.7 / +9.9      +37.0 / +7.5
flat insertion / skew            477.4 / 93.0      437.1 / 45.3      450.6 / 65.8
top flop spread                  74.7              21.3              41.7
`in_*` latest top arrival        813.8 (600)       757.9 (share)     774.4 (share)
least budget margin top / bank   -213.8 / \-       70.1 / 33.6       65.6 / 36.0
top hold buffers (port chains)   3,195 (2,443)     3,484 (1,341)     4,156 (2,657)
bank utilization                 52.7%             52.9%             52.9% (52.7% without spares)
================================ ================= ================= =================

The first rebuild is the layouts of 5371e34; the bank did not change after it.

Whole sign-off
--------------

Both levels ran their whole sign-off with `--record` in the working build, one after the other
(runs/reports/signoff_eca_bank.txt, runs/reports/signoff_eca.txt):

========== ============== ====== ============ =========== ======== =================== ==========
level      verdict        passed setup (ps)   hold (ps)   power    drop VDD / VSS      time (s)
========== ============== ====== ============ =========== ======== =================== ==========
`eca_bank` SIGNOFF PASS   28     +38.5        +7.3        59.7 mW  0.283% / 0.248%     4,157
`eca`      SIGNOFF PASS   29     +43.8        +7.5        266.8 mW 0.712% / 0.730%     4,417
========== ============== ====== ============ =========== ======== =================== ==========

A first top run on the layouts of 5371e34 failed `electrical` on `dma_ready` (above) and was
stopped during DRC. The bank run took most of its time in three builds of the top bench, which
compiled for about 50 minutes each before the bench kept its tasks out of line; the top run
came after that change. Mutant survivors are bank 12, 14, 24 and 99 and top 29, 97 and 109.
Own checks, flat timing and clock, the budget check and every bad case passed on these layouts.
CI from a clean clone of 308be4c passed 10 of 10 in 1,012 s.

Not run: a clean `make signoff` at one commit, which release 1.1 needs.
