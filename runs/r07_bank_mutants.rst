Mutants of the bank
===================

The bank's sign-off draws its mutants from the bank's own modules and runs the top-level bench
on them through all four bank copies. Its first run caught 23 of the 30 mutants drawn over all
modules (85% needed) and passed the control bar. The bench then got cases for each survivor,
and each survivor was rerun in the simulator with the mutant applied to every bank copy.

======== ======================================================== ==========================
mutant   change                                                   outcome
======== ======================================================== ==========================
0        a drain waits for any running correction                 caught: `abort`, a drain
                                                                  beside a correction must
                                                                  start within 64 cycles
94       a correction counts as finished before its last step     caught: `abort`, uneven
                                                                  correction after an abort
109      the drain wait counter never counts                      caught: `hazards`
10       `slot_forced` inverted, with its hold path               no change at the ports
20       half-1 operand row of a rewrite step swapped             no change at the ports
12, 14   reset value of a pipeline address bit                    no change at the ports
29       reset value of `rewrite_held`                            no change at the ports
98       drain slot reloaded at every slot edge                   no change at the ports
106      drain report after every word                            no change at the ports
19       abort report repeated in every slot                      no change at the ports
92       correction report one cycle early                        no change at the ports
======== ======================================================== ==========================

Mutant 10 reloads its own inverted value on every odd cycle, and every reader samples it at
slot edges only, where it is right again. Mutant 20 swaps the old row and the matrix column
together, so the four pseudo-beats add the same products in another order, and no reader sees
the word before the last one. Mutants 12, 14 and 29 change a register that the first slot
edge after reset overwrites while the RAM enable, the written pulse and the correction are off.
Mutants 98, 106, 19 and 92 change reports or fields that the top reads only after the event
they would have announced has happened anyway: a drain start never arrives during a drain, the
next drain also waits for the last egress beat, and a reused slot needs three APB handshakes
after an abort.

The all-modules figure is 24 of 30, below the bar, and stands in signoff/pending.
