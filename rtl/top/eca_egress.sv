module eca_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,
  input  logic              scan_en,

  // drain of one slot
  input  logic              drain_start,
  input  logic [2:0]        drain_slot,
  output logic              drain_finished,

  // bank drain streams
  input  logic [3:0]        bank_valid,
  output logic [3:0]        bank_ready,
  input  logic [3:0][255:0] bank_data,
  input  logic [3:0][1:0]   bank_row,
  input  logic [3:0]        bank_word_last,

  // port
  output logic              dma_valid,
  input  logic              dma_ready,
  output logic [255:0]      dma_data,
  output logic [2:0]        dma_stripe,
  output logic [1:0]        dma_row,
  output logic [6:0]        dma_offset,
  output logic              dma_last
);

  localparam int BEAT_BITS = 269;

  logic                 merging;
  logic [4:0]           word;
  logic [1:0]           bank;
  logic                 push;
  logic                 push_last;
  logic [BEAT_BITS-1:0] push_beat;
  logic                 output_valid;
  logic                 spare_valid;
  logic [BEAT_BITS-1:0] spare_beat;
  logic                 output_load;
  logic                 spare_load;
  logic                 output_clk;
  logic                 spare_clk;

  // merge in offset order: all rows of bank 0 word 0, bank 1 word 0, and on
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ready[b] = merging & (bank == 2'(b)) & ~spare_valid;
    end
  end

  assign push = merging & bank_valid[bank] & ~spare_valid;
  assign push_last = (word == 5'd31) & (bank == 2'd3) & bank_word_last[bank];
  assign push_beat = {push_last, drain_slot, bank_row[bank], word, bank, bank_data[bank]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merging <= 1'b0;
      word <= '0;
      bank <= '0;
    end else if (drain_start) begin
      merging <= 1'b1;
      word <= '0;
      bank <= '0;
    end else if (push && bank_word_last[bank]) begin
      merging <= ~push_last;
      bank <= bank + 2'd1;
      if (bank == 2'd3) begin
        word <= word + 5'd1;
      end
    end
  end

  // output register with a spare behind it, so the banks see a ready from flops
  assign output_load = (~output_valid | dma_ready) & (spare_valid | push);
  assign spare_load = push & output_valid & ~dma_ready;

  eca_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  eca_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge output_clk) begin
    {dma_stripe, dma_row, dma_offset, dma_data} <= spare_valid ? spare_beat[BEAT_BITS-2:0] : push_beat[BEAT_BITS-2:0];
  end

  // the last flag is control, so it is reset and known while the egress is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_last <= 1'b0;
    end else if (output_load) begin
      dma_last <= spare_valid ? spare_beat[BEAT_BITS-1] : push_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_beat <= push_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
      drain_finished <= 1'b0;
    end else begin
      // the slot is freed a cycle after its last beat, so dma_ready meets only a few gates
      drain_finished <= output_valid & dma_ready & dma_last;
      output_valid <= spare_valid | push | (output_valid & ~dma_ready);
      spare_valid <= (spare_valid | spare_load) & output_valid & ~dma_ready;
    end
  end

  assign dma_valid = output_valid & rst_pin_n;

endmodule
