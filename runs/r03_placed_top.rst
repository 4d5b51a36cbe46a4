Placed top level
================

The top was placed with the bank's placed views. The first placement missed setup by 144 ps
on the crossbar path, from a port's lookup register through the grant and the 4:1 select to
a bank's input pin, and on paths from the stripe table's free room count into the grant.

The RTL was changed at the cause (commit 4e53117): the grant now reads only registered
inputs (the bank's hold, a registered round-robin pointer and a registered room flag per
slot), and the drop decision moved off the select path. The same flow then met timing.

=========================== ============ ============
figure                      before       after
=========================== ============ ============
setup WNS at SS, func       -144 ps      +66.8 ps
hold at SS, func            \-           +25.4 ps
setup WNS at SS, shift      \-           +512 ps
global route overflow       \-           2 edges
=========================== ============ ============

The die is 342.144 x 467.1 um. The first estimate of 384 x 460 um could not hold two banks of
212.22 um and the two 20 um pin strips in its height, and was 42 um wider than needed.
