-- one bank's read-modify-write pipeline, one rule per two-cycle slot
-- stages: input register, read (edges 4/5), accumulate (6/7), write (7/8)

const
  WORDS: 3;
  SLOTS: 2;
  BEATS: 5;
  PSEUDO_BEATS: 2;
  DRAIN_WAIT: 2;

  -- set at the read stage; false reproduces a lost beat
  VALID_AT_READ: true;

type
  word_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  id_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  pseudo_t: 0..PSEUDO_BEATS-1;
  wait_t: 0..DRAIN_WAIT;

  -- value as sets of beats: added unchanged, and mapped into each output row
  value_t: record
    raw: array [id_t] of boolean;
    mapped: array [pseudo_t] of array [id_t] of boolean;
  end;

  op_kind_t: enum {BEAT, PSEUDO};

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    slot: slot_t;
    word: word_t;
    id: id_t;
    pseudo: pseudo_t;
    forward: boolean;
    data: value_t;
    source: value_t;
    expect: value_t;
  end;

  input_kind_t: enum {NONE, IN_BEAT, IN_CORRECT, IN_DRAIN};

  input_t: record
    kind: input_kind_t;
    slot: slot_t;
    word: word_t;
    id: id_t;
  end;

var
  sram: array [slot_t] of array [word_t] of value_t;
  word_valid: array [slot_t] of array [word_t] of boolean;
  ghost: array [slot_t] of array [word_t] of value_t;
  input: input_t;
  hold: boolean;
  read_stage: op_t;
  acc_stage: op_t;
  sent: beats_t;
  written: beats_t;
  before_correct: array [id_t] of boolean;
  beat_slot: array [id_t] of slot_t;
  beat_word: array [id_t] of word_t;

  correct_state: enum {IDLE, ACTIVE, DONE};
  corrected: array [word_t] of boolean;
  rewrite_word: word_t;
  rewrite_next: 0..PSEUDO_BEATS;
  rewrite_buffer: value_t;
  rewriting: boolean;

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

function rewritten(v: value_t): value_t;
var r: value_t;
begin
  r := zero();
  for j: pseudo_t do r := add_pseudo(r, v, j); endfor;
  return r;
end;

procedure clear_op(var x: op_t);
begin
  undefine x;
  x.valid := false;
end;

function holds_word(s: slot_t; w: word_t): boolean;
begin
  return (read_stage.valid & read_stage.slot = s & read_stage.word = w)
       | (acc_stage.valid & acc_stage.slot = s & acc_stage.word = w);
end;

function needs_rewrite(w: word_t): boolean;
begin
  return correct_state = ACTIVE & !corrected[w];
end;

function input_blocked(): boolean;
begin
  return input.kind = IN_BEAT & input.slot = 0 & needs_rewrite(input.word);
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

function word_final(s: slot_t; w: word_t): boolean;
var v: value_t;
begin
  v := intended(s, w);
  return sram[s][w] = v;
end;

function forced_drain(): boolean;
begin
  return drain_state = DRAINING & drain_wait = DRAIN_WAIT;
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
  undefine input;
  input.kind := NONE;
  hold := false;
  clear_op(read_stage);
  clear_op(acc_stage);
  sent := 0;
  written := 0;
  for k: id_t do before_correct[k] := false; endfor;
  undefine beat_slot;
  undefine beat_word;
  correct_state := IDLE;
  for w: word_t do corrected[w] := false; endfor;
  undefine rewrite_word;
  undefine rewrite_next;
  undefine rewrite_buffer;
  rewriting := false;
  drain_state := WAITING;
  drain_word := 0;
  drain_wait := 0;
  drain_sent := false;
end;

-- one slot; offer is what the crossbar presents when in_hold is low

