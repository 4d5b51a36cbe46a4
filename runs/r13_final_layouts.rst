Final layouts and whole sign-off
================================

Both levels were rebuilt with the correction of record r12, the hold changes of record r11 and
a new placement of the top's coefficient-RAM clock buffers, and run through the whole
sign-off, the bank and the top side by side.

Top clock tree
--------------

The first top rebuilt on the new RTL read a flat skew of 108.2 ps, over the 100 ps limit. The
tree itself had a spread of 28.1 ps. The coefficient RAMs were then hung on it: three of the
four RAM buffers joined one upper tree net (`clknet_4_10_0`), and their input load and the long
wires from there to the RAMs delayed every flop below that net, so the top's flops reached
451 ps against a mean of 392 ps. A second attempt put each buffer beside the driver of its net
and let it drive the long wire to the RAM, and the RAMs then came 55 to 100 ps early once
routed, because the estimate of a long clock wire during the tree step was far slower than the
routed wire. The script now hangs each RAM on one of the twelve free ungated tree nets whose
driver stands nearest to it, places the buffer beside the RAM's clock pin, sizes it, and lets
no two RAMs share a net.

====================================== ============ ============ ============
figure (SS)                            first        beside       nearest net
                                       rebuild      driver       (final)
====================================== ============ ============ ============
tree spread after the RAMs, estimate   101.4 ps     175.8 ps     30.6 ps
top flops, flat                        78.5 ps      29.7 ps      36.2 ps
top RAMs, flat                         91.7 ps      96.7 ps      15.4 ps
flat skew over every sink              108.2 ps     138.7 ps     65.8 ps
flat insertion                         465.3 ps     426.8 ps     429.5 ps
====================================== ============ ============ ============

Cells by class
--------------

Routed cells by class (`make bank-classes eca-classes`, `scripts/cell_classes.tcl`), against
the layouts of commit 4a66083 before the hold changes.

============ ============== ============= ============= =============
class        bank before    bank after    top before    top after
============ ============== ============= ============= =============
logic        15,954         16,641        13,799        13,623
scan flops   5,576          5,873         6,662         6,678
clock tree   319            243           483           486
hold buffers 4,691          1,435         6,601         3,358
repeaters    2,942          2,481         6,430         6,455
taps, ties   3,849, 0       3,849, 0      5,782, 4      5,782, 4
cells        33,331         30,522        39,761        36,386
============ ============== ============= ============= =============

Over the chip the hold buffers fell from 25,365 to 9,098 (4 x 1,435 + 3,358). The bank's
remaining buffers are mostly on SRAM inputs (1,392), the top's on input ports (2,118) and
register-to-register paths (1,096). The bank's logic grew by the wait register (293 flops and
their select).

Figures
-------

================================== ============== ==============
figure                             eca_bank       eca
================================== ============== ==============
router setup, SS                   +54.5 ps       +62.1 ps
router hold, FF                    +11.8 ps       +11.7 ps
router DRC                         0              0
flat setup (func, SS)              \-             +66.0 ps
flat hold (func and shift, FF)     \-             +11.7 ps
placed utilization                 52.7%          \-
SLVT share                         0.8%           9.9%
================================== ============== ==============

Sign-off
--------

The first pair of whole runs (commit be79bf0) was stopped after an hour: the CI run on the same
commit showed that the bank bench printed one figure line that sign-off could not parse (a
string chosen by a conditional, which Verilator pads). The bench was mended (cd38f02) and both
runs were started again side by side, the bank at -j 5 and the top at -j 9.

The bank's run read SIGNOFF FAIL with 27 checks passed and one failed::

  FAIL  ir           1 of 2 items passed, 3954 s
          fail drop/VSS: 0.55214 % (at most 0.5), 3.86 mV at clkbuf_leaf_2_clk (91.314, 128.52)

Setup +72.1 ps, hold +11.6 ps, power 59.7 mW, mutants 90% of all modules and 90% of control by
the bank's own bench alone. The worst point is a BUFx16f clock leaf buffer; the tree had three,
each fed through the single-cut via stacks of the M1 and M2 rails. With BUFx16f kept to the
root (309b4ec) the rebuilt bank reads 0.295% on VDD and 0.254% on VSS in `ir` run alone
(`signoff run --only ir`).

The top's run failed three checks::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.8547 % (at most 1.5), 13 mV at u_bank0 (70.524, 338.853)
          fail drop/VSS: 1.9614 % (at most 1.5), 13.7 mV at u_bank0 (70.524, 341.169)

and `levels`, since the bank failed. Setup repair after the tree, now at a 30 ps margin, had
removed the buffer that placement put behind `presetn`; the flow of 309b4ec keeps every input
port's net through repair. The top rebuilt on that flow, with the mended bank, passes
`electrical`, `slack` and `clocks` run alone, at a flat skew of 52.7 ps and insertion of
439.0 ps. The drop is new because each bank now counts with the 59.7 mW of its own bench run;
the earlier top run counted only the banks' Liberty power, so the top grid had never been judged
with the banks drawing. It needs more capacity over the banks, or a finer bump pitch, before the
next pair of whole runs. The top's other 26 checks passed, `drc` among them, with setup +77.2 ps and hold +11.3 ps.
