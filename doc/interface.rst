Interface
=========

The accumulator `eca` takes fragment beats of Reed-Solomon stripes on four ingress ports,
multiplies each beat by one coefficient per output row and adds the products into partial
sums. When a stripe has received all its beats, the partial sums are the rebuilt fragments
and are sent on the egress port. Firmware programs stripes and coefficients over APB.
This document gives everything that can be seen at the ports and registers.

Arithmetic
----------

All products are in GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D).
Addition is XOR. Byte `k` of a 256-bit beat is bits `8k+7:8k`.

A stripe slot `s` (0 to 7) holds four output rows. For each offset `o` (0 to 127) and row
`r` (0 to 3), the partial sum is

    P[s][r][o] = XOR over accepted beats b of slot s at offset o of  C[s][buf(b)][frag(b)][r] * data(b)

where the product is taken byte by byte, `buf(b)` is the coefficient buffer that beat `b`
was looked up in, and `C[s][buf][f][r]` is byte `r` of coefficient word `{s, buf, f}`.
A beat is accepted when it is granted to a bank, see Ingress. A correction replaces the
partial sums as given in Correction.

Ports
-----

Ingress and egress are in the `clk` domain. APB and `apb_irq` are in the `pclk` domain.
The two clocks are asynchronous.

========================== ===== ===== ====================================================
port                       dir   width meaning
========================== ===== ===== ====================================================
`clk`                      in    1     core clock, 1.0 GHz
`rst_n`                    in    1     core reset, active low, asynchronous assertion
`pclk`                     in    1     APB clock, 100 MHz
`presetn`                  in    1     APB reset, active low, asynchronous assertion
`rxN_valid`                in    1     ingress beat valid, N = 0 to 3
`rxN_ready`                out   1     ingress ready
`rxN_data`                 in    256   fragment data
`rxN_stripe`               in    3     stripe slot
`rxN_frag`                 in    4     fragment index 0 to 15
`rxN_offset`               in    7     beat offset in the 4 KiB fragment
`dma_valid`                out   1     egress beat valid
`dma_ready`                in    1     egress ready
`dma_data`                 out   256   rebuilt data, row `dma_row` at offset `dma_offset`
`dma_stripe`               out   3     stripe slot
`dma_row`                  out   2     output row
`dma_offset`               out   7     beat offset
`dma_last`                 out   1     last beat of the stripe
`apb_paddr`                in    12    byte address, bits 1:0 ignored
`apb_psel`                 in    1     APB select
`apb_penable`              in    1     APB enable
`apb_pwrite`               in    1     APB write
`apb_pwdata`               in    32    APB write data
`apb_prdata`               out   32    APB read data
`apb_pready`               out   1     APB ready
`apb_pslverr`              out   1     APB error
`apb_irq`                  out   1     interrupt, level, active high
`scan_en`                  in    1     scan shift enable
`scan_in`                  in    41    scan chain inputs
`scan_out`                 out   41    scan chain outputs
========================== ===== ===== ====================================================

A transfer takes place on a rising edge of `clk` at which both valid and ready are high.
`rxN_ready` and `dma_valid` are low while `rst_n` is low, without waiting for the clock.
Neither valid nor data may depend on ready. A beat offered on an ingress port may be held
or withdrawn freely before it is taken. Once `dma_valid` is high, the egress beat and its
tags stay unchanged until it is taken, unless `rst_n` falls.

Scan chains: `scan_in[7:0]` and `scan_out[7:0]` are the eight core chains of the top level,
bit 8 the APB chain in `pclk`, and bits `9+8b` to `16+8b` the eight chains of bank `b`.
With `scan_en` low the scan inputs have no effect and the scan outputs carry no data.

Stripe slots
------------

Each slot is in one of four states.

===== ========= ====================================================================
code  state     beats of the slot
===== ========= ====================================================================
0     FREE      dropped and counted as errors
1     OPEN      looked up, accumulated and counted
2     DRAINING  dropped and counted as errors
3     CLOSING   dropped and counted as errors
===== ========= ====================================================================

