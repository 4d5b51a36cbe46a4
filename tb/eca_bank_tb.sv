`timescale 1ns/1ps

module eca_bank_tb;
  import eca_ref_pkg::*;

  localparam int WORDS = 32;
  localparam int REPORT_WINDOW = 64;
  localparam int STREAM_WINDOW = 128;
  localparam int IDLE_CYCLES = 40;
  localparam int RESET_CYCLES = 10;
  localparam int ABORT_REST = 8;
  localparam int CORRECT_LIMIT = 3271;
  localparam int REPORT_LATENCY = 7;
  localparam int WAIT_RISE = 2;
  localparam int ABORT_WAIT_LIMIT = 4;
  localparam int FORCED_GAP = 2 * (20 + 1);
  localparam longint NEVER = 64'h1000_0000_0000_0000;
  localparam int WRITE_LATENCY = 6;
  localparam int CORRECT_FORCE_SLOTS = 8;
  localparam int DRAIN_FORCE_SLOTS = 16;

  // The last rewrite step issues 5 cycles before the correction report. A beat still waiting
  // then counts 8 slots without a read or step, the 8th raises in_hold, and the beat takes the
  // 9th slot edge, 18 cycles after the step's, so in_wait_full falls 13 cycles after the report.
  localparam int WAIT_AFTER_REPORT = 2 * (CORRECT_FORCE_SLOTS + 1) - 5;

  localparam int KIND_BEAT = 0;
  localparam int KIND_CORRECT = 1;
  localparam int KIND_ABORT = 2;
  localparam int KIND_DRAIN = int'(eca_pkg::KIND_DRAIN);

  localparam int OPEN = 0;
  localparam int DRAINING = 1;
  localparam int ABORTING = 2;

  typedef struct {
    int stripe;
    longint start;
    longint deadline;
    longint id;
    bit waited;
    bit optional;
  } written_t;

  typedef struct {
    int kind;
    int stripe;
    longint deadline;
    bit optional;
    longint start;
  } done_t;

  typedef struct {
    logic [255:0] data;
    int stripe;
    int word;
    logic [1:0] row;
    logic last;
  } row_t;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design
  logic in_valid = 1'b0;
  logic [1:0] in_kind = '0;
  logic [2:0] in_stripe = '0;
  logic [4:0] in_word = '0;
  logic [255:0] in_data = '0;
  logic [31:0] in_coef = '0;
  wire in_hold;
  wire in_wait_full;
  logic in_drain = 1'b0;
  logic [2:0] in_drain_stripe = '0;
  logic [3:0] in_drain_rows = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [255:0] out_data;
  wire [1:0] out_row;
  wire out_word_last;
  wire out_written;
  wire [2:0] out_written_stripe;
  wire out_done;
  wire [1:0] out_done_kind;
  wire [2:0] out_done_stripe;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  eca_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_stripe(in_stripe),
    .in_word(in_word),
    .in_data(in_data),
    .in_coef(in_coef),
    .in_hold(in_hold),
    .in_wait_full(in_wait_full),
    .in_drain(in_drain),
    .in_drain_stripe(in_drain_stripe),
    .in_drain_rows(in_drain_rows),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_row(out_row),
    .out_word_last(out_word_last),
    .out_written(out_written),
    .out_written_stripe(out_written_stripe),
    .out_done(out_done),
    .out_done_kind(out_done_kind),
    .out_done_stripe(out_done_stripe),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test settings
  string test_name = "traffic";
  int seed = 1;
  int traffic_cycles = 30000;
  int offer_percent = 80;
  int correct_percent = 4;
  int abort_percent = 2;
  int drain_percent = 2;
  int ready_percent = 70;
  int hot_percent = 20;
  int stripes_used = 8;
  int words_used = 32;
  int stripe_tries = 1;
  int report_spacing = 2;

  // reference partial sums and stripe state
  logic [255:0] psum [SLOTS][WORDS][ROWS];
  bit touched [SLOTS][WORDS];
  int state [SLOTS];
  bit reported [SLOTS];
  longint rest_until [SLOTS];
  int in_flight [SLOTS];
  int rows_left [SLOTS];
  int correcting = -1;
  int draining = -1;
  longint correct_deadline = 0;

  // the beat that holds the wait register, and the last beat of the corrected stripe
  longint waiting_id = -1;
  longint waiting_since = 0;
  longint corrected_beat_tick = -100;
  longint corrected_beat_id = -1;
  longint wait_abort_tick = -100;
  bit wait_was_high = 1'b0;
  longint wait_rises = 0;
  longint longest_wait = 0;
  int wait_stripe = -1;
  bit wait_at_report = 1'b0;
  longint wait_report_tick = 0;
  longint waits_at_report = 0;
  longint longest_wait_after_report = 0;

  // slot edges seen from the ports, newest in bit 0, for the causes of in_hold
  bit load_known = 1'b0;
  longint last_load = 0;
  bit slot_sent = 1'b0;
  int slot_sent_kind = 0;
  bit slot_wait_high = 1'b0;
  bit slot_correcting = 1'b0;
  bit slot_draining = 1'b0;
  bit slot_refused = 1'b0;
  bit slot_refused_held = 1'b0;
  bit correct_held = 1'b0;
  logic [DRAIN_FORCE_SLOTS-1:0] busy_slots = '0;
  logic [DRAIN_FORCE_SLOTS-1:0] correct_slots = '0;
  logic [DRAIN_FORCE_SLOTS-1:0] wait_slots = '0;
  logic [DRAIN_FORCE_SLOTS-1:0] drain_slots = '0;
  int slots_seen = 0;
  longint held_for_correct = 0;
  longint held_for_drain = 0;
  longint held_commands = 0;

  written_t written_queue [$];
  done_t done_list [$];
  row_t stream_queue [$];

  // bench state
  longint cycle = 0;
  longint cycle_limit = 400000;
  bit checking = 1'b0;
  bit quiet = 1'b0;
  bit stripe_quiet = 1'b0;
  bit hold_was_low = 1'b0;
  int stream_wait = 0;
  int last_stripe = 0;
  int last_word = 0;
  logic [63:0] random_state;

  longint beats = 0;
  longint corrects = 0;
  longint aborts = 0;
  longint drains = 0;
  longint rows_checked = 0;
  longint quiet_cycles = 0;
  longint longest_correct = 0;
  longint longest_written = 0;
  longint last_done_tick [4];
  int last_done_stripe [4];
  longint nearest_reports = NEVER;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $fatal(1, "eca_bank_tb: %s", reason);
  endfunction

  // xorshift, so that both simulators draw the same traffic from one seed
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // coefficient or matrix byte, zero now and then
  function automatic logic [7:0] random_byte();
    logic [31:0] value;
    value = random32();
    if (value[31:28] == 4'd0) return 8'h00;
    if (value[31:28] == 4'd1) return 8'h01;
    return value[7:0];
  endfunction

  // reference
  function automatic void clear_stripe(int s);
    for (int w = 0; w < WORDS; w++) begin
      touched[s][w] = 1'b0;
      for (int r = 0; r < ROWS; r++) psum[s][w][r] = '0;
    end
  endfunction

  function automatic void clear_reference();
    for (int s = 0; s < SLOTS; s++) begin
      clear_stripe(s);
      state[s] = OPEN;
      reported[s] = 1'b0;
      rest_until[s] = 0;
      in_flight[s] = 0;
      rows_left[s] = 0;
    end
    correcting = -1;
    draining = -1;
    waiting_id = -1;
    corrected_beat_tick = -100;
    corrected_beat_id = -1;
    wait_abort_tick = -100;
    wait_was_high = 1'b0;
    wait_stripe = -1;
    wait_at_report = 1'b0;
    load_known = 1'b0;
    slot_sent = 1'b0;
    slot_refused = 1'b0;
    correct_held = 1'b0;
    slots_seen = 0;
    for (int k = 0; k < 4; k++) last_done_tick[k] = -NEVER;
    written_queue.delete();
    done_list.delete();
    stream_queue.delete();
    stream_wait = 0;
  endfunction

  function automatic void apply_matrix(int s, logic [127:0] matrix);
    logic [255:0] old_rows [ROWS];
    for (int w = 0; w < WORDS; w++) begin
      for (int j = 0; j < ROWS; j++) old_rows[j] = psum[s][w][j];
      for (int r = 0; r < ROWS; r++) begin
        psum[s][w][r] = '0;
        for (int j = 0; j < ROWS; j++)
          psum[s][w][r] ^= eca_gf::scale(old_rows[j], matrix[8*(4*r + j) +: 8]);
      end
    end
  endfunction

  // While in_wait_full is high, beats of the corrected stripe are held, and so are those of the
  // waiting beat's stripe once its correction has been reported.
  function automatic bit held_by_wait(int s);
    return in_wait_full !== 1'b0 && (s == correcting || s == wait_stripe);
  endfunction

  // commands, offered for the next edge
  function automatic void send_beat(int s, int w);
    logic [255:0] data;
    logic [31:0] coef;
    data = random256();
    for (int r = 0; r < ROWS; r++) coef[8*r +: 8] = random_byte();
    in_valid = 1'b1;
    in_kind = 2'(KIND_BEAT);
    in_stripe = 3'(s);
    in_word = 5'(w);
    in_data = data;
    in_coef = coef;
    for (int r = 0; r < ROWS; r++) psum[s][w][r] ^= eca_gf::scale(data, coef[8*r +: 8]);
    touched[s][w] = 1'b1;
    in_flight[s]++;

    // a beat of the corrected stripe may wait for the rewrite of its word
    if (held_by_wait(s)) fail($sformatf("bench sent a beat of stripe %0d with in_wait_full high", s));
    if (s == correcting) begin
      corrected_beat_tick = cycle;
      corrected_beat_id = beats;
      written_queue.push_back('{stripe: s, start: cycle, deadline: correct_deadline + REPORT_WINDOW, id: beats,
                                waited: 1'b0, optional: 1'b0});
    end else begin
      written_queue.push_back('{stripe: s, start: cycle, deadline: cycle + REPORT_WINDOW, id: beats, waited: 1'b0,
                                optional: 1'b0});
    end
    last_stripe = s;
    last_word = w;
    quiet = 1'b0;
    beats++;
  endfunction

  function automatic logic [127:0] random_matrix();
    logic [127:0] matrix;
    int pick;
    matrix = '0;
    pick = below(8);
    for (int r = 0; r < ROWS; r++) begin
      for (int j = 0; j < ROWS; j++) begin
        case (pick)
          0: matrix[8*(4*r + j) +: 8] = (r == j) ? 8'h01 : 8'h00;
          1: matrix[8*(4*r + j) +: 8] = (j == 3 - r) ? random_byte() : 8'h00;
          2: matrix[8*(4*r + j) +: 8] = (j == 0) ? random_byte() : 8'h00;
          default: matrix[8*(4*r + j) +: 8] = random_byte();
        endcase
      end
    end
    return matrix;
  endfunction

  function automatic void send_correct(int s);
    logic [127:0] matrix;
    matrix = random_matrix();
    in_valid = 1'b1;
    in_kind = 2'(KIND_CORRECT);
    in_stripe = 3'(s);
    in_data[127:0] = matrix;
    apply_matrix(s, matrix);
    correct_deadline = cycle + CORRECT_LIMIT + 1;
    done_list.push_back('{kind: KIND_CORRECT, stripe: s, optional: 1'b0, start: cycle, deadline: correct_deadline});
    correcting = s;
    quiet = 1'b0;
    corrects++;
  endfunction

  function automatic void send_abort(int s);
    in_valid = 1'b1;
    in_kind = 2'(KIND_ABORT);
    in_stripe = 3'(s);
    clear_stripe(s);
    state[s] = ABORTING;
    reported[s] = 1'b0;

    // A correction cut short is never reported, but one whose last step issued before the abort may still report
    // in the cycles after it. The beat in the wait register is discarded, and its write report may never come.
    if (correcting == s) begin
      foreach (written_queue[i]) if (written_queue[i].id == waiting_id) written_queue[i].optional = 1'b1;
      if (waiting_id >= 0) wait_abort_tick = cycle;
      foreach (done_list[i]) begin
        if (done_list[i].kind == KIND_CORRECT && done_list[i].stripe == s) begin
          done_list[i].optional = 1'b1;
          done_list[i].deadline = cycle + REPORT_LATENCY + 1;
        end
      end
      correcting = -1;
    end else if (waiting_id >= 0 && wait_stripe == s) begin
      foreach (written_queue[i]) if (written_queue[i].id == waiting_id) written_queue[i].optional = 1'b1;
      wait_abort_tick = cycle;
    end
    done_list.push_back('{kind: KIND_ABORT, stripe: s, optional: 1'b0, start: cycle,
                          deadline: cycle + REPORT_WINDOW});
    quiet = 1'b0;
    aborts++;
  endfunction

  function automatic void start_drain(int s, logic [3:0] rows);
    int top;
    top = 0;
    for (int r = 0; r < ROWS; r++) if (rows[r]) top = r;
    in_drain = 1'b1;
    in_drain_stripe = 3'(s);
    in_drain_rows = rows;
    for (int w = 0; w < WORDS; w++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (!rows[r]) continue;
        stream_queue.push_back('{data: psum[s][w][r], stripe: s, word: w, row: 2'(r), last: r == top});
        rows_left[s]++;
      end
    end
    clear_stripe(s);
    state[s] = DRAINING;
    reported[s] = 1'b0;
    draining = s;
    done_list.push_back('{kind: KIND_DRAIN, stripe: s, optional: 1'b0, start: cycle, deadline: NEVER});
    quiet = 1'b0;
    drains++;
  endfunction

  function automatic bit can_drain(int s);
    return draining < 0 && state[s] == OPEN && in_flight[s] == 0 && correcting != s;
  endfunction

  // reports
  // Reports come in the order of the beats, except that a beat that waited for its word's rewrite is overtaken by
  // beats of other stripes.
  function automatic void take_written();
    int s;
    int found;
    s = int'(out_written_stripe);
    found = -1;
    foreach (written_queue[i]) begin
      if (found >= 0) break;
      if (written_queue[i].stripe == s) found = i;
      else if (!written_queue[i].waited)
        fail($sformatf("out_written for stripe %0d, expected stripe %0d", s, written_queue[i].stripe));
    end
    if (found < 0) fail($sformatf("out_written for stripe %0d with no beat outstanding", s));

    // a beat that did not wait issues at the next slot edge, so a kept input register shows as a late report
    if (!written_queue[found].waited) begin
      if (cycle - written_queue[found].start > longest_written) longest_written = cycle - written_queue[found].start;
      if (cycle - written_queue[found].start != WRITE_LATENCY)
        fail($sformatf("beat of stripe %0d written %0d cycles after its transfer, expected %0d", s,
                       cycle - written_queue[found].start, WRITE_LATENCY));
    end
    written_queue.delete(found);
    in_flight[s]--;
  endfunction

  function automatic void take_done();
    int kind;
    int other;
    int s;
    int found;
    kind = int'(out_done_kind);
    s = int'(out_done_stripe);
    found = -1;
    foreach (done_list[i]) if (found < 0 && done_list[i].kind == kind && done_list[i].stripe == s) found = i;
    if (found < 0) fail($sformatf("out_done kind %0d stripe %0d that no command asked for", kind, s));

    // Abort and correction reports leave their registers only at slot edges and never meet, so they come at
    // least one slot apart. A correction report one cycle behind an abort report would mean they met.
    if (kind == KIND_ABORT || kind == KIND_CORRECT) begin
      other = kind == KIND_ABORT ? KIND_CORRECT : KIND_ABORT;
      if (cycle - last_done_tick[other] < nearest_reports) nearest_reports = cycle - last_done_tick[other];
      if (cycle - last_done_tick[other] < report_spacing)
        fail($sformatf("out_done kind %0d stripe %0d %0d cycles after kind %0d stripe %0d, expected %0d or more", kind,
                       s, cycle - last_done_tick[other], other, last_done_stripe[other], report_spacing));
    end

    last_done_tick[kind] = cycle;
    last_done_stripe[kind] = s;
    if (kind == KIND_CORRECT && !done_list[found].optional) begin
      correcting = -1;
      if (cycle - done_list[found].start > longest_correct) longest_correct = cycle - done_list[found].start;
      if (in_wait_full === 1'b1) begin
        wait_at_report = 1'b1;
        wait_report_tick = cycle;
        waits_at_report++;
      end
    end
    if (kind == KIND_ABORT) begin
      reported[s] = 1'b1;
      rest_until[s] = cycle + ABORT_REST;
    end
    if (kind == KIND_DRAIN) begin
      reported[s] = 1'b1;
      draining = -1;
    end
    done_list.delete(found);
  endfunction

  function automatic void take_row();
    row_t want;
    if (stream_queue.size() == 0) fail("out_ transfer that no drain asked for");
    want = stream_queue.pop_front();
    if (out_data !== want.data || out_row !== want.row || out_word_last !== want.last)
      fail($sformatf("stripe %0d word %0d row %0d: expected last %0b data %h, seen row %0d last %0b data %h",
                     want.stripe, want.word, want.row, want.last, want.data, out_row, out_word_last, out_data));
    rows_left[want.stripe]--;
    rows_checked++;
    if (rows_left[want.stripe] == 0) begin
      foreach (done_list[i])
        if (done_list[i].kind == KIND_DRAIN && done_list[i].stripe == want.stripe)
          done_list[i].deadline = cycle + REPORT_WINDOW;
    end
  endfunction

  // outputs after the last edge
  function automatic void observe_wait();
    if (in_wait_full !== 1'b0 && in_wait_full !== 1'b1) fail("in_wait_full unknown");
    if (in_wait_full && !wait_was_high) begin
      if (cycle - corrected_beat_tick != WAIT_RISE)
        fail($sformatf("in_wait_full rose %0d cycles after the last beat of the corrected stripe, expected %0d",
                       cycle - corrected_beat_tick, WAIT_RISE));
      waiting_id = corrected_beat_id;
      wait_stripe = correcting;
      waiting_since = cycle;
      wait_rises++;
      foreach (written_queue[i]) if (written_queue[i].id == waiting_id) written_queue[i].waited = 1'b1;
    end
    if (in_wait_full) begin
      if (cycle - waiting_since > longest_wait) longest_wait = cycle - waiting_since;
      if (wait_at_report && cycle - wait_report_tick > WAIT_AFTER_REPORT)
        fail($sformatf("in_wait_full still high %0d cycles after the correction report of stripe %0d, expected %0d at most",
                       cycle - wait_report_tick, wait_stripe, WAIT_AFTER_REPORT));
      if (correcting < 0 && !wait_at_report && cycle - wait_abort_tick > ABORT_WAIT_LIMIT)
        fail("in_wait_full high with no correction running");
    end else begin
      if (wait_at_report && cycle - wait_report_tick > longest_wait_after_report)
        longest_wait_after_report = cycle - wait_report_tick;
      wait_at_report = 1'b0;
      waiting_id = -1;
      wait_stripe = -1;
    end
    wait_was_high = in_wait_full;
  endfunction

  // In_hold high in a load cycle, one in which it may be low, refuses a transfer. The bank may do so
  // only to keep a correct behind the waiting beat, or for a forced slot. A correction forces one
  // after 8 slot edges without a read or step, and each such edge issued a transfer or the waiting
  // beat, or was forced. A drain forces one after 16 edges without its read, each of which issued a
  // transfer or the waiting beat, or had a correction running.
  function automatic void record_slot();
    bit moved;
    bit issued;
    bit waiting_went;
    bit busy;
    moved = slot_sent && slot_sent_kind == KIND_BEAT && !slot_wait_high && in_wait_full === 1'b1;
    waiting_went = slot_wait_high && in_wait_full === 1'b0;
    issued = 1'b0;
    if (slot_sent && slot_sent_kind == KIND_CORRECT && slot_wait_high) begin
      correct_held = 1'b1;
    end else if (slot_sent) begin
      issued = !moved;
    end else if (correct_held && !slot_wait_high) begin
      correct_held = 1'b0;
      issued = 1'b1;
    end
    busy = issued || waiting_went || (slot_refused && !slot_refused_held);
    busy_slots = {busy_slots[DRAIN_FORCE_SLOTS-2:0], busy};
    correct_slots = {correct_slots[DRAIN_FORCE_SLOTS-2:0], slot_correcting};
    wait_slots = {wait_slots[DRAIN_FORCE_SLOTS-2:0], slot_wait_high};
    drain_slots = {drain_slots[DRAIN_FORCE_SLOTS-2:0], slot_draining};
    slots_seen++;
  endfunction

  function automatic void check_refusal();
    logic [CORRECT_FORCE_SLOTS-1:0] correct_due;
    logic [DRAIN_FORCE_SLOTS-1:0] drain_due;
    correct_due = busy_slots[CORRECT_FORCE_SLOTS-1:0]
                & (correct_slots[CORRECT_FORCE_SLOTS-1:0] | wait_slots[CORRECT_FORCE_SLOTS-1:0]);
    drain_due = drain_slots & (busy_slots | correct_slots);
    if (correct_held) held_commands++;
    else if (slots_seen >= CORRECT_FORCE_SLOTS && &correct_due) held_for_correct++;
    else if (slots_seen >= DRAIN_FORCE_SLOTS && &drain_due) held_for_drain++;
    else fail($sformatf("in_hold high with no forced slot due: busy %b correcting %b waiting %b draining %b",
                        busy_slots, correct_slots, wait_slots, drain_slots));
  endfunction

  function automatic void observe_slot();
    bit load;
    if (rst_n !== 1'b1) begin
      load_known = 1'b0;
      return;
    end

    // a transfer taken at the last edge meets the next slot edge
    if (in_valid === 1'b1) begin
      slot_sent = 1'b1;
      slot_sent_kind = int'(in_kind);
    end

    load = in_hold === 1'b0 || (load_known && cycle - last_load == 2);
    if (in_hold === 1'b0 && load_known && (cycle - last_load) % 2 != 0) fail("in_hold low out of phase");
    if (load && load_known && cycle - last_load == 2) begin
      record_slot();
      if (in_hold !== 1'b0) check_refusal();
    end
    if (load) begin
      last_load = cycle;
      load_known = 1'b1;
      slot_sent = 1'b0;
      slot_wait_high = in_wait_full === 1'b1;
      slot_correcting = correcting >= 0;
      slot_draining = draining >= 0;
      slot_refused = in_hold !== 1'b0;
      slot_refused_held = correct_held;
    end else if (load_known && cycle - last_load == 1) begin
      slot_correcting |= correcting >= 0;
      slot_draining |= draining >= 0;
    end
  endfunction

  function automatic void observe();
    if (in_hold !== 1'b1 && hold_was_low) fail("in_hold low in two cycles in a row");
    hold_was_low = in_hold !== 1'b1;
    observe_wait();
    observe_slot();

    if (quiet) begin
      quiet_cycles++;
      if (out_valid !== 1'b0 || out_row !== 2'd0 || out_word_last !== 1'b0)
        fail($sformatf("out_ stream not idle after reset: valid %b row %b last %b", out_valid, out_row, out_word_last));
      if (out_written !== 1'b0 || (stripe_quiet && out_written_stripe !== 3'd0))
        fail($sformatf("written report not zero after reset: %b stripe %b", out_written, out_written_stripe));
      if (out_done !== 1'b0 || out_done_kind !== 2'd0 || out_done_stripe !== 3'd0)
        fail($sformatf("done report not zero after reset: %b kind %b stripe %b", out_done, out_done_kind,
                       out_done_stripe));
      if (in_wait_full !== 1'b0) fail("in_wait_full high after reset");
    end

    if (out_written === 1'b1) take_written();
    else if (out_written !== 1'b0) fail("out_written unknown");
    if (out_done === 1'b1) take_done();
    else if (out_done !== 1'b0) fail("out_done unknown");
    if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid unknown");

    foreach (written_queue[i])
      if (!written_queue[i].optional && cycle > written_queue[i].deadline)
        fail($sformatf("no out_written for a beat of stripe %0d after %0d cycles", written_queue[i].stripe,
                       cycle - written_queue[i].start));
    foreach (done_list[i])
      if (!done_list[i].optional && cycle > done_list[i].deadline)
        fail($sformatf("no out_done kind %0d for stripe %0d after %0d cycles", done_list[i].kind,
                       done_list[i].stripe, cycle - done_list[i].start));
    for (int i = done_list.size() - 1; i >= 0; i--)
      if (done_list[i].optional && cycle > done_list[i].deadline) done_list.delete(i);
  endfunction

  // An aborted stripe is taken up again a few cycles after its report, because the report of a
  // correction that the abort cut short may still follow it.
  function automatic void update_stripes();
    for (int s = 0; s < SLOTS; s++) begin
      if (state[s] == ABORTING && reported[s] && cycle >= rest_until[s]) begin
        state[s] = OPEN;
        for (int i = done_list.size() - 1; i >= 0; i--)
          if (done_list[i].optional && done_list[i].stripe == s) done_list.delete(i);
        for (int i = written_queue.size() - 1; i >= 0; i--)
          if (written_queue[i].optional && written_queue[i].stripe == s) begin
            written_queue.delete(i);
            in_flight[s]--;
          end
      end
      if (state[s] == DRAINING && reported[s] && rows_left[s] == 0) state[s] = OPEN;
    end
  endfunction

  // one cycle: check what the last edge brought, then set the inputs of the next edge
  task automatic tick();
    @(negedge clk);
    cycle++;
    if (cycle > cycle_limit) fail("watchdog");
    if (checking) begin
      observe();
      update_stripes();
    end

    in_valid = 1'b0;
    in_kind = 2'(below(4));
    in_stripe = 3'(below(8));
    in_word = 5'(below(32));
    in_data = random256();
    in_coef = random32();
    in_drain = 1'b0;
    in_drain_stripe = 3'(below(8));
    in_drain_rows = 4'(below(16));

    out_ready = chance(ready_percent);
    if (checking && out_valid === 1'b1 && out_ready) begin
      take_row();
      stream_wait = 0;
    end else if (checking && out_ready && stream_queue.size() != 0) begin
      stream_wait++;
      if (stream_wait > STREAM_WINDOW) fail($sformatf("out_ stream stalled for %0d ready cycles", stream_wait));
    end
  endtask

  // reset with the outputs checked through it and through an idle window after it
  task automatic reset_bank(int cycles, int idle = IDLE_CYCLES);
    rst_n = 1'b0;
    checking = 1'b0;
    clear_reference();

    // the bank registers its reset once more, so its outputs settle two edges later
    tick();
    checking = 1'b1;
    quiet = 1'b1;
    stripe_quiet = 1'b1;
    hold_was_low = 1'b0;
    repeat (cycles - 1) tick();
    rst_n = 1'b1;

    // out_written_stripe shows the input register's stripe, which has no reset, from the fifth cycle on
    repeat (4) tick();
    stripe_quiet = 1'b0;
    repeat (idle - 4) tick();
    if (!quiet) fail("bench offered a transfer in the idle window");
  endtask

  // random traffic for the next edge
  function automatic void traffic_step();
    int pick;
    int s;
    int w;

    if (in_hold === 1'b0 && chance(offer_percent)) begin
      pick = below(100);
      s = below(stripes_used);
      for (int i = 1; i < stripe_tries && state[s] != OPEN; i++) s = below(stripes_used);
      if (pick < correct_percent) begin
        if (correcting < 0 && state[s] == OPEN) send_correct(s);
      end else if (pick < correct_percent + abort_percent) begin
        if (state[s] == OPEN) send_abort(s);
      end else begin
        if (chance(hot_percent)) begin
          s = last_stripe;
          w = chance(50) ? last_word : (last_word + WORDS + 1 - 2 * below(2)) % WORDS;
          if (w >= words_used) w = last_word;
        end else begin
          w = below(words_used);
        end
        if (state[s] == OPEN && !held_by_wait(s)) send_beat(s, w);
      end
    end

    if (draining < 0 && chance(drain_percent)) begin
      s = below(stripes_used);
      if (can_drain(s)) start_drain(s, chance(50) ? 4'hF : 4'(1 + below(15)));
    end
  endfunction

  task automatic run_traffic(int cycles);
    repeat (cycles) begin
      tick();
      traffic_step();
    end
  endtask

  // drain every stripe with all rows, then wait for every report and row
  task automatic drain_all();
    longint start;
    start = cycle;
    for (int s = 0; s < SLOTS; s++) begin
      while (!can_drain(s)) begin
        tick();
        if (cycle - start > 20000) fail($sformatf("stripe %0d never became free to drain", s));
      end
      start_drain(s, 4'hF);
      tick();
    end
    while (written_queue.size() != 0 || stream_queue.size() != 0 || draining >= 0 || correcting >= 0) begin
      tick();
      if (cycle - start > 40000) fail("outstanding reports or rows at the end");
    end
    foreach (done_list[i])
      if (!done_list[i].optional) fail($sformatf("no out_done kind %0d for stripe %0d", done_list[i].kind,
                                                 done_list[i].stripe));
  endtask

  task automatic settle();
    repeat (REPORT_WINDOW) tick();
    update_stripes();
    for (int s = 0; s < SLOTS; s++) if (state[s] != OPEN) fail($sformatf("stripe %0d still busy", s));
  endtask

  // ticks until in_hold lets a transfer through at the next edge
  task automatic tick_until_free();
    tick();
    while (in_hold !== 1'b0) tick();
  endtask

  function automatic bit all_open();
    for (int s = 0; s < SLOTS; s++) if (state[s] != OPEN) return 1'b0;
    return 1'b1;
  endfunction

  // waits, offering nothing, until every report and row is in and every stripe can be used again
  task automatic wait_idle();
    longint start;
    start = cycle;
    while (written_queue.size() != 0 || stream_queue.size() != 0 || draining >= 0 || correcting >= 0 ||
           done_list.size() != 0 || !all_open()) begin
      tick();
      if (cycle - start > 20000) fail("bank never went idle");
    end
    repeat (4) tick();
  endtask

  task automatic fill_words(int s, logic [31:0] words);
    for (int w = 0; w < WORDS; w++) begin
      if (!words[w]) continue;
      tick_until_free();
      send_beat(s, w);
    end
  endtask

  task automatic drain_stripe(int s, logic [3:0] rows);
    longint start;
    start = cycle;
    tick();
    while (!can_drain(s)) begin
      tick();
      if (cycle - start > 20000) fail($sformatf("stripe %0d never became free to drain", s));
    end
    start_drain(s, rows);
    wait_idle();
  endtask

  function automatic logic [31:0] random_words(int n);
    logic [31:0] words;
    int w;
    words = '0;
    for (int i = 0; i < n; i++) begin
      w = below(WORDS);
      while (words[w]) w = (w + 1) % WORDS;
      words[w] = 1'b1;
    end
    return words;
  endfunction

  // a beat of the corrected stripe, and whether it must wait for its word
  task automatic corrected_beat(int s, int w, bit waits);
    longint sent;
    tick_until_free();
    while (in_wait_full !== 1'b0) tick_until_free();
    send_beat(s, w);
    sent = cycle;
    repeat (WAIT_RISE) tick();
    if (in_wait_full !== waits)
      fail($sformatf("in_wait_full %b after a beat of corrected stripe %0d to word %0d, expected %b", in_wait_full, s,
                     w, waits));
  endtask

  // ticks, sending beats of the given stripes, until the wait register is empty
  task automatic pass_while_waiting(logic [7:0] stripes);
    longint start;
    int s;
    start = cycle;
    while (in_wait_full === 1'b1) begin
      tick();
      s = below(SLOTS);
      if (in_hold === 1'b0 && stripes[s] && state[s] == OPEN && s != correcting && s != draining && !held_by_wait(s))
        send_beat(s, below(WORDS));
      if (cycle - start > CORRECT_LIMIT) fail("a beat waited longer than a correction takes");
    end
  endtask

  // An idle bank reports a correction of n words exactly 10n + 7 cycles after the cycle of the command. Abort and
  // correction reports never fall in one cycle, so the nearest they come is one slot.
  task automatic test_report();
    int counts [12];
    int n;
    int s;
    longint sent;
    longint target;
    longint abort_sent;
    int abort_latency;
    int abort_at;
    int correct_at;
    int expected;
    int on_last_step;
    int gap;
    logic [31:0] words;
    counts = '{0, 1, 2, 3, 5, 8, 13, 17, 24, 30, 31, 32};
    for (int t = 0; t < 12; t++) begin
      s = t % SLOTS;
      n = counts[t];
      words = n == WORDS ? '1 : random_words(n);
      fill_words(s, words);
      if (t % 3 == 0) fill_words(s, words);
      wait_idle();
      repeat (t % 2) tick();
      tick_until_free();
      send_correct(s);
      sent = cycle;
      wait_idle();
      $display("correction of %0d words reported %0d cycles after the command", n,
               last_done_tick[KIND_CORRECT] - sent);
      if (last_done_tick[KIND_CORRECT] - sent != 10 * n + REPORT_LATENCY)
        fail($sformatf("correction of %0d words in an idle bank reported after %0d cycles, expected %0d", n,
                       last_done_tick[KIND_CORRECT] - sent, 10 * n + REPORT_LATENCY));
      drain_stripe(s, 4'(1 + below(15)));
    end

    // the abort report of an idle bank
    fill_words(6, random_words(4));
    wait_idle();
    tick_until_free();
    send_abort(6);
    sent = cycle;
    wait_idle();
    abort_latency = int'(last_done_tick[KIND_ABORT] - sent);
    $display("abort reported %0d cycles after the command", abort_latency);

    // Aborts of another stripe sent around the last rewrite step. An abort taken in a step's slot moves the rest of
    // the rewrite one slot on, and one taken in a read slot or after the last step leaves the report on time. The
    // abort that takes the last step's slot reports in the cycle the correction was due.
    on_last_step = 0;
    for (int d = -12; d <= 8; d++) begin
      n = 3 + (d + 12) % 5;
      fill_words(0, random_words(n));
      fill_words(7, random_words(3));
      wait_idle();
      tick_until_free();
      send_correct(0);
      sent = cycle;
      target = sent + 10 * n + REPORT_LATENCY;
      while (cycle < target - abort_latency + d - 1) tick();
      tick_until_free();
      send_abort(7);
      abort_sent = cycle;
      wait_idle();
      abort_at = int'(last_done_tick[KIND_ABORT] - target);
      correct_at = int'(last_done_tick[KIND_CORRECT] - target);
      $display("abort sent %0d cycles before the correction report was due: abort reported at %0d, correction at %0d",
               target - abort_sent, abort_at, correct_at);
      if (abort_at == 0) on_last_step++;
      expected = (abort_at <= 0 && -abort_at % 10 != 8) ? 2 : 0;
      if (correct_at != expected)
        fail($sformatf("correction report at %0d with the abort report at %0d, expected %0d", correct_at, abort_at,
                       expected));
      drain_stripe(0, 4'hF);
    end

    // an abort and a correction of an empty stripe in consecutive slots, both ways round
    for (int order = 0; order < 2; order++) begin
      fill_words(6, random_words(2));
      wait_idle();
      tick_until_free();
      if (order == 0) send_abort(6);
      else send_correct(5);
      tick_until_free();
      if (order == 0) send_correct(5);
      else send_abort(6);
      wait_idle();
      gap = int'(last_done_tick[KIND_CORRECT] - last_done_tick[KIND_ABORT]);
      $display("abort and correction in consecutive slots: correction reported %0d cycles after the abort", gap);
      if (gap != (order == 0 ? 2 : -2)) fail($sformatf("correction report %0d cycles after the abort report", gap));
    end

    $display("FIGURE abort_on_last_step_offsets %0d", on_last_step);
    $display("FIGURE abort_correction_nearest_cycles %0d", nearest_reports);
    if (on_last_step == 0) fail("no offset put the abort in the slot of the last rewrite step");
    if (nearest_reports != 2) fail($sformatf("abort and correction reports %0d cycles apart at the nearest",
                                             nearest_reports));
  endtask

  // the wait register, from the bank's ports
  task automatic test_wait();
    // every word of stripes 0 to 3, so that their beats read and rewrites take their whole length
    for (int s = 0; s < 4; s++) fill_words(s, '1);
    fill_words(4, 32'h0000_FFFF);
    wait_idle();

    // a beat to a word still to be rewritten waits, and other stripes pass it
    tick_until_free();
    send_correct(0);
    corrected_beat(0, 31, 1'b1);
    pass_while_waiting(8'h0E);
    repeat (30) tick();
    corrected_beat(0, 0, 1'b0);
    corrected_beat(0, 30, 1'b1);
    pass_while_waiting(8'h0E);
    corrected_beat(0, 30, 1'b0);
    corrected_beat(0, 29, 1'b1);
    pass_while_waiting(8'h00);
    wait_idle();
    drain_stripe(0, 4'hF);

    // words that the stripe did not hold at the command are not rewritten, even once written
    tick_until_free();
    send_correct(4);
    corrected_beat(4, 20, 1'b0);
    corrected_beat(4, 20, 1'b0);
    corrected_beat(4, 15, 1'b1);
    pass_while_waiting(8'h00);
    wait_idle();
    drain_stripe(4, 4'hF);

    // an abort empties the wait register and discards the waiting beat
    tick_until_free();
    send_correct(1);
    corrected_beat(1, 31, 1'b1);
    tick_until_free();
    send_abort(1);
    wait_idle();
    fill_words(1, 32'h8000_0001);
    wait_idle();
    drain_stripe(1, 4'hF);

    // a beat waits while another stripe drains and a third is aborted
    fill_words(0, '1);
    fill_words(1, '1);
    wait_idle();
    tick_until_free();
    send_correct(0);
    corrected_beat(0, 17, 1'b1);
    if (!can_drain(2)) fail("stripe 2 busy");
    start_drain(2, 4'hF);
    tick_until_free();
    send_abort(3);
    pass_while_waiting(8'h02);
    corrected_beat(0, 16, 1'b1);
    pass_while_waiting(8'h02);
    wait_idle();
    drain_all();
    settle();
  endtask

  // A correction against beats of other stripes in every slot, each beat reading a word, and a drain that gets
  // no spare read edge. The second round adds a beat of the corrected stripe to each word ahead of the rewrite.
  task automatic test_starve();
    longint sent;
    longint taken;
    longint last_row;
    longint longest_gap;
    longint rows_before;
    int k;
    int held;
    bit held_before;
    int next_word;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) fill_words(s, '1);
      wait_idle();
      tick_until_free();
      send_correct(0);
      sent = cycle;
      tick();
      start_drain(3, 4'hF);
      k = 0;
      next_word = WORDS - 1;
      while (correcting >= 0) begin
        tick();
        if (in_hold === 1'b0) begin
          if (round == 1 && next_word >= 0 && in_wait_full === 1'b0 && k % 5 == 0) begin
            send_beat(0, next_word);
            next_word--;
          end else begin
            send_beat(1 + k % 2, (k / 2) % WORDS);
          end
          k++;
        end
      end
      taken = last_done_tick[KIND_CORRECT] - sent;
      $display("starved correction, round %0d: %0d beats of other stripes, %0d waits, reported after %0d cycles", round,
               k, wait_rises, taken);
      if (round == 0) $display("FIGURE starved_correction_cycles %0d", taken);
      else $display("FIGURE starved_correction_waiting_cycles %0d", taken);
      if (taken > CORRECT_LIMIT)
        fail($sformatf("correction reported %0d cycles after the command, above %0d", taken, CORRECT_LIMIT));

      // The rewrite of 32 words needs 160 slots, and takes one for itself only after eight that carried a beat, so
      // the other stripes keep at least seven beats for each of its slots even with the drain's forced slots.
      if (round == 0 && k < 7 * 5 * WORDS)
        fail($sformatf("%0d beats of other stripes during a rewrite of %0d slots that took slots for itself", k,
                       5 * WORDS));
      wait_idle();
      drain_all();
      settle();
    end

    // A drain alone against beats that read in every slot. No read edge is spare, so every word waits 16 slots and
    // then takes a slot through in_hold, which carries no transfer. A word then leaves every 20 slots, and one slot
    // more is allowed for the start.
    ready_percent = 100;
    for (int s = 1; s < 4; s++) fill_words(s, '1);
    wait_idle();
    tick_until_free();
    start_drain(3, 4'hF);
    send_beat(1, 0);
    sent = cycle;
    k = 1;
    held = 0;
    held_before = 1'b0;
    rows_before = rows_checked;
    last_row = cycle;
    longest_gap = 0;
    while (draining >= 0) begin
      tick();
      if (rows_checked != rows_before) begin
        if (cycle - last_row > longest_gap) longest_gap = cycle - last_row;
        last_row = cycle;
        rows_before = rows_checked;
      end
      if (cycle - last_row > FORCED_GAP)
        fail($sformatf("no drain row for %0d cycles against beats in every slot, expected %0d at most",
                       cycle - last_row, FORCED_GAP));
      if (in_hold === 1'b1 && held_before) begin
        held++;
        held_before = 1'b0;
      end else begin
        held_before = in_hold === 1'b1;
      end
      if (in_hold === 1'b0) begin
        send_beat(1 + k % 2, (k / 2) % WORDS);
        k++;
      end
    end
    taken = cycle - sent;
    $display("drain against beats in every slot: %0d beats, %0d slots held, reported after %0d cycles, longest gap %0d",
             k, held, taken, longest_gap);
    $display("FIGURE forced_drain_cycles %0d", taken);
    $display("FIGURE forced_drain_gap_cycles %0d", longest_gap);
    if (held != WORDS) fail($sformatf("drain of %0d words held %0d slots against beats in every slot", WORDS, held));
    wait_idle();
    drain_all();
    settle();
  endtask

  // full-rate beats, twelve to each word in turn as fragments arrive interleaved, each stripe drained while the
  // next one streams
  task automatic test_workload();
    int s;
    int done_stripe;
    done_stripe = -1;
    for (int k = 0; k < 10; k++) begin
      s = k % SLOTS;
      for (int w = 0; w < WORDS; w++) begin
        for (int f = 0; f < 12; f++) begin
          tick();
          while (in_hold !== 1'b0) begin
            if (done_stripe >= 0 && can_drain(done_stripe)) begin
              start_drain(done_stripe, 4'hF);
              done_stripe = -1;
            end
            tick();
          end
          if (done_stripe >= 0 && can_drain(done_stripe)) begin
            start_drain(done_stripe, 4'hF);
            done_stripe = -1;
          end
          send_beat(s, w);
        end
      end
      if (done_stripe >= 0) fail($sformatf("stripe %0d not drained before the next stripe completed", done_stripe));
      done_stripe = s;
    end
    drain_all();
    settle();
  endtask

  // tests
  task automatic test_reset();
    traffic_cycles = 3000;
    run_traffic(traffic_cycles);

    // reset with a correction, a drain and beats under way
    while (correcting < 0 || draining < 0) begin
      tick();
      if (in_hold === 1'b0) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (in_valid || state[s] != OPEN || s == draining) continue;
          if (correcting < 0) send_correct(s);
          else if (s != correcting && !held_by_wait(s)) send_beat(s, below(WORDS));
        end
      end
      for (int s = SLOTS - 1; s >= 0; s--) if (can_drain(s)) start_drain(s, 4'hF);
    end

    // and a beat of the corrected stripe, which may wait for its word
    tick_until_free();
    if (correcting >= 0 && in_wait_full === 1'b0) send_beat(correcting, WORDS - 1);
    repeat (3) begin
      tick();
      traffic_step();
    end
    reset_bank(RESET_CYCLES);

    // partial sums written before the reset must read as zero
    drain_all();
    settle();
    run_traffic(traffic_cycles);

    // a short reset, with transfers and a drain start as early as the bank takes them
    reset_bank(2, 4);
    fill_words(2, 32'h8000_0003);
    tick();
    start_drain(2, 4'h5);
    run_traffic(traffic_cycles);
    drain_all();
    settle();
  endtask

  task automatic test_traffic();
    run_traffic(traffic_cycles);
    drain_all();
    settle();
  endtask

  initial begin
    eca_gf::build();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("report_spacing=%d", report_spacing));
    random_state = {32'(seed), ~32'(seed)} ^ 64'h9E37_79B9_7F4A_7C15;
    void'(random32());

    case (test_name)
      "reset": begin
        ready_percent = 60;
      end
      "traffic": begin
      end
      "backpressure": begin
        ready_percent = 15;
        drain_percent = 5;
        offer_percent = 100;
      end
      "correct": begin
        stripes_used = 3;
        correct_percent = 15;
        abort_percent = 2;
        drain_percent = 1;
        offer_percent = 90;
        hot_percent = 10;
      end
      "drain": begin
        offer_percent = 100;
        correct_percent = 2;
        abort_percent = 1;
        drain_percent = 20;
        ready_percent = 35;
        hot_percent = 0;
      end
      "hazard": begin
        stripes_used = 2;
        words_used = 3;
        offer_percent = 100;
        hot_percent = 50;
        correct_percent = 3;
        abort_percent = 1;
        drain_percent = 1;
      end
      "workload": begin
        ready_percent = 100;
      end
      "report": begin
        ready_percent = 50;
      end
      "wait": begin
        ready_percent = 60;
      end
      "starve": begin
        ready_percent = 80;
      end
      "forced": begin
        stripes_used = 3;
        words_used = 6;
        stripe_tries = 8;
        offer_percent = 100;
        hot_percent = 0;
        correct_percent = 2;
        abort_percent = 0;
        drain_percent = 10;
        ready_percent = 90;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    reset_bank(RESET_CYCLES);
    case (test_name)
      "reset": test_reset();
      "workload": test_workload();
      "report": test_report();
      "wait": test_wait();
      "starve": test_starve();
      default: test_traffic();
    endcase

    $display("eca_bank_tb: test %s seed %0d, %0d cycles, %0d beats, %0d corrects, %0d aborts, %0d drains, %0d rows",
             test_name, seed, cycle, beats, corrects, aborts, drains, rows_checked);
    $display("eca_bank_tb: longest write report %0d cycles, longest correction %0d cycles, %0d quiet cycles",
             longest_written, longest_correct, quiet_cycles);
    $display("eca_bank_tb: %0d beats waited for their word, the longest for %0d cycles", wait_rises, longest_wait);
    $display("eca_bank_tb: %0d waits outlasted the correction report, the longest by %0d cycles", waits_at_report,
             longest_wait_after_report);
    $display("eca_bank_tb: in_hold refused %0d slots for a correction, %0d for a drain, %0d behind a kept correct",
             held_for_correct, held_for_drain, held_commands);
    $display("BENCH PASS");
    $finish;
  end

  // time limit, apart from the cycle count
  initial begin
    real limit_ns;
    limit_ns = 1.0;
    void'($value$plusargs("period_ns=%f", limit_ns));
    #(limit_ns * real'(cycle_limit + 1000));
    fail("watchdog, simulation time");
  end

endmodule
