-- stripe protocol between firmware, stripe table, crossbar, banks and egress
-- each bank holds one offset (one word) of each slot

const
  SLOTS: 1;
  BANKS: 2;
  PORTS: 2;
  FRAGS: 2;
  MAX_EXPECTED: 2;
  MAX_OPENS: 2;
  BANK_DEPTH: 2;
  EXTRA_BEATS: 1;

  -- protocol rules, false only to reproduce a counterexample
  HOLD_NEW_BEATS: true;
  COMMANDS_IN_ORDER: true;
  OPEN_WAITS_FOR_PORTS: true;

type
  slot_t: scalarset(SLOTS);
  bank_t: 0..BANKS-1;
  port_t: scalarset(PORTS);
  frag_t: 0..FRAGS-1;
  mask_t: 0..3;
  count_t: 0..MAX_EXPECTED;
  beat_id_t: 0..MAX_EXPECTED-1;
  sent_t: 0..MAX_EXPECTED+EXTRA_BEATS;
  gen_t: 0..MAX_OPENS;
  opens_t: 0..MAX_OPENS;
  buf_t: 0..1;
  row_count_t: 0..2;
  depth_t: 0..BANK_DEPTH;
  queue_t: 0..SLOTS;

  state_t: enum {FREE, OPENING, OPEN, DRAINING, CLOSING};
  kind_t: enum {BEAT, CORRECT, ABORT, DRAIN};

  beat_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    frag: frag_t;
    offset: bank_t;
    buf: buf_t;
    marked: boolean;
  end;

  port_state_t: record
    ram: beat_t;
    lookup: beat_t;
  end;

  item_t: record
    kind: kind_t;
    slot: slot_t;
    id: beat_id_t;
    buf: buf_t;
    rows: row_count_t;
  end;

  term_t: record
    added: 0..2;
    mapped: 0..2;
  end;

  word_t: record
    terms: array [beat_id_t] of term_t;
    corrected: boolean;
  end;

  bank_state_t: record
    fifo: array [0..BANK_DEPTH-1] of item_t;
    count: depth_t;
    correcting: boolean;
    correct_slot: slot_t;
    drain_slot: slot_t;
    drain_rows: row_count_t;
    words: array [slot_t] of word_t;
  end;

  ledger_t: record
    offset: bank_t;
    frag: frag_t;
    buf: buf_t;
  end;

  slot_table_t: record
    state: state_t;
    frag_mask: mask_t;
    row_mask: mask_t;
    expected: count_t;
    seen: mask_t;
    granted: count_t;
    written: count_t;
    active: buf_t;
    open_buf: buf_t;
    correcting: boolean;
    corrections: 0..1;
    closed: boolean;
    gen: gen_t;
    abort_done: array [bank_t] of boolean;
    abort_pending: array [bank_t] of boolean;
    drain_sent: array [bank_t] of boolean;
    drain_done: array [bank_t] of boolean;
    ledger: array [beat_id_t] of ledger_t;
    host_live: boolean;
    host_sent: sent_t;
  end;

var
  slots: array [slot_t] of slot_table_t;
  ports: array [port_t] of port_state_t;
  banks: array [bank_t] of bank_state_t;
  opens: opens_t;
  correction_running: boolean;
  correct_slot: slot_t;
  correct_pending: array [bank_t] of boolean;
  correct_done: array [bank_t] of boolean;
  drain_queue: array [0..SLOTS-1] of slot_t;
  drain_count: queue_t;
  egress_bank: bank_t;
  egress_rows: row_count_t;

-- helpers

function bit(i: 0..1): mask_t;
begin
  if i = 0 then return 1; else return 2; endif;
end;

function has(mask: mask_t; i: 0..1): boolean;
begin
  if i = 0 then return mask = 1 | mask = 3; else return mask = 2 | mask = 3; endif;
end;

function popcount(mask: mask_t): row_count_t;
begin
  if mask = 3 then return 2; elsif mask = 0 then return 0; else return 1; endif;