Each slot holds a fragment mask, a row mask, an expected beat count, a seen mask, a
granted count, a written count, an error count and its active coefficient buffer.

* OPEN: a command OPEN on a FREE slot. The masks and expected count come from `ARG`; the
  seen mask and all counts are cleared. The active buffer is kept. The command takes effect
  once the beats tagged with the slot that the ports held (skid, memory read or lookup stage)
  at its take edge have left them, so that a beat taken at a port before the command is
  always dropped. Beats of a slot that is not OPEN leave the port without waiting for their
  bank, so this wait is a few cycles, longer only while older beats in the same port wait for
  their banks. Beats taken after the take edge do not prolong it. Such a beat is granted if it
  leaves its port after the command has taken effect, and is dropped otherwise, so firmware
  sends a stripe's beats once the write of its OPEN has completed.
* OPEN to DRAINING: the written count equals the expected count, also when a CORRECT lowers
  the expected count to the written count. A drain waits for the slot's correction. The written count counts
  beats whose partial-sum write has completed in every SRAM.
* DRAINING to FREE: the last egress beat of the slot is taken. The slot is FREE, and
  `IRQ_STATUS.drained[s]` set, one cycle after that beat is taken. A command or COEF write
  taken at the next `clk` edge still finds the slot DRAINING.
* OPEN to CLOSING: a command ABORT. Every bank then clears the slot's partial sums and stops
  any correction of the slot. When all four banks have done so, `closed` is set in
  `STRIPE_STATE` and `IRQ_STATUS.closed[s]` is set.
* CLOSING to FREE: a command RELEASE after `closed` is set. Firmware issues it once the
  receive pipeline holds no more beats tagged with the slot, so that late beats of the
  aborted stripe are dropped and never reach a stripe that reuses the slot. RELEASE clears
  `closed`.

A slot keeps its masks and counts when it becomes FREE, until the next OPEN.

Ingress
-------

Each port has a skid register. A port holds at most four beats: two in its skid register, one
in the memory read stage and one in the lookup register. `rxN_ready` comes from a register and is high when the skid
register is empty or is emptied in the same cycle. Beats of one port keep their order.
Ports are independent: a port whose beat waits does not stop the others.

The beat's coefficient word `{stripe, active buffer, frag}` is read from the port's own
copy of the coefficient memory. The beat then waits for its bank, `offset[1:0]`.

When a beat leaves the port it is either granted to its bank or dropped. It is dropped
and counts one error of its slot when, at that time,

1. the slot is not OPEN, or
2. its fragment is outside the slot's fragment mask, or
3. the slot's granted count has reached the expected count.

Otherwise it is granted: the granted count increases by one and the fragment's bit is set
in the seen mask. Beats of one slot that leave in the same cycle are counted in port order
0 to 3, so that the expected count is never passed and the written count cannot exceed it.

Each bank takes at most one beat every two cycles. Ports that wait for one bank are served
round robin. A beat that waits for its bank holds its port. A beat of a slot under correction
can also wait as given in Correction.

Latency
~~~~~~~

A lone beat (no other traffic) is taken at its ingress port at edge 0 and its partial-sum
write completes at edge 8, or at edge 9 when it meets its bank on the wrong phase of the bank's two-cycle slot.
The write latency is the same for every bank. It is observed at the ports as follows. A slot
is opened with an expected count of 1 and receives one beat. The first egress beat of the
slot is valid `DRAIN_LATENCY` cycles after the edge of the beat's partial-sum write, where
`DRAIN_LATENCY` is a constant of the design given in the table of constants below, and the
write latency is the time from that transfer to the first `dma_valid` less that constant.

Egress
------

