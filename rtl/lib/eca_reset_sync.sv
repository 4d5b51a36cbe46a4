module eca_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // no scan flop of the kit has an asynchronous reset, so the pin is sampled as data
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