end;

function join(a: mask_t; b: mask_t): mask_t;
begin
  if a = b then return a; elsif a = 0 then return b; elsif b = 0 then return a; else return 3; endif;
end;

function leaving(old_mask: mask_t; new_mask: mask_t; seen: mask_t): boolean;
begin
  for f: frag_t do
    if has(old_mask, f) & !has(new_mask, f) & has(seen, f) then return true; endif;
  endfor;
  return false;
end;

function port_holds_marked(): boolean;
begin
  for p: port_t do
    if ports[p].ram.valid & ports[p].ram.marked then return true; endif;
    if ports[p].lookup.valid & ports[p].lookup.marked then return true; endif;
  endfor;
  return false;
end;

-- a waiting OPEN holds the APB access, so no other command is taken
function opening(): boolean;
begin
  return exists s: slot_t do slots[s].state = OPENING endexists;
end;

function old_beat_for_bank(s: slot_t; b: bank_t): boolean;
begin
  for p: port_t do
    if ports[p].ram.valid & ports[p].ram.slot = s & ports[p].ram.offset = b
       & ports[p].ram.buf != slots[s].active then return true; endif;
    if ports[p].lookup.valid & ports[p].lookup.slot = s & ports[p].lookup.offset = b
       & ports[p].lookup.buf != slots[s].active then return true; endif;
  endfor;
  return false;
end;

function bank_holds_slot(b: bank_t; s: slot_t): boolean;
begin
  for i: 0..BANK_DEPTH-1 do
    if i < banks[b].count & banks[b].fifo[i].slot = s then return true; endif;
  endfor;
  return false;
end;

function word_empty(w: word_t): boolean;
begin
  for k: beat_id_t do
    if w.terms[k].added != 0 then return false; endif;
  endfor;
  return !w.corrected;
end;

procedure clear_word(var w: word_t);
begin
  for k: beat_id_t do
    w.terms[k].added := 0;
    w.terms[k].mapped := 0;
  endfor;
  w.corrected := false;
end;

procedure clear_beat(var x: beat_t);
begin
  undefine x;
  x.valid := false;
end;

procedure push(b: bank_t; kind: kind_t; s: slot_t);
begin
  assert banks[b].count < BANK_DEPTH "bank input overrun";
  undefine banks[b].fifo[banks[b].count];
  banks[b].fifo[banks[b].count].kind := kind;
  banks[b].fifo[banks[b].count].slot := s;
  banks[b].count := banks[b].count + 1;
end;

procedure pop(b: bank_t);
begin
  for i: 0..BANK_DEPTH-1 do
    if i < BANK_DEPTH-1 then banks[b].fifo[i] := banks[b].fifo[i+1]; endif;
  endfor;
  undefine banks[b].fifo[BANK_DEPTH-1];
  banks[b].count := banks[b].count - 1;
end;

procedure enter_draining(s: slot_t);
begin
  slots[s].state := DRAINING;
  drain_queue[drain_count] := s;
  drain_count := drain_count + 1;
end;

-- reports from a bank to the stripe table; an unexpected report is an error

procedure report_written(s: slot_t);
begin
  if slots[s].state = OPEN then
    assert slots[s].written < slots[s].expected "written count passes expected count";
    slots[s].written := slots[s].written + 1;
    if slots[s].written = slots[s].expected then enter_draining(s); endif;
  elsif slots[s].state != CLOSING then
    error "written report for a slot that is FREE or DRAINING";
  endif;
end;

procedure report_correct(b: bank_t; s: slot_t);
begin
  if slots[s].state = CLOSING then
    return;
  endif;
  assert (slots[s].state = OPEN | slots[s].state = DRAINING) & slots[s].correcting
         & correction_running & correct_slot = s & !correct_done[b]
         "unexpected correction report";
  correct_done[b] := true;
  if forall i: bank_t do correct_done[i] endforall then
    slots[s].correcting := false;
    correction_running := false;
    undefine correct_slot;
    for i: bank_t do correct_done[i] := false; endfor;
  endif;
