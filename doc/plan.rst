Plan
====

The erasure-decode accumulator `eca` rebuilds up to four fragments of a 12+4 Reed-Solomon
stripe over GF(2^8) with 4 KiB fragments. Every surviving fragment beat is multiplied by one
coefficient per output row and added into a partial sum held in SRAM. When a stripe has
received all its beats, its partial sums are the rebuilt fragments and are streamed to host
DMA. What is seen at the ports and registers is specified in doc/interface.rst. This document
gives the structure, the pipeline, the floorplan, the clocking and the budgets.

The design has two levels. The top level `eca` holds the ingress ports, coefficient lookup,
crossbar, stripe table, egress and APB logic. The partition `eca_bank` is hardened once and
placed four times. Bank `b` holds the offsets with `offset[1:0] = b`.

Units
-----

============================ ====== =========================================================
unit                         level  function
============================ ====== =========================================================
`eca_ingress` (x4)           top    skid register, coefficient lookup, lookup register
`eca_coef_ram` (x4)          top    one `fakeram7_256x32` per port, written together
`eca_crossbar`               top    per bank: round robin over ports, commands in order with
                                    beats, drop decisions
`eca_stripe_table`           top    state of the 8 slots, counts, refusals, drain queue,
                                    correction sequencing
`eca_egress`                 top    merges the banks' drain streams in offset order, `dma_`
                                    output registers
`eca_apb`, `eca_apb_bridge`  top    `pclk` register file, request and acknowledge handshake
                                    to `clk`, interrupt
`eca_bank_control`           bank   slot schedule, hazard compare, word-valid bits, drain
                                    and correction sequencers, hold
`eca_bank_row` (x4)          bank   16 GF(2^8) multipliers, read, product and accumulate
                                    registers with forwarding
`eca_bank_drain`             bank   1024-bit drain buffer, row-by-row output
`eca_bank_correct`           bank   1024-bit correction buffer
`eca_bank_wait`              bank   wait register for one beat of the corrected slot
wrappers                     both   SRAMs, clock gate, synchronizer, reset synchronizer
============================ ====== =========================================================

Memories
--------

A coefficient word is addressed by {stripe, buffer, fragment} and holds the coefficients of
the four rows for that fragment, row `r` in byte `r`. Each stripe has two buffers. Lookups
use the active one and firmware writes the idle one. Each port has its own copy of the
memory, so that all four ports look up in every cycle. A firmware write goes into all four
copies in one cycle, in which lookups stall. The memory output is valid only in the cycle
after a read, so a port reads the address of its waiting beat in every cycle and its lookup
register loads only from a read of that beat's own address in the cycle before.

A partial-sum word covers one beat offset of one stripe: four rows of 32 bytes, 1024 bits.
Word `w` of slot `s` in bank `b` holds offset `4w + b` at address `{s, w}`, so 32 words per
stripe and 8 stripes fill the 256 words. Row `r` half `h` (bytes `16h` to `16h+15`) is in
SRAM `2r+h`. Each bank keeps a valid bit for each of its 256 words. A cleared bit reads as
zero, so a stripe needs no SRAM clear when it is opened.

Both SRAM models of the kit OR each write into the old word. The project's own models in
sim/ overwrite, and stand for the macros in RTL and netlist simulation. The timing of both
SRAMs rests on a single typical-corner model, so every figure that depends on it is an
estimate.

Pipeline
--------

With `LANES = 16` a beat takes two cycles in a bank, half 0 then half 1, and every SRAM
does one read and one write in each two-cycle slot. Reads and writes of one SRAM fall on
alternate edges, so the distance from a beat's read to its write is odd (3 cycles).

==== ===================================================================================
edge stage
==== ===================================================================================
0    beat accepted into the port skid register
1    coefficient memory read
2    lookup register (beat, tags, four coefficients, buffer), request to the crossbar
3    bank input register (a beat that meets its bank on the wrong phase waits one cycle)
4, 5 partial-sum read, half 0 and half 1
5, 6 read data and product registers
6, 7 accumulate register
7, 8 partial-sum write
==== ===================================================================================

The write of the second half is 8 cycles after acceptance, or 9 after a phase wait, within
the bound of 10. One cycle is kept for a repeater stage on the spine. The latency is the
same for every bank.

A beat to the same word in the next slot reads before the previous write lands, so its
accumulate takes the previous accumulate register instead of the read data. This forward
is a single-cycle path (accumulate register, select, XOR, accumulate register) and has no
multicycle exception. Beats two or more slots apart read the written value. A word whose
valid bit is clear accumulates onto zero. A word's valid bit is set at the slot edge at which
its beat issues, and an abort clears the slot's bits at its own slot edge, so a write still in
flight after an abort lands in a word that reads as zero. The bank input register reloads every slot, so a
staging register carries half 1.

A drain or correction read takes the read edge of a slot whose beat needs no SRAM read (its
word is not yet valid, or it takes the forward), or of an idle slot. Each stripe brings
one first write per word that it holds in a bank, and a word without one reads as zero at no
cost, so a stripe's first writes are as many as its drain reads. A drain read that has waited
16 slots takes a whole slot through the bank's hold. The correction's own slots are given
under Correction.

Bank interface
--------------

The crossbar and a bank meet at the bank's `in_` and `out_` ports. Every bank output comes
from a register, and every bank input goes into a register.

================================ ===== ======================================================
port                             dir   meaning
================================ ===== ======================================================
`in_valid`                       in    transfer, taken at an edge where `in_hold` is low
`in_kind`                        in    0 beat, 1 correct, 2 abort, 3 reserved
`in_stripe`, `in_word`           in    slot, word (`offset[6:2]`)
`in_data`                        in    beat data, or the matrix of a correct (byte `4i+j`
                                       is `M[i][j]`)
