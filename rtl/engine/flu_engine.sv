// Reachability engine partition. Each complete link message rewrites that
// link's column of the master table, row by row on all four banks, and every
// row that changes is broadcast to the four pipes against their credits. A
// message restarts its link's keepalive age once all credits are back, so a
// link only rises over a column that every pipe already holds.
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

  logic              reset_n;

  logic              hold;
  logic              test_en;
  logic [1:0]        test_op;
  logic [7:0]        test_addr;
  logic              test_data;
  logic              init;
  logic              drained;

  logic              full;
  logic [LINK_W-1:0] full_link;
  logic [7:0]        column_row;
  logic [3:0]        column_bits;
  logic              release_buffer;
  logic              beat_waiting;
  logic [1:0]        dropped;

  logic              row_request;
  logic              row_write;
  logic [DEST_W-1:0] row_dest;
  logic [ROW_W-1:0]  row_buffer;
  logic              row_accept;
  logic              row_load;
  logic [ROW_W-1:0]  row_read;
  logic              row_done;
  logic              table_busy;

  logic              send;
  logic              can_send;
  logic              all_back;

  logic              restart;
  logic [LINK_W-1:0] restart_link;
  logic              initializing;
  logic              sequencer_busy;

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [7:0]        bank_addr;
  logic [ROW_W-1:0]  bank_wdata [4];
  logic [ROW_W-1:0]  bank_rdata [4];
  logic [3:0]        bank_fail;
  logic [7:0]        bank_fail_addr [4];

  // reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  flu_engine_bist u_bist (
    .clk             (clk),
    .rst_n           (reset_n),
    .bist_hold       (bist_hold),
    .bist_en         (bist_en),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_init       (bist_init),
    .bist_idle       (bist_idle),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .hold            (hold),
    .en              (test_en),
    .op              (test_op),
    .addr            (test_addr),
    .data            (test_data),
    .init            (init),
    .drained         (drained),
    .bank_fail       (bank_fail),
    .bank_fail_addr  (bank_fail_addr)
  );

  flu_engine_reassembly u_reassembly (
    .clk            (clk),
    .rst_n          (reset_n),
    .rm_valid       (rm_valid),
    .rm_ready       (rm_ready),
    .rm_link        (rm_link),
    .rm_last        (rm_last),
    .rm_data        (rm_data),
    .hold           (hold),
    .initializing   (initializing),
    .full           (full),
    .full_link      (full_link),
    .column_row     (column_row),
    .column_bits    (column_bits),
    .release_buffer (release_buffer),
    .beat_waiting   (beat_waiting),
    .dropped        (dropped),
    .scan_en        (scan_en)
  );

  flu_engine_table u_table (
    .clk          (clk),
    .rst_n        (reset_n),
    .tab_valid    (tab_valid),
    .tab_cmd      (tab_cmd),
    .tab_table    (tab_table),
    .tab_addr     (tab_addr),
    .tab_word     (tab_word),
    .tab_wdata    (tab_wdata),
    .tab_done     (tab_done),
    .tab_err      (tab_err),
    .tab_rdata    (tab_rdata),
    .hold         (hold),
    .initializing (initializing),
    .row_request  (row_request),
    .row_write    (row_write),
    .row_dest     (row_dest),
    .row_buffer   (row_buffer),
    .row_accept   (row_accept),
    .row_load     (row_load),
    .row_read     (row_read),
    .row_done     (row_done),
    .busy         (table_busy),
    .scan_en      (scan_en)
  );

  flu_engine_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (reset_n),
    .init           (init),
    .full           (full),
    .full_link      (full_link),
    .column_row     (column_row),
    .column_bits    (column_bits),
    .release_buffer (release_buffer),
    .row_request    (row_request),
    .row_write      (row_write),
    .row_dest       (row_dest),
    .row_buffer     (row_buffer),
    .row_accept     (row_accept),
    .row_load       (row_load),
    .row_read       (row_read),
    .row_done       (row_done),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .bc_valid       (bc_valid),
    .bc_dest        (bc_dest),
    .bc_row         (bc_row),
    .send           (send),
    .can_send       (can_send),
    .all_back       (all_back),
    .restart        (restart),
    .restart_link   (restart_link),
    .initializing   (initializing),
    .busy           (sequencer_busy),
    .scan_en        (scan_en)
  );

  flu_engine_credits u_credits (
    .clk       (clk),
    .rst_n     (reset_n),
    .bc_credit (bc_credit),
    .send      (send),
    .can_send  (can_send),
    .all_back  (all_back)
  );

  flu_engine_keepalive u_keepalive (
    .clk          (clk),
    .rst_n        (reset_n),
    .link_status  (link_status),
    .cfg_prescale (cfg_prescale),
    .cfg_timeout  (cfg_timeout),
    .links_down   (init),
    .restart      (restart),
    .restart_link (restart_link),
    .link_up      (link_up),
    .scan_en      (scan_en)
  );

  flu_engine_counters u_counters (
    .clk        (clk),
    .rst_n      (reset_n),
    .applied    (restart),
    .dropped    (dropped),
    .msg_count  (msg_count),
    .msg_errors (msg_errors),
    .scan_en    (scan_en)
  );

  // drain before the March
  assign drained = !rm_ready && !beat_waiting && !full && !table_busy
                   && !sequencer_busy && all_back;

  // master banks
  flu_collar_256x128 u_master0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (bank_ce[0]),
    .we             (bank_we[0]),
    .addr           (bank_addr),
    .wdata          (bank_wdata[0]),
    .rdata          (bank_rdata[0]),
    .bist_en        (test_en),
    .bist_op        (test_op),
    .bist_addr      (test_addr),
    .bist_data      (test_data),
    .bist_fail      (bank_fail[0]),
    .bist_fail_addr (bank_fail_addr[0]),
    .test_mode      (test_mode)
  );

  flu_collar_256x128 u_master1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (bank_ce[1]),
    .we             (bank_we[1]),
    .addr           (bank_addr),
    .wdata          (bank_wdata[1]),
    .rdata          (bank_rdata[1]),
    .bist_en        (test_en),
    .bist_op        (test_op),
    .bist_addr      (test_addr),
    .bist_data      (test_data),
    .bist_fail      (bank_fail[1]),
    .bist_fail_addr (bank_fail_addr[1]),
    .test_mode      (test_mode)
  );

  flu_collar_256x128 u_master2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (bank_ce[2]),
    .we             (bank_we[2]),
    .addr           (bank_addr),
    .wdata          (bank_wdata[2]),
    .rdata          (bank_rdata[2]),
    .bist_en        (test_en),
    .bist_op        (test_op),
    .bist_addr      (test_addr),
    .bist_data      (test_data),
    .bist_fail      (bank_fail[2]),
    .bist_fail_addr (bank_fail_addr[2]),
    .test_mode      (test_mode)
  );

  flu_collar_256x128 u_master3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (bank_ce[3]),
    .we             (bank_we[3]),
    .addr           (bank_addr),
    .wdata          (bank_wdata[3]),
    .rdata          (bank_rdata[3]),
    .bist_en        (test_en),
    .bist_op        (test_op),
    .bist_addr      (test_addr),
    .bist_data      (test_data),
    .bist_fail      (bank_fail[3]),
    .bist_fail_addr (bank_fail_addr[3]),
    .test_mode      (test_mode)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
