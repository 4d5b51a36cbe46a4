module eca_bank_input
  import eca_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // crossbar transfer
  input  logic         take,
  input  logic [1:0]   in_kind,
  input  logic [2:0]   in_stripe,
  input  logic [4:0]   in_word,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_coef,

  // input register
  output logic [1:0]   kind,
  output logic [2:0]   stripe,
  output logic [4:0]   word,
  output logic [255:0] data,
  output logic [31:0]  coef
);

  logic input_clk;

  eca_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    kind <= in_kind;
    stripe <= in_stripe;
    word <= in_word;
    data <= in_data;
    coef <= in_coef;
  end

endmodule
