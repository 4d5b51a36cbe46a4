First synthesis and the lane count
==================================

Both levels were synthesized at the slow corner (SS, 1 ns) with registers kept by name,
from the RTL of commit `1a8f7eb` (bank) and `4e53117` (top). The bank was synthesized alone
and the top with the bank as a black box timed by its placed view.

The lane count `LANES` sets the bank's multipliers per output row. At 16 a beat takes one
two-cycle slot and the four banks take 64 bytes per cycle. At 8 the multipliers halve and the
rate halves too. The build at 8 elaborates the halved lane array and its product register but
keeps the two-cycle slot control, so its count stands for the datapath's share only and the
build does not work as a design.

========== ============ ========= ================================================
level      `LANES`      cells     note
========== ============ ========= ================================================
`eca_bank` 16           21,707    5,571 registers, 14,444 um2 with the 8 macros
`eca_bank` 8            17,315    13,802 um2 with the 8 macros, not functional
`eca`      16           20,726    6,659 registers, bank as a black box
========== ============ ========= ================================================

`LANES` is set to 16. Its bank count is the nearer to the planned 24,000 cells, and only 16
gives the required 64 bytes per cycle. The whole design then holds 4 x 21,707 + 20,726 =
107,554 cells and 36 SRAM macros, against about 112,000 planned.

The top is 30% over its estimate of 16,000. Most of it is the four ports' skid, memory-read and
lookup registers, about 1,150 bits a port, which the pipeline needs. The locked size limit of
the top (32,000 cells, 48,000 in the synthesized netlist) is met.
