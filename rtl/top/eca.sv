module eca
  import eca_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // ingress
  input  logic         rx0_valid,
  output logic         rx0_ready,
  input  logic [255:0] rx0_data,
  input  logic [2:0]   rx0_stripe,
  input  logic [3:0]   rx0_frag,
  input  logic [6:0]   rx0_offset,
  input  logic         rx1_valid,
  output logic         rx1_ready,
  input  logic [255:0] rx1_data,
  input  logic [2:0]   rx1_stripe,
  input  logic [3:0]   rx1_frag,
  input  logic [6:0]   rx1_offset,
  input  logic         rx2_valid,
  output logic         rx2_ready,
  input  logic [255:0] rx2_data,
  input  logic [2:0]   rx2_stripe,
  input  logic [3:0]   rx2_frag,
  input  logic [6:0]   rx2_offset,
  input  logic         rx3_valid,
  output logic         rx3_ready,
  input  logic [255:0] rx3_data,
  input  logic [2:0]   rx3_stripe,
  input  logic [3:0]   rx3_frag,
  input  logic [6:0]   rx3_offset,

  // egress
  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [255:0] dma_data,
  output logic [2:0]   dma_stripe,
  output logic [1:0]   dma_row,
  output logic [6:0]   dma_offset,
  output logic         dma_last,

  // control
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // scan
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  logic                  core_rst_n;
  logic                  apb_rst_n;
  logic                  core_ready;

  logic [3:0]            rx_valid;
  logic [3:0]            rx_ready;
  logic [3:0][255:0]     rx_data;
  logic [3:0][2:0]       rx_stripe;
  logic [3:0][3:0]       rx_frag;
  logic [3:0][6:0]       rx_offset;

  logic [3:0]            ram_read;
  logic [3:0][7:0]       ram_addr;
  logic [3:0][31:0]      ram_rdata;
  logic [3:0]            stage_valid;
  logic [3:0][2:0]       stage_stripe;
  logic [3:0][1:0]       stage_bank;
  logic [3:0]            stage_buffer;
  logic [3:0]            lookup_valid;
  logic [3:0][255:0]     lookup_data;
  logic [3:0][2:0]       lookup_stripe;
  logic [3:0][3:0]       lookup_frag;
  logic [3:0][6:0]       lookup_offset;
  logic [3:0][31:0]      lookup_coef;
  logic [3:0]            lookup_buffer;
  logic [3:0]            lookup_leave;
  logic [3:0]            lookup_granted;
  logic [3:0]            lookup_dropped;
  logic [3:0][7:0]       held_slots;
  logic [7:0]            port_slots;
  logic [3:0]            held_marked;
  logic                  port_marked;
  logic                  open_mark;

  logic [7:0]            slot_open;
  logic [7:0][15:0]      frag_mask;
  logic [7:0]            active_buffer;
  logic [7:0]            room_empty;
  logic [7:0][3:0]       room_above;

  logic                  coef_cycle;
  logic                  coef_write;
  logic [7:0]            coef_addr;
  logic [31:0]           coef_wdata;

  logic [3:0]            abort_request;
  logic [3:0][2:0]       abort_slot;
  logic [3:0]            abort_taken;
  logic [3:0]            correct_pending;
  logic [2:0]            correct_slot;
  logic [127:0]          correct_matrix;
  logic [15:0]           correct_old_mask;
  logic [3:0]            correct_taken;
  logic                  drain_send;
  logic [2:0]            drain_slot;
  logic [3:0]            drain_rows;
  logic                  drain_start;
  logic                  drain_finished;

  logic [3:0]            in_valid;
  logic [3:0][1:0]       in_kind;
  logic [3:0][2:0]       in_stripe;
  logic [3:0][4:0]       in_word;
  logic [3:0][255:0]     in_data;
  logic [3:0][31:0]      in_coef;
  logic [3:0]            in_hold;
  logic [3:0]            in_wait_full;
  logic [3:0]            out_valid;
  logic [3:0]            out_ready;
  logic [3:0][255:0]     out_data;
  logic [3:0][1:0]       out_row;
  logic [3:0]            out_word_last;
  logic [3:0]            out_written;
  logic [3:0][2:0]       out_written_stripe;
  logic [3:0]            out_done;
  logic [3:0][1:0]       out_done_kind;
  logic [3:0][2:0]       out_done_stripe;
  logic [3:0][7:0]       bank_scan_out;

  logic [31:0]           arg;
  logic [127:0]          matrix;
  logic                  request;
  logic                  request_write;
  logic [9:0]            request_addr;
  logic [31:0]           request_wdata;
  logic                  acknowledge;
  logic [31:0]           response_rdata;
  logic                  response_error;
  logic                  access;
  logic                  access_write;
  logic [9:0]            access_addr;
  logic [31:0]           access_wdata;
  logic [31:0]           access_arg;
  logic [7:0]            slot_hold;
  logic [31:0]           access_rdata;
  logic                  access_error;
  logic                  access_wait;
  logic                  irq_level;

  // resets, each domain sees the other through a synchronizer
  eca_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  eca_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_n_sync  (apb_rst_n)
  );

  eca_sync #(
    .WIDTH (1)
  ) u_core_seen (
    .clk      (pclk),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  // ingress ports
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_stripe = {rx3_stripe, rx2_stripe, rx1_stripe, rx0_stripe};
  assign rx_frag = {rx3_frag, rx2_frag, rx1_frag, rx0_frag};
  assign rx_offset = {rx3_offset, rx2_offset, rx1_offset, rx0_offset};
  assign rx0_ready = rx_ready[0];
  assign rx1_ready = rx_ready[1];
  assign rx2_ready = rx_ready[2];
  assign rx3_ready = rx_ready[3];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    eca_ingress u_ingress (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .rst_pin_n     (rst_n),
      .scan_en       (scan_en),
      .rx_valid      (rx_valid[p]),
      .rx_ready      (rx_ready[p]),
      .rx_data       (rx_data[p]),
      .rx_stripe     (rx_stripe[p]),
      .rx_frag       (rx_frag[p]),
      .rx_offset     (rx_offset[p]),
      .active_buffer (active_buffer),
      .lookup_stall  (coef_cycle),
      .ram_read      (ram_read[p]),
      .ram_addr      (ram_addr[p]),
      .ram_rdata     (ram_rdata[p]),
      .stage_valid   (stage_valid[p]),
      .stage_stripe  (stage_stripe[p]),
      .stage_bank    (stage_bank[p]),
      .stage_buffer  (stage_buffer[p]),
      .lookup_valid  (lookup_valid[p]),
      .lookup_data   (lookup_data[p]),
      .lookup_stripe (lookup_stripe[p]),
      .lookup_frag   (lookup_frag[p]),
      .lookup_offset (lookup_offset[p]),
      .lookup_coef   (lookup_coef[p]),
      .lookup_buffer (lookup_buffer[p]),
      .lookup_leave  (lookup_leave[p]),
      .port_slots    (held_slots[p]),
      .mark          (open_mark),
      .mark_slot     (access_wdata[2:0]),
      .port_marked   (held_marked[p])
    );

    // a coefficient write goes to all four copies in the same cycle
    eca_coef_ram u_coef_ram (
      .clk   (clk),
      .ce    (ram_read[p] | coef_write),
      .we    (coef_write),
      .addr  (coef_cycle ? coef_addr : ram_addr[p]),
      .wdata (coef_wdata),
      .rdata (ram_rdata[p])
    );
  end

  assign port_slots = held_slots[0] | held_slots[1] | held_slots[2] | held_slots[3];
  assign port_marked = |held_marked;

  eca_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_data     (lookup_data),
    .lookup_stripe   (lookup_stripe),
    .lookup_frag     (lookup_frag),
    .lookup_offset   (lookup_offset),
    .lookup_coef     (lookup_coef),
    .lookup_buffer   (lookup_buffer),
    .lookup_leave    (lookup_leave),
    .lookup_granted  (lookup_granted),
    .lookup_dropped  (lookup_dropped),
    .stage_valid     (stage_valid),
    .stage_stripe    (stage_stripe),
    .stage_bank      (stage_bank),
    .stage_buffer    (stage_buffer),
    .slot_hold       (slot_hold),
    .slot_open       (slot_open),
    .frag_mask       (frag_mask),
    .active_buffer   (active_buffer),
    .room_empty      (room_empty),
    .room_above      (room_above),
    .abort_request   (abort_request),
    .abort_slot      (abort_slot),
    .abort_taken     (abort_taken),
    .correct_pending (correct_pending),
    .correct_slot    (correct_slot),
    .correct_matrix  (correct_matrix),
    .correct_old_mask (correct_old_mask),
    .correct_taken   (correct_taken),
    .bank_valid      (in_valid),
    .bank_kind       (in_kind),
    .bank_stripe     (in_stripe),
    .bank_word       (in_word),
    .bank_data       (in_data),
    .bank_coef       (in_coef),
    .bank_hold       (in_hold),
    .bank_wait_full  (in_wait_full)
  );

  eca_stripe_table u_stripe_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .arg             (access_arg),
    .matrix          (matrix),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .access_wait     (access_wait),
    .coef_cycle      (coef_cycle),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .port_granted    (lookup_granted),
    .port_dropped    (lookup_dropped),
    .port_stripe     (lookup_stripe),
    .port_frag       (lookup_frag),
    .port_slots      (port_slots),
    .port_marked     (port_marked),
    .open_mark       (open_mark),
    .slot_hold       (slot_hold),
    .slot_open       (slot_open),
    .frag_mask       (frag_mask),
    .active_buffer   (active_buffer),
    .room_empty      (room_empty),
    .room_above      (room_above),
    .written         (out_written),
    .written_stripe  (out_written_stripe),
    .done            (out_done),
    .done_kind       (out_done_kind),
    .done_stripe     (out_done_stripe),
    .abort_request   (abort_request),
    .abort_slot      (abort_slot),
    .abort_taken     (abort_taken),
    .correct_pending (correct_pending),
    .correct_slot    (correct_slot),
    .correct_matrix  (correct_matrix),
    .correct_old_mask (correct_old_mask),
    .correct_taken   (correct_taken),
    .drain_send      (drain_send),
    .drain_slot      (drain_slot),
    .drain_rows      (drain_rows),
    .drain_start     (drain_start),
    .drain_finished  (drain_finished),
    .irq_level       (irq_level)
  );

  eca_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_pin_n      (rst_n),
    .scan_en        (scan_en),
    .drain_start    (drain_start),
    .drain_slot     (drain_slot),
    .drain_finished (drain_finished),
    .bank_valid     (out_valid),
    .bank_ready     (out_ready),
    .bank_data      (out_data),
    .bank_row       (out_row),
    .bank_word_last (out_word_last),
    .dma_valid      (dma_valid),
    .dma_ready      (dma_ready),
    .dma_data       (dma_data),
    .dma_stripe     (dma_stripe),
    .dma_row        (dma_row),
    .dma_offset     (dma_offset),
    .dma_last       (dma_last)
  );

  // banks
  eca_bank u_bank0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .in_valid           (in_valid[0]),
    .in_kind            (in_kind[0]),
    .in_stripe          (in_stripe[0]),
    .in_word            (in_word[0]),
    .in_data            (in_data[0]),
    .in_coef            (in_coef[0]),
    .in_drain           (drain_send),
    .in_drain_stripe    (drain_slot),
    .in_drain_rows      (drain_rows),
    .in_hold            (in_hold[0]),
    .in_wait_full       (in_wait_full[0]),
    .out_valid          (out_valid[0]),
    .out_ready          (out_ready[0]),
    .out_data           (out_data[0]),
    .out_row            (out_row[0]),
    .out_word_last      (out_word_last[0]),
    .out_written        (out_written[0]),
    .out_written_stripe (out_written_stripe[0]),
    .out_done           (out_done[0]),
    .out_done_kind      (out_done_kind[0]),
    .out_done_stripe    (out_done_stripe[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[16:9]),
    .scan_out           (bank_scan_out[0])
  );

  eca_bank u_bank1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .in_valid           (in_valid[1]),
    .in_kind            (in_kind[1]),
    .in_stripe          (in_stripe[1]),
    .in_word            (in_word[1]),
    .in_data            (in_data[1]),
    .in_coef            (in_coef[1]),
    .in_drain           (drain_send),
    .in_drain_stripe    (drain_slot),
    .in_drain_rows      (drain_rows),
    .in_hold            (in_hold[1]),
    .in_wait_full       (in_wait_full[1]),
    .out_valid          (out_valid[1]),
    .out_ready          (out_ready[1]),
    .out_data           (out_data[1]),
    .out_row            (out_row[1]),
    .out_word_last      (out_word_last[1]),
    .out_written        (out_written[1]),
    .out_written_stripe (out_written_stripe[1]),
    .out_done           (out_done[1]),
    .out_done_kind      (out_done_kind[1]),
    .out_done_stripe    (out_done_stripe[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[24:17]),
    .scan_out           (bank_scan_out[1])
  );

  eca_bank u_bank2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .in_valid           (in_valid[2]),
    .in_kind            (in_kind[2]),
    .in_stripe          (in_stripe[2]),
    .in_word            (in_word[2]),
    .in_data            (in_data[2]),
    .in_coef            (in_coef[2]),
    .in_drain           (drain_send),
    .in_drain_stripe    (drain_slot),
    .in_drain_rows      (drain_rows),
    .in_hold            (in_hold[2]),
    .in_wait_full       (in_wait_full[2]),
    .out_valid          (out_valid[2]),
    .out_ready          (out_ready[2]),
    .out_data           (out_data[2]),
    .out_row            (out_row[2]),
    .out_word_last      (out_word_last[2]),
    .out_written        (out_written[2]),
    .out_written_stripe (out_written_stripe[2]),
    .out_done           (out_done[2]),
    .out_done_kind      (out_done_kind[2]),
    .out_done_stripe    (out_done_stripe[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[32:25]),
    .scan_out           (bank_scan_out[2])
  );

  eca_bank u_bank3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .in_valid           (in_valid[3]),
    .in_kind            (in_kind[3]),
    .in_stripe          (in_stripe[3]),
    .in_word            (in_word[3]),
    .in_data            (in_data[3]),
    .in_coef            (in_coef[3]),
    .in_drain           (drain_send),
    .in_drain_stripe    (drain_slot),
    .in_drain_rows      (drain_rows),
    .in_hold            (in_hold[3]),
    .in_wait_full       (in_wait_full[3]),
    .out_valid          (out_valid[3]),
    .out_ready          (out_ready[3]),
    .out_data           (out_data[3]),
    .out_row            (out_row[3]),
    .out_word_last      (out_word_last[3]),
    .out_written        (out_written[3]),
    .out_written_stripe (out_written_stripe[3]),
    .out_done           (out_done[3]),
    .out_done_kind      (out_done_kind[3]),
    .out_done_stripe    (out_done_stripe[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[40:33]),
    .scan_out           (bank_scan_out[3])
  );

  // apb, registers in pclk and a handshake into clk
  eca_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .paddr          (apb_paddr),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .arg            (arg),
    .matrix         (matrix),
    .core_ready     (core_ready),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  eca_apb_bridge u_apb_bridge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .apb_ready      (apb_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .arg            (arg),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_arg     (access_arg),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .access_wait    (access_wait)
  );

  eca_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (pclk),
    .async_in (irq_level),
    .sync_out (apb_irq)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
