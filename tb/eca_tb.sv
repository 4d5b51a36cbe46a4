`timescale 1ns/1ps

interface eca_tb_control;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
endinterface

// tasks and functions stay out of line (no_inline_task), because inlined into one process the bench's C++ took
// most of an hour to compile. The simulator does not order the design's logic after writes from an out-of-line
// task, so the tasks drive control, which the last process copies to the design's inputs. power_on sets the
// ingress inputs itself and stays inline.
/* verilator lint_off IMPURE */
module eca_tb;
  import eca_ref_pkg::*;

  localparam int DRAIN_LATENCY = 10;
  localparam int WRITE_LATENCY_MIN = 8;
  localparam int WRITE_LATENCY_MAX = 9;
  localparam real INGRESS_GOAL = 64.0;
  localparam int READY_WAIT_CYCLES = 200;
  localparam int APB_WAIT_CYCLES = 400;
  localparam real PCLK_HALF_NS = 5.0;
  // pclk rises 0.207 ns after a clk edge at the 1 ns clk period, far from the next one, so every command is taken
  // at the fourth clk edge after the second pclk edge of its access
  localparam real PCLK_PHASE_NS = 3.7071;
  localparam real CLK_SKEW = 0.1;
  localparam real APB_SKEW_NS = 1.0;
  localparam int ORDERED_ROUNDS = 6;
  localparam int MIX_FRAGS = 12;
  localparam int MIX_A_LEAD = 500;
  localparam int MIX_A_TAKE_POINTS = 5;
  localparam int MIX_A_FIRST_TAKE = 600;
  localparam int MIX_A_LAST_TAKE = 830;
  localparam real MIX_A_GOAL_PERCENT = 95.0;
  localparam int TAKE_EDGE = 4;
  // An OPEN waits for the beats of its slot that the ports hold at its take edge, at most four in each port, which
  // leave a cycle apart because beats of a slot that is not OPEN do not wait for their bank. Eight cycles are less
  // than a pclk period, so the write gets at most one wait state more than the 4 or 5 of an access to the core.
  localparam int OPEN_WAIT_CYCLES = 8;
  localparam int OPEN_WAIT_STATES = 6;
  // An answer given as soon as the request arrives reaches pclk through two synchronizer stages and is taken at the
  // next pclk edge, three pclk periods at most, so an open that must show such an answer waits at least that much
  // longer than the 5 wait states of a plain access.
  localparam int OPEN_BEHIND_WAIT_STATES = 8;
  localparam int OPEN_BEHIND_LEAD = 24;
  localparam int FILLER_BEATS = 128;
  localparam int STREAM_LEAD = 20;
  localparam int STREAM_FRAG = 15;

  typedef struct {
    int stripe;
    int frag;
    int offset;
    logic [255:0] data;
    longint not_before;
    int ticket;
    bit after_command;
  } beat_t;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // design
  logic rx_valid [4];
  logic [255:0] rx_data [4];
  logic [2:0] rx_stripe [4];
  logic [3:0] rx_frag [4];
  logic [6:0] rx_offset [4];
  wire rx_ready [4];

  logic dma_ready = 1'b0;
  wire dma_valid;
  wire [255:0] dma_data;
  wire [2:0] dma_stripe;
  wire [1:0] dma_row;
  wire [6:0] dma_offset;
  wire dma_last;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  logic scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  wire [40:0] scan_out;

  eca dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rx0_valid(rx_valid[0]),
    .rx0_ready(rx_ready[0]),
    .rx0_data(rx_data[0]),
    .rx0_stripe(rx_stripe[0]),
    .rx0_frag(rx_frag[0]),
    .rx0_offset(rx_offset[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_ready(rx_ready[1]),
    .rx1_data(rx_data[1]),
    .rx1_stripe(rx_stripe[1]),
    .rx1_frag(rx_frag[1]),
    .rx1_offset(rx_offset[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_ready(rx_ready[2]),
    .rx2_data(rx_data[2]),
    .rx2_stripe(rx_stripe[2]),
    .rx2_frag(rx_frag[2]),
    .rx2_offset(rx_offset[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_ready(rx_ready[3]),
    .rx3_data(rx_data[3]),
    .rx3_stripe(rx_stripe[3]),
    .rx3_frag(rx_frag[3]),
    .rx3_offset(rx_offset[3]),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .dma_data(dma_data),
    .dma_stripe(dma_stripe),
    .dma_row(dma_row),
    .dma_offset(dma_offset),
    .dma_last(dma_last),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  eca_tb_control control();

  // bench state
  eca_ref model;
  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  longint cycle = 0;
  longint reset_release_cycle = 0;
  bit checks_on = 1'b0;
  bit core_in_reset = 1'b0;
  bit scan_noise = 1'b0;
  int valid_percent = 100;
  int ready_percent = 100;
  bit ready_toggle = 1'b0;
  bit ticket_open [256];
  beat_t port_queue [4][$];
  int current_drain = -1;
  int apb_wait_states = 0;
  realtime last_clk_rise_ns = 0;
  longint access_take_cycle = -1;
  realtime access_lead_ns = 0;

  longint accepted_beats = 0;
  longint accepted_per_port [4];
  longint accepted_per_slot [8];
  longint last_accept_of_slot [8];
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint last_egress_cycle = -1;
  longint egress_beats = 0;
  longint egress_per_slot [8];
  longint egress_at_correct [8];
  longint egress_first_cycle [8];
  longint egress_last_cycle [8];
  longint egress_longest_pause [8];
  longint accept_cycle_of_last [4];
  logic [255:0] held_data;
  logic [12:0] held_tags;
  bit held_valid = 1'b0;

  // beats that the test expects to leave their port after a command, given to the model once it has the command
  beat_t beats_after_command [$];

  // reporting
  function automatic void fail(string message);
    /* verilator no_inline_task */
    failures++;
    if (failures <= 40) $display("MISMATCH test=%s cycle=%0d time=%0t: %s", test_name, cycle, $time, message);
  endfunction

  task automatic finish_run();
    /* verilator no_inline_task */
    if (model != null && model.unwritten_coef_uses != 0)
      fail($sformatf("%0d beats used coefficient words that the test never wrote", model.unwritten_coef_uses));
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic start_watchdog(real limit_ns);
    /* verilator no_inline_task */
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
  endtask

  // per-cycle ingress, egress and checks
  always @(posedge clk) begin
    beat_t item;
    egress_beat_t seen;
    string message;
    bit present;

    cycle = cycle + 1;
    last_clk_rise_ns = $realtime;

    if (checks_on && rst_n === 1'b0) begin
      for (int p = 0; p < 4; p++) if (rx_ready[p] !== 1'b0) fail($sformatf("rx%0d_ready not low in core reset", p));
      if (dma_valid !== 1'b0) fail("dma_valid not low in core reset");
    end
    if (checks_on && rst_n === 1'b1 && !core_in_reset) begin
      for (int p = 0; p < 4; p++) if ($isunknown(rx_ready[p])) fail($sformatf("rx%0d_ready unknown", p));
      if ($isunknown(dma_valid)) fail("dma_valid unknown");
    end

    // ingress, port order within the cycle
    for (int p = 0; p < 4; p++) begin
      if (rst_n === 1'b1 && rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1 && port_queue[p].size() != 0) begin
        item = port_queue[p].pop_front();
        if (item.after_command) beats_after_command.push_back(item);
        else void'(model.beat(item.stripe, item.frag, item.offset, item.data, cycle));
        accepted_beats++;
        accepted_per_port[p]++;
        accepted_per_slot[item.stripe]++;
        last_accept_of_slot[item.stripe] = cycle;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        if (port_queue[p].size() == 0) accept_cycle_of_last[p] = cycle;
      end
    end
    // egress
    if (rst_n === 1'b1 && checks_on && !core_in_reset) begin
      if (held_valid && (dma_valid !== 1'b1 || dma_data !== held_data ||
                         {dma_stripe, dma_row, dma_offset, dma_last} !== held_tags))
        fail("egress beat changed before it was taken");
      if (dma_valid === 1'b1 && dma_ready === 1'b1) begin
        seen.data = dma_data;
        seen.stripe = dma_stripe;
        seen.row = dma_row;
        seen.offset = dma_offset;
        seen.last = dma_last;
        if (current_drain < 0) begin
          egress_first_cycle[seen.stripe] = cycle;
          egress_longest_pause[seen.stripe] = 0;
        end else if (cycle - egress_last_cycle[seen.stripe] > egress_longest_pause[seen.stripe]) begin
          egress_longest_pause[seen.stripe] = cycle - egress_last_cycle[seen.stripe];
        end
        egress_last_cycle[seen.stripe] = cycle;
        message = model.egress(seen, cycle, current_drain);
        if (message != "") fail({"egress ", message});
        egress_beats++;
        egress_per_slot[seen.stripe]++;
        last_egress_cycle = cycle;
      end
      held_valid = dma_valid === 1'b1 && dma_ready !== 1'b1;
      held_data = dma_data;
      held_tags = {dma_stripe, dma_row, dma_offset, dma_last};
    end else begin
      held_valid = 1'b0;
    end

    // inputs change a skew after the edge, so that registers on gated clocks, whose edge comes a delta later,
    // still take the old values
    #(period_ns * CLK_SKEW);
    for (int p = 0; p < 4; p++) begin
      present = port_queue[p].size() != 0 && rst_n === 1'b1;
      if (present) present = port_queue[p][0].not_before <= cycle && ticket_open[port_queue[p][0].ticket];
      if (present && valid_percent < 100) present = $urandom_range(99) < valid_percent;
      if (present) begin
        item = port_queue[p][0];
        rx_valid[p] = 1'b1;
        rx_data[p] = item.data;
        rx_stripe[p] = 3'(item.stripe);
        rx_frag[p] = 4'(item.frag);
        rx_offset[p] = 7'(item.offset);
      end else begin
        rx_valid[p] = 1'b0;
        rx_data[p] = {8{$urandom}};
        rx_stripe[p] = 3'($urandom);
        rx_frag[p] = 4'($urandom);
        rx_offset[p] = 7'($urandom);
      end
    end
    if (ready_toggle) dma_ready = (cycle - reset_release_cycle) % 2 == 0;
    else dma_ready = $urandom_range(99) < ready_percent;
    if (scan_noise) scan_in = {$urandom, $urandom};
  end

  always @(negedge rst_n) begin
    #0.05;
    if (checks_on && rst_n === 1'b0) begin
      for (int p = 0; p < 4; p++) if (rx_ready[p] !== 1'b0) fail($sformatf("rx%0d_ready not low at once in core reset", p));
      if (dma_valid !== 1'b0) fail("dma_valid not low at once in core reset");
    end
  end

  // Beats taken by each port and slot at every cycle while history_on is set, so that a window found afterwards
  // can be counted. Entry i holds the counts after the edge of cycle history_first + i.
  typedef struct {
    longint port [4];
    longint slot [8];
  } beat_counts_t;

  bit history_on = 1'b0;
  longint history_first = -1;
  beat_counts_t beat_history [$];

  always @(negedge clk) begin
    beat_counts_t counts;
    if (history_on) begin
      if (beat_history.size() == 0) history_first = cycle;
      counts.port = accepted_per_port;
      counts.slot = accepted_per_slot;
      beat_history.push_back(counts);
    end
  end

  task automatic start_history();
    /* verilator no_inline_task */
    beat_history.delete();
    history_first = -1;
    history_on = 1'b1;
  endtask

  function automatic beat_counts_t counts_at(longint c);
    /* verilator no_inline_task */
    beat_counts_t none;
    if (history_first < 0 || c < history_first || c - history_first >= beat_history.size()) begin
      fail($sformatf("no beat counts kept for cycle %0d", c));
      foreach (none.port[p]) none.port[p] = 0;
      foreach (none.slot[k]) none.slot[k] = 0;
      return none;
    end
    return beat_history[c - history_first];
  endfunction

  // beats taken at the edges after cycle first, up to and including cycle last
  function automatic longint port_beats_between(longint first, longint last, int first_port);
    /* verilator no_inline_task */
    beat_counts_t earlier;
    beat_counts_t later;
    longint total;
    earlier = counts_at(first);
    later = counts_at(last);
    total = 0;
    for (int p = first_port; p < 4; p++) total += later.port[p] - earlier.port[p];
    return total;
  endfunction

  function automatic longint slot_beats_between(longint first, longint last, int s);
    /* verilator no_inline_task */
    beat_counts_t earlier;
    beat_counts_t later;
    earlier = counts_at(first);
    later = counts_at(last);
    return later.slot[s] - earlier.slot[s];
  endfunction

  function automatic longint other_slot_beats_between(longint first, longint last, int s);
    /* verilator no_inline_task */
    beat_counts_t earlier;
    beat_counts_t later;
    longint total;
    earlier = counts_at(first);
    later = counts_at(last);
    total = 0;
    for (int k = 0; k < 8; k++) if (k != s) total += later.slot[k] - earlier.slot[k];
    return total;
  endfunction

  // A correction runs from the take edge of its CMD write until correcting clears. IRQ_STATUS.corrected is set as
  // it clears, and with corrected alone enabled apb_irq follows through the two pclk registers of its
  // synchronizer, so the clear falls one to two pclk periods before the rise; a clk register ahead of the
  // synchronizer would still leave it in that span. Rates count the beats up to the earliest clear over the
  // longest window, so they are lower bounds, and lengths are upper bounds.
  longint correction_take = -1;
  longint clear_earliest = -1;
  longint clear_latest = -1;
  longint irq_rise_cycle = -1;

  always @(posedge apb_irq) irq_rise_cycle = cycle;

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    /* verilator no_inline_task */
    int waited;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(posedge pclk);
    while (control.presetn !== 1'b1) @(posedge pclk);
    #(APB_SKEW_NS);
    control.apb_psel = 1'b1;
    control.apb_penable = 1'b0;
    control.apb_pwrite = write;
    control.apb_paddr = address;
    control.apb_pwdata = wdata;
    @(posedge pclk);
    #(APB_SKEW_NS);
    control.apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      if (waited == 0) begin
        access_take_cycle = cycle + TAKE_EDGE;
        access_lead_ns = period_ns - ($realtime - last_clk_rise_ns);
      end
      waited++;
      if (control.presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_CYCLES);
    apb_wait_states = waited - 1;
    if (!aborted && apb_pready !== 1'b1) begin
      fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
      finish_run();
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!aborted && $isunknown({apb_pslverr, write ? 32'd0 : apb_prdata}))
      fail($sformatf("APB access to 0x%03h ends with unknown bits", address));
    #(APB_SKEW_NS);
    control.apb_psel = 1'b0;
    control.apb_penable = 1'b0;
    control.apb_pwrite = 1'b0;
  endtask

  // take edge of the last access to the core, from its second pclk edge
  function automatic longint take_edge();
    /* verilator no_inline_task */
    if (access_lead_ns < 0.5 * period_ns)
      fail($sformatf("the second pclk edge of an access came %0.3f ns before a clk edge, too close to know its take edge",
                     access_lead_ns));
    return access_take_cycle;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit want_error;
    apb_access(1'b1, address, value, rdata, error, aborted);
    if (aborted) return;
    want_error = model.write(address, value);
    if (error !== want_error)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", value, address, error, want_error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    /* verilator no_inline_task */
    bit aborted;
    apb_access(1'b0, address, '0, value, error, aborted);
  endtask

  task automatic reg_check(input logic [11:0] address);
    /* verilator no_inline_task */
    logic [31:0] value;
    logic [31:0] want;
    logic [31:0] mask;
    bit error;
    bit want_error;
    reg_read(address, value, error);
    model.expect_read(address, want, mask, want_error);
    if (error !== want_error) fail($sformatf("read of 0x%03h: pslverr %0d, expected %0d", address, error, want_error));
    else if (((value ^ want) & mask) != 0)
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, value, want, mask));
  endtask

  task automatic check_slot_registers(input int s);
    /* verilator no_inline_task */
    reg_check(ADDR_STRIPE_STATE + 12'(8 * s));
    reg_check(ADDR_STRIPE_SEEN + 12'(8 * s));
    reg_check(ADDR_STRIPE_CFG + 12'(4 * s));
  endtask

  // writes the inverse of what the register should read, so that a write that takes effect shows
  task automatic write_read_only(input logic [11:0] address);
    /* verilator no_inline_task */
    logic [31:0] want;
    logic [31:0] mask;
    bit want_error;
    model.expect_read(address, want, mask, want_error);
    reg_write(address, ~want);
    if (address == ADDR_ID && apb_wait_states != 0)
      fail($sformatf("write to ID took %0d wait states", apb_wait_states));
    if (address != ADDR_ID && apb_wait_states == 0)
      fail($sformatf("write to 0x%03h completed without wait states", address));
  endtask

  // the three read-only registers of slot n % 8 in turn
  function automatic logic [11:0] read_only_address(int n);
    /* verilator no_inline_task */
    case (n % 3)
      0: return ADDR_STRIPE_STATE + 12'(8 * (n % 8));
      1: return ADDR_STRIPE_SEEN + 12'(8 * (n % 8));
      default: return ADDR_STRIPE_CFG + 12'(4 * (n % 8));
    endcase
  endfunction

  task automatic write_all_read_only();
    /* verilator no_inline_task */
    write_read_only(ADDR_ID);
    for (int s = 0; s < 8; s++) begin
      write_read_only(ADDR_STRIPE_STATE + 12'(8 * s));
      write_read_only(ADDR_STRIPE_SEEN + 12'(8 * s));
      write_read_only(ADDR_STRIPE_CFG + 12'(4 * s));
    end
  endtask

  // registers that a misdecoded write could reach, the core's only out of reset
  task automatic check_registers_kept(input bit core_side);
    /* verilator no_inline_task */
    reg_check(ADDR_ID);
    reg_check(ADDR_ARG);
    for (int i = 0; i < 4; i++) reg_check(ADDR_MATRIX + 12'(4 * i));
    if (!core_side) return;
    reg_check(ADDR_IRQ_STATUS);
    reg_check(ADDR_IRQ_ENABLE);
    for (int s = 0; s < 8; s++) check_slot_registers(s);
  endtask

  task automatic set_arg(input int frag_mask, input int row_mask, input int expected);
    /* verilator no_inline_task */
    reg_write(ADDR_ARG, {12'(expected), 4'(row_mask), 16'(frag_mask)});
  endtask

  task automatic set_matrix(input logic [31:0] matrix [4]);
    /* verilator no_inline_task */
    for (int i = 0; i < 4; i++) reg_write(ADDR_MATRIX + 12'(4 * i), matrix[i]);
  endtask

  // a command whose outcome the model decides
  task automatic command(input int s, input logic [1:0] kind, output bit taken);
    /* verilator no_inline_task */
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit want;
    bit busy;
    busy = 1'b0;
    for (int p = 0; p < 4; p++) foreach (port_queue[p][i]) if (port_queue[p][i].stripe == s) busy = 1'b1;
    apb_access(1'b1, ADDR_CMD, {26'd0, kind, 1'b0, 3'(s)}, rdata, error, aborted);
    taken = 1'b0;
    if (aborted) return;
    want = model.command(s, kind, cycle);
    taken = !error;

    // beats that meet an abort are counted against the open or the closing slot, as their timing decides
    if (taken && kind == CMD_ABORT && (busy || cycle - last_accept_of_slot[s] < 64)) model.slot[s].errors_unknown = 1'b1;
    if (taken && kind == CMD_CORRECT) egress_at_correct[s] = egress_per_slot[s];
    if (taken != want)
      fail($sformatf("command %0d on slot %0d: %s, expected %s", kind, s, taken ? "taken" : "refused",
                     want ? "taken" : "refused"));
  endtask

  task automatic command_expect(input int s, input logic [1:0] kind, input bit want);
    /* verilator no_inline_task */
    bit taken;
    command(s, kind, taken);
    if (taken != want) fail($sformatf("command %0d on slot %0d: outcome differs from the test's intent", kind, s));
  endtask

  task automatic open_slot(input int s, input int frag_mask, input int row_mask, input int expected);
    /* verilator no_inline_task */
    set_arg(frag_mask, row_mask, expected);
    command_expect(s, CMD_OPEN, 1'b1);
  endtask

  task automatic coef_write(input int word, input logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit want;
    apb_access(1'b1, ADDR_COEF + 12'(4 * word), value, rdata, error, aborted);
    if (aborted) return;
    want = model.coef_write(word, value);
    if (error == want) fail($sformatf("COEF write to word 0x%02h: pslverr %0d, expected %0d", word, error, !want));
  endtask

  task automatic wait_corrected(input int s);
    /* verilator no_inline_task */
    logic [31:0] value;
    bit error;
    longint egress_before;
    for (int i = 0; i < 200; i++) begin
      egress_before = egress_per_slot[s];
      reg_read(ADDR_STRIPE_STATE + 12'(8 * s), value, error);
      if (!error && value[3] == 1'b0) begin
        model.note_corrected(s);
        return;
      end
      if (!error && egress_before != egress_at_correct[s])
        fail($sformatf("slot %0d sent %0d egress beats while its correction ran", s,
                       egress_before - egress_at_correct[s]));
    end
    fail($sformatf("slot %0d still correcting", s));
    finish_run();
  endtask

  task automatic wait_closed(input int s);
    /* verilator no_inline_task */
    logic [31:0] value;
    bit error;
    for (int i = 0; i < 200; i++) begin
      reg_read(ADDR_STRIPE_STATE + 12'(8 * s), value, error);
      if (!error && value[4] == 1'b1) begin
        model.note_closed(s);
        return;
      end
    end
    fail($sformatf("slot %0d never closed", s));
    finish_run();
  endtask

  // takes the error count from the design after a window in which it was not fixed
  task automatic sync_errors(input int s);
    /* verilator no_inline_task */
    logic [31:0] value;
    bit error;
    reg_read(ADDR_STRIPE_SEEN + 12'(8 * s), value, error);
    model.slot[s].errors = int'(value[23:16]);
    model.slot[s].errors_unknown = 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    /* verilator no_inline_task */
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ports_empty(input int limit);
    /* verilator no_inline_task */
    int waited;
    waited = 0;
    while ((port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size()) != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("ingress stalled with %0d, %0d, %0d, %0d beats waiting", port_queue[0].size(),
                       port_queue[1].size(), port_queue[2].size(), port_queue[3].size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    /* verilator no_inline_task */
    int waited;
    waited = 0;
    while (model.drains_pending()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("egress stalled with %0d beats to come", model.drain_beats_left()));
        finish_run();
      end
    end
  endtask

  task automatic wait_slot_free(input int s, input int limit);
    /* verilator no_inline_task */
    int waited;
    waited = 0;
    while (model.slot[s].state != STATE_FREE) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("slot %0d never drained", s));
        finish_run();
      end
    end
  endtask

  // lets the pipeline settle so that the written counts meet the granted counts
  task automatic settle();
    /* verilator no_inline_task */
    wait_ports_empty(20000);
    wait_cycles(40);
  endtask

  // traffic
  function automatic logic [255:0] random_data();
    /* verilator no_inline_task */
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic beat_t make_beat(int s, int frag, int offset, logic [255:0] data, longint not_before = 0,
                                      int ticket = 0, bit after_command = 0);
    /* verilator no_inline_task */
    beat_t item;
    item.stripe = s;
    item.frag = frag;
    item.offset = offset;
    item.data = data;
    item.not_before = not_before;
    item.ticket = ticket;
    item.after_command = after_command;
    return item;
  endfunction

  function automatic void send(int p, int s, int frag, int offset, longint not_before = 0, int ticket = 0);
    /* verilator no_inline_task */
    port_queue[p].push_back(make_beat(s, frag, offset, random_data(), not_before, ticket));
  endfunction

  // takes back the beats of a ticket that no port has taken yet; the one on offer may still be taken at the next edge
  task automatic withdraw_ticket(input int ticket);
    /* verilator no_inline_task */
    ticket_open[ticket] = 1'b0;
    @(negedge clk);
    @(negedge clk);
    for (int p = 0; p < 4; p++)
      for (int i = port_queue[p].size() - 1; i >= 0; i--)
        if (port_queue[p][i].ticket == ticket) port_queue[p].delete(i);
  endtask

  function automatic logic [31:0] random_coef();
    /* verilator no_inline_task */
    logic [31:0] value;
    value = $urandom;
    for (int r = 0; r < 4; r++) if (value[8*r +: 8] == 8'd0) value[8*r +: 8] = 8'd1;
    return value;
  endfunction

  task automatic program_buffer(input int s, input int buffer, input int frags);
    /* verilator no_inline_task */
    for (int f = 0; f < frags; f++) coef_write(eca_ref::coef_word(s, buffer, f), random_coef());
  endtask

  // loads the idle buffer with M times the active coefficients, so that a beat gives the same result whether
  // it was looked up before or after the command
  task automatic program_mapped(input int s, input logic [31:0] matrix [4], input int frags);
    /* verilator no_inline_task */
    int active;
    active = model.slot[s].active_buffer;
    for (int f = 0; f < frags; f++)
      coef_write(eca_ref::coef_word(s, !active, f),
                 eca_gf::map_column(matrix, model.coef[eca_ref::coef_word(s, active, f)]));
  endtask

  function automatic void random_matrix(output logic [31:0] matrix [4]);
    /* verilator no_inline_task */
    for (int i = 0; i < 4; i++) matrix[i] = $urandom;
  endfunction

  // resets
  task automatic core_reset_assert();
    /* verilator no_inline_task */
    control.rst_n = 1'b0;
    core_in_reset = 1'b1;
    model.reset_core();
    current_drain = -1;
    for (int p = 0; p < 4; p++) port_queue[p].delete();
  endtask

  task automatic core_reset_release();
    /* verilator no_inline_task */
    int waited;
    control.rst_n = 1'b1;
    reset_release_cycle = cycle;
    waited = 0;
    while (!(rx_ready[0] === 1'b1 && rx_ready[1] === 1'b1 && rx_ready[2] === 1'b1 && rx_ready[3] === 1'b1)) begin
      @(posedge clk);
      if (++waited > READY_WAIT_CYCLES) begin
        fail("ingress not ready after core reset");
        finish_run();
      end
    end
    core_in_reset = 1'b0;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    /* verilator no_inline_task */
    control.presetn = 1'b0;
    model.reset_apb();
    control.apb_psel = 1'b0;
    control.apb_penable = 1'b0;
    #(length_ns);
    control.presetn = 1'b1;
  endtask

  task automatic power_on();
    for (int p = 0; p < 4; p++) begin
      rx_valid[p] = 1'b0;
      rx_data[p] = '0;
      rx_stripe[p] = '0;
      rx_frag[p] = '0;
      rx_offset[p] = '0;
      accepted_per_port[p] = 0;
      accept_cycle_of_last[p] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      accepted_per_slot[s] = 0;
      last_accept_of_slot[s] = -1000;
      egress_per_slot[s] = 0;
      egress_at_correct[s] = 0;
      egress_first_cycle[s] = 0;
      egress_last_cycle[s] = 0;
      egress_longest_pause[s] = 0;
    end
    for (int t = 0; t < 256; t++) ticket_open[t] = t == 0;
    #2.3;
    checks_on = 1'b1;
    control.presetn = 1'b0;
    core_reset_assert();
    #50.3;
    control.presetn = 1'b1;
    core_reset_release();
  endtask

  // runs
  // steady-state window of one traffic phase. It starts 64 cycles after the phase's first accepted beat, when the
  // skid registers, lookups and bank queues are full, and ends at the edge of the last beat accepted before the
  // first falling edge at which some port has handed over its last beat, so that all four ports offer beats
  // throughout. Beats are counted at the edges after the start up to and including the end. The start moves
  // one cycle earlier when needed to make the window an even number of cycles, because every bank takes a
  // beat every second cycle. The rate is 32 bytes times the beats over the window's cycles.
  longint window_start;
  longint window_end;
  longint window_beats;

  task automatic track_window(input longint phase_beats);
    /* verilator no_inline_task */
    longint phase_first;
    longint beats_a_cycle_earlier;
    longint beats_before_start;
    window_end = -1;
    while (accepted_beats == phase_beats) @(negedge clk);
    phase_first = last_accept_cycle;
    window_start = phase_first + 64;
    while (cycle < window_start - 1) @(negedge clk);
    beats_a_cycle_earlier = accepted_beats;
    @(negedge clk);
    beats_before_start = accepted_beats;
    while (port_queue[0].size() != 0 && port_queue[1].size() != 0 && port_queue[2].size() != 0 &&
           port_queue[3].size() != 0)
      @(negedge clk);
    window_beats = accepted_beats - beats_before_start;
    if ((last_accept_cycle - window_start) % 2 != 0) begin
      window_start--;
      window_beats = accepted_beats - beats_a_cycle_earlier;
    end
    window_end = last_accept_cycle;
  endtask

  function automatic real window_rate();
    /* verilator no_inline_task */
    return 32.0 * window_beats / (window_end - window_start);
  endfunction

  // a degraded read: the surviving fragments of a stripe arrive interleaved by offset, port p carrying the
  // offsets of bank p, so that the four ports always meet different banks
  function automatic void queue_interleaved(int s, int frags, int ticket);
    /* verilator no_inline_task */
    for (int i = 0; i < OFFSETS / 4; i++)
      for (int p = 0; p < 4; p++)
        for (int f = 0; f < frags; f++)
          send(p, s, f, 4 * i + p, 0, ticket);
  endfunction

  // one stripe on one port, fragment after fragment, offsets starting at the port's own bank
  function automatic void queue_fragment_ordered(int p, int s, int frags, int ticket);
    /* verilator no_inline_task */
    for (int f = 0; f < frags; f++)
      for (int o = 0; o < OFFSETS; o++)
        send(p, s, f, (o + p) % OFFSETS, 0, ticket);
  endfunction

  task automatic test_workload();
    /* verilator no_inline_task */
    int stripes;
    int frags;
    int ticket;
    int s;
    longint phase_beats;
    longint phase_egress;
    real ingress_rate;
    real sustained_rate;
    real ordered_rate;
    int next_round [4];
    bit opened;
    int waited;

    stripes = 12;
    frags = 12;
    start_watchdog(600000.0);
    for (s = 0; s < 8; s++) program_buffer(s, 0, frags);

    // interleaved stripes, each slot reopened as soon as its drain ends
    for (int k = 0; k < stripes; k++) queue_interleaved(k % 8, frags, k + 1);
    fork
      track_window(0);
    join_none
    for (int k = 0; k < stripes; k++) begin
      if (k >= 8) wait_slot_free(k % 8, 100000);
      open_slot(k % 8, 16'h0FFF, 4'hF, frags * OFFSETS);
      ticket_open[k + 1] = 1'b1;
    end
    while (window_end < 0) @(negedge clk);
    ingress_rate = window_rate();
    $display("interleaved window %0d to %0d, %0d beats", window_start, window_end, window_beats);
    wait_ports_empty(100000);
    wait_drained(20000);
    sustained_rate = 32.0 * accepted_beats / (last_egress_cycle - first_accept_cycle + 1);
    $display("FIGURE ingress_bytes_per_cycle %0.2f", ingress_rate);
    $display("FIGURE sustained_bytes_per_cycle %0.2f", sustained_rate);
    $display("FIGURE cycles %0d", last_egress_cycle - first_accept_cycle + 1);
    $display("%0d beats and %0d egress beats in all", accepted_beats, egress_beats);
    if (ingress_rate < INGRESS_GOAL)
      fail($sformatf("ingress %0.2f bytes per cycle, below %0.1f", ingress_rate, INGRESS_GOAL));
    if (accepted_beats != stripes * frags * OFFSETS) fail("not every beat was accepted");
    if (egress_beats != stripes * 4 * OFFSETS) fail("not every stripe drained");
    for (s = 0; s < 8; s++) check_slot_registers(s);

    // Fragment-ordered stripes, one per port in every round, slots 0 to 3 and 4 to 7 taking turns. The drain then
    // competes with beats for partial-sum reads, and the figure is recorded only. The first round's four slots are
    // opened before any beat is offered, so that the four ports start on the same edge.
    phase_beats = accepted_beats;
    phase_egress = egress_beats;
    ticket = 100;
    for (int r = 0; r < ORDERED_ROUNDS; r++)
      for (int p = 0; p < 4; p++) queue_fragment_ordered(p, (4 * r + p) % 8, frags, ticket + 4 * r + p);
    fork
      track_window(phase_beats);
    join_none
    for (int p = 0; p < 4; p++) begin
      wait_slot_free(p, 100000);
      open_slot(p, 16'h0FFF, 4'hF, frags * OFFSETS);
    end
    for (int p = 0; p < 4; p++) ticket_open[ticket + p] = 1'b1;
    // later rounds: each port's next slot is opened as soon as it is free, whatever the other ports wait for
    for (int p = 0; p < 4; p++) next_round[p] = 1;
    waited = 0;
    while (next_round[0] < ORDERED_ROUNDS || next_round[1] < ORDERED_ROUNDS || next_round[2] < ORDERED_ROUNDS ||
           next_round[3] < ORDERED_ROUNDS) begin
      opened = 1'b0;
      for (int p = 0; p < 4; p++) begin
        s = (4 * next_round[p] + p) % 8;
        if (next_round[p] < ORDERED_ROUNDS && model.slot[s].state == STATE_FREE) begin
          open_slot(s, 16'h0FFF, 4'hF, frags * OFFSETS);
          ticket_open[ticket + 4 * next_round[p] + p] = 1'b1;
          next_round[p]++;
          opened = 1'b1;
        end
      end
      if (!opened) begin
        @(posedge clk);
        if (++waited > 200000) begin
          fail("a fragment-ordered slot never drained");
          finish_run();
        end
      end
    end
    while (window_end < 0) @(negedge clk);
    ordered_rate = window_rate();
    $display("fragment-ordered window %0d to %0d, %0d beats over %0d rounds", window_start, window_end, window_beats,
             ORDERED_ROUNDS);
    wait_ports_empty(100000);
    wait_drained(20000);
    $display("FIGURE fragment_ordered_bytes_per_cycle %0.2f", ordered_rate);
    if (accepted_beats - phase_beats != ORDERED_ROUNDS * 4 * frags * OFFSETS)
      fail("not every fragment-ordered beat was accepted");
    if (egress_beats - phase_egress != ORDERED_ROUNDS * 4 * 4 * OFFSETS) fail("not every fragment-ordered stripe drained");
    for (s = 0; s < 8; s++) check_slot_registers(s);
  endtask

  // a lone beat per bank and phase, each in its own one-beat slot
  task automatic test_latency();
    /* verilator no_inline_task */
    int worst [4];
    int overall;
    int best_of_worst;
    int latency;
    int s;
    longint accept_at;
    longint valid_at;
    start_watchdog(60000.0);
    for (int b = 0; b < 4; b++) worst[b] = -1000;
    for (int f = 0; f < 2; f++) for (s = 0; s < 8; s++) coef_write(eca_ref::coef_word(s, 0, f), random_coef());
    s = 0;
    for (int b = 0; b < 4; b++) begin
      for (int phase = 0; phase < 2; phase++) begin
        open_slot(s, 16'h0001, 4'h1, 1);
        wait_cycles(20);
        @(negedge clk);
        while ((cycle - reset_release_cycle) % 2 != phase) @(negedge clk);
        // presented after the next edge and taken at the one after, whose parity is the wanted phase
        send(b, s, 0, 4 * (3 + b) + b, cycle + 1);
        while (port_queue[b].size() != 0) @(negedge clk);
        accept_at = accept_cycle_of_last[b];
        while (dma_valid !== 1'b1) begin
          @(negedge clk);
          if (cycle - accept_at > 500) begin
            fail($sformatf("no egress after the lone beat to bank %0d", b));
            finish_run();
          end
        end
        valid_at = cycle;
        latency = int'(valid_at - accept_at) - DRAIN_LATENCY;
        $display("bank %0d accepted at cycle %0d (phase %0d), dma_valid from cycle %0d, write latency %0d", b,
                 accept_at, (accept_at - reset_release_cycle) % 2, valid_at, latency);
        if (latency < WRITE_LATENCY_MIN || latency > WRITE_LATENCY_MAX)
          fail($sformatf("write latency %0d cycles on bank %0d, outside %0d to %0d", latency, b, WRITE_LATENCY_MIN,
                         WRITE_LATENCY_MAX));
        if (latency > worst[b]) worst[b] = latency;
        wait_drained(2000);
        s = (s + 1) % 8;
      end
    end
    overall = worst[0];
    best_of_worst = worst[0];
    for (int b = 1; b < 4; b++) begin
      if (worst[b] > overall) overall = worst[b];
      if (worst[b] < best_of_worst) best_of_worst = worst[b];
    end
    $display("FIGURE write_latency_cycles %0d", overall);
    $display("FIGURE write_latency_spread_cycles %0d", overall - best_of_worst);
    if (overall - best_of_worst > 0) fail("write latency differs between banks");

    // a quiet drain of four rows leaves at the egress port's full rate, one beat every cycle
    open_slot(s, 16'h0001, 4'hF, 1);
    send(1, s, 0, 4 * 9 + 1);
    wait_ports_empty(1000);
    wait_drained(2000);
    $display("FIGURE quiet_drain_cycles %0d", egress_last_cycle[s] - egress_first_cycle[s] + 1);
    if (egress_last_cycle[s] - egress_first_cycle[s] + 1 != 4 * OFFSETS)
      fail($sformatf("%0d beats of slot %0d took %0d cycles with dma_ready high", 4 * OFFSETS, s,
                     egress_last_cycle[s] - egress_first_cycle[s] + 1));
  endtask

  // beats that meet on one partial-sum word
  task automatic test_hazards();
    /* verilator no_inline_task */
    int count;
    logic [255:0] data;
    start_watchdog(100000.0);
    for (int s = 0; s < 2; s++) program_buffer(s, 0, 16);
    count = 0;

    // back to back on one word from one port, then from all four
    open_slot(0, 16'hFFFF, 4'hF, 2048);
    for (int f = 0; f < 12; f++) send(0, 0, f, 5);
    count += 12;
    settle();
    for (int k = 0; k < 4; k++) for (int p = 0; p < 4; p++) send(p, 0, 4 * k + p, 9);
    count += 16;
    settle();

    // two beats to one word at every gap
    for (int gap = 0; gap < 14; gap++) begin
      send(gap % 4, 0, gap % 16, 16 + gap, cycle + 4);
      send((gap + 1) % 4, 0, (gap + 3) % 16, 16 + gap, cycle + 4 + gap);
      count += 2;
      wait_cycles(24);
    end
    settle();

    // equal beats cancel, so a write that merges with the old word shows
    for (int o = 40; o < 48; o++) begin
      data = random_data();
      port_queue[o % 4].push_back(make_beat(0, 2, o, data));
      port_queue[(o + 1) % 4].push_back(make_beat(0, 2, o, data));
      count += 2;
    end
    settle();

    // alternate two words of one bank, and two slots at one offset
    open_slot(1, 16'hFFFF, 4'h5, 64);
    for (int k = 0; k < 16; k++) begin
      send(k % 4, 0, k, (k % 2) ? 60 : 64);
      send((k + 2) % 4, 1, k, 60);
      count += 1;
    end
    settle();
    for (int k = 0; k < 48; k++) send(k % 4, 1, (k / 4) % 16, 4 * (k % 3) + 2);
    settle();
    wait_drained(4000);
    check_slot_registers(0);
    check_slot_registers(1);

    // complete slot 0 with a full sweep of offsets so that every word drains
    for (int k = 0; k < 2048 - count; k++) send(k % 4, 0, (k / 4) % 16, k % OFFSETS);
    settle();
    wait_drained(4000);

    // a reopened slot starts from zero
    open_slot(0, 16'h0003, 4'h3, 8);
    for (int k = 0; k < 8; k++) send(k % 4, 0, k % 2, 5 + 4 * k);
    settle();
    wait_drained(4000);
    check_slot_registers(0);

    // Beats of slot 2 on every port keep bank 0 reading in every slot, each beat to a different word from the one
    // before, so no read edge is spare. Slot 3 completes at the start and must drain while that lasts.
    for (int s = 2; s < 4; s++) program_buffer(s, 0, 4);
    open_slot(2, 16'h000F, 4'h1, 32 + 1600);
    for (int k = 0; k < 32; k++) send(k % 4, 2, k % 4, 4 * k);
    open_slot(3, 16'h000F, 4'hF, 32);
    for (int k = 0; k < 31; k++) send(k % 4, 3, k % 4, k);
    settle();
    send(0, 3, 2, 97);
    for (int k = 0; k < 1600; k++) send(k % 4, 2, (k / 4) % 4, 4 * ((k / 4 + 8 * (k % 4)) % 32));
    while (model.slot[3].state != STATE_FREE) begin
      @(negedge clk);
      if (port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size() == 0) begin
        fail("slot 3 did not drain while bank 0 was busy");
        break;
      end
    end
    $display("slot 3 drained with %0d beats of slot 2 still waiting", port_queue[0].size() + port_queue[1].size() +
             port_queue[2].size() + port_queue[3].size());
    settle();
    wait_drained(4000);
    check_slot_registers(2);
    check_slot_registers(3);
  endtask

  // coefficient writes while lookups wait on a busy bank
  task automatic test_coef();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    start_watchdog(100000.0);
    for (int s = 0; s < 8; s++) program_buffer(s, 0, 8);
    open_slot(2, 16'h00FF, 4'hF, 512);
    open_slot(3, 16'h00FF, 4'hF, 512);

    // all ports to bank 0 keeps three of them waiting with their coefficients read
    for (int k = 0; k < 64; k++) for (int p = 0; p < 4; p++) send(p, 2 + (k % 2), (4 * k + p) % 8, 4 * ((k + p) % 32));
    while (!(first_accept_cycle >= 0)) @(negedge clk);
    for (int f = 0; f < 8; f++) begin
      coef_write(eca_ref::coef_word(2, 1, f), random_coef());
      coef_write(eca_ref::coef_word(3, 1, f), random_coef());
      coef_write(eca_ref::coef_word(5, 0, f), random_coef());
    end

    // a write to the active buffer of an open slot is refused
    coef_write(eca_ref::coef_word(2, 0, 1), random_coef());
    coef_write(eca_ref::coef_word(3, 0, 7), random_coef());
    settle();
    check_slot_registers(2);

    // the idle buffer becomes active through a correction by the identity
    for (int i = 0; i < 4; i++) matrix[i] = 32'h1 << (8 * i);
    set_matrix(matrix);
    set_arg(16'h00FF, 4'hF, 0);
    command_expect(2, CMD_CORRECT, 1'b1);
    wait_corrected(2);
    check_slot_registers(2);
    for (int k = 0; k < 96; k++) for (int p = 0; p < 4; p++) begin
      send(p, 2, (k + p) % 8, (4 * k + p) % OFFSETS);
      send(p, 3, (k + 2 * p) % 8, (4 * k + 3 * p) % OFFSETS);
    end
    for (int k = 0; k < 100; k++) begin
      coef_write(eca_ref::coef_word(2, 0, k % 8), random_coef());
      coef_write(eca_ref::coef_word(6, k % 2, k % 16), random_coef());
      if (port_queue[0].size() == 0) break;
    end
    settle();
    wait_drained(4000);
    for (int s = 0; s < 8; s++) check_slot_registers(s);

    // the written words are read through slot 5 and the old active buffer of slot 2
    open_slot(5, 16'h00FF, 4'hF, 64);
    open_slot(2, 16'h00FF, 4'hF, 64);
    for (int k = 0; k < 64; k++) begin
      send(k % 4, 5, k % 8, k);
      send((k + 1) % 4, 2, (k + 3) % 8, k + 1);
    end
    settle();
    wait_drained(4000);
  endtask

  // one correction with beats around the command; bank chooses one bank for all ports, else one bank per port
  task automatic correct_once(input int s, input int delay, input bit one_bank, input int frags, input int rows_before,
                              input int rows_after);
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    bit taken;
    longint base;
    int count;
    count = 0;
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(s, matrix, frags);
    open_slot(s, (1 << frags) - 1, rows_before, 64);
    for (int k = 0; k < 8; k++) send(k % 4, s, k % frags, 3 * k + delay);
    count += 8;
    settle();
    set_arg((1 << frags) - 1, rows_after, 0);

    // beats from just before the access to well after the command is taken
    base = cycle + 2 + delay;
    for (int p = 0; p < 4; p++) for (int k = 0; k < 3; k++) begin
      send(p, s, (p + k) % frags, one_bank ? 4 * (8 * p + k + delay) % OFFSETS : (4 * (k + delay) + p + k) % OFFSETS,
           base + 5 * k);
      count++;
    end
    command(s, CMD_CORRECT, taken);
    if (!taken) return;
    wait_corrected(s);
    for (int k = 0; k < 64 - count; k++) send(k % 4, s, k % frags, (7 * k + delay) % OFFSETS);
    settle();
    wait_drained(4000);
  endtask

  task automatic test_correct();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    int reached;
    start_watchdog(400000.0);
    for (int s = 0; s < 8; s++) program_buffer(s, 0, 4);

    // the delay sweep moves the beats through every stage from port to write as the command is taken
    for (int d = 0; d < 40; d++) correct_once(d % 8, d, d % 2, 4, 4'h3, 4'h3);

    // a correction that adds an output row
    correct_once(1, 3, 0, 4, 4'h1, 4'h3);
    correct_once(2, 11, 1, 4, 4'h1, 4'hB);
    for (int s = 0; s < 8; s++) check_slot_registers(s);

    // the first beat of a stripe with its correction right behind it, over every lag from the command access
    random_matrix(matrix);
    set_matrix(matrix);
    for (int lag = 0; lag < 24; lag++) correct_behind_beat(lag % 8, lag);

    // the expected count lowered to the written count
    for (int round = 0; round < 2; round++) correct_to_written(4 + round, round);
    for (int s = 0; s < 8; s++) check_slot_registers(s);

    // old-buffer beats of an added and a kept fragment that leave their ports after the command
    reached = 0;
    for (int round = 0; round < 4; round++) old_mask_round(round, reached);
    $display("FIGURE old_mask_rounds_reached %0d", reached);
  endtask

  // the beat goes to a word that no beat has written and reaches its bank close to the command, which may then
  // find the word not yet written; the beat must still be mapped
  task automatic correct_behind_beat(input int s, input int lag);
    /* verilator no_inline_task */
    int bank;
    int offset;
    program_mapped(s, model.matrix, 2);
    open_slot(s, 16'h0003, 4'h1, 6);
    set_arg(16'h0003, 4'h2, 0);
    bank = lag % 4;
    offset = (4 * (lag + 3) + bank) % OFFSETS;
    fork
      command_expect(s, CMD_CORRECT, 1'b1);
      begin
        @(negedge clk);
        while (control.apb_psel !== 1'b1) @(negedge clk);
        repeat (lag) @(negedge clk);
        send(bank, s, lag % 2, offset);
      end
    join
    wait_corrected(s);
    check_slot_registers(s);

    // the same word again, and words around it
    send((bank + 1) % 4, s, 1, offset);
    for (int k = 0; k < 4; k++) send(k, s, k % 2, (offset + 4 * k + 1) % OFFSETS);
    settle();
    wait_drained(4000);
    check_slot_registers(s);
  endtask

  // every word of the slot is written, so the rewrite takes a while; the slot goes to DRAINING with the command
  // and its drain must wait for the rewrite
  task automatic correct_to_written(input int s, input int round);
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    logic [31:0] value;
    bit error;
    int count;
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(s, matrix, 4);
    open_slot(s, 16'h000F, round ? 4'h9 : 4'h6, 400);
    count = 128 + 32 * round;
    for (int k = 0; k < count; k++) send(k % 4, s, (k / 4) % 4, k % OFFSETS);
    settle();
    check_slot_registers(s);
    set_arg(16'h000F, round ? 4'hF : 4'h6, count);
    command_expect(s, CMD_CORRECT, 1'b1);
    reg_read(ADDR_STRIPE_STATE + 12'(8 * s), value, error);
    if (error || value[1:0] != STATE_DRAINING)
      fail($sformatf("slot %0d in state %0d after a correction down to its written count", s, value[1:0]));
    check_slot_registers(s);
    wait_corrected(s);
    wait_drained(4000);
    check_slot_registers(s);
  endtask

  // The correction drops fragment 2 and adds fragment 3. In two ports a beat of fragment 2 reaches its lookup
  // register in the cycle in which the core checks the command, which holds it there, and the beat behind it is
  // read from the old buffer: fragment 3 in one port and fragment 1 in the other. Both fragment 2 beats are then
  // dropped by the new mask, fragment 3 must be dropped by the old one, and fragment 1 must be granted and mapped
  // by M. The ports show whether the case was met. A fragment 2 beat granted before the command gets the command
  // refused, and if the pair came late, fragment 3 would be granted from the new buffer and fragment 1 would take
  // its new coefficients, which are not M times the old ones.
  task automatic old_mask_round(input int round, inout int reached);
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    logic [31:0] seen_before;
    logic [31:0] seen_after;
    bit error;
    bit taken;
    bit met;
    string outcome;
    int s;
    int added_port;
    int kept_port;
    int active;
    int count;
    int failures_before;
    longint egress_before;
    longint offer;
    s = round;
    added_port = round;
    kept_port = (round + 1) % 4;

    random_matrix(matrix);
    set_matrix(matrix);
    active = model.slot[s].active_buffer;
    program_buffer(s, active, 3);
    for (int f = 0; f < 4; f++) if (f != 2) coef_write(eca_ref::coef_word(s, !active, f), random_coef());
    open_slot(s, 16'h0007, 4'h3, 48);
    for (int k = 0; k < 16; k++) send(k % 4, s, k % 2, (3 * k + round) % OFFSETS);
    settle();
    check_slot_registers(s);
    reg_read(ADDR_STRIPE_SEEN + 12'(8 * s), seen_before, error);

    // The core takes the command at the fourth clk edge after the second pclk edge of the access. A beat offered
    // from the last clk edge before that pclk edge is in its lookup register from the third clk edge after it, in
    // the cycle in which the command is checked. The count of clk edges holds when the clk period divides the
    // pclk period.
    set_arg(16'h000B, 4'h3, 0);
    failures_before = failures;
    fork
      command(s, CMD_CORRECT, taken);
      begin
        @(negedge clk);
        while (!(control.apb_psel === 1'b1 && control.apb_paddr == ADDR_CMD)) @(negedge clk);
        @(posedge pclk);
        offer = cycle + longint'(2.0 * PCLK_HALF_NS / period_ns);
        port_queue[added_port].push_back(make_beat(s, 2, 4 * (8 + round), random_data(), offer, 0, 1'b1));
        port_queue[added_port].push_back(make_beat(s, 3, 4 * (12 + round) + 1, random_data()));
        port_queue[kept_port].push_back(make_beat(s, 2, 4 * (20 + round) + 2, random_data(), offer, 0, 1'b1));
        port_queue[kept_port].push_back(make_beat(s, 1, 4 * (24 + round) + 3, random_data()));
      end
    join
    settle();
    foreach (beats_after_command[i])
      void'(model.beat(beats_after_command[i].stripe, beats_after_command[i].frag, beats_after_command[i].offset,
                       beats_after_command[i].data, cycle));
    beats_after_command.delete();

    // two fragment 2 beats and the fragment 3 beat dropped, no fragment 2 or 3 granted
    reg_read(ADDR_STRIPE_SEEN + 12'(8 * s), seen_after, error);
    met = taken && seen_after[23:16] - seen_before[23:16] == 3 && seen_after[3:2] == 2'b00;
    outcome = "taken";
    if (!taken) outcome = "refused";
    $display("slot %0d: correction %s, error count %0d to %0d, seen mask 0x%04h", s, outcome, seen_before[23:16],
             seen_after[23:16], seen_after[15:0]);
    if (!met) fail($sformatf("slot %0d: the old-mask case was not met or fragment 3 was granted", s));
    check_slot_registers(s);
    wait_corrected(s);
    check_slot_registers(s);

    // the stripe completes with new-buffer beats of fragments 0, 1 and 3
    egress_before = egress_per_slot[s];
    count = 48 - model.slot[s].granted;
    for (int k = 0; k < count; k++) send(k % 4, s, k % 3 == 2 ? 3 : k % 3, (5 * k + 2 + round) % OFFSETS);
    settle();
    wait_drained(4000);
    check_slot_registers(s);
    outcome = "every one as the model";
    if (failures != failures_before) outcome = "with mismatches";
    $display("slot %0d: %0d egress beats, %s", s, egress_per_slot[s] - egress_before, outcome);
    if (met && failures == failures_before) reached++;
  endtask

  // one stripe corrected while others stream and the egress is held
  task automatic test_correct_traffic();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    longint window;
    longint slot2_beats;
    longint slot3_beats;
    start_watchdog(300000.0);
    for (int s = 0; s < 4; s++) program_buffer(s, 0, 8);
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(3, matrix, 8);
    ready_percent = 0;

    open_slot(0, 16'h00FF, 4'h3, 128);
    open_slot(1, 16'h00FF, 4'hC, 128);
    open_slot(2, 16'h00FF, 4'hF, 1024);
    open_slot(3, 16'h00FF, 4'h7, 1024);
    for (int k = 0; k < 128; k++) begin
      send(k % 4, 0, k % 8, (k + k / 4) % OFFSETS);
      send((k + 1) % 4, 1, (k + 3) % 8, (k + 1 + k / 4) % OFFSETS);
    end
    for (int f = 0; f < 8; f++) for (int i = 0; i < OFFSETS; i++) begin
      send(f % 4, 2 + (i % 2), f, (f % 4 + i) % OFFSETS);
      send(f % 4, 3 - (i % 2), f, (f % 4 + i + 64) % OFFSETS);
    end

    // slots 0 and 1 complete and wait on the egress; 2 and 3 are streaming
    watch_corrected_irq();
    while (!(accepted_per_slot[3] > 300)) @(negedge clk);
    set_arg(16'h00FF, 4'hF, 0);
    correct_measured(3);
    window = clear_latest - correction_take;
    slot2_beats = slot_beats_between(correction_take, clear_earliest, 2);
    slot3_beats = slot_beats_between(correction_take, clear_earliest, 3);
    $display("FIGURE correction_other_bytes_per_cycle %0.2f",
             32.0 * other_slot_beats_between(correction_take, clear_earliest, 3) / window);
    $display("correction window at most %0d cycles: slot 2 took %0d beats, slot 3 took %0d", window, slot2_beats,
             slot3_beats);
    if (slot2_beats < window / 8)
      fail($sformatf("slot 2 took %0d beats in the %0d cycles of the correction", slot2_beats, window));
    if (slot3_beats == 0) fail("slot 3 stopped during its correction");
    if (egress_beats != 0) fail("egress beats with dma_ready low");
    settle();
    wait_cycles(2000);
    check_slot_registers(0);
    check_slot_registers(3);
    ready_percent = 100;
    wait_drained(10000);
    for (int s = 0; s < 4; s++) check_slot_registers(s);

    // the two mixes and the longest correction, with dma_ready toggling
    wait_all_free(40000);
    mix_a();
    mix_b();
    ready_toggle = 1'b1;
    correction_starved();
    ready_toggle = 1'b0;
  endtask

  function automatic int pclk_cycles();
    /* verilator no_inline_task */
    return int'(2.0 * PCLK_HALF_NS / period_ns);
  endfunction

  // corrected alone enabled, and its status and apb_irq clear
  task automatic watch_corrected_irq();
    /* verilator no_inline_task */
    int waited;
    reg_write(ADDR_IRQ_ENABLE, 32'h0001_0000);
    reg_write(ADDR_IRQ_STATUS, 32'h0001_0000);
    waited = 0;
    while (apb_irq !== 1'b0) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail("apb_irq still high after corrected was cleared");
        finish_run();
      end
    end
  endtask

  // a CORRECT of slot s that must be taken, its take edge and the span in which correcting cleared
  task automatic correct_measured(input int s);
    /* verilator no_inline_task */
    start_history();
    irq_rise_cycle = -1;
    command_expect(s, CMD_CORRECT, 1'b1);
    correction_take = take_edge();
    while (irq_rise_cycle < 0) begin
      @(negedge clk);
      if (cycle - correction_take > 20000) begin
        fail($sformatf("no corrected interrupt for slot %0d", s));
        finish_run();
      end
    end
    history_on = 1'b0;
    clear_earliest = irq_rise_cycle - 2 * pclk_cycles();
    clear_latest = irq_rise_cycle - pclk_cycles();
    if (clear_earliest <= correction_take)
      fail($sformatf("corrected interrupt at cycle %0d, too soon after the take edge at %0d to bound the correction",
                     irq_rise_cycle, correction_take));
    wait_corrected(s);
    reg_write(ADDR_IRQ_STATUS, 32'h0001_0000);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
  endtask

  function automatic longint beats_on_ports(int first_port);
    /* verilator no_inline_task */
    longint total;
    total = 0;
    for (int p = first_port; p < 4; p++) total += accepted_per_port[p];
    return total;
  endfunction

  task automatic wait_all_free(input int limit);
    /* verilator no_inline_task */
    wait_ports_empty(limit);
    wait_drained(limit);
    for (int s = 0; s < 8; s++) wait_slot_free(s, limit);
  endtask

  task automatic core_reset_pulse();
    /* verilator no_inline_task */
    core_reset_assert();
    #40;
    core_reset_release();
  endtask

  // Mix A. Every pass starts from a core reset, and the four ports start together MIX_A_LEAD cycles after it
  // ends, port p streaming slot p fragment after fragment. The reset ends at a chosen point of the pclk period,
  // so that a CORRECT of slot 0 started at a pclk edge is taken exactly take_point cycles after the first beat.
  // The reference pass (take_point < 0) sends the same traffic without the correction and keeps the count of
  // ports 1 to 3 at every cycle up to record_until, so that each window is compared over the same cycles.
  // Cycles are counted from the first beat.
  longint mix_a_reference [$];

  typedef struct {
    longint take;
    longint clear_earliest;
    longint clear_latest;
    real rate;
  } mix_a_window_t;

  // cycles from a pclk edge to the take edge of an access started right after it: the access has its second
  // pclk edge three periods later, and a write is carried out at the fourth clk edge after that one
  function automatic int take_after_pclk_edge();
    /* verilator no_inline_task */
    return 3 * pclk_cycles() + TAKE_EDGE;
  endfunction

  task automatic mix_a_pass(input int take_point, input longint record_until, output mix_a_window_t window);
    /* verilator no_inline_task */
    int take_after;
    int steps;
    int shift;
    longint base;
    longint first_beat;
    longint beats_before;
    take_after = take_after_pclk_edge();
    steps = 0;
    shift = 0;
    if (take_point >= 0) begin
      steps = (take_point + MIX_A_LEAD - take_after + pclk_cycles() - 1) / pclk_cycles();
      shift = steps * pclk_cycles() + take_after - MIX_A_LEAD - take_point;
    end
    window.take = -1;
    window.clear_earliest = -1;
    window.clear_latest = -1;
    window.rate = 0.0;

    core_reset_assert();
    #40;
    @(posedge pclk);
    base = cycle;
    #(shift * period_ns + 0.4);
    core_reset_release();
    first_beat = base + shift + MIX_A_LEAD;
    set_arg(16'h0FFF, 4'hF, MIX_FRAGS * OFFSETS);
    for (int p = 0; p < 4; p++) command_expect(p, CMD_OPEN, 1'b1);
    if (cycle >= first_beat - 1) fail($sformatf("mix A: the opens ended at cycle %0d, after the stream began", cycle));
    beats_before = accepted_beats;
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < MIX_FRAGS; f++)
        for (int o = 0; o < OFFSETS; o++) send(p, p, f, o, first_beat - 1);
    set_arg(16'h0FFF, 4'hF, 0);
    while (cycle < first_beat) @(negedge clk);
    if (accepted_beats - beats_before != 4 || last_accept_cycle != first_beat)
      fail($sformatf("mix A: %0d beats by cycle %0d, where the four ports were to start together",
                     accepted_beats - beats_before, first_beat));

    if (take_point >= 0) begin
      watch_corrected_irq();
      while (cycle < base + steps * pclk_cycles() - 3) @(posedge clk);
      @(posedge pclk);
      if (cycle != base + steps * pclk_cycles())
        fail($sformatf("mix A: the correction starts at cycle %0d, planned %0d", cycle, base + steps * pclk_cycles()));
      correct_measured(0);
      window.take = correction_take - first_beat;
      window.clear_earliest = clear_earliest - first_beat;
      window.clear_latest = clear_latest - first_beat;
      window.rate = 32.0 * port_beats_between(correction_take, clear_earliest, 1) / (clear_latest - correction_take);
      if (window.take != take_point)
        fail($sformatf("mix A: correction taken %0d cycles after the first beat, planned %0d", window.take, take_point));
      for (int p = 1; p < 4; p++)
        if (port_queue[p].size() == 0) fail($sformatf("mix A: port %0d ran out of beats before the end of the window", p));
      wait_all_free(40000);
      for (int p = 0; p < 4; p++) check_slot_registers(p);
    end else begin
      mix_a_reference.delete();
      while (cycle <= first_beat + record_until) begin
        mix_a_reference.push_back(beats_on_ports(1));
        @(negedge clk);
      end
      if (mix_a_reference.size() != record_until + 1) fail("mix A: the reference pass missed cycles");
      for (int p = 1; p < 4; p++)
        if (port_queue[p].size() == 0) fail($sformatf("mix A: port %0d ran out of beats in the reference pass", p));
      core_reset_pulse();
    end
  endtask

  // the highest reference rate over the windows that the span of the clear allows
  function automatic real mix_a_plain_rate(mix_a_window_t window);
    /* verilator no_inline_task */
    real rate;
    real highest;
    highest = 0.0;
    for (longint c = window.clear_earliest; c <= window.clear_latest; c++) begin
      rate = 32.0 * (mix_a_reference[c] - mix_a_reference[window.take]) / (c - window.take);
      if (rate > highest) highest = rate;
    end
    return highest;
  endfunction

  task automatic mix_a();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    mix_a_window_t window [MIX_A_TAKE_POINTS];
    mix_a_window_t reference;
    real plain_rate;
    real ratio;
    real worst_ratio;
    int worst;
    longint last_clear;
    int take_point;

    // after a core reset every active buffer is 0
    core_reset_pulse();
    for (int p = 0; p < 4; p++) program_buffer(p, 0, MIX_FRAGS);
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(0, matrix, MIX_FRAGS);

    ready_toggle = 1'b1;
    last_clear = 0;
    for (int i = 0; i < MIX_A_TAKE_POINTS; i++) begin
      take_point = MIX_A_FIRST_TAKE + i * (MIX_A_LAST_TAKE - MIX_A_FIRST_TAKE) / (MIX_A_TAKE_POINTS - 1);
      mix_a_pass(take_point, 0, window[i]);
      if (window[i].clear_latest > last_clear) last_clear = window[i].clear_latest;
    end
    mix_a_pass(-1, last_clear, reference);
    ready_toggle = 1'b0;

    worst = 0;
    worst_ratio = 1.0e9;
    for (int i = 0; i < MIX_A_TAKE_POINTS; i++) begin
      plain_rate = mix_a_plain_rate(window[i]);
      ratio = 100.0 * window[i].rate / plain_rate;
      $display("mix A: correction taken at cycle %0d of the stream, cleared at %0d to %0d, %s", window[i].take,
               window[i].clear_earliest, window[i].clear_latest,
               $sformatf("ports 1 to 3 at least %0.2f bytes per cycle against at most %0.2f, %0.1f%%", window[i].rate,
                         plain_rate, ratio));
      if (ratio < worst_ratio) begin
        worst = i;
        worst_ratio = ratio;
      end
    end
    plain_rate = mix_a_plain_rate(window[worst]);
    $display("FIGURE mix_a_other_bytes_per_cycle %0.2f", window[worst].rate);
    $display("FIGURE mix_a_plain_bytes_per_cycle %0.2f", plain_rate);
    $display("FIGURE mix_a_ratio_percent %0.1f", worst_ratio);
    if (worst_ratio < MIX_A_GOAL_PERCENT)
      fail($sformatf("mix A: ports 1 to 3 took %0.2f bytes per cycle during the correction taken at cycle %0d, %s",
                     window[worst].rate, window[worst].take,
                     $sformatf("%0.1f%% of %0.2f, below %0.0f%%", worst_ratio, plain_rate, MIX_A_GOAL_PERCENT)));
  endtask

  // mix A alone, for quick runs
  task automatic test_mix_a();
    /* verilator no_inline_task */
    start_watchdog(200000.0);
    mix_a();
  endtask

  // Mix B: every port sends one beat of each of slots 0 to 3 per offset, the ports starting at offsets 0, 33, 66
  // and 99, in three passes of four fragments each. Slot 2 is corrected after the first pass.
  task automatic mix_b();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    longint at_start [4];
    longint window;
    real rate;
    int corrected;
    corrected = 2;
    for (int s = 0; s < 4; s++) program_buffer(s, model.slot[s].active_buffer, 12);
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(corrected, matrix, 12);
    for (int s = 0; s < 4; s++) open_slot(s, 16'h0FFF, s == corrected ? 4'h3 : 4'h1, 3 * 4 * OFFSETS);
    for (int pass = 0; pass < 3; pass++)
      for (int i = 0; i < OFFSETS; i++)
        for (int p = 0; p < 4; p++)
          for (int s = 0; s < 4; s++) send(p, s, 4 * pass + p, (33 * p + i) % OFFSETS, 0, 62);
    for (int p = 0; p < 4; p++) at_start[p] = accepted_per_port[p];
    ready_toggle = 1'b1;
    ticket_open[62] = 1'b1;
    for (int p = 0; p < 4; p++) while (accepted_per_port[p] - at_start[p] < 4 * OFFSETS) @(negedge clk);
    wait_cycles(16);
    set_arg(16'h0FFF, 4'h3, 0);
    watch_corrected_irq();
    correct_measured(corrected);
    window = clear_latest - correction_take;
    rate = 32.0 * other_slot_beats_between(correction_take, clear_earliest, corrected) / window;
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() == 0) fail($sformatf("mix B: port %0d ran out of beats before the end of the window", p));
    $display("mix B: correction of slot %0d over at most %0d cycles", corrected, window);
    $display("FIGURE mix_b_other_bytes_per_cycle %0.2f", rate);
    if (rate < 16.0)
      fail($sformatf("mix B: the other slots took %0.2f bytes per cycle during the correction, below 16", rate));
    wait_all_free(40000);
    ready_toggle = 1'b0;
    for (int s = 0; s < 4; s++) check_slot_registers(s);
  endtask

  // Slots 1 to 4 fill every bank in every slot, each beat reading a word that another beat wrote, while slot 0,
  // which holds a partial sum at every offset and gets no beat, is corrected.
  task automatic correction_starved();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    longint beats_then;
    longint cycles;
    for (int s = 0; s < 5; s++) program_buffer(s, model.slot[s].active_buffer, 16);
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(0, matrix, 4);
    open_slot(0, 16'h000F, 4'hF, 2 * OFFSETS);
    for (int o = 0; o < OFFSETS; o++) send(o % 4, 0, o % 4, o);
    settle();
    for (int s = 1; s < 5; s++) open_slot(s, 16'hFFFF, 4'h1, 2048);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2048; k++) send(p, 1 + k % 4, (k / OFFSETS) % 16, 4 * ((k / 4) % 32) + p, 0, 63);
    beats_then = accepted_beats;
    ticket_open[63] = 1'b1;
    while (accepted_beats == beats_then) @(negedge clk);
    wait_cycles(64);
    set_arg(16'h000F, 4'hF, 0);
    watch_corrected_irq();
    correct_measured(0);
    cycles = clear_latest - correction_take;
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() == 0) fail($sformatf("starved correction: port %0d ran out of beats", p));
    $display("FIGURE correction_starved_cycles %0d", cycles);
    if (cycles > 3280) fail($sformatf("the correction of slot 0 took %0d cycles against slots that fill every bank, above 3280",
                                      cycles));

    // the corrected slot completes with beats of its new coefficients
    for (int o = 0; o < OFFSETS; o++) send((o + 1) % 4, 0, (o + 1) % 4, (5 * o) % OFFSETS);
    wait_all_free(40000);
    for (int s = 0; s < 5; s++) check_slot_registers(s);
  endtask

  // abort mid-correction, release and reopen at once
  task automatic test_abort();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    bit taken;
    start_watchdog(200000.0);
    for (int s = 0; s < 8; s++) program_buffer(s, 0, 8);
    random_matrix(matrix);
    set_matrix(matrix);

    // abort while accumulating
    open_slot(4, 16'h00FF, 4'hF, 1024);
    for (int k = 0; k < 200; k++) send(k % 4, 4, k % 8, k % OFFSETS);
    while (!(accepted_per_slot[4] > 100)) @(negedge clk);
    command_expect(4, CMD_ABORT, 1'b1);
    settle();
    wait_closed(4);
    check_slot_registers(4);
    sync_errors(4);

    // late beats are dropped while the slot is closing
    for (int k = 0; k < 8; k++) send(k % 4, 4, k, k);
    settle();
    check_slot_registers(4);
    reg_check(ADDR_IRQ_STATUS);
    command_expect(4, CMD_RELEASE, 1'b1);
    open_slot(4, 16'h000F, 4'h5, 16);
    for (int k = 0; k < 16; k++) send(k % 4, 4, k % 4, 2 * k);
    settle();
    wait_drained(4000);
    check_slot_registers(4);

    // abort mid-correction; the rewrite must not reach the reopened stripe
    for (int round = 0; round < 6; round++) begin
      program_mapped(5, matrix, 8);
      open_slot(5, 16'h00FF, 4'hF, 1024);
      for (int k = 0; k < 256; k++) send(k % 4, 5, k % 8, (k + k / 4) % OFFSETS);
      while (!(port_queue[0].size() < 64 - 8 * round)) @(negedge clk);
      set_arg(16'h00FF, 4'hF, 0);
      command_expect(5, CMD_CORRECT, 1'b1);
      if (round >= 3) wait_cycles(20 * round);
      command_expect(5, CMD_ABORT, 1'b1);
      fork
        begin
          for (int k = 0; k < 32; k++) send(k % 4, 5, k % 8, k);
        end
      join
      settle();
      wait_closed(5);
      check_slot_registers(5);
      command_expect(5, CMD_RELEASE, 1'b1);
      set_arg(16'h000F, 4'h3, 32);
      command_expect(5, CMD_OPEN, 1'b1);
      for (int k = 0; k < 32; k++) send(k % 4, 5, k % 4, (5 * k) % OFFSETS);
      settle();
      wait_drained(4000);
      check_slot_registers(5);
      correct_uneven(6);
    end
    reg_check(ADDR_IRQ_STATUS);

    // a correction of another slot right behind the abort of a slot under correction
    abort_then_correct(1, 0, 0);
    abort_then_correct(0, 1, 1);
    abort_then_correct(3, 2, 2);

    // stray beats in the ports as a slot is reopened, after an abort and after a drain
    for (int round = 0; round < 10; round++) stray_round(round, 1'b0);
    for (int round = 0; round < 10; round++) stray_round(round, 1'b1);
    reg_check(ADDR_IRQ_STATUS);

    // an abort and a drain of other slots while a correction rewrites every word of every bank
    beside_correction(2, 1, 0);
    reg_check(ADDR_IRQ_STATUS);
  endtask

  // Bank 3 holds 32 written words of the slot and the other banks one each, and the command lowers the expected
  // count to the written count. The drain must wait for the long rewrite in bank 3 and then leave one beat every
  // cycle. An abort that stopped a rewrite may leave a bank's sequencer mid-word, which must not end this
  // correction early.
  task automatic correct_uneven(input int s);
    /* verilator no_inline_task */
    program_mapped(s, model.matrix, 4);
    open_slot(s, 16'h000F, 4'hF, 64);
    for (int k = 0; k < 32; k++) send(k % 4, s, k % 4, 4 * k + 3);
    for (int b = 0; b < 3; b++) send(b, s, b, 5 * b);
    settle();
    set_arg(16'h000F, 4'hF, 35);
    command_expect(s, CMD_CORRECT, 1'b1);
    wait_corrected(s);
    wait_slot_free(s, 4000);
    if (egress_last_cycle[s] - egress_first_cycle[s] + 1 != 4 * OFFSETS)
      fail($sformatf("%0d beats of slot %0d took %0d cycles after its correction with dma_ready high", 4 * OFFSETS, s,
                     egress_last_cycle[s] - egress_first_cycle[s] + 1));
  endtask

  // The abort of one slot must leave the correction of another running, and the drain of a third goes on beside
  // it, so with dma_ready high its egress starts soon after its last beat and never pauses for long. The rewrite
  // of 32 words per bank outlasts the abort's handshake and both bounds.
  task automatic beside_correction(input int corrected, input int aborted, input int drained);
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(corrected, matrix, 8);
    open_slot(corrected, 16'h00FF, 4'hF, OFFSETS + 32);
    for (int k = 0; k < OFFSETS; k++) send(k % 4, corrected, k % 8, k);
    open_slot(aborted, 16'h00FF, 4'hF, 1024);
    for (int k = 0; k < 16; k++) send(k % 4, aborted, k % 8, 3 * k);
    open_slot(drained, 16'h00FF, 4'hF, 64);
    for (int k = 0; k < 63; k++) send(k % 4, drained, k % 8, (2 * k + 1) % OFFSETS);
    settle();
    set_arg(16'h00FF, 4'hF, 0);
    command_expect(corrected, CMD_CORRECT, 1'b1);
    send(2, drained, 5, 6);
    command_expect(aborted, CMD_ABORT, 1'b1);
    wait_corrected(corrected);
    wait_slot_free(drained, 4000);
    $display("slot %0d drained beside the correction, egress from %0d cycles after its last beat, longest pause %0d",
             drained, egress_first_cycle[drained] - last_accept_of_slot[drained], egress_longest_pause[drained]);
    if (egress_first_cycle[drained] - last_accept_of_slot[drained] > 64)
      fail($sformatf("the drain of slot %0d started %0d cycles after its last beat, beside the correction of slot %0d",
                     drained, egress_first_cycle[drained] - last_accept_of_slot[drained], corrected));
    if (egress_longest_pause[drained] > 64)
      fail($sformatf("the drain of slot %0d paused %0d cycles beside the correction of slot %0d",
                     drained, egress_longest_pause[drained], corrected));

    // the corrected slot completes with beats of its new coefficients, and the aborted one reopens
    for (int k = 0; k < 32; k++) send(k % 4, corrected, (k + 1) % 8, (5 * k + 2) % OFFSETS);
    settle();
    wait_closed(aborted);
    command_expect(aborted, CMD_RELEASE, 1'b1);
    wait_drained(4000);
    check_slot_registers(corrected);
    check_slot_registers(aborted);
    check_slot_registers(drained);
  endtask

  // bank 0 is kept busy by both slots, so that the abort may wait for it; the lock is free once the abort is
  // taken, and the correction of the other slot must not reach a bank ahead of the abort
  task automatic abort_then_correct(input int aborted, input int kept, input int round);
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int count;
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(aborted, matrix, 8);
    program_mapped(kept, matrix, 8);
    open_slot(aborted, 16'h00FF, 4'hF, 1024);
    open_slot(kept, 16'h00FF, round == 1 ? 4'h3 : 4'hF, 256);
    for (int k = 0; k < OFFSETS; k++) send(k % 4, aborted, k % 8, k);
    for (int k = 0; k < 64; k++) send(k % 4, kept, (k + 3) % 8, (2 * k + round) % OFFSETS);
    count = 64;
    settle();
    reg_write(ADDR_IRQ_STATUS, 32'h0001_0000);

    // both slots to bank 0 on every port
    for (int k = 0; k < 40; k++)
      for (int p = 0; p < 4; p++) begin
        send(p, aborted, (k + p) % 8, 4 * ((k + 5 * p) % 32));
        send(p, kept, (k + 2 * p) % 8, 4 * ((3 * k + p) % 32));
      end
    count += 160;
    set_arg(16'h00FF, 4'hF, 0);
    wait_cycles(10 + 20 * round);
    command_expect(aborted, CMD_CORRECT, 1'b1);
    command_expect(aborted, CMD_ABORT, 1'b1);
    command_expect(kept, CMD_CORRECT, 1'b1);
    check_slot_registers(aborted);

    // the aborted correction never sets corrected, so the bit stays clear while the kept slot's correction runs
    reg_write(ADDR_IRQ_STATUS, 32'h0001_0000);
    reg_read(ADDR_IRQ_STATUS, status, error);
    reg_read(ADDR_STRIPE_STATE + 12'(8 * kept), value, error);
    if (value[3] == 1'b0) model.irq_unknown[16] = 1'b1;
    else if (status[16] !== 1'b0) fail($sformatf("corrected set while slot %0d was still correcting", kept));
    wait_corrected(kept);
    settle();
    wait_closed(aborted);
    reg_check(ADDR_IRQ_STATUS);
    check_slot_registers(aborted);
    check_slot_registers(kept);

    // the aborted slot reopens clean, and the kept slot completes
    command_expect(aborted, CMD_RELEASE, 1'b1);
    open_slot(aborted, 16'h000F, 4'h5, 24);
    for (int k = 0; k < 24; k++) send(k % 4, aborted, k % 4, (5 * k + 2) % OFFSETS);
    for (int k = 0; k < 256 - count; k++) send((k + 1) % 4, kept, k % 8, (7 * k) % OFFSETS);
    settle();
    wait_drained(4000);
    check_slot_registers(aborted);
    check_slot_registers(kept);
    reg_check(ADDR_IRQ_STATUS);
  endtask

  // slot 7 fills bank 0 from every port and a correction of slot 7 halves the bank's rate, so beats of slot 6
  // queued behind it stay in the ports for a while. The beats of slot 6 stop within eight cycles after psel of
  // the open rises, before the interface can have sampled it, and any still held when the open reaches the core
  // must be dropped.
  task automatic stray_round(input int round, input bit after_drain);
    /* verilator no_inline_task */
    int stray_ticket;
    int filler;
    stray_ticket = 200 + 10 * after_drain + round;
    filler = after_drain ? 120 : 80;
    program_mapped(7, model.matrix, 4);
    open_slot(7, 16'h000F, 4'h1, 4 * filler);
    if (after_drain) begin
      open_slot(6, 16'h00FF, 4'h3, 8);
      for (int k = 0; k < 8; k++) send(k % 4, 6, k, 9 * k + round);
    end else begin
      open_slot(6, 16'h00FF, 4'h3, 1024);
      for (int k = 0; k < 6; k++) send(k % 4, 6, k, 5 * k + round);
    end
    settle();

    // the stray beats follow every second filler beat on ports 0 and 2
    for (int k = 0; k < filler; k++)
      for (int p = 0; p < 4; p++) begin
        send(p, 7, (k + p) % 4, 4 * ((k + 3 * p) % 32));
        if (p % 2 == 0 && k % 2 == 1) send(p, 6, k % 4, (2 * k + p) % OFFSETS, 0, stray_ticket);
      end
    ticket_open[stray_ticket] = 1'b1;
    wait_cycles(30);
    if (after_drain) begin
      wait_slot_free(6, 4000);
    end else begin
      command_expect(6, CMD_ABORT, 1'b1);
      wait_closed(6);
      command_expect(6, CMD_RELEASE, 1'b1);
    end
    set_arg(16'h000F, 4'h1, 0);
    command_expect(7, CMD_CORRECT, 1'b1);
    set_arg(16'h000F, 4'h3, 16);
    fork
      command_expect(6, CMD_OPEN, 1'b1);
      begin
        @(negedge clk);
        while (control.apb_psel !== 1'b1) @(negedge clk);
        repeat ((3 * round) % 7) @(negedge clk);
        withdraw_ticket(stray_ticket);
      end
    join
    if (port_queue[0].size() == 0 || port_queue[2].size() == 0) fail("bank 0 went idle before slot 6 reopened");
    check_slot_registers(6);
    wait_corrected(7);

    // the new stripe holds its own beats alone
    for (int k = 0; k < 16; k++) send(k % 4, 6, k % 4, (3 * k + round) % OFFSETS);
    settle();
    wait_drained(4000);
    check_slot_registers(6);
    check_slot_registers(7);
  endtask

  // excess beats on several ports in the cycle that completes the stripe
  task automatic test_excess();
    /* verilator no_inline_task */
    logic [255:0] data;
    start_watchdog(100000.0);
    for (int s = 0; s < 8; s++) program_buffer(s, 0, 4);

    // four equal beats to one word; one is kept and which one does not matter
    for (int s = 0; s < 2; s++) begin
      open_slot(s, 16'h000F, 4'hF, 21);
      for (int k = 0; k < 20; k++) send(k % 4, s, k % 4, 4 * k);
      settle();
      data = random_data();
      for (int p = 0; p < 4; p++) port_queue[p].push_back(make_beat(s, 1, 77, data, cycle + 3 + s));
      settle();
      wait_drained(4000);
      check_slot_registers(s);
    end

    // zero beats to four banks, two of them past the expected count
    for (int s = 2; s < 6; s++) begin
      open_slot(s, 16'h000F, 4'h3, 34 + s);
      for (int k = 0; k < 32 + s; k++) send(k % 4, s, k % 4, (3 * k) % OFFSETS);
      settle();
      for (int p = 0; p < 4; p++) port_queue[p].push_back(make_beat(s, p, 100 + p + 4 * s, '0, cycle + 3 + s));
      settle();
      wait_drained(4000);
      check_slot_registers(s);
    end

    // a sustained overrun of the count on all ports
    open_slot(6, 16'h000F, 4'h1, 100);
    for (int k = 0; k < 120; k++) port_queue[k % 4].push_back(make_beat(6, k % 4, k % OFFSETS, k < 88 ? random_data() : '0));
    settle();
    wait_drained(4000);
    check_slot_registers(6);
  endtask

  // refused commands in every slot state
  task automatic test_refuse();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    logic [31:0] value;
    bit error;
    bit taken;
    start_watchdog(150000.0);
    for (int s = 0; s < 8; s++) program_buffer(s, 0, 4);
    random_matrix(matrix);
    set_matrix(matrix);

    // opens
    set_arg(16'h0000, 4'hF, 16);
    command(0, CMD_OPEN, taken);
    set_arg(16'h000F, 4'h0, 16);
    command(0, CMD_OPEN, taken);
    set_arg(16'h000F, 4'hF, 0);
    command(0, CMD_OPEN, taken);
    set_arg(16'h000F, 4'hF, 2049);
    command(0, CMD_OPEN, taken);
    check_slot_registers(0);
    set_arg(16'h000F, 4'hF, 2048);
    command(0, CMD_OPEN, taken);

    // FREE: correct, abort and release
    command(1, CMD_CORRECT, taken);
    command(1, CMD_ABORT, taken);
    command(1, CMD_RELEASE, taken);
    check_slot_registers(1);

    // OPEN: open, release, and the refused corrections
    set_arg(16'h000F, 4'h3, 40);
    command(0, CMD_OPEN, taken);
    command(0, CMD_RELEASE, taken);
    for (int k = 0; k < 24; k++) send(k % 4, 0, k % 3, k);
    settle();
    set_arg(16'h000B, 4'h3, 0);
    command(0, CMD_CORRECT, taken);
    set_arg(16'h0000, 4'h3, 0);
    command(0, CMD_CORRECT, taken);
    set_arg(16'h000F, 4'h0, 0);
    command(0, CMD_CORRECT, taken);
    set_arg(16'h000F, 4'h3, 2049);
    command(0, CMD_CORRECT, taken);
    set_arg(16'h000F, 4'h3, 23);
    command(0, CMD_CORRECT, taken);
    check_slot_registers(0);

    // a fragment that was never seen may leave, and the count may meet the granted count
    program_mapped(0, matrix, 5);
    set_arg(16'h0017, 4'h3, 30);
    command(0, CMD_CORRECT, taken);
    wait_corrected(0);
    check_slot_registers(0);

    // a late beat of the fragment that left is dropped and counted
    send(0, 0, 3, 50);
    send(1, 0, 4, 51);
    settle();
    check_slot_registers(0);

    // writes to read-only registers, with slot 0 open and the others free
    write_all_read_only();
    check_registers_kept(1'b1);

    // a second correction while the first runs is refused; the first may have ended by then
    open_slot(1, 16'h000F, 4'hF, 600);
    open_slot(2, 16'h000F, 4'hF, 600);
    for (int k = 0; k < 40; k++) begin
      send(k % 4, 1, k % 4, k);
      send(k % 4, 2, k % 4, k);
    end
    settle();
    program_mapped(1, matrix, 4);
    program_mapped(2, matrix, 4);
    set_arg(16'h000F, 4'hF, 0);
    command_expect(1, CMD_CORRECT, 1'b1);
    begin
      logic [31:0] rdata;
      bit aborted;
      apb_access(1'b1, ADDR_CMD, {26'd0, CMD_CORRECT, 1'b0, 3'd2}, rdata, error, aborted);
      reg_read(ADDR_STRIPE_STATE + 12'd8, value, taken);
      if (!error) begin
        if (value[3]) fail("second correction taken while the first still runs");
        model.note_corrected(1);
        void'(model.command(2, CMD_CORRECT, cycle));
      end
    end
    wait_corrected(1);
    wait_corrected(2);
    check_slot_registers(1);
    check_slot_registers(2);

    // DRAINING: every command refused
    ready_percent = 0;
    for (int k = 0; k < 6; k++) send(k % 4, 0, k % 3, 60 + k);
    settle();
    set_arg(16'h000F, 4'h3, 40);
    command(0, CMD_OPEN, taken);
    command(0, CMD_CORRECT, taken);
    command(0, CMD_ABORT, taken);
    command(0, CMD_RELEASE, taken);
    check_slot_registers(0);
    ready_percent = 100;
    wait_drained(4000);

    // CLOSING: open, correct and abort refused
    command_expect(1, CMD_ABORT, 1'b1);
    wait_closed(1);
    set_arg(16'h000F, 4'h3, 40);
    command(1, CMD_OPEN, taken);
    command(1, CMD_CORRECT, taken);
    command(1, CMD_ABORT, taken);
    check_slot_registers(1);
    command(1, CMD_RELEASE, taken);
    command(1, CMD_RELEASE, taken);
    check_slot_registers(1);

    // the error count stops at 255
    for (int k = 0; k < 300; k++) send(k % 4, 7, k % 16, k % OFFSETS);
    settle();
    check_slot_registers(7);
    command_expect(2, CMD_ABORT, 1'b1);
    wait_closed(2);
    command_expect(2, CMD_RELEASE, 1'b1);
    for (int s = 0; s < 8; s++) check_slot_registers(s);

    // an open under a stream of its slot's beats, on one port and on all four
    open_under_stream(7, 1, 3000);
    open_under_stream(6, 4, 90);

    // an open behind beats that wait for a correction's rewrite
    open_behind_correction(3, 4, 5);
  endtask

  // Slot s is FREE, and from STREAM_LEAD cycles before its OPEN is taken each of the first ports offers a beat of
  // the slot in every cycle. Beats taken up to the take edge carry fragments of the new mask and must all be
  // dropped. Later ones carry STREAM_FRAG, outside the mask, so they are dropped whether they leave before or after
  // the open takes effect, and only the error count shows when it did, because the open clears the errors counted
  // before it. The count is bounded by the beats taken after the take edge and by those taken after the open must
  // have taken effect, and the write must complete within OPEN_WAIT_STATES.
  task automatic open_under_stream(input int s, input int ports, input int length);
    /* verilator no_inline_task */
    bit taken;
    int open_wait_states;
    longint take;
    longint after_take;
    longint after_wait;
    int lowest;
    int highest;
    program_buffer(s, model.slot[s].active_buffer, 16);
    set_arg(16'h7FFF, 4'hF, 100);

    // the refused release leaves pslverr in the response, so an answer given before the open shows as a refusal
    command(s, CMD_RELEASE, taken);

    start_history();
    @(posedge pclk);
    take = cycle + take_after_pclk_edge();
    for (int k = 0; k < length; k++)
      for (int p = 0; p < ports; p++)
        send(p, s, k <= STREAM_LEAD ? (k + p) % 15 : STREAM_FRAG, (k + p) % OFFSETS, take - STREAM_LEAD - 1);
    command(s, CMD_OPEN, taken);
    open_wait_states = apb_wait_states;
    model.slot[s].errors_unknown = 1'b1;
    if (take_edge() != take) fail($sformatf("open of slot %0d taken at cycle %0d, planned %0d", s, take_edge(), take));
    if (!taken) fail($sformatf("open of slot %0d under a stream refused", s));
    $display("open of slot %0d under %0d beats on each of ports 0 to %0d: taken at cycle %0d, %0d wait states", s,
             length, ports - 1, take, open_wait_states);
    if (open_wait_states > OPEN_WAIT_STATES)
      fail($sformatf("open of slot %0d under a stream completed with %0d wait states, more than %0d", s,
                     open_wait_states, OPEN_WAIT_STATES));
    check_slot_registers(s);

    // every port took one beat a cycle from the start of the stream
    if (slot_beats_between(history_first, take - STREAM_LEAD - 1, s) != 0 ||
        slot_beats_between(take - STREAM_LEAD - 1, take, s) != (STREAM_LEAD + 1) * ports)
      fail($sformatf("slot %0d: %0d beats taken by the take edge, planned %0d", s,
                     slot_beats_between(history_first, take, s), (STREAM_LEAD + 1) * ports));
    after_take = ports * length - slot_beats_between(history_first, take, s);
    after_wait = ports * length - slot_beats_between(history_first, take + OPEN_WAIT_CYCLES, s);
    history_on = 1'b0;

    // the stripe's own beats
    for (int k = 0; k < 100; k++) send(k % 4, s, k % 15, (3 * k + 1) % OFFSETS);
    settle();
    wait_drained(4000);
    sync_errors(s);
    lowest = after_wait < 255 ? int'(after_wait) : 255;
    highest = after_take < 255 ? int'(after_take) : 255;
    $display("slot %0d: %0d errors, %0d beats of fragment %0d taken after the take edge, %0d after %0d cycles more", s,
             model.slot[s].errors, after_take, STREAM_FRAG, after_wait, OPEN_WAIT_CYCLES);
    if (model.slot[s].errors < lowest || model.slot[s].errors > highest)
      fail($sformatf("slot %0d counted %0d errors of the stream, outside %0d to %0d", s, model.slot[s].errors, lowest,
                     highest));
    check_slot_registers(s);
  endtask

  // Slot corrected holds a partial sum at every word of bank 0 and is corrected while ports 1 to 3 fill bank 0 with
  // beats of slot filler. Port 0 then takes three beats of the corrected slot to words that are still to be rewritten,
  // and two beats of slot opened, which is FREE, behind them, all before the take edge of the open. The first
  // corrected beat waits in the bank's wait register for its rewrite and the other two wait in turn in the port's
  // lookup register, so the open waits for them far longer than the acknowledge takes to reach pclk. The access
  // before the open is refused, so an answer given before the open has taken effect shows as a refusal, and beats
  // of the new stripe sent as soon as the write completes must all be granted.
  task automatic open_behind_correction(input int corrected, input int filler, input int opened);
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    bit taken;
    int open_wait_states;
    longint take;
    longint completed;
    longint last_taken;
    int queued;
    program_buffer(corrected, model.slot[corrected].active_buffer, 4);
    program_buffer(filler, model.slot[filler].active_buffer, 4);
    program_buffer(opened, model.slot[opened].active_buffer, 8);
    random_matrix(matrix);
    set_matrix(matrix);
    program_mapped(corrected, matrix, 4);

    // the corrected slot completes only after the correction, with five more beats
    open_slot(corrected, 16'h000F, 4'hF, 32 + 3 + 5);
    for (int k = 0; k < 32; k++) send(k % 4, corrected, k % 4, 4 * k);
    settle();

    // bank 0 busy in every slot, so the rewrite gets only the slots that port 0 leaves
    open_slot(filler, 16'h000F, 4'h1, 3 * FILLER_BEATS);
    for (int k = 0; k < FILLER_BEATS; k++)
      for (int p = 1; p < 4; p++) send(p, filler, (k + p) % 4, 4 * ((k + 11 * p) % 32));
    set_arg(16'h000F, 4'hF, 0);
    command_expect(corrected, CMD_CORRECT, 1'b1);

    // the refused release leaves pslverr in the response
    set_arg(16'h00FF, 4'h3, 16);
    command_expect(opened, CMD_RELEASE, 1'b0);

    // the rewrite, at one slot in nine, has reached only the lowest words, so words 29 to 31 are still pending
    @(posedge pclk);
    take = cycle + take_after_pclk_edge();
    for (int k = 0; k < 3; k++) send(0, corrected, k, 4 * (31 - k), take - OPEN_BEHIND_LEAD);
    for (int k = 0; k < 2; k++) send(0, opened, k, 5 * k + 1, take - OPEN_BEHIND_LEAD);
    command(opened, CMD_OPEN, taken);
    open_wait_states = apb_wait_states;
    completed = cycle;
    queued = port_queue[0].size();
    last_taken = accept_cycle_of_last[0];
    for (int k = 0; k < 16; k++) send(0, opened, k % 8, (3 * k + 2) % OFFSETS);

    if (take_edge() != take) fail($sformatf("open of slot %0d taken at cycle %0d, planned %0d", opened, take_edge(), take));
    if (queued != 0)
      fail($sformatf("port 0 still held %0d of its beats for the open of slot %0d when the write completed", queued,
                     opened));
    else if (last_taken >= take)
      fail($sformatf("port 0 took its beats for the open of slot %0d by cycle %0d, after the take edge at %0d",
                     opened, last_taken, take));
    $display("open of slot %0d behind beats of corrected slot %0d: taken at cycle %0d, %0d wait states, %s", opened,
             corrected, take, open_wait_states, $sformatf("completed %0d cycles after the take edge", completed - take));
    if (open_wait_states < OPEN_BEHIND_WAIT_STATES)
      fail($sformatf("open of slot %0d behind corrected beats completed with %0d wait states, fewer than %0d", opened,
                     open_wait_states, OPEN_BEHIND_WAIT_STATES));

    settle();
    wait_corrected(corrected);
    for (int k = 0; k < 5; k++) send(k % 4, corrected, k % 4, (4 * k + 9) % OFFSETS);
    settle();
    wait_drained(8000);
    check_slot_registers(corrected);
    check_slot_registers(filler);
    check_slot_registers(opened);
  endtask

  // drains under random egress backpressure and register programming
  task automatic test_drain_apb();
    /* verilator no_inline_task */
    logic [31:0] value;
    bit error;
    int rows [4];
    start_watchdog(200000.0);
    scan_noise = 1'b1;

    // pclk-domain registers and unmapped addresses
    reg_check(ADDR_ID);
    reg_check(ADDR_ID + 12'd3);
    reg_write(ADDR_ARG, 32'hA5A5_5A5A);
    reg_check(ADDR_ARG);
    for (int i = 0; i < 4; i++) reg_write(ADDR_MATRIX + 12'(4 * i), $urandom);
    for (int i = 0; i < 4; i++) reg_check(ADDR_MATRIX + 12'(4 * i) + 12'(i));
    begin
      logic [11:0] unmapped [11];
      unmapped = '{12'h008, 12'h00C, 12'h020, 12'h03C, 12'h04C, 12'h07C, 12'h0E0, 12'h100, 12'h3FC, 12'h800,
                   12'hFFC};
      foreach (unmapped[i]) begin
        reg_check(unmapped[i]);
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      end
    end
    reg_check(ADDR_ARG);

    // read-only registers refuse writes, and CMD reads as zero
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID);
    reg_write(ADDR_STRIPE_STATE + 12'd16, 32'hFFFF_FFFF);
    reg_write(ADDR_STRIPE_SEEN + 12'd16, 32'hFFFF_FFFF);
    reg_write(ADDR_STRIPE_CFG + 12'd8, 32'hFFFF_FFFF);
    check_slot_registers(2);
    reg_check(ADDR_CMD);
    reg_read(ADDR_COEF + 12'h10, value, error);
    if (!error) fail("read of COEF completed without pslverr");

    // drains with random dma_ready and ingress gaps
    ready_percent = 35;
    valid_percent = 70;
    rows = '{4'h5, 4'h8, 4'hF, 4'h2};
    reg_write(ADDR_IRQ_ENABLE, 32'h0001_FF0F);
    reg_check(ADDR_IRQ_ENABLE);
    for (int s = 0; s < 8; s++) program_buffer(s, 0, 8);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        open_slot(s + 4 * round, 16'h00FF, rows[s], 256);
        for (int k = 0; k < 256; k++) send((k + s) % 4, s + 4 * round, k % 8, (k + k / 8) % OFFSETS);
      end
      wait_ports_empty(20000);
      wait_drained(20000);
      for (int s = 0; s < 4; s++) check_slot_registers(s + 4 * round);
      reg_check(ADDR_IRQ_STATUS);
    end
    wait_cycles(40);
    if (apb_irq !== model.irq_level()) fail($sformatf("apb_irq %b, expected %b", apb_irq, model.irq_level()));
    for (int s = 0; s < 8; s++) check_slot_registers(s);

    // write one to clear, and the level follows the enable
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000A);
    reg_check(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
    wait_cycles(40);
    if (apb_irq !== 1'b0) fail("apb_irq high with every enable clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0080);
    wait_cycles(40);
    if (apb_irq !== model.irq_level()) fail($sformatf("apb_irq %b, expected %b", apb_irq, model.irq_level()));
    reg_write(ADDR_IRQ_STATUS, 32'h0001_FFFF);
    reg_check(ADDR_IRQ_STATUS);
    wait_cycles(40);
    if (apb_irq !== 1'b0) fail("apb_irq high after the status was cleared");
    reg_check(ADDR_IRQ_ENABLE);
    ready_percent = 100;
    valid_percent = 100;
  endtask

  // starts some traffic and firmware activity so that a reset meets a busy design
  task automatic busy_start(input int s, input int beats);
    /* verilator no_inline_task */
    open_slot(s, 16'h00FF, 4'hF, 1024);
    for (int k = 0; k < beats; k++) send(k % 4, s, k % 8, (k + k / 4) % OFFSETS);
  endtask

  task automatic check_all_free();
    /* verilator no_inline_task */
    for (int s = 0; s < 8; s++) check_slot_registers(s);
    reg_check(ADDR_IRQ_STATUS);
    reg_check(ADDR_IRQ_ENABLE);
  endtask

  // normal operation after a reset
  task automatic check_works(input int s);
    /* verilator no_inline_task */
    open_slot(s, 16'h00FF, 4'h9, 32);
    for (int k = 0; k < 32; k++) send(k % 4, s, k % 8, (5 * k) % OFFSETS);
    settle();
    wait_drained(4000);
    check_slot_registers(s);
  endtask

  task automatic test_reset_core();
    /* verilator no_inline_task */
    logic [31:0] matrix [4];
    logic [31:0] value;
    bit error;
    bit aborted;
    start_watchdog(200000.0);
    for (int s = 0; s < 8; s++) program_buffer(s, 0, 8);
    random_matrix(matrix);
    set_matrix(matrix);
    reg_write(ADDR_IRQ_ENABLE, 32'h0001_FFFF);

    // in mid-traffic, with a long reset for register accesses inside it
    busy_start(0, 600);
    busy_start(1, 600);
    ready_percent = 50;
    while (!(accepted_beats > 300)) @(negedge clk);
    #0.37;
    core_reset_assert();
    #60;
    apb_access(1'b0, ADDR_STRIPE_STATE, '0, value, error, aborted);
    if (!error || value != 0) fail($sformatf("STRIPE_STATE read in core reset: pslverr %0d data 0x%08h", error, value));
    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, value, error, aborted);
    if (!error) fail("IRQ_ENABLE write in core reset completed without pslverr");
    apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
    if (error || value != ID_VALUE) fail("ID read in core reset failed");
    reg_check(ADDR_ARG);
    write_all_read_only();
    check_registers_kept(1'b0);
    #30;
    core_reset_release();
    ready_percent = 100;

    // read-only writes come first after the reset ends
    write_read_only(ADDR_STRIPE_STATE + 12'd8);
    write_read_only(ADDR_STRIPE_CFG + 12'd28);
    write_read_only(ADDR_ID);
    reg_check(ADDR_ID);
    reg_check(ADDR_ARG);
    for (int i = 0; i < 4; i++) reg_check(ADDR_MATRIX + 12'(4 * i));
    check_all_free();
    check_works(2);

    // minimum length from a busy state, and an access and a beat in the first cycle after
    for (int round = 0; round < 4; round++) begin
      busy_start(round, 300);
      wait_cycles(100 + 37 * round);
      #(0.13 * round + 0.05);
      core_reset_assert();
      #40;
      send(round, 4, 0, 7);
      core_reset_release();
      reg_check(ADDR_STRIPE_STATE + 12'(8 * round));
      check_all_free();
      port_queue[round].delete();
      check_works(round + 3);
    end

    // in each clk cycle of a register access
    for (int d = 0; d < 48; d++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);
      fork
        begin
          apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h0001_0F0F, value, error, aborted);
        end
        begin
          @(posedge pclk);
          #(1.0 * d + 0.29);
          core_reset_assert();
          #40;
          core_reset_release();
        end
      join
      reg_check(ADDR_IRQ_ENABLE);
    end

    // A core reset that reaches the core while the answer to a read crosses to pclk. The read is carried out at the
    // fourth clk edge after its second pclk edge and completes at the fourth or fifth pclk edge after that one, so
    // rst_n falling 4 to 12 ns after it passes the core's two-register synchronizer after the read was carried out
    // and at least two pclk periods before the answer can complete the access.
    for (int d = 4; d <= 12; d += 4) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h0001_FFFF);
      fork
        begin
          apb_access(1'b0, ADDR_IRQ_ENABLE, '0, value, error, aborted);
        end
        begin
          @(posedge pclk);
          while (!(control.apb_psel === 1'b1 && control.apb_penable === 1'b1)) @(posedge pclk);
          #(1.0 * d);
          if (!(control.apb_psel === 1'b1 && apb_pready === 1'b0))
            fail($sformatf("IRQ_ENABLE read no longer pending %0d ns after its second pclk edge", d));
          core_reset_pulse();
        end
      join
      if (!(value === 32'h0001_FFFF && error === 1'b0) && !(value === 32'h0 && error === 1'b1))
        fail($sformatf("IRQ_ENABLE read with the core reset falling %0d ns after its second pclk edge: 0x%08h, pslverr %0d",
                       d, value, error));
    end

    // a write to a read-only register is refused wherever the core reset falls in it
    for (int d = 0; d < 64; d += 4) begin
      logic [11:0] address;
      address = read_only_address(d / 4);
      fork
        begin
          apb_access(1'b1, address, 32'hFFFF_FFFF, value, error, aborted);
          if (error !== 1'b1) fail($sformatf("write to 0x%03h with the core reset falling %0d ns into it: pslverr %0d",
                                             address, d, error));
        end
        begin
          @(posedge pclk);
          #(1.0 * d + 0.29);
          core_reset_assert();
          #40;
          core_reset_release();
        end
      join
      check_slot_registers(d / 4 % 8);
    end

    // and wherever the core reset ends shortly before or in it, with that write the first access after it
    for (int d = 0; d < 64; d += 4) begin
      logic [11:0] address;
      address = read_only_address(d / 4 + 1);
      core_reset_assert();
      #40;
      fork
        begin
          repeat (4) @(posedge pclk);
          apb_access(1'b1, address, 32'hFFFF_FFFF, value, error, aborted);
          if (error !== 1'b1) fail($sformatf("write to 0x%03h with the core reset rising %0d ns from its start: pslverr %0d",
                                             address, d - 41, error));
        end
        begin
          @(posedge pclk);
          #(1.0 * d + 0.29);
          core_reset_release();
        end
      join
      check_slot_registers((d / 4 + 1) % 8);
    end
    check_works(6);
  endtask

  task automatic test_reset_apb();
    /* verilator no_inline_task */
    logic [31:0] value;
    bit error;
    bit aborted;
    logic [31:0] matrix [4];
    start_watchdog(200000.0);
    for (int s = 0; s < 8; s++) program_buffer(s, 0, 8);

    // in mid-traffic: slots carry on
    busy_start(0, 1024);
    random_matrix(matrix);
    set_matrix(matrix);
    while (!(accepted_beats > 200)) @(negedge clk);
    apb_reset_pulse(40.0);
    for (int i = 0; i < 4; i++) reg_check(ADDR_MATRIX + 12'(4 * i));
    reg_check(ADDR_ARG);
    settle();
    wait_drained(6000);
    check_slot_registers(0);

    // an access in the first cycle after the reset ends
    control.presetn = 1'b0;
    model.reset_apb();
    #40.7;
    control.presetn = 1'b1;
    apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
    if (error || value != ID_VALUE) fail($sformatf("ID read right after APB reset: pslverr %0d data 0x%08h", error, value));
    control.presetn = 1'b0;
    #43.1;
    control.presetn = 1'b1;
    reg_check(ADDR_IRQ_STATUS);
    check_works(1);

    // in each clk cycle of a register access
    for (int d = 0; d < 70; d++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h0000_00F0);
      fork
        begin
          apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h0001_000F, value, error, aborted);
          if (!aborted) void'(model.write(ADDR_IRQ_ENABLE, 32'h0001_000F));
        end
        begin
          @(posedge pclk);
          #(1.0 * d + 0.41);
          apb_reset_pulse(40.0);
        end
      join
      reg_read(ADDR_IRQ_ENABLE, value, error);
      if (error || (value != 32'h0000_00F0 && value != 32'h0001_000F))
        fail($sformatf("IRQ_ENABLE 0x%08h after an APB reset %0d ns into its write", value, d));
      model.irq_enable = value[16:0];
      reg_check(ADDR_ARG);
    end

    // an abandoned open either happened or did not; the model follows what the registers show
    for (int d = 0; d < 30; d += 3) begin
      set_arg(16'h00FF, 4'h1, 8);
      fork
        begin
          apb_access(1'b1, ADDR_CMD, {26'd0, CMD_OPEN, 1'b0, 3'd7}, value, error, aborted);
        end
        begin
          @(posedge pclk);
          #(2.0 * d + 0.41);
          apb_reset_pulse(40.0);
        end
      join
      reg_read(ADDR_STRIPE_STATE + 12'd56, value, error);
      if (value[1:0] == STATE_OPEN) begin
        logic [31:0] saved;
        saved = model.arg;
        model.arg = {12'd8, 4'h1, 16'h00FF};
        void'(model.command(7, CMD_OPEN, cycle));
        model.arg = saved;
        check_slot_registers(7);
        for (int k = 0; k < 8; k++) send(k % 4, 7, k, 2 * k);
        settle();
        wait_drained(4000);
      end else if (value[1:0] != STATE_FREE) begin
        fail($sformatf("slot 7 in state %0d after an abandoned open", value[1:0]));
      end
    end

    // both resets together at the minimum length, from a busy state
    for (int round = 0; round < 3; round++) begin
      busy_start(round + 2, 400);
      wait_cycles(150 + 11 * round);
      #(0.21 * round + 0.07);
      control.presetn = 1'b0;
      model.reset_apb();
      core_reset_assert();
      #40;
      control.presetn = 1'b1;
      core_reset_release();
      for (int i = 0; i < 4; i++) reg_check(ADDR_MATRIX + 12'(4 * i));
      check_all_free();
      check_works(round + 2);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hazards": test_hazards();
      "coef": test_coef();
      "correct": test_correct();
      "correct_traffic": test_correct_traffic();
      "mix_a": test_mix_a();
      "abort": test_abort();
      "excess": test_excess();
      "refuse": test_refuse();
      "drain_apb": test_drain_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "latency") begin
      settle();
      wait_drained(20000);
    end
    finish_run();
  end

  // control to the design's inputs
  initial forever begin
    @(control.rst_n, control.presetn, control.apb_paddr, control.apb_psel, control.apb_penable, control.apb_pwrite,
      control.apb_pwdata);
    rst_n = control.rst_n;
    presetn = control.presetn;
    apb_paddr = control.apb_paddr;
    apb_psel = control.apb_psel;
    apb_penable = control.apb_penable;
    apb_pwrite = control.apb_pwrite;
    apb_pwdata = control.apb_pwdata;
  end

endmodule
