module eca_crossbar
  import eca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // lookup registers
  input  logic [3:0]            lookup_valid,
  input  logic [3:0][255:0]     lookup_data,
  input  logic [3:0][2:0]       lookup_stripe,
  input  logic [3:0][3:0]       lookup_frag,
  input  logic [3:0][6:0]       lookup_offset,
  input  logic [3:0][31:0]      lookup_coef,
  input  logic [3:0]            lookup_buffer,
  output logic [3:0]            lookup_leave,
  output logic [3:0]            lookup_granted,
  output logic [3:0]            lookup_dropped,

  // beats in the ram stage
  input  logic [3:0]            stage_valid,
  input  logic [3:0][2:0]       stage_stripe,
  input  logic [3:0][1:0]       stage_bank,
  input  logic [3:0]            stage_buffer,

  // stripe table state
  input  logic [7:0]            slot_hold,
  input  logic [7:0]            slot_open,
  input  logic [7:0][15:0]      frag_mask,
  input  logic [7:0]            active_buffer,
  input  logic [7:0]            room_empty,
  input  logic [7:0][3:0]       room_above,

  // commands
  input  logic [3:0]            abort_request,
  input  logic [3:0][2:0]       abort_slot,
  output logic [3:0]            abort_taken,
  input  logic [3:0]            correct_pending,
  input  logic [2:0]            correct_slot,
  input  logic [127:0]          correct_matrix,
  input  logic [15:0]           correct_old_mask,
  output logic [3:0]            correct_taken,

  // bank inputs
  output logic [3:0]            bank_valid,
  output logic [3:0][1:0]       bank_kind,
  output logic [3:0][2:0]       bank_stripe,
  output logic [3:0][4:0]       bank_word,
  output logic [3:0][255:0]     bank_data,
  output logic [3:0][31:0]      bank_coef,
  input  logic [3:0]            bank_hold,
  input  logic [3:0]            bank_wait_full
);

  logic [3:0]       passes;
  logic [3:0]       eligible;
  logic [3:0][1:0]  ahead;
  logic [3:0]       held;
  logic [3:0]       ready;
  logic [3:0][3:0]  candidate;
  logic [3:0]       turn;
  logic [3:0]       old_beats;
  logic [3:0]       correct_clear;
  logic [3:0]       correct_ready;
  logic [3:0]       command;
  logic [3:0][3:0]  choice;
  logic [3:0][3:0]  grant;
  logic [3:0][1:0]  last_port;
  logic [3:0][1:0]  next_port;

  // Slot checks, same-slot beats counted in port order. Only a correction flips a buffer, so a
  // beat looked up in the idle buffer belongs to the slot under correction and was looked up
  // before the flip; a fragment that the correction added has no old coefficients.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      passes[p] = lookup_valid[p] & slot_open[lookup_stripe[p]] & frag_mask[lookup_stripe[p]][lookup_frag[p]]
                & ((lookup_buffer[p] == active_buffer[lookup_stripe[p]]) | correct_old_mask[lookup_frag[p]]);
    end
    for (int p = 0; p < 4; p++) begin
      ahead[p] = 2'd0;
      for (int q = 0; q < p; q++) begin
        if (passes[q] && lookup_stripe[q] == lookup_stripe[p]) begin
          ahead[p] = ahead[p] + 2'd1;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      eligible[p] = passes[p] & room_above[lookup_stripe[p]][ahead[p]];
      lookup_dropped[p] = lookup_valid[p] & (~passes[p] | room_empty[lookup_stripe[p]]);
    end
  end

  // Beats looked up in the new buffer wait behind their bank's correct. A beat of the stripe
  // under correction also waits while its bank's wait register holds one, so it stops only its own port.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      held[p] = (lookup_stripe[p] == correct_slot)
              & ((correct_pending[lookup_offset[p][1:0]] & (lookup_buffer[p] == active_buffer[correct_slot]))
                 | bank_wait_full[lookup_offset[p][1:0]]);
      ready[p] = eligible[p] & ~held[p] & ~slot_hold[lookup_stripe[p]];
    end
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        candidate[b][p] = lookup_valid[p] & (lookup_offset[p][1:0] == 2'(b));
      end
    end
  end

  // old-buffer beats still ahead of a correct
  always_comb begin
    old_beats = '0;
    for (int p = 0; p < 4; p++) begin
      if (stage_valid[p] && stage_stripe[p] == correct_slot && stage_buffer[p] != active_buffer[correct_slot]) begin
        old_beats[stage_bank[p]] = 1'b1;
      end
      if (lookup_valid[p] && lookup_stripe[p] == correct_slot && lookup_buffer[p] != active_buffer[correct_slot]) begin
        old_beats[lookup_offset[p][1:0]] = 1'b1;
      end
    end
  end

  // Once no old-buffer beat is left for a bank none can appear, so the check is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_clear <= '0;
    end else begin
      correct_clear <= correct_pending & ~old_beats;
    end
  end

  assign correct_ready = correct_pending & correct_clear;
  assign command = abort_request | correct_ready;

  // round robin over waiting beats, commands first
  // The port is chosen from flops alone, so the bank data mux does not wait for the slot checks.
  // A chosen beat that may not go yet loses its turn.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      choice[b] = '0;
      next_port[b] = last_port[b];
      for (int step = 4; step >= 1; step--) begin
        if (candidate[b][2'(last_port[b] + 2'(step))]) begin
          next_port[b] = 2'(last_port[b] + 2'(step));
        end
      end
      if (|candidate[b] && !command[b]) begin
        choice[b][next_port[b]] = 1'b1;
      end
      turn[b] = (|choice[b]) & ~bank_hold[b];
      grant[b] = choice[b] & ready & {4{~bank_hold[b]}};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lookup_granted[p] = grant[lookup_offset[p][1:0]][p];
    end
  end

  assign lookup_leave = lookup_granted | lookup_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (turn[b]) begin
          last_port[b] <= next_port[b];
        end
      end
    end
  end

  // Aborts leave ahead of a correct. The lock is free again once an abort is issued, so a
  // correct that overtook the abort of a slot under correction would open a second one at the bank.
  assign abort_taken = abort_request & ~bank_hold;
  assign correct_taken = ~abort_request & correct_ready & ~bank_hold;

  // bank input steering
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = ~bank_hold[b] & (command[b] | (|(choice[b] & ready)));
      bank_kind[b] = KIND_BEAT;
      bank_stripe[b] = '0;
      bank_word[b] = '0;
      bank_data[b] = '0;
      bank_coef[b] = '0;
      for (int p = 0; p < 4; p++) begin
        if (choice[b][p]) begin
          bank_stripe[b] = bank_stripe[b] | lookup_stripe[p];
          bank_word[b] = bank_word[b] | lookup_offset[p][6:2];
          bank_data[b] = bank_data[b] | lookup_data[p];
          bank_coef[b] = bank_coef[b] | lookup_coef[p];
        end
      end
      if (abort_request[b]) begin
        bank_kind[b] = KIND_ABORT;
        bank_stripe[b] = abort_slot[b];
      end else if (correct_ready[b]) begin
        bank_kind[b] = KIND_CORRECT;
        bank_stripe[b] = correct_slot;
        bank_data[b][127:0] = correct_matrix;
      end
    end
  end

endmodule