`in_coef`                        in    coefficient of row `r` in byte `r`
`in_hold`                        out   no transfer at the next edge, high at least every
                                       other cycle
`in_wait_full`                   out   a beat of the slot under correction waits in the
                                       bank; no beat of that slot may be sent
`in_drain`                       in    drain start, a one-cycle pulse taken at any edge
`in_drain_stripe`                in    slot to drain, with `in_drain`
`in_drain_rows`                  in    row mask of the drain, with `in_drain`
`out_valid`, `out_ready`         out,  drain stream, one row of one word per transfer
                                 in
`out_data`, `out_row`,           out   row data, row, last row of the word
`out_word_last`
`out_written`,                   out   a beat's last partial-sum write has taken place
`out_written_stripe`
`out_done`, `out_done_kind`,     out   a correct, abort or drain has finished in this bank;
`out_done_stripe`                      one report a cycle, aborts first, then corrections,
                                       then drains
`scan_en`, `scan_in`, `scan_out` in,   eight scan chains
                                 out
`clk`, `rst_n`                   in    core clock, synchronized core reset
================================ ===== ======================================================

A correct is sent to a bank once no beat of its stripe looked up in the old buffer and bound
for that bank remains ahead of it, and beats of the stripe looked up in the new buffer are
not granted to that bank until it has taken the correct. While `in_wait_full` is high, no beat
of the slot under correction is granted to that bank. An abort is sent once the slot has
left OPEN.

A drain is signalled on the `in_drain` side-band and takes no transfer slot, so a stripe
boundary costs no beat at full ingress rate. The top pulses `in_drain` from a register to all
four banks in the same cycle, once the slot is at the head of the drain queue, its
correction has finished and every bank has reported the previous drain. A bank therefore
never holds two drain starts. The bank registers the side-band as it arrives and starts the
drain at its next slot edge. No beat of a DRAINING slot is granted, so the drain needs no
ordering against beats. The bank then reads words 0 to 31 of the slot, in spare read edges
or in a slot taken through `in_hold` after a wait of 16 slots, sends the rows of the mask on
`out_`, clears the slot's valid bits and reports the drain on `out_done` when it has read its
last word.

From two cycles after `rst_n` falls until the first transfer or drain start, `in_hold` is high
at least every other cycle and `out_valid`, `out_written`, `out_done`, `out_row`,
`out_word_last`, `out_done_kind` and `out_done_stripe` are zero, as is `out_written_stripe` up
to the fourth cycle after `rst_n` rises.

Throughput
----------

Each bank takes one beat every two cycles, so the four banks take 64 bytes per cycle when
every port has a beat for a different bank. Beats of one stripe normally arrive interleaved
by offset, because the surviving fragments are read in parallel. A word then gets its first
write (no read) and up to eleven forwarded beats (no read) in a row, which leaves read edges
for the drain of the previous stripe. A drain is started on a side-band of the bank
interface, so it takes no beat slot.

The workload's rate is measured over a steady-state window. The window starts 64 cycles after
the first accepted beat of the traffic, when skid, lookup and bank stages are full, and ends
at the last beat accepted before any port has handed over its last beat, so that every port
offers a beat throughout. It is made an even number of cycles, because a bank takes a beat
every second cycle. The rate is 32 bytes times the beats accepted in the window over its
length in cycles.

When each port sends its own stripe fragment after fragment, spare read edges occur only
during first fragments and the drain takes beat slots. The rate is then below 64 bytes per
cycle, an open item with its measured figure in `signoff/pending`.

Partial-sum SRAM edge budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank slot is two cycles long. The four half-0 SRAMs and the four half-1 SRAMs share one
address each, so the bank reads or writes one 1024-bit word per edge pair. Every SRAM has one
read edge and one write edge in each slot.

================ ============================================ ============================================
edge of the slot half-0 SRAMs (`2r`)                          half-1 SRAMs (`2r+1`)
================ ============================================ ============================================
first            read, word of this slot                      write, half 1 of the word read two slots
                                                              earlier
second           write, half 0 of the word read one slot      read, half 1 of this slot's word
                 earlier
================ ============================================ ============================================

A slot therefore offers one word read and one word write. At 64 bytes per cycle every slot of
every bank carries a beat, and every beat writes, so all write edges are taken in either
arrival order. A read edge is spare when its beat needs no read (a first write or a forward)
or when the slot is idle. A drain read needs a read edge and no write edge.

Edges per stripe and bank
^^^^^^^^^^^^^^^^^^^^^^^^^

A stripe of `F` fragments brings `32F` beats to each bank, one per word and fragment. With
fragments interleaved by offset, the `F` beats of a word reach the bank in consecutive slots,
so the first one writes without a read and the other `F - 1` take the forward. With
fragment-ordered arrival, consecutive beats of one stripe in a bank are different words and
the slots between them belong to the other ports' stripes, so there is no forward and only
the first fragment writes without a read.

=================================== ============== ========== ========== ========== ==========
use of the bank's edges             per stripe     F=12 (i)   F=16 (i)   F=12 (ii)  F=16 (ii)
=================================== ============== ========== ========== ========== ==========
slots, one read and one write each  `32F`          384        512        384        512
beat writes                         `32F`          384        512        384        512
first writes, no read               32             32         32         32         32
forwards, no read                   `32(F-1)` (i)  352        480        0          0
beat reads                          `32(F-1)` (ii) 0          0          352        480
read edges left by the beats                       384        512        32         32
drain reads                         32             32         32         32         32
read edges left after the drain                    352        480        0          0
=================================== ============== ========== ========== ========== ==========

