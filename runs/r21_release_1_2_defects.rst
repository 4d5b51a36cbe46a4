Defects of release 1.2: OPEN under a stream, mix A, APB response in reset
=========================================================================

Three defects of the release 1.2 RTL were mended in the sources (c369c09, cb6dd9e, 47e519b), the
bench got a test for each (290f55b), and both levels were laid out again on all layers.

OPEN held by its slot's beats
-----------------------------

The stripe table held the CMD write while `port_slots[slot]` was set, and each port set it for
any beat of the slot in its skid entries, memory read stage or lookup register. Beats of a FREE
slot are legal and are dropped, but one arriving every cycle kept the bit set. The OPEN then
took effect 3,036 cycles after its take edge, once a 3,000-cycle stream had stopped, with
`apb_pready` low throughout.

The ports now mark the beats of the slot that they hold in the first cycle of the command. The
marks move with the beats, and the OPEN waits only until no marked beat is left. In `refuse` an
OPEN under a stream of its slot's beats (3,000 on one port, 90 cycles on four ports) must complete
within 6 wait states:

============================== =================== ==============
case                           d909329             mended
============================== =================== ==============
one port, 3,000 beats          302 wait states     4 wait states
four ports, 90 cycles          11 wait states      4 wait states
============================== =================== ==============

Mix A
-----

A bank issued a waiting beat of the corrected slot in the first slot after its word's last
step, ahead of the input register, which then held its beat of another port for a slot. That
port met another port at its next bank, and the round robin lost more slots. A port takes at
most one beat every two cycles, because all banks share one slot phase, so ports 1 to 3 could
not win the slots back. A probe of the bank control (not in the tree) counted about 23 such
slots in one correction of about 505 slots per bank.

The waiting beat now takes only a slot that the input register leaves, or the correction's
forced slot, which also runs while a waiting beat is left after the rewrite. A correct waits in
the input register while the wait register is full, because the waiting beat's address uses
the corrected stripe. The bank pipeline model then showed an empty forced slot after a waiting
beat that issued once the rewrite had ended, and 47e519b ends the count there.

The bench's mix A now starts the four ports in the same cycle, takes the CORRECT 600, 657, 715,
772 and 830 cycles after the first beat, and counts the beats of ports 1 to 3 from the take edge
to the clear of `correcting`, against the same cycles without the correction:

================= ====== ====== ====== ====== ======
take point        600    657    715    772    830
================= ====== ====== ====== ====== ======
d909329           95.3%  92.1%  84.4%  93.2%  94.7%
mended            99.0% or more at every point, worst 47.57 against 48.03 bytes per cycle
================= ==================================================================

Correction rates measured as specified
--------------------------------------

The bench's correction rates had sampled the beat counts before three APB accesses and
divided by a window that began after the CMD write had completed, so beats from before the
correction were counted: mix A read 130.6% and mix B 50.87 bytes per cycle, above the 48 that
three ports or three slots can take. Every correction rate now counts the beats from the take
edge, found from the APB timing, to the clear of `correcting`, which the bench places from the
rise of `apb_irq` within one `pclk` period. Beats are counted up to the earliest possible clear
and divided by the longest possible window, so the rates are lower bounds.

============================== ========== ========
figure (bytes per cycle)       before     now
============================== ========== ========
mix A, ports 1 to 3            62.74      47.57
mix A, ratio to no correction  130.6%     99.0%
mix B, other slots             50.87      18.60
correction_other               13.54      10.67
============================== ========== ========

APB response in core reset
--------------------------

The bridge's response gate was enabled by `finished | ~rst_n`, so from the first `clk` edge of
a core reset it loaded response 0 and error 1 at every edge, also while the acknowledge of the
previous answer was still in the `pclk` synchronizer. The gate is now enabled by `finished`, or
in reset by `request_sync != acknowledge`, the edge that acknowledges a request. The assertion
`response_held` in the bridge requires that the response change only at an edge that toggles
the acknowledge. On the pre-mend bridge it fires in the new `reset_core` step (a read of
`IRQ_ENABLE` with `rst_n` falling while its answer crosses) and at every core reset that follows
an answer; it holds in every run on the mended RTL. Through the ports alone the defect does not
show in zero-delay simulation, since both answers are allowed and the capture sees a stable
value.

Fragment-ordered throughput
---------------------------

The figure 61.17 came from a three-round window whose first round had no drain. The workload's
second phase now runs six rounds with each slot reopened as soon as it is free, and reads 60.57
bytes per cycle on both the pre-mend and the mended RTL. It stays in `signoff/pending`.

Layouts
-------

Both levels were laid out from the mended sources with the flow unchanged:

========== ============ ============ ======= ==========
level      setup        hold         DRC     commit
========== ============ ============ ======= ==========
`eca_bank` +47.4 ps     +8.9 ps      0       47e519b
`eca`      +45.6 ps     +10.1 ps     0       47e519b
========== ============ ============ ======= ==========

Figures are the router's, at SS for setup and FF for hold. A first layout of c369c09 read
+39.3 / +10.0 ps (bank) and +32.6 / +10.4 ps (top). Its sign-off by layout and timing checks
passed at both levels (bank setup +47.5 ps, hold +9.2 ps; top +64.8 ps, +10.0 ps); the top's
power and drop could not run there, because the bench of that moment read inside the design.

Not done
--------

A waiting beat can still take a drain's forced slot when its word is ready in that slot; the
drain then needs another forced slot. This costs at most one slot per waiting beat and was left
as it is, since keeping the beat out of that slot lengthens its wait after the correction
report beyond the bank bench's bound.