end;

procedure report_abort(b: bank_t; s: slot_t);
begin
  assert slots[s].state = CLOSING & !slots[s].abort_done[b] "unexpected abort report";
  slots[s].abort_done[b] := true;
  if forall i: bank_t do slots[s].abort_done[i] endforall then
    slots[s].closed := true;
  endif;
end;

procedure report_drain(b: bank_t; s: slot_t);
begin
  assert slots[s].state = DRAINING & slots[s].drain_sent[b] & !slots[s].drain_done[b]
         "unexpected drain report";
  slots[s].drain_done[b] := true;
end;

-- intended value of a drained word

procedure check_word(b: bank_t; s: slot_t);
var mapped: 0..1;
begin
  for k: beat_id_t do
    if k < slots[s].granted & slots[s].ledger[k].offset = b then
      if slots[s].ledger[k].buf = slots[s].open_buf & slots[s].corrections = 1 then
        mapped := 1;
      else
        mapped := 0;
      endif;
      assert banks[b].words[s].terms[k].added = 1 "granted beat not added exactly once";
      assert banks[b].words[s].terms[k].mapped = mapped "beat mapped by M the wrong number of times";
      assert has(slots[s].frag_mask, slots[s].ledger[k].frag) "drained word holds a fragment outside the mask";
    else
      assert banks[b].words[s].terms[k].added = 0 "drained word holds a beat that was not granted to it";
    endif;
  endfor;
end;

-- start state

startstate
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    slots[s].active := 0;
    slots[s].gen := 0;
    slots[s].closed := false;
    slots[s].correcting := false;
    slots[s].host_live := false;
    for b: bank_t do slots[s].abort_pending[b] := false; endfor;
  endfor;
  for p: port_t do
    clear_beat(ports[p].ram);
    clear_beat(ports[p].lookup);
  endfor;
  for b: bank_t do
    undefine banks[b];
    banks[b].count := 0;
    banks[b].correcting := false;
    banks[b].drain_rows := 0;
    for s: slot_t do clear_word(banks[b].words[s]); endfor;
    correct_pending[b] := false;
    correct_done[b] := false;
  endfor;
  opens := 0;
  correction_running := false;
  undefine correct_slot;
  undefine drain_queue;
  drain_count := 0;
  egress_bank := 0;
  egress_rows := 0;
end;

-- firmware

-- OPEN marks the beats of the slot that the ports hold when it is taken and takes effect once
-- they have left, so they are dropped. The host may start the new stripe at the take. Its
-- beats do not hold the OPEN and are granted only if they leave their port after the effect.

ruleset s: slot_t; frag_mask: 1..3; row_mask: 1..1; expected: 1..MAX_EXPECTED do
  rule "OPEN taken"
    slots[s].state = FREE & opens < MAX_OPENS & !opening()
    & frag_mask != 2
    & !slots[s].host_live
  ==>
  begin
    opens := opens + 1;
    slots[s].state := OPENING;
    slots[s].frag_mask := frag_mask;
    slots[s].row_mask := row_mask;
    slots[s].expected := expected;
    slots[s].gen := slots[s].gen + 1;
    for p: port_t do
      if ports[p].ram.valid & ports[p].ram.slot = s then ports[p].ram.marked := true; endif;
      if ports[p].lookup.valid & ports[p].lookup.slot = s then ports[p].lookup.marked := true; endif;
    endfor;
    slots[s].host_live := true;
    slots[s].host_sent := 0;
  end;
end;