Interleaved arrival leaves more than ten times the drain's reads. Fragment-ordered arrival
balances exactly, with 32 spare reads for 32 drain reads per stripe, and all 32 fall in the
stripe's first fragment. A drain reads a stripe that is complete, so those 32 edges can only
serve an earlier stripe, and any spare edge that finds no drain ready is lost for good.

A correction rewrites each valid word as four pseudo-beats, one per source row `j`, after one
read of the old word. The first pseudo-beat starts from zero and the other three read the
previous one's result or take the forward.

============================== ================= ============= ================================
correction of a stripe         read edges        write edges   full stripe (32 words) per bank
============================== ================= ============= ================================
old word                       1 per word        0             32 reads
pseudo-beats                   0 to 3 per word   4 per word    128 writes, 0 to 96 reads
============================== ================= ============= ================================

The 128 writes find no spare write edge at full rate in either order, so a correction always
takes 128 beat slots of the bank, which come from slots in which no beat is granted (see
Correction). The old-word read takes a spare edge, so a word costs four or five slots.

Drain rate in the RTL
^^^^^^^^^^^^^^^^^^^^^

The drain buffer holds one word and sends one row per transfer, and the egress takes the
banks in offset order at one beat per cycle. With four rows a bank's word therefore leaves
every 16 cycles, and a drain reads at most one word per 8 slots even when every read edge is
spare. When no spare edge comes, the wait of 16 slots starts once the buffer has emptied,
which is 4 slots after the read, so a forced word comes every 20 slots. In the run below the
forced words of bank 0 in round 1 came every 20.4 slots on average.

A forced read holds one beat slot, which stalls the port whose beat was bound for that bank.
The ports then meet on another bank and one bank idles a slot, where its own drain reads. The
loss is shared in this way, and every bank loses one slot for each word read outside a first
fragment. In the run, bank 0 had 81 forced slots and bank 2 only 4, yet each bank lost 210 or
211 slots.

Rate under fragment-ordered arrival
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the four ports in step, the four stripes of a round end together and the next round's
first fragments take the same 128 slots of each bank. That window holds 128
spare edges, one for every word of the previous round's four drains, but the drain can use
only 16 of them. The other 112 words cost a slot each.

================================= ================== ============================================
case, F = 12, per bank            lost slots         rate (bytes per cycle)
================================= ================== ============================================
spare edges all used              0 of 1,536         64
one-word buffer, drains keep up   112 of 1,648       59.65
one-word buffer, 20-slot wait     about 167 of 1,703 about 58 (estimate)
================================= ================== ============================================

The last row holds for a long run. The four drains of a round need 16 x 8 + 112 x 20 = 2,368
slots against a round of about 1,650, so they fall behind and ports wait for their slots.
While one port waits, each bank idles one slot in four and the drain reads a word every
8 slots. Balancing 1,536 beats a round between the two modes gives about 57 forced words and
55 words in waiting ports per round. This row is a model only.

The testbench measures a long run instead: six rounds in the steady-state window (`workload`,
second phase). The first round's four slots are opened before any beat is offered, so the four
ports start on the same edge and the first rounds run in step. Each slot is reopened as soon
as it is free. Once the drains fall behind, each port waits for its own slot, so the ports of
later rounds no longer start together. The run reads 59.58 bytes per cycle (Verilator and the
sign-off bench, seed 1), between the last two rows of the table. No slot-by-slot account of
that run was made, so the share of each loss in it is not known.

Buffer that would restore 64 bytes per cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

To lose no slot, a bank must read one word in every spare edge of the first fragments and
hold it until the egress takes it. The stripes end together at a round's close and the next
round's first fragments start at once, so a drain need not wait for its window. It must finish
reading inside the window, however. In 128 slots (256 cycles) the egress sends 256 beats, or
16 words per bank, so 112 words remain in the bank at the end of the window. If the ports were
spread evenly instead, each completed stripe would meet its own port's next first fragment,
with 32 spare edges over 128 slots, and 16 words would remain. That case is the best any
arrival pattern can give and is not what the testbench sends.

Each word is 1024 flops. The area uses `DFFHQNx1` at 0.29 um2 and 50% more for the write
select, the read multiplexer to the 256-bit output and the clock gates. Scan would add
0.0729 um2 a flop on top and is left out.

======================== ====== ========= ================ ================= ================
arrival                  words  flops     flops (um2)      with logic (um2)  placed util.
======================== ====== ========= ================ ================= ================
ports in step            112    114,688   33,260           49,889            221%
ports spread evenly      16     16,384    4,751            7,127             76.3%
======================== ====== ========= ================ ================= ================

The placed utilization starts from today's 52.2% of the 29,553 um2 core (15,427 um2 of cells,
taps and SRAMs). Neither buffer fits the outline. The buffer for ports in step is larger than
the whole bank, and even the 16-word buffer would need a core of about 43,400 um2 to stay at
52%. Built from SRAM instead, a buffer that takes one 1024-bit word per slot needs eight
macros beside the eight partial-sum SRAMs, which would put the bank at 90%.

Cheaper alternatives
^^^^^^^^^^^^^^^^^^^^

None of the following removes the loss.

* Forwarded beats leave no read edge to use, because fragment-ordered arrival has no forwards
  (the run counted none).
* A drain cannot read ahead of its stripe, because a word is final only after its last
  fragment. Reading in another stripe's first fragment is what the RTL does already, and
  reading more than one word per 8 slots there is the buffer above.
* Taking the final sum from the accumulate register at the last beat's write saves the read,
  but needs a last-beat tag from the top, and the last fragment runs at the same rate as the
  first, so it needs the same 16 to 112 words.
* A shorter forced wait keeps one slot per forced word, but lets a forced word come every
  8 slots. The drains of a round would then finish within the next round and no port would
  wait, so a long run would reach 59.65 bytes per cycle by the table above. This has not been
  run.

