module eca_bank_control
  import eca_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // input register
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [2:0]   in_stripe,
  input  logic [4:0]   in_word,
  output logic         in_hold,
  output logic         in_wait_full,
  output logic         take,

  // drain side-band, straight from the pins
  input  logic         in_drain,
  input  logic [2:0]   in_drain_stripe,
  input  logic [3:0]   in_drain_rows,

  // operand stage
  output logic         stage_load,
  output logic         stage_pseudo,
  output logic         stage_half,
  output logic [1:0]   stage_row,

  // row datapaths
  output logic         read_load,
  output logic         read_select_half1,
  output logic         product_load,
  output logic         acc0_load,
  output logic [1:0]   acc0_source,
  output logic         acc1_load,
  output logic [1:0]   acc1_source,

  // partial-sum rams, one set of pins per half
  output logic [1:0]   ram_ce,
  output logic [1:0]   ram_we,
  output logic [1:0][7:0] ram_addr,

  // wait register
  output logic         wait_load,
  output logic         wait_select,

  // correction buffer
  output logic         matrix_load,
  output logic         old_load_half0,
  output logic         old_load_half1,

  // drain buffer
  output logic         drain_issue,
  output logic [3:0]   drain_rows,
  output logic         drain_load_half0,
  output logic         drain_load_half1,
  output logic         drain_load_zero,
  input  logic         drain_busy,

  // reports
  output logic         out_written,
  output logic [2:0]   out_written_stripe,
  output logic         out_done,
  output logic [1:0]   out_done_kind,
  output logic [2:0]   out_done_stripe
);

  // accumulate sources
  localparam logic [1:0] SOURCE_ZERO = 2'b00;
  localparam logic [1:0] SOURCE_READ = 2'b01;
  localparam logic [1:0] SOURCE_FORWARD = 2'b10;

  // phase 0 is the first cycle of a slot, ending at the ram read edge of half 0
  logic phase;
  logic slot_edge;

  // the port's hold register drives the port alone, its twin the bank
  logic hold;

  // input register
  logic in_full;
  logic [7:0] in_addr;
  logic in_beat;

  // word-valid bits
  logic [SLOTS-1:0][WORDS_PER_STRIPE-1:0] word_valid;

  // correction
  logic corr_active;
  logic [2:0] corr_stripe;
  logic [WORDS_PER_STRIPE-1:0] pending;
  logic [4:0] next_word;
  logic rewrite_busy;
  logic [1:0] rewrite_step;
  logic [4:0] rewrite_word;
  logic [2:0] corr_wait;

  // wait register
  logic wait_valid;
  logic [4:0] wait_word;

  // drain
  logic drain_active;
  logic [2:0] drain_stripe;
  logic [3:0] drain_mask;
  logic [4:0] drain_word;
  logic [3:0] drain_wait;
  logic slot_forced;

  // slot pipeline, first and second stage
  logic s1_write;
  logic s1_beat;
  logic s1_wait;
  logic s1_pseudo;
  logic [1:0] s1_step;
  logic [1:0] s1_source;
  logic [7:0] s1_addr;
  logic s1_abort;
  logic s1_corr_last;
  logic s1_read;
  logic [7:0] s1_read_addr;
  logic s1_read_corr;
  logic s1_read_drain;
  logic s1_read_zero;
  logic s2_write;
  logic s2_beat;
  logic [1:0] s2_source;
  logic [7:0] s2_addr;
  logic s2_abort;
  logic s2_corr_last;

  // reports waiting for the done port
  logic abort_report;
  logic [2:0] abort_report_stripe;
  logic corr_report;
  logic [2:0] corr_report_stripe;
  logic drain_report;
  logic [2:0] drain_report_stripe;

  assign slot_edge = ~phase;
  assign take = in_valid & ~hold;
  assign in_addr = {in_stripe, in_word};
  assign in_beat = in_full & (in_kind == KIND_BEAT);

  // A beat of the corrected stripe whose word is still to be rewritten moves into the wait
  // register, so that it never blocks the input register for the other stripes.
  logic demand;
  logic in_stall;
  logic in_go;
  logic in_move;
  logic in_issue;

  assign demand = in_beat & corr_active & (in_stripe == corr_stripe) & pending[in_word];

  always_comb begin
    in_stall = 1'b0;
    case (in_kind)
      KIND_BEAT: in_stall = demand & wait_valid;
      KIND_CORRECT: in_stall = corr_active | wait_valid;
      default: in_stall = 1'b0;
    endcase
  end

  assign in_go = in_full & ~in_stall;
  assign in_move = in_go & demand;
  assign in_issue = in_go & (in_kind == KIND_BEAT) & ~demand;

  // Once its word is rewritten, the waiting beat takes a slot that the input register leaves,
  // so that it never delays another port's beat. When every slot is taken it gets the
  // correction's forced slot, and a correct waits until it has gone.
  logic wait_go;
  logic [7:0] wait_addr;

  assign wait_go = wait_valid & ~pending[wait_word] & ~in_go;
  assign wait_addr = {corr_stripe, wait_word};

  // slot issue: the waiting beat, the input register, or a pseudo-beat of the rewrite in a slot they leave free
  logic pseudo_go;
  logic issue_write;
  logic issue_beat;
  logic [7:0] rewrite_addr;
  logic [7:0] beat_addr;
  logic [7:0] issue_addr;

  assign pseudo_go = rewrite_busy & ~wait_go & ~(in_go & ~in_move) & ~slot_forced;
  assign issue_beat = wait_go | in_issue;
  assign issue_write = issue_beat | pseudo_go;
  assign rewrite_addr = {corr_stripe, rewrite_word};
  assign beat_addr = wait_go ? wait_addr : in_addr;
  assign issue_addr = pseudo_go ? rewrite_addr : beat_addr;

  // hazard compare and forward select
  logic beat_forward;
  logic beat_valid;
  logic [1:0] beat_source;
  logic pseudo_forward;
  logic [1:0] pseudo_source;
  logic [1:0] issue_source;
  logic issue_read;

  assign beat_forward = s1_write & (s1_addr == beat_addr);
  assign beat_valid = word_valid[beat_addr[7:5]][beat_addr[4:0]];
  assign pseudo_forward = s1_write & (s1_addr == rewrite_addr);

  always_comb begin
    if (beat_forward) begin
      beat_source = SOURCE_FORWARD;
    end else if (beat_valid) begin
      beat_source = SOURCE_READ;
    end else begin
      beat_source = SOURCE_ZERO;
    end
  end

  // the first pseudo-beat of a word starts from zero
  always_comb begin
    if (rewrite_step == 2'd0) begin
      pseudo_source = SOURCE_ZERO;
    end else if (pseudo_forward) begin
      pseudo_source = SOURCE_FORWARD;
    end else begin
      pseudo_source = SOURCE_READ;
    end
  end

  assign issue_source = pseudo_go ? pseudo_source : beat_source;
  assign issue_read = issue_write & (issue_source == SOURCE_READ);

  // spare read edges go to the rewrite, or to the drain once it has waited
  logic [4:0] corr_word;
  logic [7:0] corr_addr;
  logic corr_want;
  logic [7:0] drain_addr;
  logic drain_valid;
  logic drain_want;
  logic drain_read_want;
  logic drain_zero_go;
  logic drain_first;
  logic drain_go;
  logic corr_go;

  // the rewrite read always comes a slot or more after its command, behind every earlier beat;
  // a word for which a beat waits goes first
  logic wait_demand;

  assign wait_demand = wait_valid & pending[wait_word];
  assign corr_word = in_move ? in_word : (wait_demand ? wait_word : next_word);
  assign corr_addr = {corr_stripe, corr_word};
  assign corr_want = corr_active & ~rewrite_busy & (pending != '0);

  assign drain_addr = {drain_stripe, drain_word};
  assign drain_want = drain_active & ~drain_busy;
  assign drain_read_want = drain_want & drain_valid;
  assign drain_zero_go = drain_want & ~drain_valid;
  assign drain_first = drain_read_want & (slot_forced | ~corr_want);
  assign drain_go = ~issue_read & drain_first;
  assign corr_go = ~issue_read & corr_want & ~drain_first;


  logic read_now;
  logic [7:0] spare_addr;
  logic [7:0] read_addr_now;

  assign read_now = issue_read | corr_want | drain_read_want;
  assign spare_addr = drain_first ? drain_addr : corr_addr;

  always_comb begin
    if (issue_read) begin
      read_addr_now = issue_addr;
    end else begin
      read_addr_now = spare_addr;
    end
  end

  // drain word lookup, made in the second cycle of a slot for the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= word_valid[drain_stripe][drain_word];
    end
  end

  // hold requests for the next slot; the rewrite, or a waiting beat left after it, takes a slot
  // of its own after eight without a step
  logic in_keep;
  logic drain_force;
  logic corr_served;
  logic corr_force;
  logic hold_want;
  logic rewrite_last;
  logic [WORDS_PER_STRIPE-1:0] pending_after;

  assign in_keep = in_full & ~in_go;
  assign drain_force = drain_read_want & ~drain_go & (drain_wait == 4'd15);
  assign corr_served = pseudo_go | corr_go;
  assign corr_force = (corr_active | (wait_valid & ~wait_go)) & ~corr_served & (corr_wait == 3'd7);
  assign hold_want = in_keep | drain_force | corr_force;
  assign pending_after = pending & ~(32'b1 << rewrite_word);
  assign rewrite_last = pseudo_go & (rewrite_step == 2'd3) & (pending_after == '0);

  // phase and hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      in_hold <= 1'b1;
      hold <= 1'b1;
      in_full <= 1'b0;
      slot_forced <= 1'b0;
    end else begin
      phase <= ~phase;
      if (slot_edge) begin
        in_hold <= hold_want;
        hold <= hold_want;
        slot_forced <= drain_force;
        if (in_go) begin
          in_full <= 1'b0;
        end
      end else begin
        in_hold <= 1'b1;
        hold <= 1'b1;
        if (take) begin
          in_full <= 1'b1;
        end
      end
    end
  end

  // word-valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (slot_edge) begin
      if (in_go & (in_kind == KIND_ABORT)) begin
        word_valid[in_stripe] <= '0;
      end
      if (drain_go) begin
        word_valid[drain_stripe][drain_word] <= 1'b0;
      end
      if (issue_beat) begin
        word_valid[beat_addr[7:5]][beat_addr[4:0]] <= 1'b1;
      end
    end
  end

  // lowest word still to rewrite
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= '0;
      for (int w = WORDS_PER_STRIPE - 1; w >= 0; w--) begin
        if (pending[w]) begin
          next_word <= 5'(w);
        end
      end
    end
  end

  // wait register, emptied by an abort of its stripe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_word <= '0;
    end else if (slot_edge) begin
      if (in_go & (in_kind == KIND_ABORT) & (in_stripe == corr_stripe)) begin
        wait_valid <= 1'b0;
      end else if (in_move) begin
        wait_valid <= 1'b1;
        wait_word <= in_word;
      end else if (wait_go) begin
        wait_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_wait <= '0;
    end else if (slot_edge) begin
      if (~(corr_active | wait_valid) | corr_served) begin
        corr_wait <= '0;
      end else if (corr_wait != 3'd7) begin
        corr_wait <= corr_wait + 3'd1;
      end
    end
  end

  // correction sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_active <= 1'b0;
      corr_stripe <= '0;
      pending <= '0;
      rewrite_busy <= 1'b0;
      rewrite_step <= '0;
      rewrite_word <= '0;
    end else if (slot_edge) begin
      if (in_go & (in_kind == KIND_CORRECT)) begin
        corr_active <= word_valid[in_stripe] != '0;
        corr_stripe <= in_stripe;
        pending <= word_valid[in_stripe];
      end else if (in_go & (in_kind == KIND_ABORT) & (in_stripe == corr_stripe)) begin
        corr_active <= 1'b0;
        pending <= '0;
        rewrite_busy <= 1'b0;
      end else if (pseudo_go) begin
        rewrite_step <= rewrite_step + 2'd1;
        if (rewrite_step == 2'd3) begin
          rewrite_busy <= 1'b0;
          pending <= pending_after;
          if (pending_after == '0) begin
            corr_active <= 1'b0;
          end
        end
      end else if (corr_go) begin
        rewrite_busy <= 1'b1;
        rewrite_step <= 2'd0;
        rewrite_word <= corr_word;
      end
    end
  end

  // drain side-band register
  logic drain_arrived;
  logic [2:0] drain_arrived_stripe;
  logic [3:0] drain_arrived_rows;
  logic drain_request;
  logic drain_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_arrived <= 1'b0;
      drain_arrived_stripe <= '0;
      drain_arrived_rows <= '0;
    end else begin
      drain_arrived <= in_drain;
      if (in_drain) begin
        drain_arrived_stripe <= in_drain_stripe;
        drain_arrived_rows <= in_drain_rows;
      end
    end
  end

  // A start that arrives in the second cycle of a slot waits for the next slot edge. The top
  // sends the next start only after this drain's report, so the arrival register holds meanwhile.
  assign drain_begin = (drain_arrived | drain_request)
                     & ~drain_active
                     & ~(corr_active & (corr_stripe == drain_arrived_stripe));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_request <= 1'b0;
    end else begin
      drain_request <= (drain_arrived | drain_request) & ~(slot_edge & drain_begin);
    end
  end

  // drain sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_stripe <= '0;
      drain_mask <= '0;
      drain_word <= '0;
      drain_wait <= '0;
    end else if (slot_edge) begin
      if (drain_begin) begin
        drain_active <= 1'b1;
        drain_stripe <= drain_arrived_stripe;
        drain_mask <= drain_arrived_rows;
        drain_word <= '0;
      end else if (drain_go | drain_zero_go) begin
        drain_word <= drain_word + 5'd1;
        if (drain_word == 5'd31) begin
          drain_active <= 1'b0;
        end
      end
      if (drain_read_want & ~drain_go) begin
        if (drain_wait != 4'd15) begin
          drain_wait <= drain_wait + 4'd1;
        end
      end else begin
        drain_wait <= '0;
      end
    end
  end

  // slot pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_write <= 1'b0;
      s1_beat <= 1'b0;
      s1_wait <= 1'b0;
      s1_pseudo <= 1'b0;
      s1_step <= '0;
      s1_source <= '0;
      s1_addr <= '0;
      s1_abort <= 1'b0;
      s1_corr_last <= 1'b0;
      s1_read <= 1'b0;
      s1_read_addr <= '0;
      s1_read_corr <= 1'b0;
      s1_read_drain <= 1'b0;
      s1_read_zero <= 1'b0;
      s2_write <= 1'b0;
      s2_beat <= 1'b0;
      s2_source <= '0;
      s2_addr <= '0;
      s2_abort <= 1'b0;
      s2_corr_last <= 1'b0;
    end else if (slot_edge) begin
      s1_write <= issue_write;
      s1_beat <= issue_beat;
      s1_wait <= wait_go;
      s1_pseudo <= pseudo_go;
      s1_step <= rewrite_step;
      s1_source <= issue_source;
      s1_addr <= issue_addr;
      s1_abort <= in_go & (in_kind == KIND_ABORT);
      s1_corr_last <= rewrite_last | (in_go & (in_kind == KIND_CORRECT) & (word_valid[in_stripe] == '0));
      s1_read <= read_now;
      s1_read_addr <= read_addr_now;
      s1_read_corr <= corr_go;
      s1_read_drain <= drain_go | drain_zero_go;
      s1_read_zero <= drain_zero_go;
      s2_write <= s1_write;
      s2_beat <= s1_beat;
      s2_source <= s1_source;
      s2_addr <= s1_addr;
      s2_abort <= s1_abort;
      // an abort taken now cancels the report of a rewrite of its slot still in flight
      s2_corr_last <= s1_corr_last & ~(in_go & (in_kind == KIND_ABORT) & (in_stripe == s1_addr[7:5]));
    end
  end

  // operand stage: half 0 at the slot's first edge, half 1 at the next
  assign stage_load = phase ? s1_write : issue_write;
  assign stage_pseudo = phase ? s1_pseudo : pseudo_go;
  assign stage_half = phase;
  assign stage_row = phase ? s1_step : rewrite_step;

  // row datapaths
  assign read_load = s1_write & (s1_source == SOURCE_READ);
  assign read_select_half1 = ~phase;
  assign product_load = s1_write;
  assign acc0_load = ~phase & s1_write;
  assign acc0_source = s1_source;
  assign acc1_load = phase & s2_write;
  assign acc1_source = s2_source;

  // rams: half 0 reads at the slot's first edge and writes at the second, half 1 the other way
  assign ram_ce[0] = phase ? s2_write : read_now;
  assign ram_we[0] = phase;
  assign ram_addr[0] = phase ? s2_addr : read_addr_now;
  assign ram_ce[1] = phase ? s1_read : s2_write;
  assign ram_we[1] = ~phase;
  assign ram_addr[1] = phase ? s1_read_addr : s2_addr;

  // wait register, read for both halves of the waiting beat
  assign wait_load = slot_edge & in_move;
  assign wait_select = phase ? s1_wait : wait_go;
  assign in_wait_full = wait_valid;

  // correction buffer
  assign matrix_load = slot_edge & in_go & (in_kind == KIND_CORRECT);
  assign old_load_half0 = phase & s1_read_corr;
  assign old_load_half1 = ~phase & s1_read_corr;

  // drain buffer
  assign drain_issue = slot_edge & (drain_go | drain_zero_go);
  assign drain_rows = drain_mask;
  assign drain_load_half0 = phase & s1_read_drain;
  assign drain_load_half1 = ~phase & s1_read_drain;
  assign drain_load_zero = s1_read_zero;

  // written pulse in the cycle after the half-1 write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_written <= 1'b0;
      out_written_stripe <= '0;
    end else begin
      out_written <= slot_edge & s2_beat;
      out_written_stripe <= s2_addr[7:5];
    end
  end

  // done reports, one per cycle, aborts first
  logic abort_set;
  logic corr_set;
  logic drain_set;

  assign abort_set = slot_edge & s2_abort;
  assign corr_set = slot_edge & s2_corr_last;
  assign drain_set = slot_edge & (drain_go | drain_zero_go) & (drain_word == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_report <= 1'b0;
      abort_report_stripe <= '0;
      corr_report <= 1'b0;
      corr_report_stripe <= '0;
      drain_report <= 1'b0;
      drain_report_stripe <= '0;
      out_done <= 1'b0;
      out_done_kind <= '0;
      out_done_stripe <= '0;
    end else begin
      out_done <= abort_report | corr_report | drain_report;
      if (abort_report) begin
        abort_report <= 1'b0;
        out_done_kind <= KIND_ABORT;
        out_done_stripe <= abort_report_stripe;
      end else if (corr_report) begin
        corr_report <= 1'b0;
        out_done_kind <= KIND_CORRECT;
        out_done_stripe <= corr_report_stripe;
      end else if (drain_report) begin
        drain_report <= 1'b0;
        out_done_kind <= KIND_DRAIN;
        out_done_stripe <= drain_report_stripe;
      end
      if (abort_set) begin
        abort_report <= 1'b1;
        abort_report_stripe <= s2_addr[7:5];
      end
      if (corr_set) begin
        corr_report <= 1'b1;
        corr_report_stripe <= s2_addr[7:5];
      end
      if (drain_set) begin
        drain_report <= 1'b1;
        drain_report_stripe <= drain_stripe;
      end
    end
  end

endmodule
