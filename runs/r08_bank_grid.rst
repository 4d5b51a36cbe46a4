Bank supply grid
================

The bank's whole sign-off on the layout of commit f9d6ddf read a static drop of 3.91 mV
(0.558%) on VSS and 3.43 mV (0.49%) on VDD, against the bank's share of 0.5%. Both worst points
were the same clock leaf buffer, `clkbuf_leaf_4_clk` at (90.9, 153.9) um, on a row segment that
starts at the halo of a north-band SRAM. The average drop was 0.13 mV, so the grid as a whole
was not short of metal.

Each rail reaches the M5 straps through a single-cut stack of V2, V3 and V4, about 46 ohm in
sign-off's extraction, and with M5 straps every 5.4 um the clock buffer's current went through
one such stack. The M5 straps now run at 2.7 um, half the M6 pitch, which doubles the stacks on
every rail segment. The M6 pin straps are unchanged, so the top's grid needed no change.

=================== ================ ================
figure              f9d6ddf          d3aedee
=================== ================ ================
VDD worst drop      0.49%            0.39%
VSS worst drop      0.558%           0.32%
setup slack         +88.4 ps         +96.2 ps
hold slack          +13.6 ps         +16.5 ps
detailed route DRC  0                0
=================== ================ ================

Figures for f9d6ddf are from the bank's whole sign-off. For d3aedee the drop is from
`signoff run signoff/eca_bank.toml --only ir`, and slack from a second run of `drc`, `routing`,
`grid`, `slack`, `clocks`, `electrical` and `lvs`, all of which passed. Global routing left one
gcell edge over the adjusted capacity, with free tracks, and detailed routing ended with 0
violations.
