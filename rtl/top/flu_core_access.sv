// Core side of the register block: the keepalive settings, the MBIST start and
// the table bus to the five partitions. It carries out one request of the AXI
// side at a time, following the handshake described in flu_axi_regs, and
// answers with an error bit and a read word.
module flu_core_access
  import flu_pkg::*;
  import flu_reg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // request from the AXI side, held while req is high
  input  logic                       req,
  input  logic                       req_write,
  input  logic [REG_ADDR_W-1:0]      req_addr,
  input  logic [31:0]                req_data,
  input  logic [2:0]                 req_target,

  // state and answer seen by the AXI side
  output logic                       core_idle,
  output logic                       core_done,
  output logic                       core_flush,
  output logic                       resp_err,
  output logic [31:0]                resp_data,

  // core-domain registers
  output logic [PRESCALE_W-1:0]      cfg_prescale,
  output logic [AGE_W-1:0]           cfg_timeout,

  // link drain mask
  output logic                       drain_write,
  output logic [1:0]                 drain_word,
  output logic [31:0]                drain_data,
  input  logic [31:0]                drain_rdata,

  // MBIST
  output logic                       mbist_start,
  input  logic                       mbist_running,
  input  logic                       tables_ready,

  // table bus, one request at a time
  output logic [TARGETS-1:0]         tab_valid,
  output logic [1:0]                 tab_cmd,
  output logic [1:0]                 tab_table,
  output logic [DEST_W-1:0]          tab_addr,
  output logic [1:0]                 tab_word,
  output logic [31:0]                tab_wdata,
  input  logic [TARGETS-1:0]         tab_done,
  input  logic [TARGETS-1:0]         tab_err,
  input  logic [TARGETS-1:0][31:0]   tab_rdata
);

  typedef enum logic [2:0] {
    FLUSH,
    IDLE,
    EXEC,
    WAIT_TABLE,
    DONE
  } state_t;

  state_t                  state;
  logic [1:0]              flush_cycles;
  logic [1:0]              hold_cycles;
  logic                    op_write;
  logic [REG_ADDR_W-1:0]   op_addr;
  logic [31:0]             op_data;
  logic [2:0]              op_target;
  logic [TARGETS-1:0]      target_hot;
  logic                    is_prescale;
  logic                    is_timeout;
  logic                    is_mbist;
  logic                    is_row;
  logic                    is_data;
  logic                    is_drain;
  logic                    to_engine;
  logic                    bad_target;
  logic                    bad_table;
  logic                    refused;
  logic                    done_q;
  logic                    err_q;
  logic [31:0]             rdata_q;
  logic                    access_active;
  logic                    clk_access;

  assign core_idle  = state == IDLE;
  assign core_done  = state == DONE;
  assign core_flush = state == FLUSH;

  // decode of the held request
  assign is_prescale = op_write && op_addr == REG_KA_PRESCALE;
  assign is_timeout  = op_write && op_addr == REG_KA_TIMEOUT;
  assign is_mbist    = op_write && op_addr == REG_MBIST_CTRL;
  assign is_row      = op_write && op_addr == REG_TAB_CMD;
  assign is_data     = op_addr[REG_ADDR_W-1:2] == REG_TAB_DATA0[REG_ADDR_W-1:2];
  assign is_drain    = op_addr[REG_ADDR_W-1:2] == REG_LINK_DRAIN0[REG_ADDR_W-1:2];
  assign to_engine   = op_target == 3'(TARGET_ENGINE);
  assign bad_target  = op_target > 3'(TARGET_ENGINE);

  // row commands: pipes have reach (read only), weights and pointers, the
  // engine has the master table alone
  always_comb begin
    bad_table = 1'b0;
    if (is_row) begin
      if (to_engine)
        bad_table = op_data[13:12] != TABLE_REACH;
      else
        bad_table = op_data[13:12] == 2'd3 || (op_data[16] && op_data[13:12] == TABLE_REACH);
    end
  end

  assign refused = mbist_running || bad_target || bad_table;

  // request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= FLUSH;
      flush_cycles <= '0;
      hold_cycles  <= '0;
      resp_err     <= 1'b0;
      mbist_start  <= 1'b0;
      tab_valid    <= '0;
    end else begin
      mbist_start <= 1'b0;
      tab_valid   <= '0;

      case (state)
        // A request left over from before the reset is answered by the AXI
        // side, so we wait for it to go away instead of running it. The core
        // also reads as in reset for three more cycles, so that an access in
        // the first AXI cycle after rst_n rises is refused and one in the
        // fourth is taken, whatever the phase of aclk.
        FLUSH: begin
          if (flush_cycles != 2'd2)
            flush_cycles <= flush_cycles + 2'd1;
          else if (!req)
            state <= IDLE;
        end

        IDLE: begin
          if (req)
            state <= EXEC;
        end

        EXEC: begin
          resp_err    <= 1'b0;
          hold_cycles <= '0;
          if (is_prescale || is_timeout) begin
            state <= DONE;
          end else if (is_mbist) begin
            mbist_start <= op_data[0] && !mbist_running;
            state       <= DONE;
          end else if (is_row || is_data) begin
            if (refused) begin
              resp_err <= 1'b1;
              state    <= DONE;
            end else if (tables_ready) begin
              tab_valid <= target_hot;
              state     <= WAIT_TABLE;
            end
          end else begin
            state <= DONE;
          end
        end

        WAIT_TABLE: begin
          if (done_q) begin
            resp_err <= err_q;
            state    <= DONE;
          end
        end

        // A drain write is held for two cycles after the request falls, so
        // that a header taken before the write response cannot see the new
        // mask even after waiting two cycles in its station.
        DONE: begin
          if (!req) begin
            if (is_drain && op_write && hold_cycles != 2'd2)
              hold_cycles <= hold_cycles + 2'd1;
            else
              state <= IDLE;
          end
        end

        default: begin
          state <= FLUSH;
        end
      endcase
    end
  end

  // request held for the whole operation
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      op_write  <= req_write;
      op_addr   <= req_addr;
      op_data   <= req_data;
      op_target <= req_target;
      for (int t = 0; t < TARGETS; t++)
        target_hot[t] <= req_target == 3'(t);
    end
  end

  // Settings, table request fields and the answer change only while a
  // request executes or waits for its table, and the settings also in reset.
  assign access_active = state == EXEC || state == WAIT_TABLE || !rst_n;

  flu_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_active),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  // keepalive settings
  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      cfg_prescale <= PRESCALE_W'(1023);
      cfg_timeout  <= AGE_W'(4095);
    end else if (state == EXEC) begin
      if (is_prescale)
        cfg_prescale <= op_data[PRESCALE_W-1:0];
      if (is_timeout)
        cfg_timeout <= op_data[AGE_W-1:0];
    end
  end

  // link drain
  assign drain_write = state == DONE && !req && is_drain && op_write && hold_cycles == 2'd2;
  assign drain_word  = op_addr[1:0];
  assign drain_data  = op_data;

  // table request fields
  always_ff @(posedge clk_access) begin
    if (state == EXEC) begin
      tab_word  <= op_addr[1:0];
      tab_wdata <= op_data;
      tab_addr  <= op_data[DEST_W-1:0];
      tab_table <= op_data[13:12];
      if (is_row)
        tab_cmd <= op_data[16] ? TAB_ROW_WRITE : TAB_ROW_READ;
      else
        tab_cmd <= op_write ? TAB_BUF_WRITE : TAB_BUF_READ;
    end
  end

  // answer of the selected partition
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= |(tab_done & target_hot) && state == WAIT_TABLE;
  end

  always_ff @(posedge clk) begin
    err_q   <= |(tab_err & target_hot);
    rdata_q <= '0;
    for (int t = 0; t < TARGETS; t++)
      if (target_hot[t])
        rdata_q <= tab_rdata[t];
  end

  always_ff @(posedge clk_access) begin
    if (state == WAIT_TABLE && done_q)
      resp_data <= rdata_q;
    else if (state == EXEC)
      resp_data <= is_drain ? drain_rdata : '0;
  end

endmodule
