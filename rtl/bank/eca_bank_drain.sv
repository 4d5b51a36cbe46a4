module eca_bank_drain
  import eca_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // word reads from the sequencer
  input  logic               issue,
  input  logic [3:0]         issue_rows,
  input  logic               load_half0,
  input  logic               load_half1,
  input  logic               load_zero,
  input  logic [7:0][127:0]  read_data,
  output logic               busy,

  // drain stream
  output logic               out_valid,
  input  logic               out_ready,
  output logic [255:0]       out_data,
  output logic [1:0]         out_row,
  output logic               out_word_last
);

  logic [ROWS-1:0][127:0] buffer_half0;
  logic [ROWS-1:0][127:0] buffer_half1;
  logic ready;
  logic [3:0] rows_left;
  logic [1:0] row;
  logic [3:0] row_bit;
  logic last;
  logic move;
  logic half0_clk;
  logic half1_clk;
  logic out_clk;

  // drain buffer
  eca_clock_gate u_half0_gate (
    .clk         (clk),
    .enable      (load_half0),
    .test_enable (scan_en),
    .gated_clk   (half0_clk)
  );

  eca_clock_gate u_half1_gate (
    .clk         (clk),
    .enable      (load_half1),
    .test_enable (scan_en),
    .gated_clk   (half1_clk)
  );

  always_ff @(posedge half0_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      buffer_half0[r] <= load_zero ? '0 : read_data[2*r];
    end
  end

  always_ff @(posedge half1_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      buffer_half1[r] <= load_zero ? '0 : read_data[2*r + 1];
    end
  end

  // lowest row still to send
  always_comb begin
    row = 2'd3;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (rows_left[r]) begin
        row = 2'(r);
      end
    end
  end

  assign row_bit = 4'b0001 << row;
  assign last = (rows_left & ~row_bit) == 4'b0000;
  assign move = ready & (rows_left != 4'b0000) & (~out_valid | out_ready);

  // buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ready <= 1'b0;
      rows_left <= '0;
    end else begin
      if (issue) begin
        busy <= 1'b1;
        ready <= 1'b0;
        rows_left <= issue_rows;
      end else if (load_half1) begin
        ready <= 1'b1;
      end else if (move) begin
        rows_left <= rows_left & ~row_bit;
        if (last) begin
          busy <= 1'b0;
          ready <= 1'b0;
        end
      end else if (ready & (rows_left == 4'b0000)) begin
        busy <= 1'b0;
        ready <= 1'b0;
      end
    end
  end

  // output register
  eca_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {buffer_half1[row], buffer_half0[row]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_row <= '0;
      out_word_last <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
      out_row <= row;
      out_word_last <= last;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
