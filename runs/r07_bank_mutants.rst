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

The all-modules figure was 24 of 30, below the bar.

The bank's own bench (`tb/eca_bank_tb.sv`) then joined the bank's sign-off as an extra bench.
The whole sign-off on the layout of commit 242ae2b (`runs/reports/signoff_eca_bank.txt`)
caught 26 of 30 over all modules (86.7%, bar 85%) and 18 of 20 control mutants (two more
proved equivalent, bar 70%), so the check passes. By the top's bench alone the figure stays at
80%, and that is the figure a release binds, so the bank bench has to stay in the sign-off.

Mutants 10, 12, 20 and 29 (all modules) and 92 and 98 (control) survive both benches. Each was
applied again to a copy of the RTL and run through every run of the bank bench: none changes
the bank's ports, for the reasons above. Mutant 92 moves the correction report one cycle
earlier, into the cycle where a written pulse would stand; the interface gives no latency for
that report, so no check of the bench can tell it from the design. A counter of forced slots,
added to a copy of the RTL, showed that no bank run ever reached the forced drain slot (a drain read that has waited 16 slots and takes
a whole slot through the bank hold), so the bench got a run `forced` (three stripes, six words,
full offer, frequent drains) in which the forced slot fires 14 to 33 times over seeds 1 to 5.
It catches none of the six survivors.

The top's whole sign-off on the same layout (`runs/reports/signoff_eca.txt`) draws its own
mutants, each applied to one bank copy, and left three survivors. Mutant 107 is `slot_forced`
inverted, as mutant 10 above. Mutant 27 holds `corr_active` at 1 in `corr_active &
~rewrite_busy`: in every reachable state `corr_active` equals a non-zero pending mask, which the
same term already requires, so no signal changes; the bank bench passes all seven runs with it
applied. Mutant 96 inverts the slot-edge term of the drain report, so a bank reports its drain
on several cycles before it reads its last word. The bank bench catches it in every run (the
interface reports a drain once), but the top only uses that report to allow the next drain
start, which also waits for the last egress beat, so nothing changes at the top's ports.
Catching it from the top's bench would need a monitor on internal nets; the bank bench is what
catches it.
