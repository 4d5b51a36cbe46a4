module eca_bank_row
  import eca_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                      clk,
  input  logic                      scan_en,

  // operand stage
  input  logic [LANE_COUNT*8-1:0]   operand,
  input  logic [7:0][7:0]           columns,
  input  logic                      pass,

  // partial-sum read data, both halves
  input  logic [127:0]              read_half0,
  input  logic [127:0]              read_half1,

  // pipeline control
  input  logic                      read_load,
  input  logic                      read_select_half1,
  input  logic                      product_load,
  input  logic                      acc0_load,
  input  logic [1:0]                acc0_source,
  input  logic                      acc1_load,
  input  logic [1:0]                acc1_source,

  // write data
  output logic [127:0]              acc0,
  output logic [127:0]              acc1
);

  localparam int CHUNK = LANE_COUNT * 8;
  localparam int PASSES = 128 / CHUNK;

  logic [CHUNK-1:0] lane_product;
  logic [127:0] read_data;
  logic [127:0] product;
  logic [127:0] acc0_base;
  logic [127:0] acc1_base;

  // multipliers
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    eca_gf_mul u_mul (
      .a       (operand[8*lane +: 8]),
      .columns (columns),
      .product (lane_product[8*lane +: 8])
    );
  end

  // read register
  logic read_clk;

  eca_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_select_half1 ? read_half1 : read_half0;
  end

  // product register, filled in PASSES chunks
  for (genvar chunk = 0; chunk < PASSES; chunk++) begin : g_chunk
    logic chunk_selected;
    logic chunk_clk;

    assign chunk_selected = (PASSES == 1) || (pass == 1'(chunk));

    eca_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (product_load & chunk_selected),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      product[CHUNK*chunk +: CHUNK] <= lane_product;
    end
  end

  // accumulate onto zero, the read data or the previous slot's sum
  always_comb begin
    acc0_base = '0;
    if (acc0_source[0]) begin
      acc0_base = read_data;
    end
    if (acc0_source[1]) begin
      acc0_base = acc0;
    end
  end

  always_comb begin
    acc1_base = '0;
    if (acc1_source[0]) begin
      acc1_base = read_data;
    end
    if (acc1_source[1]) begin
      acc1_base = acc1;
    end
  end

  logic acc0_clk;
  logic acc1_clk;

  eca_clock_gate u_acc0_gate (
    .clk         (clk),
    .enable      (acc0_load),
    .test_enable (scan_en),
    .gated_clk   (acc0_clk)
  );

  eca_clock_gate u_acc1_gate (
    .clk         (clk),
    .enable      (acc1_load),
    .test_enable (scan_en),
    .gated_clk   (acc1_clk)
  );

  always_ff @(posedge acc0_clk) begin
    acc0 <= product ^ acc0_base;
  end

  always_ff @(posedge acc1_clk) begin
    acc1 <= product ^ acc1_base;
  end

endmodule