A slot drains after it reaches DRAINING, one slot at a time, in the order in which slots
reached DRAINING (lower slot first within one cycle). A slot that waits for its correction
keeps its place, so the slots behind it wait too. For each offset 0 to 127 in turn, one
beat is sent for each row in the slot's row mask, lowest row first. `dma_data` is
`P[s][r][o]`. `dma_last` is high on the beat of offset 127 and the highest row in the mask.
A word that no accepted beat wrote reads as zero.

Correction
----------

A command CORRECT on an OPEN slot takes a 4x4 matrix `M` from `MATRIX0` to `MATRIX3` and a
new fragment mask, new row mask and optionally new expected count from `ARG`. Firmware
first writes the new coefficients into the slot's idle buffer. When the command is taken,

* the slot's active buffer flips, so every beat of the slot that is looked up afterwards
  uses the new coefficients,
* the new fragment mask, row mask and expected count (unless `ARG.expected` is 0) apply to
  every beat that leaves a port afterwards, and
* every partial sum of the slot written by beats granted before the command is replaced by

      P'[r] = XOR over j of M[r][j] * P[j]

  while partial sums of beats granted afterwards are added unchanged.

Beats of the slot keep flowing during the correction. A beat looked up in the old buffer
and granted after the command is a beat granted before it for the purposes above: the old
coefficients then go through `M`. Only one correction runs at a time. When every bank has
finished, `correcting` clears in `STRIPE_STATE` and `IRQ_STATUS.corrected` is set. An ABORT
of a slot under correction ends the correction without setting `corrected`. A drain
of the slot starts only after its correction has finished.

The banks stall only the corrected slot. Each bank rewrites the slot's partial sums in beat
slots in which no beat was granted to it, and takes one slot in nine for itself only when it
has had none for eight. A beat of the corrected slot whose partial sum the bank has not yet
rewritten waits inside the bank, and the bank rewrites that partial sum next. The beat is then
added in a slot that no other beat takes, or in the bank's own slot, and this can come after
`correcting` has cleared. While such a beat waits in a bank, the next beat of the corrected slot for the same bank waits in its port,
and, because a port keeps its order, the beats of other slots behind it in that port wait with
it. No other port waits for it.

A beat of the slot that was looked up in the old buffer is checked against the fragment mask
of before the command, and against the new one, so a fragment that the correction adds is
dropped from such a beat and counted as an error. Firmware requests the beats of an added
fragment after the write to `CMD`. An ABORT of a slot under correction clears `correcting` at
once, and no bank reports the stopped correction. A bank that issued its last rewrite step
before it took the abort may still report the correction, within 8 cycles of the abort.

Correction timing
~~~~~~~~~~~~~~~~~

The rewrite takes five beat slots (ten cycles) for each offset that the bank holds for the
slot: one read and four steps, one for each old row. A bank rewrites in slots in which no beat
is granted to it. After eight slots without one, it takes the next slot for itself, so it
never gets less than one slot in nine. A bank therefore reports the end of its rewrite within
3,271 cycles of taking the command, whatever the other traffic is (the derivation is in the
plan). `correcting` clears at most 3,280 cycles after it was set, plus the time the command
waits for beats of the slot looked up in the old buffer.

The rates below are measured from the cycle in which `correcting` is set until it clears, with
`dma_ready` toggling. Before the correction each slot holds a partial sum at every offset.

============== ================================================= ============================
traffic        pattern                                           other slots' rate
============== ================================================= ============================
mix A          each port sends fragment after fragment of its    at least 95% of the rate of
               own slot; the slot of port 0 is corrected         the same traffic with no
                                                                 correction
mix B          every port sends beats of the same four slots in  at least 16 bytes per cycle
               turn, one beat of each slot per offset, the ports
               starting at offsets 0, 33, 66 and 99; one of the
               four slots is corrected
============== ================================================= ============================