Fragment-ordered arrival therefore stays below 64 bytes per cycle with the one-word drain
buffer. Its loss is one slot per word drained outside a first fragment, 112 of every 128
words when the ports run in step.

Correction
----------

A bank rewrites each word of the corrected slot that it holds in five slots. The first reads
the old word into the correction buffer at a spare read edge. Then four steps `j = 0` to 3
pass through the datapath like beats, with old row `j` as the data and column `j` of `M` as
the coefficients, so that row `r` adds `M[r][j] * P[j]`. Step 0 starts from zero and steps 1
to 3 read or forward the word like any beat. The words are taken in ascending order, except
that a word for which a beat waits is taken next. The first read comes in the slot after the
command's own, so every beat issued before the command has written (a write lands before the
read of the slot after next). The next word's read waits for the slot after the last step,
because the correction buffer holds one word.

A beat of the slot under correction whose word is still to be rewritten must not be added
before the rewrite, and must not wait in the input register either, where it would block the
bank for every port. When such a beat reaches the slot edge in the input register, it moves
into the wait register, which holds one beat (word, data and coefficients). The slot it would
have used is left to the correction. `in_wait_full` is registered at that slot edge and is high in
the next cycle, the one in which the crossbar grants the bank's next transfer. The crossbar
reads it there without a register between, and grants no beat of that slot to the bank while
it is high, so the wait register can never be needed twice. The next beat of the slot for that bank waits in its own port's
lookup register. Once its word has been rewritten, the waiting beat issues in a slot that the
input register leaves free, so it never delays a beat of another port. It reads the word, or
takes the forward when it directly follows the last step. An abort of the slot empties the
wait register. A correct waits in the input register while the wait register is full, because
the waiting beat's address uses the corrected stripe.

At each slot edge the bank issues, in this order of priority:

1. the input register (a beat, a command, or the move of a beat into the wait register),
2. the waiting beat, once its word has been rewritten,
3. a correction step, unless the slot was forced for a drain read.

The read edge goes to the issued beat or step if it reads, otherwise to a drain read forced
after 16 slots, otherwise to the correction's read, otherwise to a drain read. The correction
counts the slots in which it had work (a read or a step) and got no slot. After eight such
slots it raises `in_hold` for the next slot, which then carries no transfer, as the drain does
after 16. The count also runs while a waiting beat is left after the last step. A waiting
beat takes a forced slot ahead of the step, and the count restarts only on a read or a step,
so the step gets the next slot. The rewrite therefore takes only slots in which no beat was
granted, or one slot in nine when it starves, and each waiting beat delays it by at most one
slot. A beat still waiting when the bank reports its correction issues within ten slots.

