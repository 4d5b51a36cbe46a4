Hold buffers
============

The routed layouts of commit 4a66083 held 4,691 hold buffers in each bank and 6,601 in the
top, 25,365 cells over the chip, most of the growth from synthesis to routing. The buffers were
counted by class on both routed databases with ``scripts/cell_classes.tcl``. A cell is a tap,
tie or macro by its master, a hold buffer by the name `holdN` that hold repair gives it, and
part of the clock tree by the names of the tree builder and the flow's own clock buffers
(`clkbuf*`, `clock_*`, `ram_clock_*`). Scan flops are the `SDF*` cells, and any other buffer or
inverter whose name is not a synthesis name (`_N_` or a register's name) is a repeater. Each hold
buffer is assigned to what it was inserted for by the endpoint that its chain reaches through
combinational cells (a scan input, an SRAM pin, a flop's data pin) and by the driver at the
chain's head (an input port).

The causes were read on the database written after the clock tree and before any repair
(``11_1_tree`` in the bank, ``4_1_tree`` in the top, targets ``bank-hold-tree`` and
``eca-hold-tree``), at FF in both modes. Both modes gave the same lists, because the scan input
and data input checks of the mux-D flop hold whatever scan_en is, and no path through scan_en
logic came near the margin.

Causes
------

Scan shift. A hop from one flop's output to the next flop's scan input has no logic on it, and
at FF it comes out at about 18 ps of hold when both flops sit on one clock leaf. The bank's
repair margin was 20 ps at the clock tree and 15 ps at global routing, so nearly every hop got a
buffer. The chains were also stitched by location before the tree existed, and 3,183 of the
bank's 5,568 hops and 4,221 of the top's 6,653 crossed between two leaves. Where such a hop
crossed between two clock gates, the skew took the rest (bank worst -2.1 ps, top worst
-17.3 ps).

SRAM write data. The write data leaves the accumulate registers through one inverter, about
58 ps at FF, against the SRAM model's 50 ps hold time and 10 ps of uncertainty. The SRAMs were
hung on the tree at the mean arrival of every flop at SS, which put four of the eight up to
13 ps after the mean of the registers that write them, and the worst write path saw 27 ps of
skew against it. The derate on the SRAM (10% each way on its cell delays) does not touch this
check.

Top input ports. The ingress inputs have a minimum input delay of 0 against the mean clock
arrival, and the skid registers sit behind their clock gates about 40 ps later than the
reference flop, so the worst input path read -34.9 ps before repair. This class was not changed.

Bank inputs. No bank input came within 20 ps of its hold before repair with the 50 ps minimum
input delay, so a larger minimum would remove no buffer. On 4a66083 the top delivers at least
66.1 ps at `in_data` (the earliest of the `in_` group), 99.7 ps at the drain side-band,
116.3 ps at `out_ready` and 154.5 ps at `rst_n`, counted from the bank's mean clock arrival at
FF (``eca-bank-inputs``). The minimum stays at 50 ps and no constraint was changed.

Fix
---

Both levels stitch their chains again once the clock tree stands (``scan_stitch_by_leaf`` in
``flow/common/scan.tcl``). Every chain walks the flops of one leaf before the next, with the
leaves in a serpentine by their centroid, and the chain lengths and the rule against ending on a
first synchronizer stage are kept. The bank's chains cross between leaves 246 times, the top's
core chains 313 to 331 times. No lock-up latch was needed, because every chain stays in one
clock, and the bank chains run between top-level ports without joining a top chain.

Each bank SRAM is now hung 15 ps at SS ahead of the mean arrival at its own write-data registers
(``ram_clock_lead`` in ``flow/bank/settings.tcl``). With no path left that needs room beyond
routing, the bank's hold margins drop to 10 ps at the tree and 5 ps at global routing, the top's
values. Routing moved the bank's worst hold by less than 1 ps from the global routing estimate.

Hold before repair at FF on the tree databases (the top after on the placement of 4a66083).
Each cell gives the endpoints under the level's margin (bank 20 ps, top 10 ps), the endpoints
under 0 and the worst slack in ps.

========== ============ ==================== ====================
level      class        before               after
========== ============ ==================== ====================
eca_bank   scan shift   2214, 3, -2.1        188, 0, +6.8
eca_bank   SRAM data    932, 421, -22.4      670, 51, -6.0
eca        scan shift   1331, 171, -17.3     39, 2, -9.2
eca        input ports  1025, 818, -34.9     1026, 825, -35.1
eca        flop to flop 181, 0, 0.0          115, 1, -0.3
eca        SRAM inputs  8, 0, +2.6           8, 4, -11.9
========== ============ ==================== ====================

Results
-------

The top was built twice against the new bank views. The first run kept the synthesis and
placement of 4a66083 and reran the clock tree onward (scripts of 01f0235), which shows what the
top's own changes do. The second rebuilt the top from synthesis (scripts of 5877792), as a fresh
build of the branch does. Cells of the routed layouts, before on 4a66083:

=============================== ======== ======== ======== ========= =========
class                           bank     bank     top      top       top
                                before   after    before   01f0235   5877792
=============================== ======== ======== ======== ========= =========
logic                           15,954   15,950   13,799   13,807    13,864
scan flops                      5,576    5,576    6,662    6,662     6,662
clock tree                      319      319      483      483       454
hold buffers                    4,691    1,225    6,601    3,604     4,801
hold, scan shift                2,470    24       3,346    173       143
hold, SRAM and bank inputs      2,157    1,201    25       39        163
hold, input ports               63       0        2,052    2,029     2,335
hold, flop to flop              1        0        1,178    1,363     2,160
repeaters                       2,942    2,436    6,430    6,562     6,292
taps                            3,849    3,849    5,782    5,782     5,782
tie cells                       0        0        4        4         4
cells                           33,331   29,355   39,761   36,904    37,859
=============================== ======== ======== ======== ========= =========

Over the chip (four banks and the top) the cells drop from 173,085 to 154,324 with the first
top and 155,279 with the second, and the hold buffers from 25,365 to 8,504 and 9,701.

=========================== ========= ========= ========= ========= =========
figure                      bank      bank      top       top       top
                            before    after     before    01f0235   5877792
=========================== ========= ========= ========= ========= =========
setup slack, SS             +61.8 ps  +64.8 ps  +39.0 ps  +33.9 ps  +40.9 ps
hold slack, FF              +17.3 ps  +13.2 ps  +10.1 ps  +10.8 ps  +10.5 ps
spread at SS                25.0 ps   36.8 ps   38.1 ps   57.9 ps   81.1 ps
global route overflow       1         4         8         3         35
detailed route DRC          0         0         0         0         0
flat setup, func SS         \-        \-        +49.0 ps  +52.5 ps  +47.1 ps
flat hold, func FF          \-        \-        +10.1 ps  +10.8 ps  +7.0 ps
flat clock skew             \-        \-        38.0 ps   55.2 ps   78.3 ps
flat clock insertion        \-        \-        432.5 ps  450.0 ps  476.1 ps
utilization                 53.9%     52.8%     \-        \-        \-
=========================== ========= ========= ========= ========= =========

Slack is from the layout tool's routed timing (``report_SS.log``, ``report_FF.log`` for the bank,
``final.log`` for the top). Spread is each level's own report (the bank with its SRAM pins, the
top over its flops, SRAMs and bank pins). Flat figures are from ``eca-flat-timing`` and
``eca-flat-clock`` over both levels, the before column from 242ae2b's reports. Flat timing passed
in both modes at both corners on both tops, and every bank's spread read 36.7 ps against its
40 ps budget. From the second top::

  flat func SS setup: worst slack 47.1 ps, limit 0.0 ps, pass
  flat func FF hold: worst slack 7.0 ps, limit 0.0 ps, pass
  flat shift FF hold: worst slack 11.3 ps, limit 0.0 ps, pass
  flat clock skew: 78.3 ps, limit 100.0 ps, pass