At the ports of the bank partition (see the bank interface in the plan), a bank that receives
no other transfer and no drain while it rewrites reports the end of its correction on
`out_done` exactly 10n + 7 cycles after the cycle in which `in_valid` carried the command,
where n is the number of the slot's words whose valid bit is set in that bank when it takes
the command. An abort report and a correction report of one bank never fall in one cycle:
both are marked as their command or the correction's last rewrite step passes the bank's input
register, which takes one command a slot, and both leave at slot edges. They come at least 2
cycles apart. An abort that takes the slot of the last rewrite step delays the correction
report by that slot (2 cycles).

A CORRECT is refused, and changes nothing, when

* the slot is not OPEN, or any correction is running,
* a fragment that leaves the mask (set in the old mask, clear in the new one) is in the
  seen mask,
* the new fragment mask or row mask is zero, or
* `ARG.expected` is above 2048, or is not zero and below the slot's granted count.

Registers
---------

Addresses are byte addresses. An access to an address not listed completes with
`apb_pslverr` high and no effect; a read then returns 0. `ARG`, `MATRIX0` to `MATRIX3` and
`ID` are held in the `pclk` domain and complete without wait states. All other registers
are in the `clk` domain. An access to them is passed to `clk` by a request and acknowledge
handshake and completes with wait states. Such an access completes with 4 or 5 wait states,
except an OPEN that waits as given in Stripe slots. While the core is in reset such an access
completes with `apb_pslverr` high, no effect and read data 0.

A command is taken, and any other write carried out, at the fourth rising `clk` edge after
the second rising `pclk` edge of the access (the first with `apb_penable` high), or at the
fifth when that `pclk` edge comes too close before a `clk` edge. An OPEN can wait longer, as
given in Stripe slots. A command has taken effect, or been refused, when its write completes.

=============== ============== ====== ========================================================
address         name           access content
=============== ============== ====== ========================================================
0x000           ID             RO     0x0ECA0001
0x004           ARG            RW     [15:0] fragment mask, [19:16] row mask,
                                      [31:20] expected count
0x010 + 4i      MATRIXi        RW     byte j (bits 8j+7:8j) is `M[i][j]`, i = 0 to 3
0x040           CMD            WO     [2:0] slot, [5:4] command: 0 OPEN, 1 CORRECT,
                                      2 ABORT, 3 RELEASE; other bits are ignored
0x044           IRQ_STATUS     RW1C   [7:0] drained, [15:8] closed, [16] corrected
0x048           IRQ_ENABLE     RW     same bits as `IRQ_STATUS`
0x080 + 8s      STRIPE_STATE   RO     [1:0] state, [2] active buffer, [3] correcting,
                                      [4] closed, [11:8] row mask, [27:16] written count
0x084 + 8s      STRIPE_SEEN    RO     [15:0] seen mask, [23:16] error count (stops at 255)
0x0C0 + 4s      STRIPE_CFG     RO     [15:0] fragment mask, [27:16] expected count
0x400 to 0x7FC  COEF           WO     coefficient word `{stripe, buffer, frag}` at
                                      `paddr[9:2]`
=============== ============== ====== ========================================================

Bits not listed read as 0, and a read of `CMD` returns 0 without an error. A write to a read-only (RO) register
completes with `apb_pslverr` high and has no effect.

A write to `CMD` completes with `apb_pslverr` high when the command is refused.

* OPEN is refused unless the slot is FREE, the fragment mask and row mask are not zero and
  the expected count is 1 to 2048.
* CORRECT is refused as given in Correction.
* ABORT is refused unless the slot is OPEN. A DRAINING slot cannot be aborted.
* RELEASE is refused unless the slot is CLOSING with `closed` set.

A write to `COEF` goes to all four copies of the coefficient memory in one `clk` cycle, in
which no port looks up. It is refused, with no effect, when the word is in the active buffer
of a slot that is not FREE. A refused COEF write, and every read of COEF, complete with
`apb_pslverr` high. A read returns 0.