ruleset offer: 0..3; s: slot_t; w: word_t do
  rule "slot"
    (offer = 0 & s = 0 & w = 0)
    | (offer = 1 & sent < BEATS & (s = 1 | !drain_sent))
    | (offer = 2 & s = 0 & w = 0 & correct_state = IDLE & input.kind != IN_CORRECT & !drain_sent & sent < BEATS)
    | (offer = 3 & s = 0 & w = 0 & !drain_sent & correct_state != ACTIVE & input.kind != IN_CORRECT
       & input.kind = NONE & !read_stage.valid & !acc_stage.valid & sent > 0)
  ==>
  var next_read: op_t;
  var next_acc: op_t;
  var operand: value_t;
  var read_used: boolean;
  begin
    clear_op(next_read);
    clear_op(next_acc);
    read_used := false;

    -- write from the accumulate register
    if acc_stage.valid then
      sram[acc_stage.slot][acc_stage.word] := acc_stage.data;
      if acc_stage.kind = BEAT then written := written + 1; endif;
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
      if read_stage.kind = BEAT then
        next_acc.data := add_beat(operand, read_stage.id);
      else
        next_acc.data := add_pseudo(operand, read_stage.source, read_stage.pseudo);
      endif;
    endif;

    -- read stage: a pseudo-beat of a running rewrite first, then the input register
    if rewriting then
      next_read.valid := true;
      next_read.kind := PSEUDO;
      next_read.slot := 0;
      next_read.word := rewrite_word;
      next_read.pseudo := rewrite_next;
      next_read.forward := rewrite_next > 0;
      next_read.source := rewrite_buffer;
      if rewrite_next = 0 then
        next_read.data := zero();
        next_read.expect := zero();
      else
        next_read.expect := ghost[0][rewrite_word];
      endif;
      ghost[0][rewrite_word] := add_pseudo(next_read.expect, rewrite_buffer, rewrite_next);
      if rewrite_next = PSEUDO_BEATS - 1 then
        rewriting := false;
        corrected[rewrite_word] := true;
        undefine rewrite_next;
        undefine rewrite_word;
        undefine rewrite_buffer;
      else
        rewrite_next := rewrite_next + 1;
      endif;
    elsif input.kind = IN_BEAT & !input_blocked() & !forced_drain() then
      next_read.valid := true;
      next_read.kind := BEAT;
      next_read.slot := input.slot;
      next_read.word := input.word;
      next_read.id := input.id;
      next_read.forward := read_stage.valid & read_stage.slot = input.slot & read_stage.word = input.word;
      next_read.expect := ghost[input.slot][input.word];
      ghost[input.slot][input.word] := add_beat(ghost[input.slot][input.word], input.id);
      if !next_read.forward then
        if word_valid[input.slot][input.word] then
          next_read.data := sram[input.slot][input.word];
          read_used := true;
        else
          next_read.data := zero();
        endif;
      endif;
      if VALID_AT_READ then word_valid[input.slot][input.word] := true; endif;
      undefine input;
      input.kind := NONE;
    elsif input.kind = IN_CORRECT then
      correct_state := ACTIVE;
      -- a word that no earlier beat wrote needs no rewrite
      for x: word_t do corrected[x] := !word_valid[0][x]; endfor;
      undefine input;
      input.kind := NONE;
    elsif input.kind = IN_DRAIN then
      drain_state := DRAINING;
      drain_wait := 0;
      undefine input;
      input.kind := NONE;
    endif;

    -- correction buffer read in a spare read edge, once no earlier beat of the word is in flight
    if correct_state = ACTIVE & !rewriting & !read_used then
      for x: word_t do
        if isundefined(rewrite_word) & !corrected[x] & !holds_word(0, x)
           & !(next_read.valid & next_read.slot = 0 & next_read.word = x) then
          rewrite_word := x;
        endif;
      endfor;
      if input_blocked() & !holds_word(0, input.word)
         & !(next_read.valid & next_read.slot = 0 & next_read.word = input.word) then
        rewrite_word := input.word;
      endif;
      if !isundefined(rewrite_word) then
        rewrite_buffer := sram[0][rewrite_word];
        assert rewrite_buffer = ghost[0][rewrite_word] "correction buffer read a stale word";
        read_used := true;
        rewriting := true;
        rewrite_next := 0;
      endif;
    endif;
    if correct_state = ACTIVE & !rewriting & forall x: word_t do corrected[x] endforall then
      correct_state := DONE;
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

    -- take the offered transfer while in_hold was low
    if !hold & offer != 0 then
      assert input.kind = NONE "bank input register overrun";
      input.slot := s;
      input.word := w;
      if offer = 1 then
        input.kind := IN_BEAT;
        input.id := sent;
        beat_slot[sent] := s;
        beat_word[sent] := w;
        before_correct[sent] := correct_state = IDLE;
        sent := sent + 1;
      elsif offer = 2 then
        input.kind := IN_CORRECT;
      else
        input.kind := IN_DRAIN;
        drain_sent := true;
      endif;
    endif;

    read_stage := next_read;
    acc_stage := next_acc;

    -- in_hold comes from a register, so it predicts the next slot
    hold := input.kind != NONE & (rewriting | input_blocked() | forced_drain());
  end;
end;

-- properties

invariant "pipeline values match the beats and the correction"
  (input.kind = NONE & !read_stage.valid & !acc_stage.valid & !rewriting & correct_state != ACTIVE)
  -> forall s: slot_t do forall w: word_t do
       (s = 0 & drain_state = DRAINED) | word_final(s, w)
     endforall endforall;

liveness "pipeline empties and the drain finishes"
  drain_state = DRAINED & correct_state != ACTIVE & input.kind = NONE
  & !read_stage.valid & !acc_stage.valid;