The bank's scan flush passed on the new netlist.

Failed and unchecked
--------------------

Rebuilt from synthesis with the routed setup margin of 10 ps, the top ended at +24.5 ps of
setup at SS, below its +30 ps floor, on the crossbar path from a lookup register behind a deep
gated branch into `u_bank2/in_data[3]`. That path lost 27 ps from the global routing estimate to
extraction, so routed repair now keeps 30 ps (5877792), which gave +40.9 ps.

The top's clock got worse in both runs, and the cause is the bank's new views, not the chains.
The tree builder trades skew for timing and hold, so the same placement of 4a66083 gave a tree
spread of 39.0 ps at SS against 28.8 ps with the old views. Rebuilt from synthesis, the top's
SRAMs hang 36 ps after the flop mean and the routed spread is 81.1 ps, with the flat skew at
78.3 ps of its 100 ps. The flop-to-flop and input hold buffers of the top grew with it (2,160 and
2,335). The top's tree needs its own look before sign-off.

The bank's SRAM lead leaves 3.3 ps of the 40 ps spread budget inside a bank. The top's input
class is unchanged in cause, the skid registers' late gated branch against a zero minimum input
delay. In the second top, `u_bank0/in_valid` is reached 45.9 ps after the bank's mean clock from
the bank's own `in_hold` through the grant, under the bank's 50 ps minimum, and the banks'
`scan_in` pins 24.6 to 38.3 ps after it from the top's scan ports. Flat timing covers both, but
the bank's budget does not, and a larger minimum input delay would be wrong. Neither level's
sign-off was run on these layouts, nor the top's scan flush.
