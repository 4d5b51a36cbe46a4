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

  // body to come

endmodule
