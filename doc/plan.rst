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
valid bit is clear accumulates onto zero. The bank input register reloads every slot, so a
staging register carries half 1.

A drain or correction read takes the read edge of a slot whose beat needs no SRAM read (its
word is not yet valid, or it takes the forward), or of an idle slot. Each stripe brings
exactly 32 first writes per bank, as many as its drain needs. A drain read that has waited
16 slots takes a whole slot through the bank's hold.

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
`in_rows`                        in    new row mask of a correct, not used by the bank
`in_hold`                        out   no transfer at the next edge, high at least every
                                       other cycle
`in_drain`                       in    drain start, a one-cycle pulse taken at any edge
`in_drain_stripe`                in    slot to drain, with `in_drain`
`in_drain_rows`                  in    row mask of the drain, with `in_drain`
`out_valid`, `out_ready`         out,  drain stream, one row of one word per transfer
                                 in
`out_data`, `out_row`,           out   row data, row, last row of the word
`out_word_last`
`out_written`,                   out   a beat's last partial-sum write has taken place
`out_written_stripe`
`out_done`, `out_done_kind`,     out   a correct, abort or drain has finished in this bank
`out_done_stripe`
`scan_en`, `scan_in`, `scan_out` in,   eight scan chains
                                 out
`clk`, `rst_n`                   in    core clock, synchronized core reset
================================ ===== ======================================================

A correct is sent to a bank once no beat of its stripe looked up in the old buffer and bound
for that bank remains ahead of it, and beats of the stripe looked up in the new buffer are
not granted to that bank until it has taken the correct. An abort is sent once the slot has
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
