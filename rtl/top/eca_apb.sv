module eca_apb (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // bus
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // registers held here
  output logic [31:0]  arg,
  output logic [127:0] matrix,

  // handshake with the core
  input  logic         core_ready,
  output logic         request,
  output logic         request_write,
  output logic [9:0]   request_addr,
  output logic [31:0]  request_wdata,
  input  logic         acknowledge,
  input  logic [31:0]  response_rdata,
  input  logic         response_error
);

  localparam logic [31:0] ID_VALUE = 32'h0ECA0001;

  logic [9:0]  addr;
  logic        is_id;
  logic        is_arg;
  logic        is_matrix;
  logic        is_core;
  logic        is_local;
  logic        is_coef;
  logic        is_read_only;
  logic        start;
  logic        waiting;
  logic        sent;
  logic        finish_ok;
  logic        finish_error;
  logic        complete;
  logic        result_error;
  logic [31:0] result_rdata;
  logic        in_flight;
  logic        acknowledge_sync;
  logic        arg_clk;
  logic        request_clk;
  logic        result_clk;
  logic [31:0] local_rdata;

  // decode
  assign addr = paddr[11:2];
  assign is_id = addr == 10'h000;
  assign is_arg = addr == 10'h001;
  assign is_matrix = addr[9:2] == 8'h01;
  assign is_coef = addr[9:8] == 2'b01;
  assign is_local = is_id | is_arg | is_matrix;
  assign is_core = (addr == 10'h010)
                 | (addr == 10'h011)
                 | (addr == 10'h012)
                 | (addr[9:4] == 6'h02)
                 | (addr[9:3] == 7'h06)
                 | (is_coef & pwrite);
  assign is_read_only = is_id | (addr[9:4] == 6'h02) | (addr[9:3] == 7'h06);

  // local registers
  eca_clock_gate u_arg_gate (
    .clk         (pclk),
    .enable      ((psel & penable & pwrite & is_arg) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (arg_clk)
  );

  always_ff @(posedge arg_clk) begin
    if (!rst_n) begin
      arg <= '0;
    end else begin
      arg <= pwdata;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_matrix
    logic        matrix_clk;
    logic [31:0] row;

    eca_clock_gate u_matrix_gate (
      .clk         (pclk),
      .enable      ((psel & penable & pwrite & is_matrix & (addr[1:0] == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (matrix_clk)
    );

    always_ff @(posedge matrix_clk) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= pwdata;
      end
    end

    assign matrix[32*i +: 32] = row;
  end

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_arg) begin
      local_rdata = arg;
    end else if (is_matrix) begin
      local_rdata = matrix[32*addr[1:0] +: 32];
    end
  end

  // core registers through the handshake
  eca_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign in_flight = request != acknowledge_sync;
  assign start = psel & is_core & ~waiting & ~complete;
  assign finish_ok = waiting & sent & ~in_flight;
  assign finish_error = waiting & ~core_ready & ~finish_ok;

  eca_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= pwrite;
    request_addr <= addr;
    request_wdata <= pwdata;
  end

  // the response is stable once the acknowledge has crossed
  eca_clock_gate u_result_gate (
    .clk         (pclk),
    .enable      (finish_ok | finish_error),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_rdata <= finish_ok ? response_rdata : '0;
    result_error <= finish_ok ? response_error : 1'b1;
  end

  // a request left by an abandoned access is waited out before the next one
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      sent <= 1'b0;
      complete <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        waiting <= 1'b1;
        sent <= 1'b0;
      end else if (finish_ok || finish_error) begin
        waiting <= 1'b0;
        complete <= 1'b1;
      end else if (waiting && !sent && !in_flight) begin
        request <= ~request;
        sent <= 1'b1;
      end
      if (psel && penable && pready) begin
        complete <= 1'b0;
      end
    end
  end

  assign pready = rst_n & psel & penable & (~is_core | complete);
  assign prdata = is_core ? result_rdata : local_rdata;

  // read-only registers of both domains refuse writes here, which neither domain carries out
  assign pslverr = (is_core ? result_error : ~is_local) | (pwrite & is_read_only);

endmodule
