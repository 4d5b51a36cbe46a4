module eca_bank_correct
  import eca_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  // matrix from the command
  input  logic               matrix_load,
  input  logic [127:0]       matrix_in,

  // old word from the partial-sum rams, SRAM 2r+h at index 2r+h
  input  logic               load_half0,
  input  logic               load_half1,
  input  logic [7:0][127:0]  read_data,

  output logic [127:0]       matrix,
  output logic [7:0][127:0]  old_word
);

  logic [ROWS-1:0][127:0] old_half0;
  logic [ROWS-1:0][127:0] old_half1;
  logic matrix_clk;
  logic half0_clk;
  logic half1_clk;

  eca_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (matrix_load),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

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

  always_ff @(posedge matrix_clk) begin
    matrix <= matrix_in;
  end

  always_ff @(posedge half0_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      old_half0[row] <= read_data[2*row];
    end
  end

  always_ff @(posedge half1_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      old_half1[row] <= read_data[2*row + 1];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign old_word[2*row] = old_half0[row];
    assign old_word[2*row + 1] = old_half1[row];
  end

endmodule
