Protocol models
===============

The stripe protocol and the bank pipeline are model-checked in Murphi before their RTL is
written. `make model` builds and runs both models outside CI. Each model is translated by the
model checker into C, compiled with `-O2 -mcx16` and run with two threads. A run fails when it
finds an error, when it does not finish within five minutes, or when its log has no
"No error found" line. Fields that a state does not use are undefined so that equal states
compare equal.

Both models check liveness in the model checker's sense: from every reachable state, a state
in which all work has finished must be reachable. This takes the place of deadlock detection,
which is switched off because a run with bounded firmware budgets ends in an idle state on
purpose.

Stripe protocol
---------------

`model/stripe_protocol.m` holds the messages between firmware, the stripe table, the
crossbar, the banks and the egress, with no timing. Firmware issues OPEN, CORRECT, ABORT and
RELEASE. OPEN is taken in one step and takes effect in a later one. While it waits, the slot is
OPENING and no other command is taken, but the host can send beats and beats can move and
leave the ports. The host sends beats into the ports, where each beat reads the active coefficient
buffer in the RAM stage, waits in the lookup register, and is then granted or dropped. The
crossbar passes beats and the commands CORRECT, ABORT and DRAIN to each bank through one
ordered channel. Each bank takes its channel in order and reports written beats and finished
commands. The egress takes the drain rows in offset order and frees the slot on the last
one. A report or command that the receiving state does not expect is an error.

Each word holds, for every beat of the stripe, how many times the beat was added and how many
times it was mapped by `M`. A drained word must hold every granted beat of its offset exactly
once, beats looked up in the old buffer mapped exactly once, new-buffer beats never mapped,
and no fragment outside the mask in force. Every beat is tagged in the model with the stripe
it was sent for, so that a beat granted to a later stripe in the same slot is caught at the
grant.

================================== =========================================================
check                              where
================================== =========================================================
data                               drain read of each word, against the grant ledger
order, CORRECT                     a bank takes an old-buffer beat only before the slot's
                                   CORRECT, a new-buffer beat only after it
order, ABORT                       no beat of the slot is behind its ABORT in a bank channel
ownership                          OPEN finds every bank's words of the slot cleared and no
                                   command of the slot in flight when it takes effect; a
                                   granted beat belongs to the slot's current stripe
counts                             written <= granted <= expected while OPEN
correction                         one correction at a time, one per bank
deadlock                           liveness: all slots FREE, ports, channels, drains empty
================================== =========================================================

Size
~~~~

================================== =====
item                               size
================================== =====
slots                              1
stripe opens per run               2
banks (one word each)              2
ports                              2
fragments                          2
expected count                     1 or 2
row masks                          row 0 at OPEN, row 0 or rows 0 and 1 at CORRECT
beats sent beyond the expected     1 per stripe
bank channel depth                 2
corrections per stripe             1
================================== =====

Result: 4,508,957 states, 15,894,610 rules fired, 163 s, no error (`make model`, two threads,
beside other runs on the machine).

What it leaves out
~~~~~~~~~~~~~~~~~~

* Two slots. At two slots the state space passed 32 million states within five minutes and
  the run was cut down to one slot. The rules between slots (one correction at a time, the
  order of ABORT and CORRECT in a bank channel, the drain queue) were run at two slots with
  one expected beat until the first counterexample was found, but no two-slot run has
  finished.
* COEF writes. A lookup keeps the coefficients it read in its RAM stage, so the model folds
  the writes into OPEN and CORRECT. The lookup stall in the cycle of a COEF write is a
  matter of cycles and is left to the testbench.
* The skid register, which behaves as the RAM stage for ownership.
* A second correction of one stripe, error counts, interrupts, resets and the APB crossing.
* The pipeline inside a bank, which is the subject of the bank pipeline model.

Rules decided for the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following rules are not stated by the specification or the plan and must be added to
them.

1. A CORRECT that lowers the expected count to the written count sends the slot to DRAINING
   at once. The drain then waits for the correction.
2. A beat whose slot is not OPEN, whose fragment is outside the mask or whose slot has
   reached its granted count may leave the lookup register without waiting for its bank.
3. At ABORT, CORRECT commands of the slot that have not yet been sent to a bank are
   discarded, and the correction lock is released.
4. A bank report of a finished correction for a CLOSING slot is ignored. A written report for
   a CLOSING slot is ignored. Any other report for a slot that does not expect it is an
   error.
5. A CORRECT is sent to a bank only after every ABORT already issued to that bank has been
   sent (counterexample 3).
