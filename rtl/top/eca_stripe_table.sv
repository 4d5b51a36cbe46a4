module eca_stripe_table
  import eca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register access, one clk cycle
  input  logic                  access,
  input  logic                  access_write,
  input  logic [9:0]            access_addr,
  input  logic [31:0]           access_wdata,
  input  logic [31:0]           arg,
  input  logic [127:0]          matrix,
  output logic [31:0]           access_rdata,
  output logic                  access_error,
  output logic                  access_wait,

  // coefficient writes
  output logic                  coef_cycle,
  output logic                  coef_write,
  output logic [7:0]            coef_addr,
  output logic [31:0]           coef_wdata,

  // beats leaving the lookup registers
  input  logic [3:0]            port_granted,
  input  logic [3:0]            port_dropped,
  input  logic [3:0][2:0]       port_stripe,
  input  logic [3:0][3:0]       port_frag,
  input  logic [7:0]            port_slots,
  input  logic                  port_marked,
  output logic                  open_mark,
  output logic [7:0]            slot_hold,

  // state seen by the ports
  output logic [7:0]            slot_open,
  output logic [7:0][15:0]      frag_mask,
  output logic [7:0]            active_buffer,
  output logic [7:0]            room_empty,
  output logic [7:0][3:0]       room_above,

  // bank reports
  input  logic [3:0]            written,
  input  logic [3:0][2:0]       written_stripe,
  input  logic [3:0]            done,
  input  logic [3:0][1:0]       done_kind,
  input  logic [3:0][2:0]       done_stripe,

  // bank commands
  output logic [3:0]            abort_request,
  output logic [3:0][2:0]       abort_slot,
  input  logic [3:0]            abort_taken,
  output logic [3:0]            correct_pending,
  output logic [2:0]            correct_slot,
  output logic [127:0]          correct_matrix,
  output logic [15:0]           correct_old_mask,
  input  logic [3:0]            correct_taken,
  output logic                  drain_send,
  output logic [2:0]            drain_slot,
  output logic [3:0]            drain_rows,

  // egress
  output logic                  drain_start,
  input  logic                  drain_finished,

  output logic                  irq_level
);

  localparam logic [9:0] ADDR_CMD = 10'h010;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h011;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h012;

  // slot registers
  logic [7:0][1:0]  state_q;
  logic [7:0][15:0] mask_q;
  logic [7:0][3:0]  rows_q;
  logic [7:0][11:0] expected_q;
  logic [7:0][15:0] seen_q;
  logic [7:0][11:0] granted_q;
  logic [7:0][2:0]  recent_q;
  logic [7:0][11:0] written_q;
  logic [7:0][7:0]  errors_q;
  logic [7:0]       buffer_q;
  logic [7:0]       correcting_q;
  logic [7:0]       closed_q;

  logic [7:0][1:0]  state_d;
  logic [7:0][15:0] seen_d;
  logic [7:0][11:0] granted_d;
  logic [7:0][2:0]  recent_d;
  logic [7:0][11:0] written_d;
  logic [7:0][11:0] expected_d;
  logic [7:0][7:0]  errors_d;
  logic [7:0]       buffer_d;
  logic [7:0]       correcting_d;
  logic [7:0]       closed_d;
  logic [7:0]       config_load;

  logic [7:0][2:0]  grant_count;
  logic [7:0][2:0]  drop_count;
  logic [7:0][2:0]  write_count;
  logic [7:0][15:0] seen_now;
  logic [7:0][11:0] granted_now;
  logic [7:0][11:0] remaining_q;
  logic [7:0][11:0] remaining_d;
  logic [7:0]       remaining_wide;
  logic [7:0][3:0]  remaining_low;
  logic [7:0][8:0]  errors_sum;

  // commands
  logic             cmd_access;
  logic [2:0]       cmd_slot;
  logic [1:0]       cmd_code;
  logic [15:0]      arg_mask;
  logic [3:0]       arg_rows;
  logic [11:0]      arg_expected;
  logic             open_ok;
  logic             open_wait;
  logic             open_waiting_q;
  logic             correct_ok;
  logic             abort_ok;
  logic             release_ok;
  logic             do_open;
  logic             do_correct;
  logic             do_abort;
  logic             do_release;
  logic             cmd_refused;

  // correction, abort and drain sequencing
  logic             correct_busy_q;
  logic [3:0]       correct_done_q;
  logic [3:0]       correct_done_d;
  logic             correct_finish;
  logic [3:0][7:0]  abort_pending_q;
  logic [7:0][3:0]  abort_done_q;
  logic [7:0]       close_now;
  logic             drain_busy_q;
  logic [3:0]       drain_done_q;
  logic [7:0][7:0]  ahead_q;
  logic [7:0]       draining;
  logic [7:0]       enter_drain;
  logic [7:0]       leaving;
  logic [7:0]       head;
  logic [2:0]       head_slot;
  logic             head_valid;
  logic             correct_clk;

  // interrupt registers
  logic [16:0]      irq_status_q;
  logic [16:0]      irq_enable_q;
  logic [16:0]      irq_set;

  // coefficient access
  logic             coef_refused;

  assign arg_mask = arg[15:0];
  assign arg_rows = arg[19:16];
  assign arg_expected = arg[31:20];

  // beats and writes of this cycle; grants reach the count a cycle later, and the room
  // subtracts them meanwhile, to keep the adder off the grant path
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      grant_count[s] = '0;
      drop_count[s] = '0;
      write_count[s] = '0;
      seen_now[s] = seen_q[s];
      for (int p = 0; p < 4; p++) begin
        if (port_stripe[p] == 3'(s)) begin
          grant_count[s] = grant_count[s] + {2'd0, port_granted[p]};
          drop_count[s] = drop_count[s] + {2'd0, port_dropped[p]};
          if (port_granted[p]) begin
            seen_now[s][port_frag[p]] = 1'b1;
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (written_stripe[b] == 3'(s) && state_q[s] == SLOT_OPEN) begin
          write_count[s] = write_count[s] + {2'd0, written[b]};
        end
      end
      granted_now[s] = granted_q[s] + {9'd0, recent_q[s]};
      errors_sum[s] = {1'b0, errors_q[s]} + {6'd0, drop_count[s]};
    end
  end

  // command checks
  assign cmd_access = access & access_write & (access_addr == ADDR_CMD);
  assign cmd_slot = access_wdata[2:0];
  assign cmd_code = access_wdata[5:4];

  assign open_ok = (state_q[cmd_slot] == SLOT_FREE)
                 & (arg_mask != '0)
                 & (arg_rows != '0)
                 & (arg_expected != '0)
                 & (arg_expected <= 12'(MAX_EXPECTED));
  assign correct_ok = (state_q[cmd_slot] == SLOT_OPEN)
                    & ~correct_busy_q
                    & ((seen_q[cmd_slot] & mask_q[cmd_slot] & ~arg_mask) == '0)
                    & (arg_mask != '0)
                    & (arg_rows != '0)
                    & (arg_expected <= 12'(MAX_EXPECTED))
                    & ((arg_expected == '0) | (arg_expected >= granted_now[cmd_slot]));
  assign abort_ok = state_q[cmd_slot] == SLOT_OPEN;
  assign release_ok = (state_q[cmd_slot] == SLOT_CLOSING) & closed_q[cmd_slot];

  // An open waits until the beats of the slot that the ports held at its first cycle have left,
  // since they must be dropped and not counted in the new stripe. The ports mark those beats,
  // and later ones do not hold the open.
  assign open_wait = cmd_access & (cmd_code == CMD_OPEN) & open_ok
                   & (open_waiting_q ? port_marked : port_slots[cmd_slot]);
  assign open_mark = open_wait & ~open_waiting_q;
  assign access_wait = open_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_waiting_q <= 1'b0;
    end else begin
      open_waiting_q <= open_wait;
    end
  end

  assign do_open = cmd_access & (cmd_code == CMD_OPEN) & open_ok & ~open_wait;
  assign do_correct = cmd_access & (cmd_code == CMD_CORRECT) & correct_ok;
  assign do_abort = cmd_access & (cmd_code == CMD_ABORT) & abort_ok;
  assign do_release = cmd_access & (cmd_code == CMD_RELEASE) & release_ok;
  assign cmd_refused = cmd_access & ~(do_open | open_wait | do_correct | do_abort | do_release);

  // no beat of the slot is granted while a command to it is checked
  assign slot_hold = {7'd0, cmd_access} << cmd_slot;

  // slot next state
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      state_d[s] = state_q[s];
      seen_d[s] = seen_now[s];
      granted_d[s] = granted_now[s];
      recent_d[s] = grant_count[s];
      written_d[s] = written_q[s] + {9'd0, write_count[s]};
      errors_d[s] = errors_sum[s][8] ? 8'hFF : errors_sum[s][7:0];
      buffer_d[s] = buffer_q[s];
      correcting_d[s] = correcting_q[s];
      closed_d[s] = closed_q[s] | close_now[s];
      expected_d[s] = expected_q[s];
      config_load[s] = 1'b0;
      if (drain_finished && drain_slot == 3'(s)) begin
        state_d[s] = SLOT_FREE;
      end
      if (cmd_slot == 3'(s)) begin
        if (do_open) begin
          state_d[s] = SLOT_OPEN;
          seen_d[s] = '0;
          granted_d[s] = '0;
          recent_d[s] = '0;
          written_d[s] = '0;
          errors_d[s] = '0;
          closed_d[s] = 1'b0;
          expected_d[s] = arg_expected;
          config_load[s] = 1'b1;
        end
        if (do_correct) begin
          buffer_d[s] = ~buffer_q[s];
          correcting_d[s] = 1'b1;
          config_load[s] = 1'b1;
          if (arg_expected != '0) begin
            expected_d[s] = arg_expected;
          end
        end
        if (do_abort) begin
          state_d[s] = SLOT_CLOSING;
          correcting_d[s] = 1'b0;
        end
        if (do_release) begin
          state_d[s] = SLOT_FREE;
          closed_d[s] = 1'b0;
        end
      end
      if (correct_finish && correct_slot == 3'(s)) begin
        correcting_d[s] = 1'b0;
      end
      remaining_d[s] = expected_d[s] - granted_d[s];
      enter_drain[s] = 1'b0;
      if (state_d[s] == SLOT_OPEN && written_d[s] == expected_d[s]) begin
        state_d[s] = SLOT_DRAINING;
        enter_drain[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      seen_q <= '0;
      granted_q <= '0;
      recent_q <= '0;
      remaining_q <= '0;
      written_q <= '0;
      errors_q <= '0;
      buffer_q <= '0;
      correcting_q <= '0;
      closed_q <= '0;
    end else begin
      state_q <= state_d;
      seen_q <= seen_d;
      granted_q <= granted_d;
      recent_q <= recent_d;
      remaining_q <= remaining_d;
      written_q <= written_d;
      errors_q <= errors_d;
      buffer_q <= buffer_d;
      correcting_q <= correcting_d;
      closed_q <= closed_d;
    end
  end

  // masks and expected count, loaded by open and correct
  for (genvar s = 0; s < 8; s++) begin : g_config
    logic        config_clk;
    logic [15:0] mask;
    logic [3:0]  rows;
    logic [11:0] expected;

    eca_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        mask <= '0;
        rows <= '0;
        expected <= '0;
      end else begin
        mask <= arg_mask;
        rows <= arg_rows;
        expected <= expected_d[s];
      end
    end

    assign mask_q[s] = mask;
    assign rows_q[s] = rows;
    assign expected_q[s] = expected;
  end

  // state seen by the ports
  // The room is the remaining count less last cycle's grants (at most four), so only the low
  // bits are compared when the remaining count is below eight.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_open[s] = state_q[s] == SLOT_OPEN;
      remaining_wide[s] = remaining_q[s][11:3] != '0;
      remaining_low[s] = {1'b0, remaining_q[s][2:0]};
      room_empty[s] = ~remaining_wide[s] & (remaining_low[s] == {1'b0, recent_q[s]});
      for (int k = 0; k < 4; k++) begin
        room_above[s][k] = remaining_wide[s] | (remaining_low[s] > {1'b0, recent_q[s]} + 4'(k));
      end
    end
  end

  assign frag_mask = mask_q;
  assign active_buffer = buffer_q;

  // correction, one at a time; an abort of the slot ends it, and any report of the aborted
  // correction then finds no correction of its slot running
  always_comb begin
    correct_done_d = correct_done_q;
    for (int b = 0; b < 4; b++) begin
      if (done[b] && done_kind[b] == KIND_CORRECT && done_stripe[b] == correct_slot) begin
        correct_done_d[b] = 1'b1;
      end
    end
  end

  assign correct_finish = correct_busy_q & (&correct_done_d);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_busy_q <= 1'b0;
      correct_pending <= '0;
      correct_done_q <= '0;
      correct_slot <= '0;
    end else if (do_correct) begin
      correct_busy_q <= 1'b1;
      correct_pending <= 4'hF;
      correct_done_q <= '0;
      correct_slot <= cmd_slot;
    end else begin
      correct_busy_q <= correct_busy_q & ~correct_finish & ~(do_abort && cmd_slot == correct_slot);
      correct_pending <= correct_pending & ~correct_taken & ~{4{do_abort && cmd_slot == correct_slot}};
      correct_done_q <= correct_done_d;
    end
  end

  eca_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (do_correct),
    .test_enable (scan_en),
    .gated_clk   (correct_clk)
  );

  // beats looked up in the old buffer are still checked against the old fragment mask
  always_ff @(posedge correct_clk) begin
    correct_matrix <= matrix;
    correct_old_mask <= mask_q[cmd_slot];
  end


  // abort, sent to every bank, lowest slot first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      abort_request[b] = |abort_pending_q[b];
      abort_slot[b] = '0;
      for (int s = 7; s >= 0; s--) begin
        if (abort_pending_q[b][s]) begin
          abort_slot[b] = 3'(s);
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      close_now[s] = (state_q[s] == SLOT_CLOSING) & ~closed_q[s] & (&abort_done_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending_q <= '0;
      abort_done_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (abort_taken[b]) begin
          abort_pending_q[b][abort_slot[b]] <= 1'b0;
        end
        if (done[b] && done_kind[b] == KIND_ABORT) begin
          abort_done_q[done_stripe[b]][b] <= 1'b1;
        end
        if (do_abort) begin
          abort_pending_q[b][cmd_slot] <= 1'b1;
          abort_done_q[cmd_slot][b] <= 1'b0;
        end
      end
    end
  end

  // drain queue in order of completion, lower slot first
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      draining[s] = state_q[s] == SLOT_DRAINING;
    end
    leaving = {7'd0, drain_finished} << drain_slot;
    head = '0;
    head_slot = '0;
    for (int s = 0; s < 8; s++) begin
      head[s] = draining[s] & ((ahead_q[s] & draining) == '0);
      if (head[s]) begin
        head_slot = 3'(s);
      end
    end
    head_valid = |head;
  end

  assign drain_start = ~drain_busy_q & head_valid & ~correcting_q[head_slot] & (&drain_done_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (enter_drain[s]) begin
          ahead_q[s] <= (draining & ~leaving) | (enter_drain & ((8'd1 << s) - 8'd1));
        end else begin
          ahead_q[s] <= ahead_q[s] & ~leaving;
        end
      end
    end
  end

  // drain start to every bank on the side-band, a cycle after drain_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy_q <= 1'b0;
      drain_slot <= '0;
      drain_rows <= '0;
      drain_send <= 1'b0;
      drain_done_q <= 4'hF;
    end else begin
      drain_send <= drain_start;
      if (drain_start) begin
        drain_busy_q <= 1'b1;
        drain_slot <= head_slot;
        drain_rows <= rows_q[head_slot];
      end else begin
        drain_busy_q <= drain_busy_q & ~drain_finished;
      end
      for (int b = 0; b < 4; b++) begin
        if (drain_start) begin
          drain_done_q[b] <= 1'b0;
        end else if (done[b] && done_kind[b] == KIND_DRAIN) begin
          drain_done_q[b] <= 1'b1;
        end
      end
    end
  end

  // interrupts
  always_comb begin
    irq_set = '0;
    for (int s = 0; s < 8; s++) begin
      irq_set[s] = drain_finished & (drain_slot == 3'(s));
      irq_set[8 + s] = close_now[s];
    end
    irq_set[16] = correct_finish;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_level <= 1'b0;
    end else begin
      if (access && access_write && access_addr == ADDR_IRQ_STATUS) begin
        irq_status_q <= (irq_status_q & ~access_wdata[16:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      if (access && access_write && access_addr == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= access_wdata[16:0];
      end
      irq_level <= |(irq_status_q & irq_enable_q);
    end
  end

  // coefficient writes go to every copy in one cycle
  assign coef_cycle = access & access_write & (access_addr[9:8] == 2'b01);
  assign coef_addr = access_addr[7:0];
  assign coef_wdata = access_wdata;
  assign coef_refused = (state_q[coef_addr[7:5]] != SLOT_FREE) & (buffer_q[coef_addr[7:5]] == coef_addr[4]);
  assign coef_write = coef_cycle & ~coef_refused;

  // register reads
  always_comb begin
    access_rdata = '0;
    access_error = 1'b0;
    if (access_addr == ADDR_CMD) begin
      access_error = cmd_refused;
    end else if (access_addr == ADDR_IRQ_STATUS) begin
      access_rdata = {15'd0, irq_status_q};
    end else if (access_addr == ADDR_IRQ_ENABLE) begin
      access_rdata = {15'd0, irq_enable_q};
    end else if (access_addr[9:4] == 6'h02 && !access_addr[0]) begin
      access_rdata[1:0] = state_q[access_addr[3:1]];
      access_rdata[2] = buffer_q[access_addr[3:1]];
      access_rdata[3] = correcting_q[access_addr[3:1]];
      access_rdata[4] = closed_q[access_addr[3:1]];
      access_rdata[11:8] = rows_q[access_addr[3:1]];
      access_rdata[27:16] = written_q[access_addr[3:1]];
    end else if (access_addr[9:4] == 6'h02) begin
      access_rdata[15:0] = seen_q[access_addr[3:1]];
      access_rdata[23:16] = errors_q[access_addr[3:1]];
    end else if (access_addr[9:3] == 7'h06) begin
      access_rdata[15:0] = mask_q[access_addr[2:0]];
      access_rdata[27:16] = expected_q[access_addr[2:0]];
    end else if (access_addr[9:8] == 2'b01) begin
      access_error = ~access_write | coef_refused;
    end else begin
      access_error = 1'b1;
    end
  end

endmodule
