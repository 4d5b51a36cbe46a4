Placed bank
===========

The bank was taken from synthesis through floorplan, macro and pin placement, power grid,
taps, scan swap, global placement, scan stitch, repair and detailed placement at the outline
of doc/plan.rst (141.048 x 212.22 um). The SRAMs stand in two bands with their pins facing the
lane channels, and every signal pin lies on the west edge.

======================== ============================
figure                   value
======================== ============================
utilization              51.9% (target 52%)
setup WNS at SS          +76.5 ps, TNS 0
hold at SS               +27 ps
scan chains              8 of 668 to 669 flops
trial global route       20% usage, 2 edges over
======================== ============================

Synthesis's own estimate had flagged an SRAM address path at -95 ps and `in_hold` at -29 ps.
Both met after placement (+110 ps on the address path), since the estimate counts an
unbuffered fan-out of one gate to four macro pins. No setting was changed for it. The figures
come from the RTL of the working tree just before commit c140ac1, with the ideal clock, OCV
derates of 5% (10% on the SRAM) and uncertainty in.