From the cycle in which `correcting` is set, the crossbar sends the correct within five cycles
when no beat looked up in the old buffer remains (one registered check, a phase wait and one
slot of a kept beat or a drain's forced slot), commands going ahead of beats. The bank's report
reaches the stripe table one cycle later, so `correcting` clears at most 5 + 3,271 + 1 = 3,277
cycles after it was set, within the 3,280 given in the interface.

=========================================== ======================= ====================
item                                        derivation              value
=========================================== ======================= ====================
correction slots per bank, 32 words         32 x 5                  160 slots
longest wait for one correction slot        8 waiting, 1 taken by   10 slots
                                            a drain's forced slot,
                                            1 forced
slots lost to waiting beats                 one per word            32 slots
longest rewrite                             160 x 10 + 32           1,632 slots
report after the last step                  pipeline and report     7 cycles
longest correction in a bank                2 x 1,632 + 7           3,271 cycles
idle bank, n words                          10n + 7                 10n + 7 cycles
=========================================== ======================= ====================

The wait register holds 5 + 256 + 32 = 293 bits. With scan flops (1.35 x 0.27 um) and a 2:1
select into the operand stage for each bit (an AO22 cell, 0.486 x 0.27 um) it takes about
150 um2 with its control, 0.5% of the bank's core, so placed utilization rises from 52.2% to
about 52.7% and the outline stays. One entry is enough because a bank rewrites one word at a
time: a second waiting beat could issue no earlier than the rewrite of the first beat's word
and its own, and until then it waits in its own port. A deeper buffer in each port would let
other slots' beats pass it, but not for long: in mix B the corrected slot brings one beat in
four, and with the other slots saturating a bank each of its words needs up to 5 x 9 slots, so
any finite buffer fills and the port waits again.

Mix A (interface, correction timing) gives each port its own slot. Without a correction the
four ports settle into a rotation in which every bank takes one beat of each port in four
slots, so each port takes one beat every second cycle. That is the most a port can take,
because all banks share one slot phase, so ports 1 to 3 cannot use a slot that port 0 leaves.
They keep their rate only if no beat of theirs loses its slot, and a beat that loses one puts
its port a slot behind, where it meets another port at its next bank and the round robin
costs further slots. The rewrite and the waiting beats therefore take only slots that the
input register leaves free: port 0's turns, in which its beat waits or moves into the wait
register. Only a forced slot takes a beat's slot, and it comes only when port 0's turns do
not meet the rewrite's needs for eight slots. The bench checks 95% of the rate without the
correction.

Mix B sends, on each port, one beat of each of the four slots at an offset before moving to
the next offset, so four beats in a row go to one bank. While the corrected slot's words are
still to be rewritten, such a group costs its bank three slots for the other slots' beats, one
for the corrected beat (which moves into the wait register, and whose read edge goes to the
correction), four steps and the waiting beat's issue: nine slots for three beats of other
slots. Over the four banks that gives 4 x 3 x 32 bytes in 18 cycles, 21.3 bytes per cycle,
against 48 without the correction. A port whose next corrected beat meets a full wait register
waits, with its other beats, for one word's rewrite. Counting a quarter of the time lost to such
waits, the bound is 16 bytes per cycle. Once every word has been rewritten the other slots run
at their full rate again. In both mixes the corrected slot's own beats are slowed by the
rewrite instead.

Floorplan
---------

Bank
~~~~

The eight partial-sum SRAMs (16.72 x 84 um, pins on one long edge in M4) form a north band
(rows 0 and 1) and a south band (rows 2 and 3). In each band a row slice is SRAM `2r`
mirrored with its pins east, a lane channel for row `r`'s datapath, then SRAM `2r+1` with its
pins west, so both SRAMs of a row face their datapath. A middle band holds the input and
staging registers, control, word-valid bits, drain and correction buffers and output
registers. Every signal pin and the clock pin lie on the west edge, in M4 and M6, facing the
spine. Bank signals use M1 to M6, and the supply pins are M6 straps.

The outline follows from the first synthesis at 52% utilization, counting cells, taps and
macros over the core area on the placed design with scan flops:

===================================== ==============
item                                  area (um2)
===================================== ==============
standard cells, first synthesis       3,404
scan flops, 5,345 x 0.0729            390
taps, about 1% of the core            295
SRAMs, 8 x 16.72 x 84                 11,236
total                                 15,325
core at 52%                           29,472
===================================== ==============

At an aspect ratio of 1.5 that is 140.2 x 210.3 um. Rounded up to whole sites and rows and
with a 0.54 um margin, the die is 141.048 x 212.22 um and the core 139.968 x 211.14 um
(29,553 um2). The two 84 um bands then leave a middle band of 43.1 um, 38.8 um of rows inside
the 2.16 um halos, and each lane channel is 34.8 um wide. The outline is fixed at RTL freeze.

Top level
~~~~~~~~~

Banks 1 and 3 lie east of the spine and banks 0 and 2 west of it, mirrored (MY), so that every
bank's pins face the spine. The spine holds the coefficient SRAMs near its north end, the
crossbar in the middle, and the egress and APB logic in its south part. A strip of 20.25 um
along the north edge carries the ingress pins (ports 0 to 3 from west to east) and port
registers, and a similar strip along the south edge carries `dma_`, `apb_`, `scan_` and the
clocks. Top signals use M1 to M7. M8 and M9 carry a power mesh fed from bumps, with each
rail's bumps 50 um apart.

The spine width follows from the buses that run along it. The crossbar sends about 300 wires
to each of the two southern banks, and the drain streams of the two northern banks, about
270 wires each, run south to the egress, so about 1,140 wires cross the middle of the die
vertically. M3, M5 and M7 give 27.8, 20.8 and 15.6 tracks per um. With half of them kept for
local routing and supply straps, the buses take 36 um, and the spine is made 60 um wide to
hold its logic as well. The banks' buses (about 600 wires each) enter the spine horizontally
over the 48 um of pins at the middle of each bank's edge, on M4 and M6.

The die is set by the stack of the banks, not by the 384 x 460 um first estimate:

================================ =============================================
dimension                        derivation
================================ =============================================
width 342.144 um                 2 x 141.048 + 60, rounded to 6,336 sites
height 467.1 um                  20.25 + 212.22 + 2.16 + 212.22 + 20.25
================================ =============================================

The channel between the banks of one side is 2.16 um, within the 12 um allowed, and plain.

Clocking
--------

`clk` enters at the south edge on the spine axis. The top tree runs a trunk north along the
spine to the centre and branches to the four bank clock pins, at the middle of each bank's
spine edge, and to the spine logic. Clock buffers are LVT. Any delay that the banks need is
added in the trunk ahead of the centre branch, so that the part of a top-to-bank path that is
not common stays short. Inside a bank the SRAM clock pins are taken off before the tree is
built and hung on leaf buffers of the register tree after it. Each SRAM is hung 15 ps at SS
ahead of the mean arrival at the accumulate registers that write it, because the write data
leaves them through a single inverter and the SRAM model asks for 50 ps of hold. That lead,
and the wait register's flops, take the spread inside a bank above the first 40 ps, so its
budget is 50 ps and the reserve 10 ps.

Insertion is the propagated arrival at SS from the `clk` port to every flop and SRAM clock pin
of the top and all four banks, read flat over both levels, and skew is the spread of those
arrivals with no uncertainty added.

========================================== ========== ===============================
part                                       budget     measured
========================================== ========== ===============================
insertion, port to every sink              595 ps     flat clock report
skew over every sink                       100 ps     flat clock report
bank tree, bank pin to its sinks           200 ps     180.3 ps (flat, SS: latest sink 429.5 ps
                                                      less 249.2 ps at the root buffer)
spread inside a bank, SRAM pins included   50 ps      34.4 ps (flat, SS)
spread between banks and the top's flops   40 ps      10.3 ps between bank means, 16.9 ps to
                                                      the top's flops (flat, SS)
reserve                                    10 ps
========================================== ========== ===============================

Measured figures are from the layouts of commit 308be4c (runs/reports/flat_clock.txt): flat
insertion 450.6 ps against 595 ps (144.4 ps to spare) and skew 65.8 ps against 100 ps (34.2 ps
to spare). The top's own flops spread 41.7 ps. Each coefficient SRAM of the top is clocked
through a tap beside the driver of a tree net that feeds only buffers, then a buffer beside its
clock pin, so that the wire to the SRAM loads no leaf. Hung straight on a leaf, as on release
1.0, that wire delayed the leaf's flops (port 3's coefficient capture registers) by about 50 ps
and took the top's spread to 74.7 ps. The bank's own routed timing reads more for its tree
than flat timing, because a bank timed alone has its `clk` port driven by a `BUFx4`.

