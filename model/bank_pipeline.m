-- one bank's read-modify-write pipeline, one rule per two-cycle slot
-- stages: input register, read (edges 4/5), accumulate (6/7), write (7/8)

const
  WORDS: 3;
  SLOTS: 2;
  BEATS: 3;
  PSEUDO_BEATS: 2;
  DRAIN_WAIT: 2;
  CORRECT_WAIT: 2;

  -- each rewrite unit (read or step) waits at most CORRECT_WAIT slots, then its forced
  -- slot, which a waiting beat can take once per word; the CORRECT's own slot and two
  -- slots for a word still in flight come on top
  CORRECT_BOUND: WORDS * (1 + PSEUDO_BEATS) * (CORRECT_WAIT + 1) + 2 * WORDS + 3;

  -- a beat still waiting after the last step takes the next forced slot at the latest
  WAIT_AFTER_CORRECT: CORRECT_WAIT + 1;

  -- set at the read stage; false reproduces a lost beat
  VALID_AT_READ: true;

type
  word_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  id_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  pseudo_t: 0..PSEUDO_BEATS-1;
  wait_t: 0..DRAIN_WAIT;
  starve_t: 0..CORRECT_WAIT;
  passed_t: 0..CORRECT_WAIT + 1;
  elapsed_t: 0..CORRECT_BOUND;
  left_t: 0..WAIT_AFTER_CORRECT;

  -- value as sets of beats: added unchanged, and mapped into each output row
  value_t: record
    raw: array [id_t] of boolean;
    mapped: array [pseudo_t] of array [id_t] of boolean;
  end;

  op_kind_t: enum {BEAT, STEP};

  -- an untracked beat is other-slot traffic whose data is left out
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    slot: slot_t;
    word: word_t;
    tracked: boolean;
    id: id_t;
    pseudo: pseudo_t;
    forward: boolean;
    data: value_t;
    source: value_t;
    expect: value_t;
  end;

  input_kind_t: enum {NONE, IN_BEAT, IN_CORRECT, IN_ABORT, IN_DRAIN, IN_OTHER_CORRECT};

  input_t: record
    kind: input_kind_t;
    slot: slot_t;
    word: word_t;
    tracked: boolean;
    id: id_t;
  end;

  waiting_t: record
    valid: boolean;
    word: word_t;
    id: id_t;
  end;

var
  sram: array [slot_t] of array [word_t] of value_t;
  word_valid: array [slot_t] of array [word_t] of boolean;
  ghost: array [slot_t] of array [word_t] of value_t;
  input: input_t;
  waiting: waiting_t;
  hold: boolean;
  read_stage: op_t;
  acc_stage: op_t;
  sent: beats_t;
  before_correct: array [id_t] of boolean;
  beat_slot: array [id_t] of slot_t;
  beat_word: array [id_t] of word_t;

  correct_sent: boolean;
  correct_state: enum {IDLE, ACTIVE, DONE, ABORTED};
  corrected: array [word_t] of boolean;
  rewrite_word: word_t;
  rewrite_next: pseudo_t;
  rewrite_buffer: value_t;
  rewriting: boolean;
  starve: starve_t;
  passed_over: passed_t;
  elapsed: elapsed_t;
  left_waiting: left_t;
  abort_sent: boolean;
  other_correct_sent: boolean;

  drain_state: enum {WAITING, DRAINING, DRAINED};
  drain_word: 0..WORDS;
  drain_wait: wait_t;
  drain_sent: boolean;

-- value arithmetic

function zero(): value_t;
var v: value_t;
begin
  for k: id_t do
    v.raw[k] := false;
    for j: pseudo_t do v.mapped[j][k] := false; endfor;
  endfor;
  return v;
end;

function add_beat(v: value_t; k: id_t): value_t;
var r: value_t;
begin
  r := v;
  r.raw[k] := !r.raw[k];
  return r;
end;

-- pseudo-beat j adds old row j times column j of M
function add_pseudo(v: value_t; old: value_t; j: pseudo_t): value_t;
var r: value_t;
begin
  r := v;
  for k: id_t do
    if old.raw[k] then r.mapped[j][k] := !r.mapped[j][k]; endif;
  endfor;
  return r;
