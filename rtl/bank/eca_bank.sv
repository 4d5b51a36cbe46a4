module eca_bank
  import eca_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // transfers from the crossbar
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [2:0]   in_stripe,
  input  logic [4:0]   in_word,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_coef,
  input  logic [3:0]   in_rows,
  output logic         in_hold,

  // drain words to the egress, one row at a time
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [1:0]   out_row,
  output logic         out_word_last,

  // reports to the stripe table
  output logic         out_written,
  output logic [2:0]   out_written_stripe,
  output logic         out_done,
  output logic [1:0]   out_done_kind,
  output logic [2:0]   out_done_stripe,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // body to come
  assign in_hold = 1'b1;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_row = '0;
  assign out_word_last = 1'b0;
  assign out_written = 1'b0;
  assign out_written_stripe = '0;
  assign out_done = 1'b0;
  assign out_done_kind = '0;
  assign out_done_stripe = '0;
  assign scan_out = '0;

endmodule