Most of the top's hold buffers sit on the ingress data inputs, into the skid registers. Their
input budgets count from the mean clock arrival, which the timer takes early, while the skid
registers are timed late, so the 5% derates over the whole insertion (about 40 ps at SS) fall
on a path of one input buffer. Clocking those registers up to 24 ps earlier from higher in the
tree moved the misses onto their short paths into the stage registers and added buffers
(3,756 at 24 ps early against 1,469 at the mean, counted after the tree's repair), so they stay
at the mean. The routed top of 308be4c holds 4,156 hold buffers, 2,657 of them on chains from
input ports (scripts/hold_buffers.tcl), against 3,195 and 2,443 on release 1.0. Placement now
keeps every input port's net as buffer_ports left it, so that each port keeps its buffer, and
hold repair then adds its delay behind that buffer.

`pclk` has its own small tree. Clock gates (`ICGx1`, test enable on `scan_en`) sit on every
register group of 32 bits or more with one enable.

Cycle and port budgets
----------------------

A beat is written 8 cycles after acceptance, or 9 after a phase wait, within the bound of 10.
The write latency is the same for every bank, because all banks share one phase after reset
and the crossbar path is one cycle for every bank.

The crossbar path is the tightest crossing of the two levels: a lookup register in the spine,
the grant (which reads the bank's hold), a 4:1 select and up to 242 um of spine wire (next
subsection), into the bank's input register behind one input buffer. The bank's port budgets
share each cycle with the top. They are stated once, by pin group, in
constraints/bank_budgets.tcl. The bank's SDC takes each share as its input or output delay,
signoff/eca_bank.toml holds the same shares (`make bank-budgets` compares them), and the top is
laid out against a budget view of the bank built from them.

A share is the top's part of the cycle, counted from the bank copy's mean clock arrival at its
flops. For an input it is the latest arrival at the bank's input buffer. For an output the bank
must deliver the pin by the period less the uncertainty less the share. Each share lies between
what the top's path needs and what the bank's path needs, so that each side keeps at least 20 ps.
The needs were read on the flat timing at SS of the release 1.0 layouts (340a0dc), by
`make eca-port-budget`, with the worst of the four placements:

============== ==== ===== ========= ========= ========= ==========================================
group          dir  mode  top needs bank needs share     reason
============== ==== ===== ========= ========= ========= ==========================================
`in_valid`     in   func  639.4     726.6     68%       grant and spine wire, then the bank's
                                                        input register clock-gate enable
`in_kind`      in   func  558.5     865.7     70%       lookup register, grant, select, wire
`in_drain*`    in   func  512.4     757.8     65%       drain command register and wire
`in_stripe`    in   func  685.2     855.4     75%       lookup register, grant, select, wire
`in_word`      in   func  756.5     860.9     80%       lookup register, grant, select, wire
`in_data`      in   func  813.8     796.9     84%       lookup register, grant, select, wire
`in_coef`      in   func  752.9     795.9     80%       lookup register, grant, select, wire
`in_hold`,     out  func  679.3     174.1     75%       the crossbar's grant in the same cycle
`in_wait_full`
`out_*` drain  out  func  565.9     223.2     70%       drain stream to the egress
`out_written`, out  func  694.9     221.1     72%       reports to the stripe table
`out_done*`
`out_ready`    in   func  459.5     633.0     55%       egress register down the spine
`rst_n`        in   func  468.6     866.9     60%       reset register beside the spine
`scan_in`      in   func  546.2     694.8     62%       the top's scan port delay and feed
`scan_out`     out  func  470.6     334.8     55%       feed to the top's scan port
`scan_in`,     both shift                     50%       scan ports and feeds at 10 ns
`scan_out`
============== ==== ===== ========= ========= ========= ==========================================

For an input the top needs its latest arrival and the bank needs its earliest required time,
both after the copy's mean clock. For an output the top needs the period less 30 ps of
uncertainty less its earliest required time, and the bank needs its latest arrival. A split
sits where each side has room, closer to the side whose figure rests on a path the flow had no
reason to shorten. Given 600 ps, the bank had let its `in_data` and `in_coef` paths run to
797 ps, so there the two needs overlapped, and the bank rebuilt against 84% and 80% meets them
(its input registers take about 60 ps after their buffer).

The top's layout never sees a share through the bank's own timing view, which times the pins
as built. A top laid out against that view drifts past a split fitted by hand, which is what
record r15 showed. The top's flow therefore reads a budget view of the bank at SS: the bank's
slow view in which the setup of each budgeted input and the clock-to-output of each budgeted
output are constants, set so that the top meets every share 30 ps inside it. The constants count
from the bank's mean insertion from its clock pin at SS, which the bank's view session writes
beside the views, and the output delays allow for the top's 10% derate on the bank's views. The
30 ps are the 20 ps kept at sign-off and 10 ps for the change from estimated to extracted
wires. The fast view stays the bank's own, for hold. Synthesis, placement, the clock tree and
routing of the top all read the budget view, while sign-off and flat timing read the bank's own
views and netlist.

`scan_in` and `scan_out` are used in shift mode, where they get half of the 10 ns period. In
func mode `scan_en` is held at 0, but the scan input of a chain's first flop is still timed, so
the pins keep a func share that both sides meet. It covers the top's own scan port delay of 20%
of the period and its feed to the northern banks. `make eca-port-budget` judges every group in
func mode and the scan groups in shift mode as well, each in its own session. In shift mode the
timer passes no clock edge through a clock gate whose test enable is held, so only the scan
inputs whose first flop is ungated are timed there (1 of 8 in each bank). Sign-off's own timing
covers the rest.

On the layouts of commit 308be4c every group keeps its share on both sides in all four
placements (runs/reports/port_budget.txt). The least margin of each side over the four
placements, in ps:

============== ===== ============================ ========== ===========
group          mode  top's figure, banks 0 to 3   top margin bank margin
============== ===== ============================ ========== ===========
`in_valid`     func  602.5, 594.1, 602.7, 601.6   77.3       83.4
`in_kind`      func  476.3, 402.2, 528.9, 439.0   171.1      184.0
`in_drain*`    func  443.8, 445.4, 408.3, 403.8   204.6      141.0
`in_stripe`    func  633.0, 649.2, 651.5, 653.0   97.0       141.5
`in_word`      func  681.3, 624.7, 716.1, 724.8   75.2       91.5
`in_data`      func  717.1, 698.0, 774.0, 774.4   65.6       36.0
`in_coef`      func  635.5, 612.9, 732.8, 734.0   66.0       62.7
`in_hold`      func  594.8, 574.4, 606.2, 581.7   143.8      38.5
`out_*` drain  func  575.7, 566.7, 392.7, 393.4   124.3      71.8
`out_written`, func  609.1, 595.5, 615.3, 612.1   104.7      50.8
`out_done*`
`out_ready`    func  381.1, 356.2, 379.6, 388.5   161.5      123.6
`rst_n`        func  526.8, 436.7, 399.1, 316.3   73.2       265.5
`scan_in`      func  430.9, 420.5, 320.9, 326.6   189.1      129.0
`scan_out`     func  438.5, 418.2, 348.6, 330.5   111.5      133.2
`scan_in`      shift 2122.5 to 2232.4             2767.6     4749.0
`scan_out`     shift 2128.9 to 2237.0             2763.0     4683.2
`clk`          func  249.2, 242.3, 240.6, 239.1   145.8      \-
============== ===== ============================ ========== ===========

For an output the top's figure is its time from the pin to its register. For `clk` it is the
arrival at the bank's root buffer, against 395 ps. The top's arrivals at the `in_*` pins fell
from up to 813.8 ps to 774.4 ps once its layout was timed against the budget view.

Spine wire delay
~~~~~~~~~~~~~~~~

The longest spine bus is the egress, the drain stream of the northern banks running south to the
egress registers. On the routed top (layout f3efee9, bank layout 3c0af16) its longest path spans
323.4 um (Manhattan) from `u_bank1/out_data[42]` to its `dma_data` register. The crossbar's paths
span up to 242 um from the lookup register to a bank pin, more than the 150 um taken above.

Repeated wire is estimated after *Investigation of Performance Metrics for Interconnect Stack
Architectures*, Section 2.1, equation (2), the worst-case delay with the repeater count and size
that minimise it. Its stacks (Table 2) are 130 and 90 nm, with intermediate pitches of 275 nm and
more, and it gives no delay per length, only bandwidth and energy plots built on it, so no case
of it fits ASAP7's M4 and M5 (48 nm pitch) or M6 and M7 (64 nm). The equation is evaluated with
the kit's figures instead. The minimum inverter is `INVx1_ASAP7_75t_R` at SS, with 0.58 fF of
input and 8.0 kOhm, so that 0.7 R is the 5.6 ps/fF load slope of its delay table. The wire takes
the extraction rules at minimum width and spacing. M5 (19.0 Ohm/um, 0.036 fF/um to ground,
0.095 fF/um to each neighbour) then takes 347 ps/mm with quiet neighbours and 477 ps/mm with both
switching against the wire, with an inverter of 13 to 18 x INVx1 every 43 to 33 um. M6 and M7
take 268 to 402 ps/mm and M3 421 to 572 ps/mm. The table applies the M5 figures to each path's
Manhattan length beside the paths measured flat at SS in func mode by `make eca-spine-buses`,
which writes runs/reports/spine_buses.txt:

========================================= ====== ======================= ==== ===== ===== ==========
path                                      length stages                  wire cells total estimate,
                                          (um)                           (ps) (ps)  (ps)  M5 (ps)
========================================= ====== ======================= ==== ===== ===== ==========
egress from `u_bank1/out_data[42]`        323.4  2 BUFx3, 3 select gates 67.5 403.1 470.6 112 to 154
egress, worst slack (+202.4 ps)           300.8  2 BUFx3, 3 select gates 69.0 441.5 510.5 104 to 144
drain command to `u_bank0/in_drain`       253.6  INVx1, 4 BUFx2          58.5 289.9 348.4 88 to 121
crossbar, gate to `u_bank3/in_data[10]`   238.7  4 repeaters             44.0 243.7 287.7 83 to 114
========================================= ====== ======================= ==== ===== ===== ==========

Each path runs from the bank pin, the register output or the crossbar's last gate to the bank pin
or the capturing register, without clock to output. The routed paths take 2.5 to 5 times the
estimate and close at SS with 78 to 247 ps of slack. Equation (2) has no term for a repeater's
own output load, and repair placed mostly BUFx2 and BUFx3 cells, which meet slew and slack, in
place of the large inverters above. On the egress, three of the five stages are the gates of the
four-bank select (251 ps of 403 ps), and the wire lies mostly on M3 and M5 (183 and 98 um of
327 um routed), where M3 alone would give 136 to 185 ps. Signals are routed at minimum width, as
the estimate assumes. At a bank input the wire ends on one buffer inside the bank (0.5 fF, about
2 um of M5).

Power grid
----------

Static IR drop is at most 2% of the supply on each rail, split as 1.5% for the top grid and
0.5% inside a bank, because the drops of the two levels add. Each `fakeram_256x128` is counted
at 3 mW and each `fakeram7_256x32` at 1 mW. The bank grid runs M1 and M2 rails, M5 straps
every 2.7 um and M6 straps every 5.4 um, which are its supply pins. The M5 pitch is half the M6
pitch because each rail reaches M5 through a single-cut via stack, and a clock buffer's current
through one such stack broke the bank's share at 5.4 um. The top adds M5 and M6 straps at
5.4 um and M7 straps at 10.8 um over its own logic, joins the banks' M6 straps from M7, and
carries an M8 and M9 mesh of 2 um straps every 6.25 um, the layers' widest, fed from bumps.
Each rail's bumps are 50 um apart, VDD at 8.125 um plus multiples of 50 um in both axes and
VSS at 30 um plus multiples of 50 um: 70 VDD and 63 VSS bumps. Each bump lands on a 16 um square
pad above M9 and joins, through vias over the pad's whole footprint, every M9 strap of its own
rail that lies wholly under the pad (three straps 2 um wide and 6.25 um apart, two for the westmost VDD column); the other rail's
straps pass under the pad unconnected. The static drop check models each bump by that footprint,
as feed points on the centre line of each such strap every 3.5 um along the pad
(`scripts/bump_sources.py`, which writes them into `signoff/eca_common.toml`, prints the bump map for
integration and checks that the two agree). A single point a bump, the model before, spreads
each bump's current from one spot of one 2 um strap and overstates the drop near every bump.

================ ========== ==============================================
rail             limit      measured
================ ========== ==============================================
bank VDD, VSS    0.5%       0.295%, 0.254% (bank sign-off, layout 3c0af16)
top VDD, VSS     1.5%       0.711%, 0.726% (top sign-off, layout f3efee9)
================ ========== ==============================================

Scan
----

Full mux-D scan with `SDFHx1`, whose single output inverts the chain. Flops are swapped after
the floorplan and stitched by location after global placement. Once the clock tree is built,
the bank's chains and the top's core chains are stitched again, one clock leaf after another,
so that a chain crosses between branches of the tree only where it leaves a leaf. Each bank has
8 chains and the top 8 core chains and 1 APB chain in `pclk`, all at top-level ports. A chain never ends on a
synchronizer's first stage. Scan ports are declared in the RTL with outputs tied low until
stitched.

Spare cells
-----------

Both levels carry spare cells for logic changes after tape-out that are made in metal alone.
A group holds two `INVx1`, two `NAND2x1`, two `NOR2x1`, an `AOI22x1`, an `AO22x1` (the library
has no 2:1 multiplexer, so an AO22 with a spare inverter on its select serves as one) and a
`DFFHQNx1` without scan, with every input on the group's own `TIELOx1` and every output open.
One group stands near the centre of each tile of 20 um in the bank and 25 um at the top, so
that any point of the logic lies within about 15 um of one, and a tile mostly under macros
gets none. A group gets its flop only where a register of the design stands within 20 um. The
flop's clock goes on `clk` at placement, is taken off while the tree is built and is then hung
on the clock leaf with the nearest sink, so that the spares neither reshape the tree nor draw a
leaf out. A flop with its clock tied would be an unclocked register, which the constraint
checks reject. The cells are fixed and dont_touch, and so are their tie nets, so no repair
moves or sizes them. Their names start with `spare_`.

========== ====== ====== ========== ================= ===================================
level      groups flops  cells      area (um2)        share of the design's cell area
========== ====== ====== ========== ================= ===================================
`eca_bank` 53     40     517        51.9              1.18%
`eca`      62     27     585        54.9              1.11%
========== ====== ====== ========== ================= ===================================

The density keeps the spares near 1% of the cell area, which serves the few gates that a
metal fix needs. The bank's placed utilization is 52.9% with the spares and 52.7% without
(`make utilization`), within the 52% target. Every sign-off check that reads the netlists
passed with the spares in (structure, equivalence, gate-level simulation, LVS, electrical and
the constraint checks, whole runs of record r16), and the floorplan check counts the spare
flops apart from the design's flops, which must all be scan flops. `make spare-cells` reports them on both routed
levels (layouts of 308be4c).

RTL freeze
----------

The RTL is frozen from commit `0c053c4`, with `LANES = 16` and the outlines below. Placed
with scan flops, the bank's cells, taps and macros take 52.2% of its core, and the two SRAM
bands with their 2.16 um halos leave a middle band of 43.1 um. After freeze an RTL change needs
a reason from a report, a review or a failing test, given in its commit and in runs/.

========== ==================== ==================== ================= =====================
level      die (um)             core (um)            core area (um2)   channels
========== ==================== ==================== ================= =====================
`eca_bank` 141.048 x 212.22     139.968 x 211.14     29,553            \-
`eca`      342.144 x 467.1      342.144 x 467.1      159,815           2.16 um, plain
========== ==================== ==================== ================= =====================

Read-only write error
---------------------

A write to a read-only register (`ID`, `STRIPE_STATE`, `STRIPE_SEEN`, `STRIPE_CFG`) completes
with `apb_pslverr` high. The error is decoded from `paddr` and `pwrite` on the `pclk` side of
`eca_apb` and ORed into `apb_pslverr`. Neither domain carries out such a write, so the
`clk`/`pclk` handshake is untouched and a core register keeps its wait states.

Release 1.2 made this change in metal on the routed top of release 1.1, with three of the top's
spare cells (`runs/r18_metal_eco.rst`, `runs/r20_release_1_2.rst`). The sources now carry it
and both levels are laid out from them on all layers. The patch stage, its patches and its
sign-off configuration (`eco/`, `tools/eco.mk`, `signoff/eca_eco.toml`) stay in the tree
outside the build. They run at commit `e11f3a2`, where `make eco-final` rebuilds the patched
top of release 1.2 from tag `v1.1`.
