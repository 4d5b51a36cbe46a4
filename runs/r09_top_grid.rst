Top supply grid
===============

The top's sign-off on the layout of commit d3aedee read 1.65% static drop on VDD and 1.83% on
VSS, against the top grid's 1.5%. The worst points lay in the north part of the spine, between
the coefficient SRAMs and the ingress logic (x 150 to 200 um, y 375 to 425 um), and the drop
fell off evenly towards the south. The average drop was 1.5 mV, so the loss was in the mesh
that spreads each bump's current, not in local vias. The mesh had 1.6 um straps every 25 um on
M8 and M9, where sign-off reads 0.4 ohm a square, and each bump is a single source point.

M8 and M9 carry no signals, so the mesh was made as dense as the layers allow: 2 um straps (the
layers' widest) every 6.25 um, with the M8 to M9 vias at a 0.5 um cut pitch. VDD bumps moved
from 8.2 um to 8.125 um plus multiples of 50 um so that they sit on the new VDD straps. The
options were compared by regridding the routed layout and solving the top grid with sign-off's
own drop scripts, VDD only, before the layout was rebuilt:

================================================ =========
grid (VDD, routed layout of d3aedee regridded)   worst drop
================================================ =========
as built, 1.6 um every 25 um on M8 and M9        1.65%
2 um every 12.5 um on M8 and M9                  1.12%
2 um every 6.25 um on M8 and M9                  0.94%
the same and M7 every 5.4 um                     0.84%
the same and M5 every 2.7 um                     0.69%
================================================ =========

The M8 and M9 change was taken alone, because M5 and M7 carry the ingress buses in the spine.
The rebuilt layout (commit 242ae2b) passed sign-off's `ir`, `clocks` and the router's own
checks:

=================== ============ ============
figure              d3aedee      242ae2b
=================== ============ ============
VDD worst drop      1.65%        0.94%
VSS worst drop      1.83%        0.99%
setup, router, SS   +43.0 ps     +39.0 ps
hold, router, FF    +10.1 ps     +10.1 ps
global route        \-           8 edges over
detailed route DRC  0            0
=================== ============ ============

The VSS solve of a regridded database failed its connectivity check, because regridding a
placed layout dropped the bottom row's rail vias, so only VDD was compared that way.
