// Doily-FLU top level: stations, register block, table access, MBIST controller
module flu_top
  import flu_pkg::*;
  import flu_reg_pkg::*;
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

  localparam int MSG_W = LINK_W + 1 + ROW_W;

  // clocks and resets
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  // scan shares one clock, so in test mode the AXI domain runs on clk
  flu_clock_mux u_axi_clock_mux (
    .func_clk (aclk),
    .test_clk (clk),
    .select   (test_mode),
    .clk_out  (axi_clk)
  );

  flu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  flu_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (aresetn),
    .rst_out_n (axi_rst_n)
  );

  // signals between the top and the partitions
  logic [PIPES-1:0]                  pipe_hdr_valid;
  logic [PIPES-1:0]                  pipe_hdr_ready;
  logic [PIPES-1:0][HDR_W-1:0]       pipe_hdr_data;
  logic [PIPES-1:0]                  pipe_res_valid;
  logic [PIPES-1:0][RES_W-1:0]       pipe_res_data;
  logic [PIPES-1:0]                  bc_credit;
  logic                              bc_valid;
  logic [DEST_W-1:0]                 bc_dest;
  logic [ROW_W-1:0]                  bc_row;
  logic [LINKS-1:0]                  link_up;
  logic [LINKS-1:0]                  link_up_lookup;
  logic                              drain_write;
  logic [1:0]                        drain_word;
  logic [31:0]                       drain_data;
  logic [31:0]                       drain_rdata;
  logic [LINKS-1:0]                  link_status_sync;
  logic [15:0]                       msg_count;
  logic [15:0]                       msg_errors;
  logic                              engine_rm_valid;
  logic                              engine_rm_ready;
  logic [MSG_W-1:0]                  engine_rm;

  logic [TARGETS-1:0]                tab_valid;
  logic [1:0]                        tab_cmd;
  logic [1:0]                        tab_table;
  logic [DEST_W-1:0]                 tab_addr;
  logic [1:0]                        tab_word;
  logic [31:0]                       tab_wdata;
  logic [TARGETS-1:0]                tab_done;
  logic [TARGETS-1:0]                tab_err;
  logic [TARGETS-1:0][31:0]          tab_rdata;

  logic [PIPES:0]                    bist_hold;
  logic [PIPES:0]                    bist_en;
  logic [PIPES:0][1:0]               bist_op;
  logic [PIPES:0][7:0]               bist_addr;
  logic [PIPES:0]                    bist_data;
  logic [PIPES:0]                    bist_init;
  logic [PIPES:0]                    bist_idle;
  logic [PIPES:0]                    bist_fail;
  logic [PIPES:0][2:0]               bist_fail_macro;
  logic [PIPES:0][7:0]               bist_fail_addr;

  // MBIST controller side
  logic                              station_hold;
  logic                              station_idle;
  logic [PIPES-1:0]                  hdr_station_idle;
  logic                              msg_station_idle;
  logic                              ctrl_hold;
  logic                              ctrl_en;
  logic [1:0]                        ctrl_op;
  logic [7:0]                        ctrl_addr;
  logic                              ctrl_data;
  logic                              ctrl_init;
  logic [PIPES:0]                    ctrl_idle;
  logic [PIPES:0]                    ctrl_fail;
  logic [PIPES:0][2:0]               ctrl_fail_macro;
  logic [PIPES:0][7:0]               ctrl_fail_addr;
  logic                              tables_ready;
  logic                              mbist_start;
  logic                              mbist_running;
  logic                              mbist_done;
  logic                              mbist_failed;
  logic [MACRO_W-1:0]                mbist_fail_macro;
  logic [7:0]                        mbist_fail_addr;
  logic [15:0]                       mbist_cycles;

  // register block
  logic                              req;
  logic                              req_write;
  logic [REG_ADDR_W-1:0]             req_addr;
  logic [31:0]                       req_data;
  logic [2:0]                        req_target;
  logic                              core_idle;
  logic                              core_done;
  logic                              core_flush;
  logic                              resp_err;
  logic [31:0]                       resp_data;
  logic [PRESCALE_W-1:0]             cfg_prescale;
  logic [AGE_W-1:0]                  cfg_timeout;

  // station group of pipe 0
  flu_skid_station #(
    .WIDTH (HDR_W)
  ) u_hdr_station0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .hold      (station_hold),
    .idle      (hdr_station_idle[0]),
    .in_valid  (hdr0_valid),
    .in_ready  (hdr0_ready),
    .in_data   (hdr0_data),
    .out_valid (pipe_hdr_valid[0]),
    .out_ready (pipe_hdr_ready[0]),
    .out_data  (pipe_hdr_data[0])
  );

  flu_result_station u_res_station0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (pipe_res_valid[0]),
    .in_data   (pipe_res_data[0]),
    .out_valid (res0_valid),
    .out_data  (res0_data)
  );

  // station group of pipe 1
  flu_skid_station #(
    .WIDTH (HDR_W)
  ) u_hdr_station1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .hold      (station_hold),
    .idle      (hdr_station_idle[1]),
    .in_valid  (hdr1_valid),
    .in_ready  (hdr1_ready),
    .in_data   (hdr1_data),
    .out_valid (pipe_hdr_valid[1]),
    .out_ready (pipe_hdr_ready[1]),
    .out_data  (pipe_hdr_data[1])
  );

  flu_result_station u_res_station1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (pipe_res_valid[1]),
    .in_data   (pipe_res_data[1]),
    .out_valid (res1_valid),
    .out_data  (res1_data)
  );

  // station group of pipe 2
  flu_skid_station #(
    .WIDTH (HDR_W)
  ) u_hdr_station2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .hold      (station_hold),
    .idle      (hdr_station_idle[2]),
    .in_valid  (hdr2_valid),
    .in_ready  (hdr2_ready),
    .in_data   (hdr2_data),
    .out_valid (pipe_hdr_valid[2]),
    .out_ready (pipe_hdr_ready[2]),
    .out_data  (pipe_hdr_data[2])
  );

  flu_result_station u_res_station2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (pipe_res_valid[2]),
    .in_data   (pipe_res_data[2]),
    .out_valid (res2_valid),
    .out_data  (res2_data)
  );

  // station group of pipe 3
  flu_skid_station #(
    .WIDTH (HDR_W)
  ) u_hdr_station3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .hold      (station_hold),
    .idle      (hdr_station_idle[3]),
    .in_valid  (hdr3_valid),
    .in_ready  (hdr3_ready),
    .in_data   (hdr3_data),
    .out_valid (pipe_hdr_valid[3]),
    .out_ready (pipe_hdr_ready[3]),
    .out_data  (pipe_hdr_data[3])
  );

  flu_result_station u_res_station3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (pipe_res_valid[3]),
    .in_data   (pipe_res_data[3]),
    .out_valid (res3_valid),
    .out_data  (res3_data)
  );

  // message station and link status, north strip
  flu_skid_station #(
    .WIDTH (MSG_W)
  ) u_msg_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .hold      (station_hold),
    .idle      (msg_station_idle),
    .in_valid  (rm_valid),
    .in_ready  (rm_ready),
    .in_data   ({rm_link, rm_last, rm_data}),
    .out_valid (engine_rm_valid),
    .out_ready (engine_rm_ready),
    .out_data  (engine_rm)
  );

  for (genvar i = 0; i < LINKS; i++) begin : g_link_sync
    flu_sync2 u_sync (
      .clk (clk),
      .d   (link_status[i]),
      .q   (link_status_sync[i])
    );
  end

  assign station_idle = &hdr_station_idle && msg_station_idle;

  // partitions
  flu_pipe u_pipe0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hdr_valid       (pipe_hdr_valid[0]),
    .hdr_ready       (pipe_hdr_ready[0]),
    .hdr_data        (pipe_hdr_data[0]),
    .res_valid       (pipe_res_valid[0]),
    .res_data        (pipe_res_data[0]),
    .bc_valid        (bc_valid),
    .bc_dest         (bc_dest),
    .bc_row          (bc_row),
    .bc_credit       (bc_credit[0]),
    .link_up         (link_up_lookup),
    .tab_valid       (tab_valid[0]),
    .tab_cmd         (tab_cmd),
    .tab_table       (tab_table),
    .tab_addr        (tab_addr),
    .tab_word        (tab_word),
    .tab_wdata       (tab_wdata),
    .tab_done        (tab_done[0]),
    .tab_err         (tab_err[0]),
    .tab_rdata       (tab_rdata[0]),
    .bist_hold       (bist_hold[0]),
    .bist_idle       (bist_idle[0]),
    .bist_en         (bist_en[0]),
    .bist_op         (bist_op[0]),
    .bist_addr       (bist_addr[0]),
    .bist_data       (bist_data[0]),
    .bist_init       (bist_init[0]),
    .bist_fail       (bist_fail[0]),
    .bist_fail_macro (bist_fail_macro[0]),
    .bist_fail_addr  (bist_fail_addr[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  flu_pipe u_pipe1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hdr_valid       (pipe_hdr_valid[1]),
    .hdr_ready       (pipe_hdr_ready[1]),
    .hdr_data        (pipe_hdr_data[1]),
    .res_valid       (pipe_res_valid[1]),
    .res_data        (pipe_res_data[1]),
    .bc_valid        (bc_valid),
    .bc_dest         (bc_dest),
    .bc_row          (bc_row),
    .bc_credit       (bc_credit[1]),
    .link_up         (link_up_lookup),
    .tab_valid       (tab_valid[1]),
    .tab_cmd         (tab_cmd),
    .tab_table       (tab_table),
    .tab_addr        (tab_addr),
    .tab_word        (tab_word),
    .tab_wdata       (tab_wdata),
    .tab_done        (tab_done[1]),
    .tab_err         (tab_err[1]),
    .tab_rdata       (tab_rdata[1]),
    .bist_hold       (bist_hold[1]),
    .bist_idle       (bist_idle[1]),
    .bist_en         (bist_en[1]),
    .bist_op         (bist_op[1]),
    .bist_addr       (bist_addr[1]),
    .bist_data       (bist_data[1]),
    .bist_init       (bist_init[1]),
    .bist_fail       (bist_fail[1]),
    .bist_fail_macro (bist_fail_macro[1]),
    .bist_fail_addr  (bist_fail_addr[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  flu_engine u_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rm_valid        (engine_rm_valid),
    .rm_ready        (engine_rm_ready),
    .rm_link         (engine_rm[MSG_W-1 -: LINK_W]),
    .rm_last         (engine_rm[ROW_W]),
    .rm_data         (engine_rm[ROW_W-1:0]),
    .link_status     (link_status_sync),
    .cfg_prescale    (cfg_prescale),
    .cfg_timeout     (cfg_timeout),
    .bc_valid        (bc_valid),
    .bc_dest         (bc_dest),
    .bc_row          (bc_row),
    .bc_credit       (bc_credit),
    .link_up         (link_up),
    .msg_count       (msg_count),
    .msg_errors      (msg_errors),
    .tab_valid       (tab_valid[4]),
    .tab_cmd         (tab_cmd),
    .tab_table       (tab_table),
    .tab_addr        (tab_addr),
    .tab_word        (tab_word),
    .tab_wdata       (tab_wdata),
    .tab_done        (tab_done[4]),
    .tab_err         (tab_err[4]),
    .tab_rdata       (tab_rdata[4]),
    .bist_hold       (bist_hold[4]),
    .bist_idle       (bist_idle[4]),
    .bist_en         (bist_en[4]),
    .bist_op         (bist_op[4]),
    .bist_addr       (bist_addr[4]),
    .bist_data       (bist_data[4]),
    .bist_init       (bist_init[4]),
    .bist_fail       (bist_fail[4]),
    .bist_fail_macro (bist_fail_macro[4]),
    .bist_fail_addr  (bist_fail_addr[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  flu_pipe u_pipe2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hdr_valid       (pipe_hdr_valid[2]),
    .hdr_ready       (pipe_hdr_ready[2]),
    .hdr_data        (pipe_hdr_data[2]),
    .res_valid       (pipe_res_valid[2]),
    .res_data        (pipe_res_data[2]),
    .bc_valid        (bc_valid),
    .bc_dest         (bc_dest),
    .bc_row          (bc_row),
    .bc_credit       (bc_credit[2]),
    .link_up         (link_up_lookup),
    .tab_valid       (tab_valid[2]),
    .tab_cmd         (tab_cmd),
    .tab_table       (tab_table),
    .tab_addr        (tab_addr),
    .tab_word        (tab_word),
    .tab_wdata       (tab_wdata),
    .tab_done        (tab_done[2]),
    .tab_err         (tab_err[2]),
    .tab_rdata       (tab_rdata[2]),
    .bist_hold       (bist_hold[2]),
    .bist_idle       (bist_idle[2]),
    .bist_en         (bist_en[2]),
    .bist_op         (bist_op[2]),
    .bist_addr       (bist_addr[2]),
    .bist_data       (bist_data[2]),
    .bist_init       (bist_init[2]),
    .bist_fail       (bist_fail[2]),
    .bist_fail_macro (bist_fail_macro[2]),
    .bist_fail_addr  (bist_fail_addr[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  flu_pipe u_pipe3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hdr_valid       (pipe_hdr_valid[3]),
    .hdr_ready       (pipe_hdr_ready[3]),
    .hdr_data        (pipe_hdr_data[3]),
    .res_valid       (pipe_res_valid[3]),
    .res_data        (pipe_res_data[3]),
    .bc_valid        (bc_valid),
    .bc_dest         (bc_dest),
    .bc_row          (bc_row),
    .bc_credit       (bc_credit[3]),
    .link_up         (link_up_lookup),
    .tab_valid       (tab_valid[3]),
    .tab_cmd         (tab_cmd),
    .tab_table       (tab_table),
    .tab_addr        (tab_addr),
    .tab_word        (tab_word),
    .tab_wdata       (tab_wdata),
    .tab_done        (tab_done[3]),
    .tab_err         (tab_err[3]),
    .tab_rdata       (tab_rdata[3]),
    .bist_hold       (bist_hold[3]),
    .bist_idle       (bist_idle[3]),
    .bist_en         (bist_en[3]),
    .bist_op         (bist_op[3]),
    .bist_addr       (bist_addr[3]),
    .bist_data       (bist_data[3]),
    .bist_init       (bist_init[3]),
    .bist_fail       (bist_fail[3]),
    .bist_fail_macro (bist_fail_macro[3]),
    .bist_fail_addr  (bist_fail_addr[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // MBIST bus registers beside each partition
  flu_bist_port u_bist_port0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_hold       (ctrl_hold),
    .ctrl_en         (ctrl_en),
    .ctrl_op         (ctrl_op),
    .ctrl_addr       (ctrl_addr),
    .ctrl_data       (ctrl_data),
    .ctrl_init       (ctrl_init),
    .ctrl_idle       (ctrl_idle[0]),
    .ctrl_fail       (ctrl_fail[0]),
    .ctrl_fail_macro (ctrl_fail_macro[0]),
    .ctrl_fail_addr  (ctrl_fail_addr[0]),
    .bist_hold       (bist_hold[0]),
    .bist_en         (bist_en[0]),
    .bist_op         (bist_op[0]),
    .bist_addr       (bist_addr[0]),
    .bist_data       (bist_data[0]),
    .bist_init       (bist_init[0]),
    .bist_idle       (bist_idle[0]),
    .bist_fail       (bist_fail[0]),
    .bist_fail_macro (bist_fail_macro[0]),
    .bist_fail_addr  (bist_fail_addr[0])
  );

  flu_bist_port u_bist_port1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_hold       (ctrl_hold),
    .ctrl_en         (ctrl_en),
    .ctrl_op         (ctrl_op),
    .ctrl_addr       (ctrl_addr),
    .ctrl_data       (ctrl_data),
    .ctrl_init       (ctrl_init),
    .ctrl_idle       (ctrl_idle[1]),
    .ctrl_fail       (ctrl_fail[1]),
    .ctrl_fail_macro (ctrl_fail_macro[1]),
    .ctrl_fail_addr  (ctrl_fail_addr[1]),
    .bist_hold       (bist_hold[1]),
    .bist_en         (bist_en[1]),
    .bist_op         (bist_op[1]),
    .bist_addr       (bist_addr[1]),
    .bist_data       (bist_data[1]),
    .bist_init       (bist_init[1]),
    .bist_idle       (bist_idle[1]),
    .bist_fail       (bist_fail[1]),
    .bist_fail_macro (bist_fail_macro[1]),
    .bist_fail_addr  (bist_fail_addr[1])
  );

  flu_bist_port u_bist_port_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_hold       (ctrl_hold),
    .ctrl_en         (ctrl_en),
    .ctrl_op         (ctrl_op),
    .ctrl_addr       (ctrl_addr),
    .ctrl_data       (ctrl_data),
    .ctrl_init       (ctrl_init),
    .ctrl_idle       (ctrl_idle[4]),
    .ctrl_fail       (ctrl_fail[4]),
    .ctrl_fail_macro (ctrl_fail_macro[4]),
    .ctrl_fail_addr  (ctrl_fail_addr[4]),
    .bist_hold       (bist_hold[4]),
    .bist_en         (bist_en[4]),
    .bist_op         (bist_op[4]),
    .bist_addr       (bist_addr[4]),
    .bist_data       (bist_data[4]),
    .bist_init       (bist_init[4]),
    .bist_idle       (bist_idle[4]),
    .bist_fail       (bist_fail[4]),
    .bist_fail_macro (bist_fail_macro[4]),
    .bist_fail_addr  (bist_fail_addr[4])
  );

  flu_bist_port u_bist_port2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_hold       (ctrl_hold),
    .ctrl_en         (ctrl_en),
    .ctrl_op         (ctrl_op),
    .ctrl_addr       (ctrl_addr),
    .ctrl_data       (ctrl_data),
    .ctrl_init       (ctrl_init),
    .ctrl_idle       (ctrl_idle[2]),
    .ctrl_fail       (ctrl_fail[2]),
    .ctrl_fail_macro (ctrl_fail_macro[2]),
    .ctrl_fail_addr  (ctrl_fail_addr[2]),
    .bist_hold       (bist_hold[2]),
    .bist_en         (bist_en[2]),
    .bist_op         (bist_op[2]),
    .bist_addr       (bist_addr[2]),
    .bist_data       (bist_data[2]),
    .bist_init       (bist_init[2]),
    .bist_idle       (bist_idle[2]),
    .bist_fail       (bist_fail[2]),
    .bist_fail_macro (bist_fail_macro[2]),
    .bist_fail_addr  (bist_fail_addr[2])
  );

  flu_bist_port u_bist_port3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_hold       (ctrl_hold),
    .ctrl_en         (ctrl_en),
    .ctrl_op         (ctrl_op),
    .ctrl_addr       (ctrl_addr),
    .ctrl_data       (ctrl_data),
    .ctrl_init       (ctrl_init),
    .ctrl_idle       (ctrl_idle[3]),
    .ctrl_fail       (ctrl_fail[3]),
    .ctrl_fail_macro (ctrl_fail_macro[3]),
    .ctrl_fail_addr  (ctrl_fail_addr[3]),
    .bist_hold       (bist_hold[3]),
    .bist_en         (bist_en[3]),
    .bist_op         (bist_op[3]),
    .bist_addr       (bist_addr[3]),
    .bist_data       (bist_data[3]),
    .bist_init       (bist_init[3]),
    .bist_idle       (bist_idle[3]),
    .bist_fail       (bist_fail[3]),
    .bist_fail_macro (bist_fail_macro[3]),
    .bist_fail_addr  (bist_fail_addr[3])
  );

  // MBIST controller, west strip
  flu_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (mbist_start),
    .station_hold    (station_hold),
    .station_idle    (station_idle),
    .bist_hold       (ctrl_hold),
    .bist_idle       (ctrl_idle),
    .bist_en         (ctrl_en),
    .bist_op         (ctrl_op),
    .bist_addr       (ctrl_addr),
    .bist_data       (ctrl_data),
    .bist_init       (ctrl_init),
    .bist_fail       (ctrl_fail),
    .bist_fail_macro (ctrl_fail_macro),
    .bist_fail_addr  (ctrl_fail_addr),
    .tables_ready    (tables_ready),
    .running         (mbist_running),
    .done            (mbist_done),
    .failed          (mbist_failed),
    .fail_macro      (mbist_fail_macro),
    .fail_addr       (mbist_fail_addr),
    .cycles          (mbist_cycles)
  );

  // register block, AXI side
  flu_axi_regs u_axi_regs (
    .clk              (axi_clk),
    .rst_n            (axi_rst_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_target       (req_target),
    .core_in_reset    (!core_rst_n),
    .core_idle        (core_idle),
    .core_done        (core_done),
    .core_flush       (core_flush),
    .resp_err         (resp_err),
    .resp_data        (resp_data),
    .cfg_prescale     (cfg_prescale),
    .cfg_timeout      (cfg_timeout),
    .link_up          (link_up),
    .link_status      (link_status_sync),
    .msg_count        (msg_count),
    .msg_errors       (msg_errors),
    .tables_ready     (tables_ready),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_failed     (mbist_failed),
    .mbist_fail_macro (mbist_fail_macro),
    .mbist_fail_addr  (mbist_fail_addr),
    .mbist_cycles     (mbist_cycles)
  );

  // register block, core side and table access
  flu_core_access u_core_access (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_target    (req_target),
    .core_idle     (core_idle),
    .core_done     (core_done),
    .core_flush    (core_flush),
    .resp_err      (resp_err),
    .resp_data     (resp_data),
    .cfg_prescale  (cfg_prescale),
    .cfg_timeout   (cfg_timeout),
    .drain_write   (drain_write),
    .drain_word    (drain_word),
    .drain_data    (drain_data),
    .drain_rdata   (drain_rdata),
    .mbist_start   (mbist_start),
    .mbist_running (mbist_running),
    .tables_ready  (tables_ready),
    .tab_valid     (tab_valid),
    .tab_cmd       (tab_cmd),
    .tab_table     (tab_table),
    .tab_addr      (tab_addr),
    .tab_word      (tab_word),
    .tab_wdata     (tab_wdata),
    .tab_done      (tab_done),
    .tab_err       (tab_err),
    .tab_rdata     (tab_rdata)
  );

  // link drain mask on the engine's link-up bus to the pipes
  flu_link_drain u_link_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write          (drain_write),
    .word           (drain_word),
    .data           (drain_data),
    .link_up        (link_up),
    .link_up_lookup (link_up_lookup),
    .read_word      (drain_rdata)
  );

  // top-level chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