6. When OPEN is taken, the ports mark the beats of the slot that they hold (RAM stage, skid or
   lookup register). OPEN takes effect once no marked beat remains (counterexample 2). Beats
   taken after the take are not marked and do not hold the OPEN. Such a beat is granted if it
   leaves its port after OPEN has taken effect and is dropped otherwise, so the host sends a
   stripe's beats once the write of its OPEN has completed. An OPEN that waits for every beat
   of the slot can be held for as long as the host keeps sending beats of the slot: with a
   host that keeps a beat of the slot in a port while OPEN waits, that form fails the
   liveness check and the marked form passes (runs on copies of the model, not in the tree).
7. New-buffer beats of the slot are held at the crossbar until the bank's CORRECT is sent
   (counterexample 1). This rule is in the plan and is confirmed.
8. A correction that adds an output row needs nothing further. Banks accumulate all four rows
   of every beat, and the DRAIN carries the row mask in force when it is sent, which the
   egress also uses.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample was found with one protocol rule switched off (the constants
`HOLD_NEW_BEATS`, `OPEN_WAITS_FOR_PORTS` and `COMMANDS_IN_ORDER`) and calls for the
testbench case given.

1. New-buffer beat ahead of CORRECT (3,841 states). OPEN, expected 1. CORRECT is taken. A
   beat is looked up in the new buffer and granted to bank 0 before bank 0's CORRECT. The
   bank adds it before the rewrite, so `M` maps it. Testbench case: a CORRECT while the
   crossbar channel of one bank is busy, with a new-buffer beat of the slot waiting for that
   bank, and the result compared with the model.
2. Late beat into a reopened slot (370,077 states with one thread). OPEN, a beat enters port 1,
   ABORT. The beat loads the lookup register while both banks take ABORT, so `closed` is set.
   Firmware issues RELEASE, since no beat of the stripe is outside the device, then OPEN, which
   marks the beat. The OPEN takes effect at once, and the beat leaves the lookup register with
   the slot OPEN and is granted to the new stripe. Testbench case: a beat of a slot held in a lookup register by a busy
   bank across ABORT, RELEASE and OPEN of the slot, checking that it is dropped.
3. Two corrections at one bank (247,755 states, two slots, expected 1). OPEN slots 1 and 0.
   CORRECT slot 1, sent to bank 0. ABORT slot 1, which releases the correction lock. CORRECT
   slot 0 is sent to bank 0 ahead of the pending ABORT of slot 1, so bank 0 takes a second
   correction while the first still runs. Testbench case: ABORT of a slot under correction
   followed at once by a CORRECT of another slot, with bank 0 slow to take its commands.

Bank pipeline
-------------

`model/bank_pipeline.m` holds one bank cycle by cycle at the granularity of its two-cycle
slot. One rule is one slot. The stages are the bank input register, the read stage (edges 4
and 5, read data and product register), the accumulate register (edges 6 and 7), and the
write from the accumulate register (edges 7 and 8), which lands before the read of the slot
after next. A beat to the same word in the next slot takes the previous accumulate register.
Every other beat reads the SRAM, or accumulates onto zero when the word's valid bit is clear.
`in_hold` is a register and predicts the next slot. The crossbar may offer a transfer only
while it is low. Slot 0 takes beats, one CORRECT, an ABORT and a DRAIN. Slot 1 takes beats,
and while the correction runs or a beat waits it can also be sent untracked beats to words 0
and 1 in every slot, so that other traffic never runs out. Once the correction of slot 0 has
finished, the crossbar can send one CORRECT of another slot in which no word was written.

A CORRECT of slot 0 sets the corrected bits from the valid bits. At each slot edge the bank
issues the input register (a beat, a command, or the move of a beat into the wait register),
else the waiting beat once its word has been rewritten, else a rewrite step. A beat of slot 0
whose word is still to be rewritten moves from the input register into the one-beat wait
register instead of issuing, and leaves the slot to the correction. `in_wait_full` is the
valid bit of the wait register, and while it is high the crossbar offers no beat of slot 0.
The word of the waiting beat is rewritten next. The beat then takes the first slot that the
input register leaves, and reads its word or takes the forward from the last step like any
other beat. It can still be waiting when the correction has ended. A CORRECT waits in the
input register while a beat waits, because the waiting beat's address uses the corrected slot.

Each rewrite reads the word into the correction buffer in a spare read edge, once neither
stage holds a beat of the word. Its steps then take slots in which nothing else issued. Step
0 accumulates onto zero, and each later step reads the word or takes the forward like a
beat. A slot is counted when the correction had a step or a buffer read to do, or a beat
waited, and the correction got neither a read nor a step. After `CORRECT_WAIT` such slots
`in_hold` is raised, and in the next slot a beat in the input register does not issue. The
waiting beat takes that slot if its word has been rewritten, and the correction takes it
otherwise. Only a read or a step restarts the count, so a forced slot taken by the waiting
beat is followed by a second one for the correction. An ABORT of slot 0 ends the correction,
clears the valid bits of the slot and empties the wait register.

