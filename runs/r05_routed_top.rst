Routed top level
================

The top's clock enters on the spine axis at the south edge and runs north through four LVT
buffers to the die centre, which feeds the register tree and one branch to each bank clock
pin. Each branch is sized so that its bank's sinks, counted with the bank's own insertion,
land on the mean of the top's flops. No delay had to be added in the trunk.

The first detailed route found no access to 2,072 pins of the banks and coefficient SRAMs,
whose M4 and M6 pins sat off the top's tracks. The banks now stand on multiples of 0.192 um and
the SRAMs on multiples of 0.048 um, and the router reached every pin.

Flat figures over both levels, each level's parasitics extracted from its routed database:

======================================= ================ ============
figure                                  result           limit
======================================= ================ ============
clock insertion at SS                   406.6 ps         595 ps
clock skew at SS                        38.6 ps          100 ps
spread inside each bank                 18.0 ps          40 ps
spread between banks                    18.7 ps          40 ps
banks against the top's flops           7.8 ps           40 ps
setup WNS, func, SS                     +21.6 ps         0
hold, func, SS / FF                     +14.4 / +2.2 ps  0
setup WNS, shift, SS                    +524.2 ps        0
hold, shift, SS / FF                    +32.1 / +11.0 ps 0
======================================= ================ ============

The worst setup path runs from port 0's lookup register to `u_bank3`'s input register, across
the spine to the southern bank. The worst hold at FF is on the `rx*_data` inputs, whose port
reference register read flat is a bank flop about 44 ps ahead of the ingress skid registers.
Global routing left 28 gcell edges over the adjusted capacity, all with free tracks, and the
detailed route ended with 0 violations. The top holds 34,924 cells after repair, with about
5,800 hold buffers on scan paths and input ports.
