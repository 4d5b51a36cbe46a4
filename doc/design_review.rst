Design review
=============

The plan was reviewed against the requirements by readers who had no part in it, in three
rounds. Each finding below gives the failing case, its severity, the fix in the
specification (doc/interface.rst and doc/plan.rst) or the reason for none, and the test or
run that covers it. Bench runs are named by their `+test=` argument of `eca_tb`.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At full rate every SRAM cycle is taken by beats, so a drain either takes beat slots
       (59.1 bytes per cycle) or starves, all eight slots fill and ingress stops.
     - high
     - Drain and correction reads use the read edge of a slot whose beat needs no read (word
       not yet valid, or forwarded) or of an idle slot. A drain read that has waited 16 slots
       takes a whole slot through the bank's hold.
     - `workload`, which completes and drains more than eight stripes and prints
       `ingress_bytes_per_cycle`; the bank bench's `forced`, in which the forced slot fires
   * - R2
     - A firmware write cycle between a beat's RAM read and its lookup register load gives the
       beat the RAM output of the write cycle.
     - high
     - The port reads its waiting beat's address every cycle, and the lookup register loads
       only from a read of that beat's own address in the cycle before.
     - `coef`: idle-buffer writes while lookup registers wait on a busy bank
   * - R3
     - A correction overtakes an in-flight beat of its stripe (the buffer read happens before
       the beat's write), or a beat in the RAM stage arrives behind the command with old
       coefficients.
     - high
     - The buffer flips at once and each beat carries its buffer. The crossbar sends the
       command to a bank after the stripe's last old-coefficient beat for that bank. A bank
       starts a word's rewrite only when its pipeline holds no earlier beat of that word.
     - bank pipeline model (doc/models.rst), `correct`: a beat of the stripe in each stage
       when the command is taken
   * - R4
     - Correcting one stripe held every port, so other stripes stopped for the whole rewrite,
       and a stalled egress delayed the rewrite.
     - high
     - Beats of the stripe keep flowing. Words are rewritten in order, or on demand before a
       beat that reaches them. The correction has its own 1024-bit buffer.
     - `correct_traffic`: a correction under interleaved traffic with `dma_ready` held low
   * - R5
     - The kit's SRAM models OR each write into the old word, so 0x5A plus 0x5A stores 0x5A.
     - high
     - Overwriting models of both SRAMs in sim/, named as the macros' models for RTL and
       netlist simulation.
     - every bench run
   * - R6
     - A beat of a fragment leaving the set is mapped by the matrix, or counted, so the stripe
       completes early or drains with a fragment missing.
     - high
     - Fragment mask and seen mask per stripe. Beats outside the mask are dropped and counted
       as errors. A correction is refused if a leaving fragment has been seen.
     - `correct` (late beat of a leaving fragment, refused correction), stripe protocol model
   * - R7
     - An abort left the banks' rewrite running into a reopened slot, and an abort during a
       drain let the old drain free the new slot.
     - medium
     - Abort goes to the banks in order with beats. The slot stays CLOSING until every bank
       has cleared it. Open is refused unless the slot is FREE, and a DRAINING slot cannot be
       aborted.
     - `abort`: abort mid-correction, release and reopen
   * - R8
     - Excess beats arriving at completion made the written count jump past the expected
       count, and an empty row mask blocked the drain queue.
     - medium
     - Beats that would pass the expected count are dropped before the crossbar, counted in
       port order. Opens with an empty mask or an expected count of 0 or above 2048 are
       refused.
     - `excess`, `refuse`
   * - R9
     - With 50 ps between top and banks, 5% derates on the non-common path and the bank's own
       tree, the flat skew reached 105 to 110 ps.
     - medium
     - Budget of 40 ps inside a bank (SRAM clock pins included), 40 ps between banks and top,
       20 ps reserve. LVT clock buffers, a bank tree of at most 200 ps, added delay in the
       trunk ahead of the centre branch.
     - flat clock report (runs/reports/flat_clock.txt, layout 242ae2b): 25.1 ps inside a
       bank, 2.3 ps between the bank means, 14.7 ps between banks and the top's flops, 38.0 ps
       over all sinks
   * - R10
     - The outline of 140 x 210 um at 52% leaves 2 um beside the macro stack, and a placed
       bank with scan and repair reaches 53 to 57%.
     - medium
     - Utilization counts cells, taps and macros on the placed design with scan flops. The
       outline is derived from the first synthesis and the macro stack with halos, and fixed
       at RTL freeze.
     - floorplan check in CI, first synthesis record in runs/
   * - R11
     - The bank input register reloads every slot while the previous beat's half 1 is still
       multiplied.
     - low
     - A staging register carries half 1.
     - `hazards`: back-to-back beats at full rate

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A beat looked up with new coefficients is granted to a bank before the correct
       command, because a beat with old coefficients waits on another port. The rewrite then
       maps the new product by the matrix a second time.
     - high
     - While a bank's correct command is pending, beats of the stripe looked up in the new
       buffer are not granted to that bank. Commands leave towards each bank in the order
       they were issued.
     - `correct`: old and new beats of the stripe waiting on different ports, stripe protocol
       model
   * - S2
     - With fragments arriving in order on each port, spare read edges occur only during the
       first fragment of a stripe, and a one-word drain buffer takes about 17 of the 128 drain
       reads then. The rest take beat slots, and the sustained rate falls to about 60 bytes
       per cycle.
     - high
     - None yet. Buffering the drain reads of a whole first fragment takes 16 to 112 words of
       1024 bits per bank, which does not fit the outline. The case is open and listed.
     - `workload` prints `fragment_ordered_bytes_per_cycle`, 59.58 over six rounds in its second phase,
       the four ports starting on the same edge (open item in signoff/pending)
   * - S3
     - A correction cannot add an output row, so a fragment lost after the stripe opened is
       rebuilt and then discarded.
     - medium
     - The correct command carries a new row mask, applied with the new fragment mask.
     - `correct`: row mask 0001 to 0011
   * - S4
     - A correction takes bank slots through the hold, so other stripes lose up to half their
       slots for about 320 cycles, while the requirement allows only the corrected stripe to
       stall.
     - high
     - A bank wait register holds one beat of the corrected stripe, and the rewrite takes only
       slots that the input register leaves free, or one in nine (third round, T1).
     - `correct_traffic` prints `correction_other_bytes_per_cycle` and the mix A and mix B
       rates, each from the command's take edge to the clear of `correcting`
   * - S5
     - Beats of an aborted stripe still in the receive pipeline pass the checks of a stripe
       that reopens the slot, and are added to it.
     - high
     - The slot stays CLOSING after the banks have cleared it, dropping its beats, until a
       RELEASE command, which firmware issues once the receive pipeline holds no beats of the
       slot. An OPEN takes effect once the beats of the slot that the ports held at its take
       edge have left them, which the stripe protocol model showed to be needed as well.
     - `abort`: late beats after an abort, stripe protocol model

Third round
-----------

The third round read only the requirements and the changed correction of the specification
and plan (a bank wait register in place of the bank-wide hold), and worked concrete cases
through them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Mix B: a port whose beat of the corrected slot meets a full wait register holds the
       beats of other slots behind it, while the text said that other slots' beats are
       granted as without the correction.
     - high
     - The text now states that a port keeps its order, so other slots' beats behind a
       waiting beat in the same port wait with it, and that the forced slot takes one slot in
       nine. The plan derives why a buffer per port cannot remove it under sustained mix B,
       and gives the mix B bound of 16 bytes per cycle.
     - `correct_traffic` (mix A and mix B parts, which print their rates against 95% and 16 bytes per cycle)
   * - T2
     - A beat of a fragment that the correction adds, looked up in the old buffer and leaving
       the port after the command, passes the new mask and is mapped by `M` with coefficients
       that firmware never wrote.
     - high
     - A beat looked up in the old buffer is also checked against the fragment mask of before
       the command (`correct_old_mask`), and is dropped as an error otherwise.
     - `correct`: in four slots, a beat of the added fragment and a beat of a kept fragment
       are read from the old buffer behind a beat that the command holds in its port, and the
       error count, seen mask and egress show the first dropped and the second mapped by `M`
   * - T3
     - A CORRECT and a grant of the same slot in one cycle: the refusal checks and counts
       could miss the granted beat.
     - high
     - Already prevented in the design (no beat of a slot is granted in the cycle in which a
       command to it is checked); now stated in the table of requests that meet.
     - `refuse`, `correct`
   * - T4
     - The first rewrite read could take the read edge of the command's own slot, before the
       write of a beat issued in the slot before.
     - high
     - The first read comes in the slot after the command's own, and a write lands before the
       read of the slot after next; now stated, with the rule that valid bits are set at
       issue.
     - `correct`, bank pipeline model
   * - T5
     - An ABORT of the corrected slot left undecided when `correcting` clears, whether a
       queued correct is sent, and whether a stopped correction reports; a write in flight
       after the abort could set a valid bit.
     - medium
     - `correcting` clears at the abort, a queued correct is dropped, a stopped correction
       does not report, and valid bits are set at issue, so a late write lands in a word that
       reads as zero.
     - `abort`, bank bench `wait` (an abort with a beat waiting)
   * - T6
     - The timing of `in_wait_full` against the crossbar's next grant was not given, and the
       port had no budget row.
     - medium
     - It is registered at the slot edge of the move and read by the grant in the next cycle
       without a register between; budget 75% of the period like `in_hold`.
     - bank bench `wait`, bank pipeline model (check shown to fail with a one-slot delay),
       bank sign-off port budgets
   * - T7
     - The 3,280-cycle bound on `correcting` was not derived.
     - medium
     - The plan derives 5 + 3,271 + 1 = 3,277 cycles, commands going ahead of beats.
     - `correct_traffic` (starved correction, timed against 3,280 cycles); bank bench `starve`
   * - T8
     - The idle report latency did not define n or the cycle count.
     - medium
     - n is the number of the slot's words whose valid bit is set when the bank takes the
       command; the latency, measured on the RTL, is 10n + 7 cycles from the cycle in which
       `in_valid` carries the command.
     - bank bench `report`, n = 0 to 32
   * - T9
     - Wording: report order between drain and correction reports, first writes per stripe
       ("at most"), "another correction is running".
     - low
     - Reports leave abort first, then correction, then drain; a CORRECT is refused while any
       correction runs.
     - `refuse`
