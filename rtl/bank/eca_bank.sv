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
  output logic         in_hold,
  output logic         in_wait_full,

  // drain start, side-band of the transfer group
  input  logic         in_drain,
  input  logic [2:0]   in_drain_stripe,
  input  logic [3:0]   in_drain_rows,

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

  localparam int CHUNK = LANES * 8;

  // reset, registered once more inside the partition
  logic rst_n_bank;

  always_ff @(posedge clk) begin
    rst_n_bank <= rst_n;
  end

  // input register
  logic take;
  logic [1:0] kind;
  logic [2:0] stripe;
  logic [4:0] word;
  logic [255:0] data;
  logic [31:0] coef;

  eca_bank_input u_input (
    .clk       (clk),
    .scan_en   (scan_en),
    .take      (take),
    .in_kind   (in_kind),
    .in_stripe (in_stripe),
    .in_word   (in_word),
    .in_data   (in_data),
    .in_coef   (in_coef),
    .kind      (kind),
    .stripe    (stripe),
    .word      (word),
    .data      (data),
    .coef      (coef)
  );

  // control
  logic stage_load;
  logic stage_pseudo;
  logic stage_half;
  logic [1:0] stage_row;
  logic read_load;
  logic read_select_half1;
  logic product_load;
  logic acc0_load;
  logic [1:0] acc0_source;
  logic acc1_load;
  logic [1:0] acc1_source;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic wait_load;
  logic wait_select;
  logic matrix_load;
  logic old_load_half0;
  logic old_load_half1;
  logic drain_issue;
  logic [3:0] drain_rows;
  logic drain_load_half0;
  logic drain_load_half1;
  logic drain_load_zero;
  logic drain_busy;

  eca_bank_control u_control (
    .clk                (clk),
    .rst_n              (rst_n_bank),
    .in_valid           (in_valid),
    .in_kind            (kind),
    .in_stripe          (stripe),
    .in_word            (word),
    .in_hold            (in_hold),
    .in_wait_full       (in_wait_full),
    .take               (take),
    .in_drain           (in_drain),
    .in_drain_stripe    (in_drain_stripe),
    .in_drain_rows      (in_drain_rows),
    .stage_load         (stage_load),
    .stage_pseudo       (stage_pseudo),
    .stage_half         (stage_half),
    .stage_row          (stage_row),
    .read_load          (read_load),
    .read_select_half1  (read_select_half1),
    .product_load       (product_load),
    .acc0_load          (acc0_load),
    .acc0_source        (acc0_source),
    .acc1_load          (acc1_load),
    .acc1_source        (acc1_source),
    .ram_ce             (ram_ce),
    .ram_we             (ram_we),
    .ram_addr           (ram_addr),
    .wait_load          (wait_load),
    .wait_select        (wait_select),
    .matrix_load        (matrix_load),
    .old_load_half0     (old_load_half0),
    .old_load_half1     (old_load_half1),
    .drain_issue        (drain_issue),
    .drain_rows         (drain_rows),
    .drain_load_half0   (drain_load_half0),
    .drain_load_half1   (drain_load_half1),
    .drain_load_zero    (drain_load_zero),
    .drain_busy         (drain_busy),
    .out_written        (out_written),
    .out_written_stripe (out_written_stripe),
    .out_done           (out_done),
    .out_done_kind      (out_done_kind),
    .out_done_stripe    (out_done_stripe)
  );

  // wait register for a beat of the corrected stripe
  logic [255:0] beat_data;
  logic [31:0] beat_coef;

  eca_bank_wait u_wait (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (wait_load),
    .in_data   (data),
    .in_coef   (coef),
    .select    (wait_select),
    .beat_data (beat_data),
    .beat_coef (beat_coef)
  );

  // correction buffer and matrix
  logic [7:0][127:0] read_data;
  logic [127:0] matrix;
  logic [7:0][127:0] old_word;

  eca_bank_correct u_correct (
    .clk         (clk),
    .scan_en     (scan_en),
    .matrix_load (matrix_load),
    .matrix_in   (data[127:0]),
    .load_half0  (old_load_half0),
    .load_half1  (old_load_half1),
    .read_data   (read_data),
    .matrix      (matrix),
    .old_word    (old_word)
  );

  // operand stage
  logic [CHUNK-1:0] operand;
  logic [ROWS-1:0][7:0][7:0] operand_columns;

  eca_bank_stage u_stage (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (stage_load),
    .pseudo     (stage_pseudo),
    .half       (stage_half),
    .source_row (stage_row),
    .pass       (1'b0),
    .beat_data  (beat_data),
    .beat_coef  (beat_coef),
    .old_word   (old_word),
    .matrix     (matrix),
    .operand    (operand),
    .columns    (operand_columns)
  );

  // row datapaths and partial-sum rams, row r half h in ram 2r+h
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [127:0] acc0;
    logic [127:0] acc1;

    eca_bank_row u_row (
      .clk               (clk),
      .scan_en           (scan_en),
      .operand           (operand),
      .columns           (operand_columns[row]),
      .pass              (1'b0),
      .read_half0        (read_data[2*row]),
      .read_half1        (read_data[2*row + 1]),
      .read_load         (read_load),
      .read_select_half1 (read_select_half1),
      .product_load      (product_load),
      .acc0_load         (acc0_load),
      .acc0_source       (acc0_source),
      .acc1_load         (acc1_load),
      .acc1_source       (acc1_source),
      .acc0              (acc0),
      .acc1              (acc1)
    );

    eca_psum_ram u_ram_half0 (
      .clk   (clk),
      .ce    (ram_ce[0]),
      .we    (ram_we[0]),
      .addr  (ram_addr[0]),
      .wdata (acc0),
      .rdata (read_data[2*row])
    );

    eca_psum_ram u_ram_half1 (
      .clk   (clk),
      .ce    (ram_ce[1]),
      .we    (ram_we[1]),
      .addr  (ram_addr[1]),
      .wdata (acc1),
      .rdata (read_data[2*row + 1])
    );
  end

  // drain buffer and stream
  eca_bank_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n_bank),
    .scan_en       (scan_en),
    .issue         (drain_issue),
    .issue_rows    (drain_rows),
    .load_half0    (drain_load_half0),
    .load_half1    (drain_load_half1),
    .load_zero     (drain_load_zero),
    .read_data     (read_data),
    .busy          (drain_busy),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_row       (out_row),
    .out_word_last (out_word_last)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
