module eca_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  // port
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [2:0]   rx_stripe,
  input  logic [3:0]   rx_frag,
  input  logic [6:0]   rx_offset,

  // coefficient lookup
  input  logic [7:0]   active_buffer,
  input  logic         lookup_stall,
  output logic         ram_read,
  output logic [7:0]   ram_addr,
  input  logic [31:0]  ram_rdata,

  // beat in the ram stage
  output logic         stage_valid,
  output logic [2:0]   stage_stripe,
  output logic [1:0]   stage_bank,
  output logic         stage_buffer,

  // lookup register
  output logic         lookup_valid,
  output logic [255:0] lookup_data,
  output logic [2:0]   lookup_stripe,
  output logic [3:0]   lookup_frag,
  output logic [6:0]   lookup_offset,
  output logic [31:0]  lookup_coef,
  output logic         lookup_buffer,
  input  logic         lookup_leave,

  // slots of the beats held anywhere in the port
  output logic [7:0]   port_slots,

  // beats of one slot marked when an open arrives, until they leave
  input  logic         mark,
  input  logic [2:0]   mark_slot,
  output logic         port_marked
);

  localparam int ENTRY_BITS = 270;

  logic [1:0]            skid_valid;
  logic [1:0]            skid_valid_next;
  logic                  write_ptr;
  logic                  read_ptr;
  logic                  read_ptr_addr;
  logic                  ready_q;
  logic                  push;
  logic                  pop;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] skid_entry0;
  logic [ENTRY_BITS-1:0] skid_entry1;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic [2:0]            head_stripe;
  logic [3:0]            head_frag;
  logic                  head_buffer;
  logic                  skid_clk0;
  logic                  skid_clk1;

  logic [ENTRY_BITS-1:0] stage_entry;
  logic                  stage_has_coef;
  logic [31:0]           stage_coef;
  logic                  stage_move;
  logic                  stage_capture;
  logic                  stage_clk;
  logic                  stage_coef_clk;
  logic                  lookup_free;
  logic                  lookup_clk;

  // skid register, two entries so that ready can come from a flop
  assign incoming = {rx_stripe, rx_frag, rx_offset, rx_data};
  // the reset pin gates only the port's ready, so that the raw reset reaches no register and
  // no clock gate; a beat taken in the cycles before the synchronized reset acts is cleared by it
  assign push = rx_valid & ready_q;
  assign head = read_ptr ? skid_entry1 : skid_entry0;
  assign head_valid = skid_valid[read_ptr];
  assign head_stripe = read_ptr_addr ? skid_entry1[269:267] : skid_entry0[269:267];
  assign head_frag = read_ptr_addr ? skid_entry1[266:263] : skid_entry0[266:263];
  assign head_buffer = active_buffer[head_stripe];

  eca_clock_gate u_skid_gate0 (
    .clk         (clk),
    .enable      (push & ~write_ptr),
    .test_enable (scan_en),
    .gated_clk   (skid_clk0)
  );

  eca_clock_gate u_skid_gate1 (
    .clk         (clk),
    .enable      (push & write_ptr),
    .test_enable (scan_en),
    .gated_clk   (skid_clk1)
  );

  always_ff @(posedge skid_clk0) begin
    skid_entry0 <= incoming;
  end

  always_ff @(posedge skid_clk1) begin
    skid_entry1 <= incoming;
  end

  always_comb begin
    skid_valid_next = skid_valid;
    if (pop) begin
      skid_valid_next[read_ptr] = 1'b0;
    end
    if (push) begin
      skid_valid_next[write_ptr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      read_ptr_addr <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      read_ptr_addr <= read_ptr_addr ^ pop;
      ready_q <= ~&skid_valid_next;
    end
  end

  assign rx_ready = ready_q & rst_pin_n;

  // the waiting beat's word is read in every cycle; the address has its own copy of the read
  // pointer because the other one selects the whole entry
  assign ram_read = head_valid;
  assign ram_addr = {head_stripe, head_buffer, head_frag};

  // ram stage: loads only at an edge that read the beat's own word
  assign lookup_free = ~lookup_valid | lookup_leave;
  assign stage_move = stage_valid & lookup_free;
  assign pop = head_valid & (~stage_valid | stage_move) & ~lookup_stall;
  assign stage_capture = stage_valid & ~stage_has_coef & ~stage_move;

  eca_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_entry <= head;
    stage_buffer <= head_buffer;
  end

  // a beat that waits keeps the word it read
  eca_clock_gate u_stage_coef_gate (
    .clk         (clk),
    .enable      (stage_capture),
    .test_enable (scan_en),
    .gated_clk   (stage_coef_clk)
  );

  always_ff @(posedge stage_coef_clk) begin
    stage_coef <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_has_coef <= 1'b0;
    end else begin
      stage_valid <= pop | (stage_valid & ~stage_move);
      stage_has_coef <= ~pop & (stage_has_coef | stage_capture);
    end
  end

  assign stage_stripe = stage_entry[269:267];
  assign stage_bank = stage_entry[257:256];

  // lookup register
  eca_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (stage_move),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_data <= stage_entry[255:0];
    lookup_offset <= stage_entry[262:256];
    lookup_frag <= stage_entry[266:263];
    lookup_stripe <= stage_entry[269:267];
    lookup_buffer <= stage_buffer;
    lookup_coef <= stage_has_coef ? stage_coef : ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= stage_move | (lookup_valid & ~lookup_leave);
    end
  end

  // the beats of a slot held here when its open arrives; the marks move with the beats
  logic [1:0] skid_mark;
  logic [1:0] skid_match;
  logic       stage_mark;
  logic       lookup_mark;
  logic [1:0] skid_mark_now;
  logic       stage_mark_now;
  logic       lookup_mark_now;

  assign skid_match[0] = skid_valid[0] & (skid_entry0[269:267] == mark_slot);
  assign skid_match[1] = skid_valid[1] & (skid_entry1[269:267] == mark_slot);
  assign skid_mark_now = skid_mark | ({2{mark}} & skid_match);
  assign stage_mark_now = stage_mark | (mark & stage_valid & (stage_stripe == mark_slot));
  assign lookup_mark_now = lookup_mark | (mark & lookup_valid & (lookup_stripe == mark_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_mark <= '0;
      stage_mark <= 1'b0;
      lookup_mark <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        skid_mark[i] <= skid_mark_now[i] & skid_valid_next[i] & ~(push & (write_ptr == 1'(i)));
      end
      stage_mark <= pop ? skid_mark_now[read_ptr] : stage_mark_now & stage_valid & ~stage_move;
      lookup_mark <= stage_move ? stage_mark_now : lookup_mark_now & lookup_valid & ~lookup_leave;
    end
  end

  assign port_marked = |skid_mark | stage_mark | lookup_mark;

  // an open of any of these slots waits until they have left
  always_comb begin
    port_slots = '0;
    if (skid_valid[0]) begin
      port_slots[skid_entry0[269:267]] = 1'b1;
    end
    if (skid_valid[1]) begin
      port_slots[skid_entry1[269:267]] = 1'b1;
    end
    if (stage_valid) begin
      port_slots[stage_stripe] = 1'b1;
    end
    if (lookup_valid) begin
      port_slots[lookup_stripe] = 1'b1;
    end
  end

endmodule
