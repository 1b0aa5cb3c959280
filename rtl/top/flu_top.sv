// Doily-FLU top level
module flu_top
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  aclk,
  input  logic                  aresetn,

  // headers and results, south edge
  input  logic                  hdr0_valid,
  output logic                  hdr0_ready,
  input  logic [HDR_W-1:0]      hdr0_data,
  input  logic                  hdr1_valid,
  output logic                  hdr1_ready,
  input  logic [HDR_W-1:0]      hdr1_data,
  input  logic                  hdr2_valid,
  output logic                  hdr2_ready,
  input  logic [HDR_W-1:0]      hdr2_data,
  input  logic                  hdr3_valid,
  output logic                  hdr3_ready,
  input  logic [HDR_W-1:0]      hdr3_data,
  output logic                  res0_valid,
  output logic [RES_W-1:0]      res0_data,
  output logic                  res1_valid,
  output logic [RES_W-1:0]      res1_data,
  output logic                  res2_valid,
  output logic [RES_W-1:0]      res2_data,
  output logic                  res3_valid,
  output logic [RES_W-1:0]      res3_data,

  // reachability messages and link status, north edge
  input  logic                  rm_valid,
  output logic                  rm_ready,
  input  logic [LINK_W-1:0]     rm_link,
  input  logic                  rm_last,
  input  logic [ROW_W-1:0]      rm_data,
  input  logic [LINKS-1:0]      link_status,

  // AXI4-Lite register access, west edge
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  // test, west edge
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
