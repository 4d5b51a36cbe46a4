module eca_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the bus side, held while the request is open
  input  logic        apb_ready,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic [31:0] arg,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // one-cycle access
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic [31:0] access_arg,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        access_wait
);

  logic request_sync;
  logic apb_ready_sync;
  logic request_seen;
  logic arrived;
  logic access_q;
  logic finished;
  logic payload_clk;
  logic response_clk;

  eca_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({apb_ready, request}),
    .sync_out ({apb_ready_sync, request_sync})
  );

  // in either reset a request is acknowledged without being carried out
  assign arrived = rst_n & apb_ready_sync & (request_sync != request_seen);
  assign access = access_q & rst_n & apb_ready_sync;

  // An access that has to wait is repeated in the next cycle and acknowledged only once done.
  assign finished = access & ~access_wait;

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    if (!rst_n || !apb_ready_sync) begin
      acknowledge <= request_sync;
    end else if (finished) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= arrived | (access & access_wait);
    end
  end

  // the payload is taken into clk before it is used
  eca_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (arrived),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
    access_arg <= arg;
  end

  // In reset the error answer is loaded only at the edge that acknowledges a request, so that a
  // response already acknowledged stays put until pclk has captured it.
  eca_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finished | (~rst_n & (request_sync != acknowledge))),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_rdata <= '0;
      response_error <= 1'b1;
    end else begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

  // The response crosses to pclk as a payload, so it may change only at an edge that
  // acknowledges a request; pclk takes it before it sends the next one.
  response_held: assert property (@(posedge clk)
    !$isunknown($past({response_rdata, response_error, acknowledge}))
    && !$stable({response_rdata, response_error}) |-> !$stable(acknowledge))
    else $error("APB response changed without an acknowledge");

endmodule
