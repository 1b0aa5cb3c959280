// Lookup pipe partition
module flu_pipe
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // header and result
  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [HDR_W-1:0]      hdr_data,
  output logic                  res_valid,
  output logic [RES_W-1:0]      res_data,

  // broadcast row writes from the engine
  input  logic                  bc_valid,
  input  logic [DEST_W-1:0]     bc_dest,
  input  logic [ROW_W-1:0]      bc_row,
  output logic                  bc_credit,
  input  logic [LINKS-1:0]      link_up,

  // table access
  input  logic                  tab_valid,
  input  logic [1:0]            tab_cmd,
  input  logic [1:0]            tab_table,
  input  logic [DEST_W-1:0]     tab_addr,
  input  logic [1:0]            tab_word,
  input  logic [31:0]           tab_wdata,
  output logic                  tab_done,
  output logic                  tab_err,
  output logic [31:0]           tab_rdata,

  // MBIST
  input  logic                  bist_hold,
  output logic                  bist_idle,
  input  logic                  bist_en,
  input  logic [1:0]            bist_op,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_init,
  output logic                  bist_fail,
  output logic [2:0]            bist_fail_macro,
  output logic [7:0]            bist_fail_addr,

  // scan
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [PIPE_CHAINS-1:0] scan_in,
  output logic [PIPE_CHAINS-1:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
