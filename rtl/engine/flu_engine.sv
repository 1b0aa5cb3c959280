// Reachability engine partition
module flu_engine
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // reachability messages from the top's station
  input  logic                  rm_valid,
  output logic                  rm_ready,
  input  logic [LINK_W-1:0]     rm_link,
  input  logic                  rm_last,
  input  logic [ROW_W-1:0]      rm_data,

  // link status and keepalive settings
  input  logic [LINKS-1:0]      link_status,
  input  logic [PRESCALE_W-1:0] cfg_prescale,
  input  logic [AGE_W-1:0]      cfg_timeout,

  // broadcast to the pipes
  output logic                  bc_valid,
  output logic [DEST_W-1:0]     bc_dest,
  output logic [ROW_W-1:0]      bc_row,
  input  logic [PIPES-1:0]      bc_credit,
  output logic [LINKS-1:0]      link_up,

  // counters
  output logic [15:0]           msg_count,
  output logic [15:0]           msg_errors,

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
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
