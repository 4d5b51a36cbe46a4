Correction that stalls only its own stripe
==========================================

The bench's `correct_traffic` measured 9.67 bytes per cycle for the other stripes while one
stripe was corrected (RTL 7156b12). Two things caused it. The rewrite took its slots through
the bank's hold, which stopped every grant to the bank in every other slot, and a beat of the
corrected stripe whose word was not yet rewritten waited in the bank's input register, where
it held the bank for every port. A port whose head beat waited on a held bank then stopped
feeding the other three banks too.

Change
------

The specification and plan were changed first (b32a9c3), reviewed by a reader with only the
requirements and the two documents (doc/design_review.rst, third round), and corrected from
that review (8a1abc3). The RTL followed (ed25a1b):

* a one-beat wait register in each bank (`eca_bank_wait`, 293 bits) takes a beat of the
  corrected stripe whose word is still to be rewritten, and the bank rewrites that word next;
* the rewrite takes only slots in which no beat was granted, and after eight slots without
  one it holds the bank for one slot, so it never starves;
* the bank raises `in_wait_full`, and the crossbar grants no beat of that stripe to the bank
  while it is high, so the next such beat waits in its own port and no other port waits;
* the crossbar checks a beat looked up in the old buffer against the fragment mask of before
  the command (review case T2).

The bank pipeline model (model/bank_pipeline.m, 1e36e18) was changed to the new rules and
passes `make model` (420,680 states in 23 s, the whole target 3 min 21 s). Each of its new
checks was seen to fail once on a broken copy: the crossbar ignoring `in_wait_full`, the
waiting beat issued before its word's last step, the old every-other-slot hold, no forced
slot, and an abort that keeps the waiting beat (doc/models.rst).

Results
-------

Bench figures in the four-state simulator, seed 1, on the bench of 725ef4c; the whole sign-off
runs of record r13 repeat them in Verilator.

================================================ ============ ============ ==============
figure                                           before       after        bar
================================================ ============ ============ ==============
`correction_other_bytes_per_cycle` (old mix)     9.67         13.54        none
mix A, ports 1 to 3 against no correction        \-           130.6%       at least 95%
mix B, other stripes (bytes per cycle)           \-           50.87        at least 16
starved correction, `correcting` set to clear    \-           2,869        at most 3,280
bank `starve`, rewrite under full traffic        \-           2,889        at most 3,271
bank `report`, idle report latency, n = 0 to 32  \-           10n + 7      exactly 10n + 7
bank placed utilization                          52.2%        52.7%        50 to 54%
bank cells after synthesis (sign-off `size`)     21,594       22,565       \-
================================================ ============ ============ ==============

The old mix stays low because its ports interleave the corrected stripe with one other stripe,
so that stripe's beats wait behind the corrected stripe's beats in port order, as the
specification now states. Mix B, with four stripes per port, keeps 50.87 bytes per cycle.

Not covered
-----------

No bench run holds a beat of a fragment that a CORRECT adds, looked up in the old buffer, in a
port until after the command, so the old-mask check is exercised by no test. The bank bench
could not make an abort report and a correction report fall in one cycle. Both are listed in
signoff/pending.