ruleset s: slot_t do
  rule "OPEN takes effect"
    slots[s].state = OPENING
    & (!OPEN_WAITS_FOR_PORTS | !port_holds_marked())
  ==>
  begin
    for b: bank_t do
      assert word_empty(banks[b].words[s]) & !bank_holds_slot(b, s)
             "slot reopened before every bank finished with it";
    endfor;
    slots[s].state := OPEN;
    slots[s].seen := 0;
    slots[s].granted := 0;
    slots[s].written := 0;
    slots[s].open_buf := slots[s].active;
    slots[s].correcting := false;
    slots[s].corrections := 0;
    slots[s].closed := false;
    undefine slots[s].ledger;
    for b: bank_t do
      slots[s].abort_done[b] := false;
      slots[s].abort_pending[b] := false;
      slots[s].drain_sent[b] := false;
      slots[s].drain_done[b] := false;
    endfor;
  end;
end;

ruleset s: slot_t; frag_mask: 1..3; row_mask: 1..3; expected: 0..MAX_EXPECTED do
  rule "CORRECT"
    slots[s].state = OPEN & !correction_running & !opening()
    & frag_mask != 2 & row_mask != 2
    & slots[s].corrections = 0
    & !leaving(slots[s].frag_mask, frag_mask, slots[s].seen)
    & (expected = 0 | expected >= slots[s].granted)
  ==>
  begin
    slots[s].active := 1 - slots[s].active;
    slots[s].frag_mask := frag_mask;
    slots[s].row_mask := row_mask;
    if expected != 0 then slots[s].expected := expected; endif;
    slots[s].correcting := true;
    slots[s].corrections := 1;
    correction_running := true;
    correct_slot := s;
    for b: bank_t do
      correct_pending[b] := true;
      correct_done[b] := false;
    endfor;
    -- a smaller expected count can complete the slot at once
    if slots[s].written = slots[s].expected then enter_draining(s); endif;
  end;
end;

ruleset s: slot_t do
  rule "ABORT"
    slots[s].state = OPEN & !opening()
  ==>
  begin
    slots[s].state := CLOSING;
    slots[s].host_live := false;
    for b: bank_t do slots[s].abort_pending[b] := true; endfor;
    if correction_running & correct_slot = s then
      correction_running := false;
      undefine correct_slot;
      for b: bank_t do
        correct_pending[b] := false;
        correct_done[b] := false;
      endfor;
    endif;
    slots[s].correcting := false;
  end;

  rule "RELEASE"
    slots[s].state = CLOSING & slots[s].closed & !slots[s].host_live & !opening()
  ==>
  begin
    slots[s].state := FREE;
    slots[s].closed := false;
  end;

  rule "host stops sending"
    slots[s].host_live & slots[s].state != OPEN & slots[s].state != OPENING
  ==>
  begin
    slots[s].host_live := false;
  end;
end;

-- ingress: host beat into the port, lookup, then grant or drop

ruleset p: port_t; s: slot_t; f: frag_t; o: bank_t do
  rule "beat enters port and reads coefficients"
    !ports[p].ram.valid & slots[s].host_live
    & slots[s].host_sent < slots[s].expected + EXTRA_BEATS
  ==>
  begin
    slots[s].host_sent := slots[s].host_sent + 1;
    ports[p].ram.valid := true;
    ports[p].ram.slot := s;
    ports[p].ram.gen := slots[s].gen;
    ports[p].ram.frag := f;
    ports[p].ram.offset := o;
    ports[p].ram.buf := slots[s].active;
    ports[p].ram.marked := false;
  end;
end;

