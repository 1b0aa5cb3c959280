// AXI4-Lite slave of the register block, in the AXI clock domain. It holds one
// read and one write, answers the registers of its own domain and the core
// status directly, and passes writes of core registers and every row-buffer
// or row-command access to flu_core_access through a request handshake.
module flu_axi_regs
  import flu_pkg::*;
  import flu_reg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // AXI4-Lite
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

  // request to the core side
  output logic                  req,
  output logic                  req_write,
  output logic [REG_ADDR_W-1:0] req_addr,
  output logic [31:0]           req_data,
  output logic [2:0]            req_target,
  input  logic                  core_in_reset,
  input  logic                  core_idle,
  input  logic                  core_done,
  input  logic                  core_flush,
  input  logic                  resp_err,
  input  logic [31:0]           resp_data,

  // core status, read directly
  input  logic [PRESCALE_W-1:0] cfg_prescale,
  input  logic [AGE_W-1:0]      cfg_timeout,
  input  logic [LINKS-1:0]      link_up,
  input  logic [LINKS-1:0]      link_status,
  input  logic [15:0]           msg_count,
  input  logic [15:0]           msg_errors,
  input  logic                  tables_ready,
  input  logic                  mbist_running,
  input  logic                  mbist_done,
  input  logic                  mbist_failed,
  input  logic [MACRO_W-1:0]    mbist_fail_macro,
  input  logic [7:0]            mbist_fail_addr,
  input  logic [15:0]           mbist_cycles
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic                  aw_full;
  logic                  aw_ready;
  logic [REG_ADDR_W-1:0] aw_addr;
  logic                  w_full;
  logic                  w_ready;
  logic [31:0]           w_data;
  logic                  w_whole;
  logic                  ar_full;
  logic                  ar_ready;
  logic [REG_ADDR_W-1:0] ar_addr;
  logic                  b_valid;
  logic                  r_valid;
  logic                  aw_take;
  logic                  w_take;
  logic                  ar_take;
  logic                  b_take;
  logic                  r_take;
  logic                  aw_full_next;
  logic                  w_full_next;
  logic                  ar_full_next;

  logic                  reset_seen;
  logic                  reset_seen_set;
  logic [2:0]            target;
  logic                  core_down;
  logic                  write_taken;
  logic                  read_first;

  logic                  write_pending;
  logic                  write_core_reg;
  logic                  write_err;
  logic                  write_core;
  logic                  write_now;
  logic                  write_start;
  logic                  read_pending;
  logic                  read_core_reg;
  logic                  read_table;
  logic                  read_drain;
  logic                  read_err;
  logic                  read_core;
  logic                  read_now;
  logic                  read_start;
  logic [31:0]           read_value;
  logic                  chan_free;
  logic                  chan_end;
  logic                  chan_err;
  logic                  write_load;
  logic                  read_load;
  logic                  clk_write;
  logic                  clk_read;

  assign core_down = core_in_reset || core_flush;

  // Channel handshakes, nothing taken or offered while in reset. The ready
  // flops reset to 1, so the channels open as the reset ends.
  assign s_axi_awready = aw_ready && rst_n;
  assign s_axi_wready  = w_ready && rst_n;
  assign s_axi_arready = ar_ready && rst_n;
  assign s_axi_bvalid  = b_valid && rst_n;
  assign s_axi_rvalid  = r_valid && rst_n;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_take  = s_axi_bvalid && s_axi_bready;
  assign r_take  = s_axi_rvalid && s_axi_rready;

  // one write and one read held until their response is taken
  assign aw_full_next = aw_take || (aw_full && !b_take);
  assign w_full_next  = w_take || (w_full && !b_take);
  assign ar_full_next = ar_take || (ar_full && !r_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full  <= 1'b0;
      aw_ready <= 1'b1;
      w_full   <= 1'b0;
      w_ready  <= 1'b1;
      ar_full  <= 1'b0;
      ar_ready <= 1'b1;
    end else begin
      aw_full  <= aw_full_next;
      aw_ready <= !aw_full_next;
      w_full   <= w_full_next;
      w_ready  <= !w_full_next;
      ar_full  <= ar_full_next;
      ar_ready <= !ar_full_next;
    end
  end

  // Write and read clock gates. The read data loads only while a read is
  // held or the core side has a request, so ar_full and req cover it.
  assign write_load = aw_take || w_take;
  assign read_load  = ar_take || ar_full || req;

  flu_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  flu_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_write) begin
    if (aw_take)
      aw_addr <= s_axi_awaddr[11:2];
    if (w_take) begin
      w_data  <= s_axi_wdata;
      w_whole <= s_axi_wstrb == 4'hF;
    end
  end

  always_ff @(posedge clk_read) begin
    if (ar_take)
      ar_addr <= s_axi_araddr[11:2];
  end

  // write decode
  always_comb begin
    write_core_reg = 1'b0;
    case (aw_addr)
      REG_KA_PRESCALE,
      REG_KA_TIMEOUT,
      REG_MBIST_CTRL,
      REG_TAB_CMD,
      REG_TAB_DATA0,
      REG_TAB_DATA0 + 10'd1,
      REG_TAB_DATA0 + 10'd2,
      REG_TAB_DATA0 + 10'd3,
      REG_LINK_DRAIN0,
      REG_LINK_DRAIN0 + 10'd1,
      REG_LINK_DRAIN0 + 10'd2,
      REG_LINK_DRAIN0 + 10'd3: write_core_reg = 1'b1;
      default:               write_core_reg = 1'b0;
    endcase
  end

  assign write_pending = aw_full && w_full && !b_valid && !(req && req_write);
  assign write_err     = !w_whole
                         || (write_core_reg && core_down)
                         || (aw_addr == REG_TAB_CMD && reset_seen);
  assign write_core    = write_core_reg && !write_err && !(aw_addr == REG_MBIST_CTRL && !w_data[0]);
  assign write_now     = write_pending && !write_core;

  // read decode
  always_comb begin
    read_core_reg = 1'b0;
    read_table    = 1'b0;
    read_drain    = 1'b0;
    read_value    = '0;
    case (ar_addr)
      REG_ID:               read_value = ID_VALUE;
      REG_CONFIG:           read_value = {8'd0, 8'(QUEUE_DEPTH), 8'(PIPES), 8'(WEIGHT_GROUPS)};
      REG_STATUS:           read_value = {29'd0, core_in_reset, mbist_running, reset_seen};
      REG_KA_PRESCALE: begin
        read_core_reg = 1'b1;
        read_value    = 32'(cfg_prescale);
      end
      REG_KA_TIMEOUT: begin
        read_core_reg = 1'b1;
        read_value    = 32'(cfg_timeout);
      end
      REG_LINK_UP0:         read_value = link_up[31:0];
      REG_LINK_UP0 + 10'd1: read_value = link_up[63:32];
      REG_LINK_UP0 + 10'd2: read_value = link_up[95:64];
      REG_LINK_UP0 + 10'd3: read_value = link_up[127:96];
      REG_LINK_STATUS0:         read_value = link_status[31:0];
      REG_LINK_STATUS0 + 10'd1: read_value = link_status[63:32];
      REG_LINK_STATUS0 + 10'd2: read_value = link_status[95:64];
      REG_LINK_STATUS0 + 10'd3: read_value = link_status[127:96];
      REG_MSG_COUNT:        read_value = {16'd0, msg_count};
      REG_MSG_ERRORS:       read_value = {16'd0, msg_errors};
      REG_LINK_DRAIN0,
      REG_LINK_DRAIN0 + 10'd1,
      REG_LINK_DRAIN0 + 10'd2,
      REG_LINK_DRAIN0 + 10'd3: begin
        read_core_reg = 1'b1;
        read_drain    = 1'b1;
      end
      REG_TAB_CMD:          read_table = 1'b1;
      REG_TAB_TARGET:       read_value = {29'd0, target};
      REG_TAB_DATA0,
      REG_TAB_DATA0 + 10'd1,
      REG_TAB_DATA0 + 10'd2,
      REG_TAB_DATA0 + 10'd3: read_table = 1'b1;
      REG_MBIST_CTRL:       read_core_reg = 1'b1;
      REG_MBIST_STATUS: begin
        read_core_reg = 1'b1;
        read_value    = {8'd0, mbist_fail_addr, 3'd0, mbist_fail_macro, 5'd0,
                         mbist_failed, mbist_done, mbist_running};
      end
      REG_MBIST_CYCLES: begin
        read_core_reg = 1'b1;
        read_value    = {16'd0, mbist_cycles};
      end
      default:              read_value = '0;
    endcase
  end

  assign read_pending = ar_full && !r_valid && !(req && !req_write);
  // A TAB_CMD read is answered here, so its check of the target is made here too
  assign read_err     = ((read_core_reg || read_table) && core_down) || (read_table && reset_seen)
                        || (ar_addr == REG_TAB_CMD && target > 3'(TARGET_ENGINE));
  assign read_core    = (read_table && !read_err && ar_addr != REG_TAB_CMD) || (read_drain && !read_err);
  assign read_now     = read_pending && !read_core;

  // Handshake with the core side: req rises, with the request held beside it,
  // only while the core side is idle and out of reset, and falls when the core
  // side is done or has been reset. The core side runs a request once from its
  // idle state, stays done until req falls, and after its own reset waits for
  // req to fall without running it, so a reset of either side alone can
  // neither repeat, lose nor invent an access.
  assign chan_free   = !req && core_idle && !core_down;
  assign write_start = write_pending && write_core && chan_free && !(read_pending && read_core && read_first);
  assign read_start  = read_pending && read_core && chan_free && !write_start;
  assign chan_end    = req && (core_done || core_down);
  assign chan_err    = core_down || resp_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req       <= 1'b0;
      req_write <= 1'b0;
    end else begin
      if (write_start || read_start)
        req <= 1'b1;
      else if (chan_end)
        req <= 1'b0;
      if (write_start)
        req_write <= 1'b1;
      if (read_start)
        req_write <= 1'b0;
    end
  end

  // Table accesses go to the core in the order their transactions were taken.
  // A write counts as taken when both its address and its data are in.
  assign write_taken = aw_full && w_full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_first <= 1'b0;
    else if (aw_full_next && w_full_next && !write_taken)
      read_first <= ar_full;
    else if (ar_take)
      read_first <= !write_taken;
  end

  // The address and data registers stay unchanged until the response is
  // taken, so they carry the request without copies.
  assign req_addr = req_write ? aw_addr : ar_addr;
  assign req_data = req_write ? w_data : '0;

  always_ff @(posedge clk) begin
    if (write_start || read_start)
      req_target <= target;
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid     <= 1'b0;
      s_axi_bresp <= OKAY;
      r_valid     <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      if (b_take)
        b_valid <= 1'b0;
      if (r_take)
        r_valid <= 1'b0;

      if (write_now) begin
        b_valid     <= 1'b1;
        s_axi_bresp <= write_err ? SLVERR : OKAY;
      end
      if (read_now) begin
        r_valid     <= 1'b1;
        s_axi_rresp <= read_err ? SLVERR : OKAY;
      end

      if (chan_end && req_write) begin
        b_valid     <= 1'b1;
        s_axi_bresp <= chan_err ? SLVERR : OKAY;
      end
      if (chan_end && !req_write) begin
        r_valid     <= 1'b1;
        s_axi_rresp <= chan_err ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_now)
      s_axi_rdata <= read_err ? '0 : read_value;
    else if (chan_end && !req_write)
      s_axi_rdata <= chan_err ? '0 : resp_data;
  end

  // Core reset seen. A core reset also starts the table initialization, and
  // the flag is held set until that is over. It resets to set, because a core
  // reset that falls inside an AXI reset would otherwise go unseen.
  assign reset_seen_set = core_in_reset || (!tables_ready && !mbist_running);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      target     <= '0;
    end else begin
      if (reset_seen_set)
        reset_seen <= 1'b1;
      else if (write_now && !write_err && aw_addr == REG_STATUS && w_data[0])
        reset_seen <= 1'b0;
      if (write_now && !write_err && aw_addr == REG_TAB_TARGET)
        target <= w_data[2:0];
    end
  end

endmodule