`apb_irq` is high while `IRQ_STATUS & IRQ_ENABLE` is not zero, seen through a synchronizer
in `pclk`.

Requests that meet
------------------

============================================ ===================================================
case                                         outcome
============================================ ===================================================
two beats to one partial-sum word, any gap   both are added, in any order (XOR commutes)
beats of a slot and its CORRECT              beats granted before the command are mapped by `M`,
                                             later ones are not, see Correction
a beat of the corrected slot at a bank that  the beat waits in the bank until that partial sum
has not yet rewritten its partial sum        is rewritten, then is added unchanged; other
                                             slots' beats are granted meanwhile
two beats of the corrected slot for one      the first waits in the bank, the second waits in
bank, both unrewritten                       its port until the first has been added
ABORT while a beat of the slot waits in a    the waiting beat is discarded with the slot's
bank                                         partial sums
command and a beat of its slot in one cycle  the beat waits one cycle, so that refusal checks
                                             and counts see every beat granted before the
                                             command
new-buffer beat and CORRECT at one bank      the bank takes the command before any beat of the
                                             slot looked up in the new buffer
drain and correction in one bank             the drain of a slot waits for its correction,
                                             and the drains queued behind it wait too; the
                                             drain of another slot at the head of the queue
                                             runs beside the correction
COEF write to the idle buffer in use         allowed; lookups in that cycle wait one cycle
COEF write to an active buffer               refused unless the slot is FREE
command to a slot in each state              see Registers; refused commands change nothing
excess beats on several ports in one cycle   counted in port order, beats past the expected
                                             count are dropped
two slots complete in one cycle              the lower slot drains first
last egress beat of a slot and a command or  the command or write finds the slot DRAINING
COEF write taken at the next `clk` edge
W1C of a bit of `IRQ_STATUS` and a new       the bit stays set
event of that bit in one cycle
APB access while the core is in reset        `apb_pslverr`, no effect
============================================ ===================================================

Resets
------

Each reset may be asserted at any time and is applied synchronously in its own domain
through a two-register synchronizer.

`rst_n` alone clears every slot to FREE with all masks and counts zero, `IRQ_STATUS`,
`IRQ_ENABLE`, the active buffers, every bank's partial sums, corrections and drains.
Coefficient memory contents are kept. `rxN_ready` and `dma_valid` are low from the moment
`rst_n` falls until the core is out of reset. A handshake with `pclk` that is pending is
completed with `apb_pslverr`. `ARG` and `MATRIXi` are kept.

`presetn` alone clears `ARG` and `MATRIXi` and ends any APB access. The core sees it through
a synchronizer, abandons a pending request that it has not yet carried out, and carries on
with all slots as they are. A request that the core has already carried out keeps its
effect.

An access in the first cycle after a reset ends completes correctly. A `clk`-domain access
whose setup phase begins `RX_READY_DELAY` `clk` cycles or more after `rst_n` rises completes
normally. One begun earlier can get the answer of a core in reset. The ingress ports are
not ready until the core is out of reset, which takes at most `RX_READY_DELAY` cycles of
`clk` after `rst_n` rises. An APB access that starts as `presetn` rises waits until the APB
interface is out of reset.

=============== ================ ==========================================================
reset           minimum length   reason
=============== ================ ==========================================================
`rst_n`         40 ns            two `clk` stages and the bank reset register, then two
                                 `pclk` stages so that `pclk` abandons the handshake
`presetn`       40 ns            two `pclk` stages, then two `clk` stages so that the core
                                 abandons a pending request
both together   40 ns            as above
=============== ================ ==========================================================

Constants
---------

================== ======= ==========================================================
name               value   meaning
================== ======= ==========================================================
`DRAIN_LATENCY`    10      cycles from the last partial-sum write of a one-beat slot
                           to its first egress beat
`RX_READY_DELAY`   3       cycles of `clk` after `rst_n` rises until `rxN_ready` can rise
================== ======= ==========================================================