ruleset p: port_t do
  rule "lookup register loads"
    ports[p].ram.valid & !ports[p].lookup.valid
  ==>
  begin
    ports[p].lookup := ports[p].ram;
    clear_beat(ports[p].ram);
  end;

  rule "beat dropped"
    ports[p].lookup.valid
    & (slots[ports[p].lookup.slot].state != OPEN
       | !has(slots[ports[p].lookup.slot].frag_mask, ports[p].lookup.frag)
       | slots[ports[p].lookup.slot].granted = slots[ports[p].lookup.slot].expected)
  ==>
  begin
    clear_beat(ports[p].lookup);
  end;

  rule "beat granted"
    ports[p].lookup.valid
    & slots[ports[p].lookup.slot].state = OPEN
    & has(slots[ports[p].lookup.slot].frag_mask, ports[p].lookup.frag)
    & slots[ports[p].lookup.slot].granted < slots[ports[p].lookup.slot].expected
    & banks[ports[p].lookup.offset].count < BANK_DEPTH
    & !(HOLD_NEW_BEATS & correct_pending[ports[p].lookup.offset]
        & correct_slot = ports[p].lookup.slot
        & ports[p].lookup.buf = slots[ports[p].lookup.slot].active)
  ==>
  var s: slot_t;
  var b: bank_t;
  var k: beat_id_t;
  begin
    s := ports[p].lookup.slot;
    b := ports[p].lookup.offset;
    k := slots[s].granted;
    assert ports[p].lookup.gen = slots[s].gen "beat of an earlier stripe granted to a reopened slot";
    slots[s].ledger[k].offset := b;
    slots[s].ledger[k].frag := ports[p].lookup.frag;
    slots[s].ledger[k].buf := ports[p].lookup.buf;
    slots[s].seen := join(slots[s].seen, bit(ports[p].lookup.frag));
    slots[s].granted := k + 1;
    push(b, BEAT, s);
    banks[b].fifo[banks[b].count - 1].id := k;
    banks[b].fifo[banks[b].count - 1].buf := ports[p].lookup.buf;
    clear_beat(ports[p].lookup);
  end;
end;

-- crossbar commands, in the per-bank channel with the beats

ruleset b: bank_t; s: slot_t do
  rule "ABORT to bank"
    slots[s].abort_pending[b] & banks[b].count < BANK_DEPTH
  ==>
  begin
    slots[s].abort_pending[b] := false;
    push(b, ABORT, s);
  end;
end;

ruleset b: bank_t do
  rule "CORRECT to bank"
    correct_pending[b] & banks[b].count < BANK_DEPTH
    & !old_beat_for_bank(correct_slot, b)
    & (!COMMANDS_IN_ORDER | forall s: slot_t do !slots[s].abort_pending[b] endforall)
  ==>
  begin
    correct_pending[b] := false;
    push(b, CORRECT, correct_slot);
  end;

  rule "DRAIN to bank"
    drain_count > 0 & banks[b].count < BANK_DEPTH
    & !slots[drain_queue[0]].correcting & !slots[drain_queue[0]].drain_sent[b]
  ==>
  begin
    slots[drain_queue[0]].drain_sent[b] := true;
    push(b, DRAIN, drain_queue[0]);
    banks[b].fifo[banks[b].count - 1].rows := popcount(slots[drain_queue[0]].row_mask);
  end;
end;

-- banks, each taking its input in order

