module eca_bank_stage
  import eca_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // control
  input  logic                    load,
  input  logic                    pseudo,
  input  logic                    half,
  input  logic [1:0]              source_row,
  input  logic                    pass,

  // sources
  input  logic [255:0]            beat_data,
  input  logic [31:0]             beat_coef,
  input  logic [7:0][127:0]       old_word,
  input  logic [127:0]            matrix,

  // operand register
  output logic [LANE_COUNT*8-1:0] operand,
  output logic [31:0]             coef
);

  localparam int CHUNK = LANE_COUNT * 8;

  logic [127:0] source_half;
  logic [CHUNK-1:0] source_chunk;
  logic [31:0] source_coef;
  logic stage_clk;

  // beat half, or old row of the word under correction
  always_comb begin
    if (pseudo) begin
      source_half = old_word[{source_row, half}];
    end else if (half) begin
      source_half = beat_data[255:128];
    end else begin
      source_half = beat_data[127:0];
    end
  end

  // pseudo-beat coefficients are one column of the matrix
  always_comb begin
    source_coef = beat_coef;
    if (pseudo) begin
      for (int row = 0; row < ROWS; row++) begin
        source_coef[8*row +: 8] = matrix[8*(4*row + int'(source_row)) +: 8];
      end
    end
  end

  if (CHUNK == 128) begin : g_whole
    assign source_chunk = source_half;
  end else begin : g_split
    assign source_chunk = pass ? source_half[127 -: CHUNK] : source_half[CHUNK-1:0];
  end

  eca_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    operand <= source_chunk;
    coef <= source_coef;
  end

endmodule
