module eca_bank_wait (
  input  logic         clk,
  input  logic         scan_en,

  // move from the input register
  input  logic         load,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_coef,

  // operand source, the waiting beat while select is high
  input  logic         select,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_coef
);

  logic [255:0] wait_data;
  logic [31:0] wait_coef;
  logic wait_clk;

  eca_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_data <= in_data;
    wait_coef <= in_coef;
  end

  assign beat_data = select ? wait_data : in_data;
  assign beat_coef = select ? wait_coef : in_coef;

endmodule
