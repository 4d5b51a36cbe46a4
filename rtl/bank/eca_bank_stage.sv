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
  output logic [ROWS-1:0][7:0][7:0] columns
);

  localparam int CHUNK = LANE_COUNT * 8;

  logic [127:0] source_half;
  logic [CHUNK-1:0] source_chunk;
  logic [ROWS-1:0][7:0][7:0] source_columns;
  logic stage_clk;

  function automatic logic [7:0] times_x(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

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

  // multiplier columns, coefficient times x^j, for both sources ahead of the late select
  logic [31:0] pseudo_coef;
  logic [ROWS-1:0][7:0][7:0] beat_columns;
  logic [ROWS-1:0][7:0][7:0] pseudo_columns;

  // pseudo-beat coefficients are one column of the matrix
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      pseudo_coef[8*row +: 8] = matrix[8*(4*row + int'(source_row)) +: 8];
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      beat_columns[row][0] = beat_coef[8*row +: 8];
      pseudo_columns[row][0] = pseudo_coef[8*row +: 8];
      for (int j = 1; j < 8; j++) begin
        beat_columns[row][j] = times_x(beat_columns[row][j-1]);
        pseudo_columns[row][j] = times_x(pseudo_columns[row][j-1]);
      end
    end
  end

  assign source_columns = pseudo ? pseudo_columns : beat_columns;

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
    columns <= source_columns;
  end

endmodule