ruleset b: bank_t do
  rule "bank rewrites word under correction"
    banks[b].correcting
  ==>
  var s: slot_t;
  begin
    s := banks[b].correct_slot;
    for k: beat_id_t do
      if banks[b].words[s].terms[k].added != 0 then
        assert banks[b].words[s].terms[k].mapped = 0 "word mapped twice";
        banks[b].words[s].terms[k].mapped := 1;
      endif;
    endfor;
    banks[b].correcting := false;
    undefine banks[b].correct_slot;
    report_correct(b, s);
  end;

  rule "bank takes beat"
    banks[b].count > 0 & banks[b].fifo[0].kind = BEAT
    & !(banks[b].correcting & banks[b].correct_slot = banks[b].fifo[0].slot)
  ==>
  var s: slot_t;
  var k: beat_id_t;
  begin
    s := banks[b].fifo[0].slot;
    k := banks[b].fifo[0].id;
    if banks[b].fifo[0].buf = slots[s].open_buf then
      assert !banks[b].words[s].corrected "old-buffer beat reached the bank after its CORRECT";
    else
      assert banks[b].words[s].corrected "new-buffer beat reached the bank before its CORRECT";
    endif;
    assert banks[b].words[s].terms[k].added = 0 "beat added twice";
    banks[b].words[s].terms[k].added := 1;
    pop(b);
    report_written(s);
  end;

  rule "bank takes CORRECT"
    banks[b].count > 0 & banks[b].fifo[0].kind = CORRECT
  ==>
  var s: slot_t;
  begin
    s := banks[b].fifo[0].slot;
    assert !banks[b].correcting "second correction at a bank";
    banks[b].correcting := true;
    banks[b].correct_slot := s;
    banks[b].words[s].corrected := true;
    pop(b);
  end;

  rule "bank takes ABORT"
    banks[b].count > 0 & banks[b].fifo[0].kind = ABORT
  ==>
  var s: slot_t;
  begin
    s := banks[b].fifo[0].slot;
    pop(b);
    assert !bank_holds_slot(b, s) "beat of the slot behind its ABORT";
    clear_word(banks[b].words[s]);
    if banks[b].correcting & banks[b].correct_slot = s then
      banks[b].correcting := false;
      undefine banks[b].correct_slot;
    endif;
    report_abort(b, s);
  end;

  rule "bank takes DRAIN"
    banks[b].count > 0 & banks[b].fifo[0].kind = DRAIN
  ==>
  var s: slot_t;
  begin
    s := banks[b].fifo[0].slot;
    assert !(banks[b].correcting & banks[b].correct_slot = s) "drain of a slot under correction";
    assert banks[b].drain_rows = 0 "DRAIN while the drain buffer is busy";
    check_word(b, s);
    clear_word(banks[b].words[s]);
    banks[b].drain_slot := s;
    banks[b].drain_rows := banks[b].fifo[0].rows;
    pop(b);
    report_drain(b, s);
  end;
end;

-- egress, offset order: bank 0 rows, then bank 1 rows

rule "egress beat"
  drain_count > 0 & banks[egress_bank].drain_rows > 0
==>
var s: slot_t;
var last: boolean;
begin
  s := drain_queue[0];
  assert banks[egress_bank].drain_slot = s "drain stream of another slot";
  assert banks[egress_bank].drain_rows + egress_rows = popcount(slots[s].row_mask)
         "bank and egress disagree on the row mask";
  banks[egress_bank].drain_rows := banks[egress_bank].drain_rows - 1;
  egress_rows := egress_rows + 1;
  last := egress_bank = BANKS-1 & egress_rows = popcount(slots[s].row_mask);
  if egress_rows = popcount(slots[s].row_mask) then
    egress_rows := 0;
    undefine banks[egress_bank].drain_slot;
    if egress_bank = BANKS-1 then egress_bank := 0; else egress_bank := egress_bank + 1; endif;
  endif;
  if last then
    for i: bank_t do
      assert slots[s].drain_done[i] "last egress beat before every bank finished its drain";
    endfor;
    slots[s].state := FREE;
    for i: 0..SLOTS-1 do
      if i + 1 < drain_count then drain_queue[i] := drain_queue[i+1]; endif;
    endfor;
    drain_count := drain_count - 1;
    undefine drain_queue[drain_count];
    undefine slots[s].ledger;
  endif;
end;

-- properties

invariant "counts in order"
  forall s: slot_t do
    slots[s].state = OPEN -> (slots[s].written <= slots[s].granted & slots[s].granted <= slots[s].expected)
  endforall;

invariant "one correction at a time"
  forall s: slot_t do
    slots[s].correcting -> (correction_running & correct_slot = s)
  endforall;

liveness "every slot can return to FREE with nothing in flight"
  drain_count = 0
  & (forall s: slot_t do slots[s].state = FREE endforall)
  & (forall p: port_t do !ports[p].ram.valid & !ports[p].lookup.valid endforall)
  & (forall b: bank_t do banks[b].count = 0 & !banks[b].correcting & banks[b].drain_rows = 0 endforall);