A DRAIN of slot 0 follows the last write and the end of the correction, as the stripe table
sends it, while beats of slot 1 keep flowing. Its reads take spare read edges. After
`DRAIN_WAIT` slots of waiting, a read takes a whole slot through `in_hold`.

Each word holds the set of beats added and, for each pseudo-beat, the set of beats mapped into
its row. A shadow of every word is advanced in program order as each operation enters the
read stage. The checks are:

===================================== ====================================================
check                                 where
===================================== ====================================================
data, operand                         every accumulate, whether onto read data, zero or the
                                      forward, starts from the shadow
data, correction buffer               the buffer reads the shadow value
data, drain                           a drain read sees the final value given by the
                                      specification and no write of the word in flight
data, final                           with the pipeline empty, every word equals the
                                      specification: beats granted before the CORRECT
                                      mapped by `M`, later ones added unchanged
data, waiting beat                    its word's shadow has every beat granted before the
                                      CORRECT mapped by `M` and none added unchanged
order, abort                          no beat of slot 0 is added after its ABORT
order, CORRECT                        no CORRECT is taken while a beat waits
wait register                         a beat never has to move while the register is full
other slots                           an offered beat of slot 1 is refused only in a slot
                                      forced for the correction or the drain, or behind a
                                      CORRECT that waits for the wait register
input register                        no overrun while `in_hold` is low
correction, forced slot               a correction with work goes without a read or step
                                      for at most `CORRECT_WAIT + 1` slots in a row
correction length                     the correction ends within `CORRECT_BOUND` slots of
                                      the CORRECT
wait after the correction             a beat still waiting at the last step issues within
                                      `WAIT_AFTER_CORRECT` slots
deadlock                              liveness: the pipeline and the wait register empty,
                                      the correction ends, the drain or the abort finishes
===================================== ====================================================

The waiting beat only takes slots that the input register leaves, so no beat of another slot
loses its slot to it. A CORRECT held behind the waiting beat refuses one offer, in the slot in
which the waiting beat issues. The liveness check of the model checker only asks that an end
state stays reachable, which an endless run of other traffic does not violate. The correction
and the wait after it are therefore bounded by counters.

A correction that has work is passed over for `CORRECT_WAIT` slots and then gets its forced
slot, unless the waiting beat takes it, in which case the next slot is forced as well. A run
of `CORRECT_WAIT + 1` slots is reached, and a run with the limit set to `CORRECT_WAIT` fails.

The correction length is bounded by a counter of the slots since the CORRECT was taken. Each
of the `WORDS x (1 + PSEUDO_BEATS)` reads and steps waits at most `CORRECT_WAIT` slots and
then gets its forced slot. A waiting beat can take one forced slot per word, and a word in
flight holds back its buffer read for up to two slots per word. With the CORRECT's own slot
and two slots of margin this gives

    CORRECT_BOUND = WORDS x (1 + PSEUDO_BEATS) x (CORRECT_WAIT + 1) + 2 x WORDS + 3 = 36

The longest correction reached is 18 slots: a run with the bound set to 18 finds no error,
and one with 17 fails.

The last step restarts the count. A beat still waiting then counts `CORRECT_WAIT` slots, and
takes the forced slot after them at the latest, which gives

    WAIT_AFTER_CORRECT = CORRECT_WAIT + 1 = 3

This is reached, and a run with the bound set to 2 fails. In the design the same count gives
9 slots. When the waiting beat takes a forced slot after the correction, the slot after it is
forced as well and carries nothing, as in the design, because the count is not restarted.

Size
~~~~

================================== =================================================
item                               size
================================== =================================================
words per slot                     3
slots                              2 (slot 0 beats, correction, abort and drain,
                                   slot 1 beats)
tracked beats                      3 in all
untracked beats of slot 1          any number, to words 0 and 1, while the
                                   correction runs or a beat waits
CORRECT of another slot            1, with no word written, after the correction
                                   of slot 0
pseudo-beats per rewrite           2 (one per abstract row)
wait before a forced correction    2 slots (8 in the design)
slot
drain wait before `in_hold`        2 slots (16 in the design)
================================== =================================================

Result: 507,364 states, 1,836,528 rules fired, 22 s, no error (`make model`, two threads,
beside other runs on the machine).
The whole `make model` took 3 min 25 s.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The two halves of a beat and the off phase. Both halves follow the same schedule one cycle
  apart, so one slot stands for both.
* Four pseudo-beats, modelled as two. The forward chain between them is the same.
* The data of untracked beats, which add nothing. They take slots and read edges as beats do.
* Four and five tracked beats. With four tracked beats and the untracked traffic the run
  passed five minutes in the liveness pass, and the model was cut down to three. Three are
  enough for a beat before the CORRECT, a waiting beat and a second beat of its word. The
  previous model, without untracked traffic and the wait register, ran five beats.