end;

procedure clear_op(var x: op_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_input();
begin
  undefine input;
  input.kind := NONE;
end;

procedure clear_waiting();
begin
  undefine waiting;
  waiting.valid := false;
end;

procedure stop_rewrite();
begin
  rewriting := false;
  undefine rewrite_word;
  undefine rewrite_next;
  undefine rewrite_buffer;
end;

-- slot state

function holds_word(s: slot_t; w: word_t): boolean;
begin
  return (read_stage.valid & read_stage.slot = s & read_stage.word = w)
       | (acc_stage.valid & acc_stage.slot = s & acc_stage.word = w);
end;

function needs_rewrite(w: word_t): boolean;
begin
  return correct_state = ACTIVE & !corrected[w];
end;

function input_moves(): boolean;
begin
  return input.kind = IN_BEAT & input.slot = 0 & needs_rewrite(input.word);
end;

function waiting_ready(): boolean;
begin
  return waiting.valid & !needs_rewrite(waiting.word);
end;

function forced_drain(): boolean;
begin
  return drain_state = DRAINING & drain_wait = DRAIN_WAIT;
end;

function forced_correct(): boolean;
begin
  return starve = CORRECT_WAIT;
end;

-- the waiting beat's address uses the corrected slot, so no CORRECT may go ahead of it
function correct_stalls(): boolean;
begin
  return (input.kind = IN_CORRECT | input.kind = IN_OTHER_CORRECT)
       & (correct_state = ACTIVE | waiting.valid);
end;

-- the input register keeps its content through the next slot edge
function input_stalls(): boolean;
begin
  return correct_stalls()
       | (input.kind = IN_BEAT & !input_moves() & (forced_correct() | forced_drain()));
end;

function input_issues(): boolean;
begin
  return input.kind != NONE & !input_moves() & !input_stalls();
end;

function waiting_issues(): boolean;
begin
  return waiting_ready() & !input_issues();
end;

-- in_wait_full seen by the crossbar for the transfer of this slot
function wait_full_at_load(): boolean;
begin
  return (waiting.valid & !waiting_issues()) | input_moves();
end;

function slot0_open(): boolean;
begin
  return !drain_sent & !abort_sent;
end;

-- intended final value of a word

function intended(s: slot_t; w: word_t): value_t;
var v: value_t;
begin
  v := zero();
  for k: id_t do
    if k < sent & beat_slot[k] = s & beat_word[k] = w then
      if s = 0 & correct_state != IDLE & before_correct[k] then
        for j: pseudo_t do v.mapped[j][k] := true; endfor;
      else
        v.raw[k] := true;
      endif;
    endif;
  endfor;
  return v;
end;

-- every beat granted before the CORRECT mapped, with its unmapped term gone
function rewritten(v: value_t; w: word_t): boolean;
begin
  return forall k: id_t do
    (k < sent & beat_slot[k] = 0 & beat_word[k] = w & before_correct[k])
    -> (!v.raw[k] & forall j: pseudo_t do v.mapped[j][k] endforall)
  endforall;
end;

function word_final(s: slot_t; w: word_t): boolean;
var v: value_t;
begin
  v := intended(s, w);
  return sram[s][w] = v;
end;

startstate
begin
  for s: slot_t do
    for w: word_t do
      sram[s][w] := zero();
      ghost[s][w] := zero();
      word_valid[s][w] := false;
    endfor;
  endfor;
  clear_input();
  clear_waiting();
  hold := false;
  clear_op(read_stage);
  clear_op(acc_stage);
  sent := 0;
  for k: id_t do before_correct[k] := false; endfor;
  undefine beat_slot;
  undefine beat_word;
  correct_sent := false;
  correct_state := IDLE;
  for w: word_t do corrected[w] := false; endfor;
  stop_rewrite();
  starve := 0;
  passed_over := 0;
  elapsed := 0;
  left_waiting := 0;
  abort_sent := false;
  other_correct_sent := false;
  drain_state := WAITING;
  drain_word := 0;
  drain_wait := 0;
  drain_sent := false;
end;

-- one slot; offer is what the crossbar presents when in_hold is low:
-- 0 nothing, 1 beat, 2 CORRECT of slot 0, 3 DRAIN of slot 0, 4 ABORT of slot 0,
-- 5 untracked beat of slot 1 (words 0 and 1, while the correction runs or a beat waits),
-- 6 CORRECT of a slot with no word written, once slot 0's correction has finished

ruleset offer: 0..6; s: slot_t; w: word_t do
  rule "slot"
    (offer = 0 & s = 0 & w = 0)
    | (offer = 1 & sent < BEATS & (s = 1 | (slot0_open() & !wait_full_at_load())))
    | (offer = 2 & s = 0 & w = 0 & !correct_sent & slot0_open() & sent < BEATS)
    | (offer = 3 & s = 0 & w = 0 & slot0_open() & correct_state != ACTIVE & input.kind != IN_CORRECT
       & input.kind = NONE & !waiting.valid & !read_stage.valid & !acc_stage.valid & sent > 0)
    | (offer = 4 & s = 0 & w = 0 & correct_sent & slot0_open())
    | (offer = 5 & s = 1 & w < 2 & (correct_state = ACTIVE | waiting.valid))
    | (offer = 6 & s = 0 & w = 0 & correct_state = DONE & !other_correct_sent)
  ==>
  var next_read: op_t;
  var next_acc: op_t;
  var operand: value_t;
  var read_used: boolean;
  var slot_used: boolean;
  var input_kept: boolean;
  var command_kept: boolean;
  var was_forced: boolean;
  var had_waiting: boolean;
  var step_due: boolean;
  var correct_served: boolean;
  var candidate: 0..WORDS;
  begin
    clear_op(next_read);
    clear_op(next_acc);
    read_used := false;
    slot_used := false;
    input_kept := false;
    command_kept := false;
    correct_served := false;
    was_forced := forced_correct() | forced_drain();
    had_waiting := waiting.valid;
    step_due := rewriting;

    -- write from the accumulate register
    if acc_stage.valid then
      sram[acc_stage.slot][acc_stage.word] := acc_stage.data;
      if !VALID_AT_READ then word_valid[acc_stage.slot][acc_stage.word] := true; endif;
    endif;

    -- accumulate onto the read data or the previous accumulate register
    if read_stage.valid then
      next_acc := read_stage;
      if read_stage.forward then
        assert acc_stage.valid & acc_stage.slot = read_stage.slot & acc_stage.word = read_stage.word
               "forward without the previous accumulate register";
        operand := acc_stage.data;
      else
        operand := read_stage.data;
      endif;
      assert operand = read_stage.expect "accumulate onto a stale value";
      if read_stage.kind = STEP then
        next_acc.data := add_pseudo(operand, read_stage.source, read_stage.pseudo);
      elsif read_stage.tracked then
        next_acc.data := add_beat(operand, read_stage.id);
      else
        next_acc.data := operand;
      endif;
    endif;

    -- slot edge: the input register first
    if input_moves() then
      -- the slot is left to the correction
      assert !waiting.valid "wait register needed for a second beat";
      waiting.valid := true;
      waiting.word := input.word;
      waiting.id := input.id;
      clear_input();
    elsif input.kind = IN_BEAT & was_forced then
      input_kept := true;
    elsif input.kind = IN_BEAT then
      assert input.slot = 1 | correct_state != ABORTED "beat of an aborted slot added";
      next_read.valid := true;
      next_read.kind := BEAT;
      next_read.slot := input.slot;
      next_read.word := input.word;
      next_read.tracked := input.tracked;
      if input.tracked then next_read.id := input.id; endif;
      next_read.forward := read_stage.valid & read_stage.slot = input.slot & read_stage.word = input.word;
      next_read.expect := ghost[input.slot][input.word];
      if input.tracked then
        ghost[input.slot][input.word] := add_beat(ghost[input.slot][input.word], input.id);
      endif;
      if !next_read.forward then
        if word_valid[input.slot][input.word] then
          next_read.data := sram[input.slot][input.word];
          read_used := true;
        else
          next_read.data := zero();
        endif;
      endif;
      if VALID_AT_READ then word_valid[input.slot][input.word] := true; endif;
      clear_input();
      slot_used := true;
    elsif correct_stalls() then
      input_kept := true;
      command_kept := true;
    elsif input.kind = IN_CORRECT then
      correct_state := ACTIVE;
      -- a word that no earlier beat wrote needs no rewrite
      for x: word_t do corrected[x] := !word_valid[0][x]; endfor;
      clear_input();
      slot_used := true;
    elsif input.kind = IN_OTHER_CORRECT then
      -- nothing to rewrite, but the corrected slot changes
      assert !waiting.valid "CORRECT taken while a beat waits";
      clear_input();
      slot_used := true;
    elsif input.kind = IN_ABORT then
      -- the slot's partial sums and its waiting beat are dropped
      if correct_state = ACTIVE then correct_state := ABORTED; endif;
      stop_rewrite();
      clear_waiting();
      for x: word_t do word_valid[0][x] := false; endfor;
      clear_input();
      slot_used := true;
    elsif input.kind = IN_DRAIN then
      drain_state := DRAINING;
      drain_wait := 0;
      clear_input();
      slot_used := true;
    endif;

    -- then the waiting beat, in a slot that the input register left
    if waiting_ready() & !slot_used then
      assert correct_state != ABORTED "beat of an aborted slot added";
      next_read.valid := true;
      next_read.kind := BEAT;
      next_read.slot := 0;
      next_read.word := waiting.word;
      next_read.tracked := true;
      next_read.id := waiting.id;
      next_read.forward := read_stage.valid & read_stage.slot = 0 & read_stage.word = waiting.word;
      next_read.expect := ghost[0][waiting.word];
      assert rewritten(next_read.expect, waiting.word) "waiting beat added to an unrewritten word";
      ghost[0][waiting.word] := add_beat(ghost[0][waiting.word], waiting.id);
      if !next_read.forward then
        if word_valid[0][waiting.word] then
          next_read.data := sram[0][waiting.word];
          read_used := true;
        else
          next_read.data := zero();
        endif;
      endif;
      if VALID_AT_READ then word_valid[0][waiting.word] := true; endif;
      clear_waiting();
      slot_used := true;
    endif;

    -- a rewrite step takes a slot that no beat or command used
    if rewriting & correct_state = ACTIVE & !slot_used & !forced_drain() then
      next_read.valid := true;
      next_read.kind := STEP;
      next_read.slot := 0;
      next_read.word := rewrite_word;
      next_read.tracked := false;
      next_read.pseudo := rewrite_next;
      next_read.source := rewrite_buffer;
      if rewrite_next = 0 then
        next_read.forward := false;
        next_read.data := zero();
        next_read.expect := zero();
      else
        next_read.forward := read_stage.valid & read_stage.slot = 0 & read_stage.word = rewrite_word;
        next_read.expect := ghost[0][rewrite_word];
        if !next_read.forward then
          next_read.data := sram[0][rewrite_word];
          read_used := true;
        endif;
      endif;
      ghost[0][rewrite_word] := add_pseudo(next_read.expect, rewrite_buffer, rewrite_next);
      if rewrite_next = PSEUDO_BEATS - 1 then
        corrected[rewrite_word] := true;
        stop_rewrite();
      else
        rewrite_next := rewrite_next + 1;
      endif;
      slot_used := true;
      correct_served := true;
    endif;

    -- correction buffer read in a spare read edge: the waiting beat's word first, then
    -- the lowest word to rewrite, once no beat of the word is in flight
    candidate := WORDS;
    if correct_state = ACTIVE & !rewriting then
      if waiting.valid & !corrected[waiting.word] then
        candidate := waiting.word;
      else
        for x: word_t do
          if candidate = WORDS & !corrected[x] then candidate := x; endif;
        endfor;
      endif;
      if candidate != WORDS then
        if holds_word(0, candidate) | (next_read.valid & next_read.slot = 0 & next_read.word = candidate) then
          candidate := WORDS;
        endif;
      endif;
    endif;
    if candidate != WORDS & !read_used & !forced_drain() then
      rewrite_word := candidate;
      rewrite_buffer := sram[0][candidate];
      assert rewrite_buffer = ghost[0][candidate] "correction buffer read a stale word";
      read_used := true;
      rewriting := true;
      rewrite_next := 0;
      correct_served := true;
    endif;

    -- a slot with work or a waiting beat, and no read or step, counts toward the forced slot
    -- the waiting beat's issue keeps the count while the correction runs, so a forced slot it
    -- takes is followed by another; after the correction its issue ends the count
    if !correct_served & ((correct_state = ACTIVE & (step_due | candidate != WORDS))
                          | (had_waiting & (correct_state = ACTIVE | waiting.valid))) then
      if starve < CORRECT_WAIT then starve := starve + 1; endif;
    else
      starve := 0;
    endif;

    -- a waiting beat may take one forced slot, and the next one is the correction's
    if correct_state = ACTIVE & !correct_served & (step_due | candidate != WORDS) then
      assert passed_over < CORRECT_WAIT + 1 "correction passed over after its forced slot";
      passed_over := passed_over + 1;
    else
      passed_over := 0;
    endif;

    if correct_state = ACTIVE & !rewriting & forall x: word_t do corrected[x] endforall then
      correct_state := DONE;
    endif;

    if correct_state = ACTIVE then
      assert elapsed < CORRECT_BOUND "correction not finished within its bound";
      elapsed := elapsed + 1;
    else
      elapsed := 0;
    endif;

    if correct_state != ACTIVE & waiting.valid then
      assert left_waiting < WAIT_AFTER_CORRECT "waiting beat left after the correction beyond its bound";
      left_waiting := left_waiting + 1;
    else
      left_waiting := 0;
    endif;

    -- drain read of slot 0 in a spare read edge, or in a slot taken through in_hold
    if drain_state = DRAINING & !read_used then
      assert !holds_word(0, drain_word) "drain read while a write of the word is in flight";
      assert word_final(0, drain_word) "drain read a value that is not final";
      word_valid[0][drain_word] := false;
      read_used := true;
      drain_wait := 0;
      if drain_word = WORDS - 1 then
        drain_state := DRAINED;
        drain_word := WORDS;
      else
        drain_word := drain_word + 1;
      endif;
    elsif drain_state = DRAINING & drain_wait < DRAIN_WAIT then
      drain_wait := drain_wait + 1;
    endif;

    -- an offer is refused only for a forced slot, or behind a CORRECT that waits
    if hold & (offer = 5 | (offer = 1 & s = 1)) then
      assert input_kept & (was_forced | command_kept) "beat of another slot refused by the correction";
    endif;

    -- take the offered transfer while in_hold was low
    if !hold & offer != 0 then
      assert input.kind = NONE "bank input register overrun";
      input.slot := s;
      input.word := w;
      if offer = 1 then
        input.kind := IN_BEAT;
        input.tracked := true;
        input.id := sent;
        beat_slot[sent] := s;
        beat_word[sent] := w;
        before_correct[sent] := correct_state = IDLE;
        sent := sent + 1;
      elsif offer = 5 then
        input.kind := IN_BEAT;
        input.tracked := false;
      elsif offer = 2 then
        undefine input.word;
        input.kind := IN_CORRECT;
        correct_sent := true;
      elsif offer = 3 then
        undefine input.word;
        input.kind := IN_DRAIN;
        drain_sent := true;
      elsif offer = 6 then
        undefine input.slot;
        undefine input.word;
        input.kind := IN_OTHER_CORRECT;
        other_correct_sent := true;
      else
        undefine input.word;
        input.kind := IN_ABORT;
        abort_sent := true;
      endif;
    endif;

    read_stage := next_read;
    acc_stage := next_acc;

    -- in_hold comes from a register, so it predicts the next slot
    hold := input.kind != NONE & input_stalls();
  end;
end;

-- properties

invariant "pipeline values match the beats and the correction"
  (input.kind = NONE & !waiting.valid & !read_stage.valid & !acc_stage.valid & !rewriting
   & correct_state != ACTIVE)
  -> forall s: slot_t do forall w: word_t do
       (s = 0 & (drain_state = DRAINED | abort_sent)) | word_final(s, w)
     endforall endforall;

liveness "pipeline empties and the drain or abort finishes"
  (drain_state = DRAINED | abort_sent) & correct_state != ACTIVE & input.kind = NONE
  & !waiting.valid & !read_stage.valid & !acc_stage.valid;
