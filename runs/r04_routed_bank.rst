Routed bank
===========

The bank's clock tree is built from LVT buffers with the SRAM clock pins taken off, and each
SRAM then gets a leaf buffer of its own fed from the tree net whose arrival is nearest the
flops' mean. Hanging the SRAMs straight on a leaf net had given arrivals of 500 ps, because
the north band's clock pins face the die's top edge.

Two runs failed before this one. The first global route left 2 gcell edges over the adjusted
capacity with the platform's layer adjustment of 0.25; at 0.15 none is over. The first
sign-off of the parasitics failed on 16 nets whose names equalled their buffers' names, which
the written netlist refuses; the SRAM clock nets now end in `_net`.

=============================== ================== ==================
figure                          SS                 FF
=============================== ================== ==================
insertion from the clk pin      183.1 ps           114.6 ps
spread over flops and SRAMs     22.1 ps            25.3 ps
setup WNS, router / sign-off    +62.1 / +82.5 ps   +149 / +163 ps
hold, router / sign-off         +21.6 / +22.2 ps   +16.0 / +15.5 ps
=============================== ================== ==================

Detailed routing ended with 0 violations, and the router's checker found none on the final
database. The placed bank has 28,077 cells at 53.4% utilization, with about 3,900 hold
buffers, mostly on scan shift paths and SRAM inputs at FF. The sign-off groups timing, layout
and decks passed on this layout (build of commit 5302fcd); the whole sign-off is recorded in
README.md.