* Untracked beats to word 2 and outside the correction.
* `out_written` and `out_done` timing, the drain output stage and `out_ready`, which are
  covered by the stripe protocol model and the testbench.
* The waits of 8 and 16 slots, modelled as 2. Only the bound matters to the schedule.
* Corrections of slot 1, a drain of slot 1, and so a drain's forced slot during a correction
  or while a beat waits. The CORRECT of another slot has no word to rewrite, because only its
  order against the waiting beat is checked.
* Reuse of slot 0 after its ABORT.

Rules decided for the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. A word's valid bit is set when a beat enters the read stage, not when it writes
   (counterexample 4).
2. CORRECT sets each word's corrected bit when the word is not valid, so a word first written
   by a beat after the command is never rewritten.
3. A pseudo-beat carries its copy of the old word, so the correction buffer may be loaded for
   the next word once the last pseudo-beat of the previous one has been issued.
4. The background rewrite order is the lowest word that is neither corrected nor in flight.
   While a beat waits, only its word is taken next, and the buffer read waits for that word
   to leave the pipeline.
5. A read edge goes first to a beat or step that needs it, then to the correction buffer,
   then to the drain.
6. `in_wait_full` is the valid bit of the wait register. It gates the transfer taken at the
   edge after the move, in the same slot (counterexample 5).
7. A move, a forced correction slot and a slot without any transfer leave the slot to the
   waiting beat once its word has been rewritten, and otherwise to the correction. In a forced
   slot the input register keeps a beat, and a command still issues.
8. The count toward a forced correction slot restarts whenever the correction gets a read or a
   step. A slot in which the only word left is in flight does not count. The count also runs
   while a beat waits, during the correction and after it.

Counterexamples
~~~~~~~~~~~~~~~

4. Beat lost by a correction (found at once with `VALID_AT_READ` false, in a valid-at-write
   bank). A beat of word 0 is taken, and CORRECT follows in the next slot. When CORRECT is
   taken, the beat has not yet written, so word 0 is not valid and is marked corrected. The
   beat's term is never mapped by `M`. Testbench case: a beat followed directly by the
   slot's CORRECT, with the beat's word not written before.
5. Second waiting beat (3,071 states, with the crossbar reading `in_wait_full` one slot
   late). A beat of slot 0 word 0, then CORRECT, then two more beats of slot 0 word 0 in
   consecutive slots. The second moves into the wait register at the slot edge at which the
   third is taken, so the third reaches the slot edge with the register full. Testbench
   case: back-to-back beats of the corrected slot to one bank and one unrewritten word,
   checking that the second is held at its port.

Checks shown to fail
~~~~~~~~~~~~~~~~~~~~

Each check was run once against a broken copy of the model, with one thread. The copies were
made from the model before its last change, which ends the count toward a forced slot when a
waiting beat issues after the correction, so that no empty forced slot follows; that change
has no broken copy of its own.

================================== ============================================ ===========
change                             error                                        states
================================== ============================================ ===========
crossbar ignores `in_wait_full`    wait register needed for a second beat       3,214
waiting beat issues once its       waiting beat added to an unrewritten word    9,879
word's rewrite has started
the same, without that check       correction passed over after its forced      164,737
                                   slot
the same, without either check     pipeline values match the beats and the      257,424
                                   correction (invariant)
waiting beat ahead of the input    beat of another slot refused by the          78,327
register, which keeps its content  correction
(the previous issue order)
steps ahead of the input register  beat of another slot refused by the          9,886
with `in_hold` high while a        correction
rewrite runs (the previous design)
no forced slot while the           correction passed over after its forced      185,712
correction runs                    slot
the same, without that check       correction not finished within its bound     3,455,680
no forced slot for a beat left     waiting beat left after the correction       247,627
waiting after the last step        beyond its bound
count restarted by the waiting     correction passed over after its forced      327,392
beat's issue                       slot
ABORT keeps the waiting beat       beat of an aborted slot added                12,099
CORRECT not held while a beat      CORRECT taken while a beat waits             155,652
waits
================================== ============================================ ===========

The trace with the waiting beat ahead of the input register has a beat of slot 0, CORRECT, a
beat of slot 0 that waits and a beat of slot 1. The waiting beat issues after the last step
of its word while the beat of slot 1 is in the input register, which keeps it, and the next
beat of slot 1 is refused. The trace without a forced slot has a beat of slot 0, CORRECT, two
beats of slot 0 and then an untracked beat of slot 1 in every slot, so the steps of word 0
never get a slot. The trace with the CORRECT of another slot has a beat of slot 0, CORRECT,
and a beat of slot 0 that moves into the wait register in the slot of the last step. A beat
of slot 1 takes the next slot, and the CORRECT of another slot, offered behind it, is taken
ahead of the waiting beat.
