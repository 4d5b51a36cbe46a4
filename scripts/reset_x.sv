`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [3:0] rx_ready;
  logic dma_valid;
  logic dma_last;
  logic [255:0] dma_data;
  logic [2:0] dma_stripe;
  logic [1:0] dma_row;
  logic [6:0] dma_offset;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [40:0] scan_out;

  real reset_ns = 40.0;
  int cycles_after = 200;
  int last_settle = 4;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  eca dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .rx0_valid(1'b0), .rx0_ready(rx_ready[0]), .rx0_data(256'b0), .rx0_stripe(3'b0), .rx0_frag(4'b0), .rx0_offset(7'b0),
    .rx1_valid(1'b0), .rx1_ready(rx_ready[1]), .rx1_data(256'b0), .rx1_stripe(3'b0), .rx1_frag(4'b0), .rx1_offset(7'b0),
    .rx2_valid(1'b0), .rx2_ready(rx_ready[2]), .rx2_data(256'b0), .rx2_stripe(3'b0), .rx2_frag(4'b0), .rx2_offset(7'b0),
    .rx3_valid(1'b0), .rx3_ready(rx_ready[3]), .rx3_data(256'b0), .rx3_stripe(3'b0), .rx3_frag(4'b0), .rx3_offset(7'b0),
    .dma_valid(dma_valid), .dma_ready(1'b1), .dma_data(dma_data), .dma_stripe(dma_stripe), .dma_row(dma_row),
    .dma_offset(dma_offset), .dma_last(dma_last),
    .apb_paddr(12'b0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .scan_en(1'b0), .scan_in(41'b0), .scan_out(scan_out)
  );

  // control outputs of the top, then each bank's, by hierarchical reference
  localparam int SIGNALS = 8 + 16;
  logic [SIGNALS-1:0] control;
  string names [SIGNALS];
  int unknown [SIGNALS];
  real first_unknown [SIGNALS];

  assign control[3:0] = rx_ready;
  assign control[4] = dma_valid;
  assign control[5] = apb_pready;
  assign control[6] = apb_pslverr;
  assign control[7] = apb_irq;
  assign control[8+:4] = {dut.u_bank3.in_hold, dut.u_bank2.in_hold, dut.u_bank1.in_hold, dut.u_bank0.in_hold};
  assign control[12+:4] = {dut.u_bank3.out_valid, dut.u_bank2.out_valid, dut.u_bank1.out_valid, dut.u_bank0.out_valid};
  assign control[16+:4] = {dut.u_bank3.out_written, dut.u_bank2.out_written, dut.u_bank1.out_written, dut.u_bank0.out_written};
  assign control[20+:4] = {dut.u_bank3.out_done, dut.u_bank2.out_done, dut.u_bank1.out_done, dut.u_bank0.out_done};

  initial begin
    for (int port = 0; port < 4; port++) begin
      names[port] = $sformatf("rx%0d_ready", port);
    end
    names[4] = "dma_valid";
    names[5] = "apb_pready";
    names[6] = "apb_pslverr";
    names[7] = "apb_irq";
    for (int bank = 0; bank < 4; bank++) begin
      names[8 + bank] = $sformatf("u_bank%0d.in_hold", bank);
      names[12 + bank] = $sformatf("u_bank%0d.out_valid", bank);
      names[16 + bank] = $sformatf("u_bank%0d.out_written", bank);
      names[20 + bank] = $sformatf("u_bank%0d.out_done", bank);
    end
  end

  int last_unknown = 0;
  real last_first = -1.0;
  int samples = 0;
  int failed = 0;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("cycles=%d", cycles_after));

    // both resets together for their minimum length, clocks running from X
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;

    // sampled between clk edges, from the release on
    #0.2;
    for (int cycle = 0; cycle < cycles_after; cycle++) begin
      samples++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end
      if (cycle >= last_settle && $isunknown(dma_last)) begin
        if (last_unknown == 0) last_first = $realtime;
        last_unknown++;
      end
      #1;
    end

    begin
      $display("reset x: %0d samples over %0d clk cycles after %0.1f ns of rst_n and presetn", samples, cycles_after, reset_ns);
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index] != 0) begin
          failed++;
          $display("reset x: %s unknown in %0d samples, first at %0.1f ns", names[index], unknown[index], first_unknown[index]);
        end
      end
      if (last_unknown != 0) begin
        failed++;
        $display("reset x: dma_last unknown in %0d samples from cycle %0d, first at %0.1f ns", last_unknown, last_settle, last_first);
      end
      $display("reset x: %0d of %0d control outputs checked unknown after reset", failed, SIGNALS + 1);
      $display("reset x: %s", failed == 0 ? "pass" : "FAIL");
    end
    $finish;
  end

endmodule
