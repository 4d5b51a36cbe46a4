`timescale 1ns/1ps

// shift clock, stimulus from +stimulus, one row of scan_out per cycle into +samples
module scan_flush_driver #(parameter int CHAINS = 8) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] stimulus [0:4095];
  string stimulus_path;
  string samples_path;
  int cycles;
  int samples;

  initial begin
    clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("samples=%s", samples_path)
        || !$value$plusargs("cycles=%d", cycles) || cycles > 4096) begin
      $fatal(1, "scan flush: +stimulus, +samples and +cycles (at most 4096) are needed");
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    samples = $fopen(samples_path, "w");
    if (samples == 0) begin
      $fatal(1, "scan flush: cannot write %s", samples_path);
    end

    // row n is scan_out after n rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      $fdisplay(samples, "%b", scan_out);
      scan_in = stimulus[cycle];
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    #4;
    $fdisplay(samples, "%b", scan_out);
    $fclose(samples);
    $finish;
  end

endmodule

module scan_flush_bank_tb;

  logic clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_flush_driver #(.CHAINS(8)) driver (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  eca_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_drain(1'b0),
    .in_kind(2'b0),
    .in_stripe(3'b0),
    .in_word(5'b0),
    .in_coef(32'b0),
    .in_data(256'b0),
    .in_drain_stripe(3'b0),
    .in_drain_rows(4'b0),
    .out_ready(1'b1)
  );

endmodule

// both clocks run together in shift mode
module scan_flush_eca_tb;

  logic clk;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  scan_flush_driver #(.CHAINS(41)) driver (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  eca dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx0_valid(1'b0), .rx0_data(256'b0), .rx0_frag(4'b0), .rx0_offset(7'b0), .rx0_stripe(3'b0),
    .rx1_valid(1'b0), .rx1_data(256'b0), .rx1_frag(4'b0), .rx1_offset(7'b0), .rx1_stripe(3'b0),
    .rx2_valid(1'b0), .rx2_data(256'b0), .rx2_frag(4'b0), .rx2_offset(7'b0), .rx2_stripe(3'b0),
    .rx3_valid(1'b0), .rx3_data(256'b0), .rx3_frag(4'b0), .rx3_offset(7'b0), .rx3_stripe(3'b0),
    .dma_ready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0)
  );

endmodule
