package eca_pkg;

  // sizing
  localparam int LANES = 16;
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int ROWS = 4;
  localparam int SLOTS = 8;
  localparam int BEAT_BITS = 256;
  localparam int WORDS_PER_STRIPE = 32;
  localparam int MAX_EXPECTED = 2048;

  // field polynomial x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [8:0] GF_POLY = 9'h11D;

  // transfer kinds from the crossbar to a bank
  typedef enum logic [1:0] {
    KIND_BEAT = 2'd0,
    KIND_CORRECT = 2'd1,
    KIND_ABORT = 2'd2,
    KIND_DRAIN = 2'd3
  } kind_t;

  // slot states
  typedef enum logic [1:0] {
    SLOT_FREE = 2'd0,
    SLOT_OPEN = 2'd1,
    SLOT_DRAINING = 2'd2,
    SLOT_CLOSING = 2'd3
  } slot_state_t;

  // APB commands
  localparam logic [1:0] CMD_OPEN = 2'd0;
  localparam logic [1:0] CMD_CORRECT = 2'd1;
  localparam logic [1:0] CMD_ABORT = 2'd2;
  localparam logic [1:0] CMD_RELEASE = 2'd3;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY[7:0] : 8'h00);
    end
    return product;
  endfunction

endpackage
