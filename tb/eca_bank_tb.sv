`timescale 1ns/1ps

module eca_bank_tb;
  import eca_ref_pkg::*;

  localparam int WORDS = 32;
  localparam int REPORT_WINDOW = 64;
  localparam int REWRITE_WINDOW = 24;
  localparam int STREAM_WINDOW = 128;
  localparam int IDLE_CYCLES = 40;
  localparam int RESET_CYCLES = 10;
  localparam int ABORT_REST = 8;
  localparam longint NEVER = 64'h1000_0000_0000_0000;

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
    written_queue.push_back('{stripe: s, start: cycle});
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
    int words;
    matrix = random_matrix();
    words = 0;
    for (int w = 0; w < WORDS; w++) words += touched[s][w];
    in_valid = 1'b1;
    in_kind = 2'(KIND_CORRECT);
    in_stripe = 3'(s);
    in_data[127:0] = matrix;
    apply_matrix(s, matrix);
    done_list.push_back('{kind: KIND_CORRECT, stripe: s, optional: 1'b0, start: cycle,
                          deadline: cycle + REPORT_WINDOW + REWRITE_WINDOW * words});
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

    // the report of a correction cut short may come or not
    if (correcting == s) begin
      foreach (done_list[i]) begin
        if (done_list[i].kind == KIND_CORRECT && done_list[i].stripe == s && !done_list[i].optional) begin
          done_list[i].optional = 1'b1;
          done_list[i].deadline = NEVER;
        end
      end
      correcting = -1;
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
  function automatic void take_written();
    int s;
    s = int'(out_written_stripe);
    if (written_queue.size() == 0) fail($sformatf("out_written for stripe %0d with no beat outstanding", s));
    if (written_queue[0].stripe != s)
      fail($sformatf("out_written for stripe %0d, expected stripe %0d", s, written_queue[0].stripe));
    if (cycle - written_queue[0].start > longest_written) longest_written = cycle - written_queue[0].start;
    void'(written_queue.pop_front());
    in_flight[s]--;
  endfunction

  function automatic void take_done();
    int kind;
    int s;
    int found;
    kind = int'(out_done_kind);
    s = int'(out_done_stripe);
    found = -1;
    foreach (done_list[i]) if (found < 0 && done_list[i].kind == kind && done_list[i].stripe == s) found = i;
    if (found < 0) fail($sformatf("out_done kind %0d stripe %0d that no command asked for", kind, s));

    if (kind == KIND_CORRECT && !done_list[found].optional) begin
      correcting = -1;
      if (cycle - done_list[found].start > longest_correct) longest_correct = cycle - done_list[found].start;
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
  function automatic void observe();
    if (in_hold !== 1'b1 && hold_was_low) fail("in_hold low in two cycles in a row");
    hold_was_low = in_hold !== 1'b1;

    if (quiet) begin
      quiet_cycles++;
      if (out_valid !== 1'b0 || out_row !== 2'd0 || out_word_last !== 1'b0)
        fail($sformatf("out_ stream not idle after reset: valid %b row %b last %b", out_valid, out_row, out_word_last));
      if (out_written !== 1'b0 || (stripe_quiet && out_written_stripe !== 3'd0))
        fail($sformatf("written report not zero after reset: %b stripe %b", out_written, out_written_stripe));
      if (out_done !== 1'b0 || out_done_kind !== 2'd0 || out_done_stripe !== 3'd0)
        fail($sformatf("done report not zero after reset: %b kind %b stripe %b", out_done, out_done_kind,
                       out_done_stripe));
    end

    if (out_written === 1'b1) take_written();
    else if (out_written !== 1'b0) fail("out_written unknown");
    if (out_done === 1'b1) take_done();
    else if (out_done !== 1'b0) fail("out_done unknown");
    if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid unknown");

    if (written_queue.size() != 0 && cycle > written_queue[0].start + REPORT_WINDOW)
      fail($sformatf("no out_written for a beat of stripe %0d within %0d cycles", written_queue[0].stripe,
                     REPORT_WINDOW));
    foreach (done_list[i])
      if (!done_list[i].optional && cycle > done_list[i].deadline)
        fail($sformatf("no out_done kind %0d for stripe %0d after %0d cycles", done_list[i].kind,
                       done_list[i].stripe, cycle - done_list[i].start));
  endfunction

  // An aborted stripe is taken up again a few cycles after its report, because the report of a
  // correction that the abort cut short may still follow it.
  function automatic void update_stripes();
    for (int s = 0; s < SLOTS; s++) begin
      if (state[s] == ABORTING && reported[s] && cycle >= rest_until[s]) begin
        state[s] = OPEN;
        for (int i = done_list.size() - 1; i >= 0; i--)
          if (done_list[i].optional && done_list[i].stripe == s) done_list.delete(i);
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
  task automatic reset_bank(int cycles);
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
    repeat (IDLE_CYCLES - 4) tick();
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
        if (state[s] == OPEN) send_beat(s, w);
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
          else if (s != correcting) send_beat(s, below(WORDS));
        end
      end
      for (int s = SLOTS - 1; s >= 0; s--) if (can_drain(s)) start_drain(s, 4'hF);
    end
    repeat (3) begin
      tick();
      traffic_step();
    end
    reset_bank(RESET_CYCLES);

    // partial sums written before the reset must read as zero
    drain_all();
    settle();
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
    if (test_name == "reset") test_reset();
    else test_traffic();

    $display("eca_bank_tb: test %s seed %0d, %0d cycles, %0d beats, %0d corrects, %0d aborts, %0d drains, %0d rows",
             test_name, seed, cycle, beats, corrects, aborts, drains, rows_checked);
    $display("eca_bank_tb: longest write report %0d cycles, longest correction %0d cycles, %0d quiet cycles",
             longest_written, longest_correct, quiet_cycles);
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
