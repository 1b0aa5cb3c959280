// Software access to the master table: request register, 128-bit row
// buffer and responses. Buffer words are answered at once and row commands
// wait for the row sequencer. A request that arrives during the table
// initialization is held until it ends.
module flu_engine_table
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // table bus
  input  logic                  tab_valid,
  input  logic [1:0]            tab_cmd,
  input  logic [1:0]            tab_table,
  input  logic [DEST_W-1:0]     tab_addr,
  input  logic [1:0]            tab_word,
  input  logic [31:0]           tab_wdata,
  output logic                  tab_done,
  output logic                  tab_err,
  output logic [31:0]           tab_rdata,

  input  logic                  hold,
  input  logic                  initializing,

  // row command to the sequencer
  output logic                  row_request,
  output logic                  row_write,
  output logic [DEST_W-1:0]     row_dest,
  output logic [ROW_W-1:0]      row_buffer,
  input  logic                  row_accept,
  input  logic                  row_load,
  input  logic [ROW_W-1:0]      row_read,
  input  logic                  row_done,

  output logic                  busy,

  input  logic                  scan_en
);

  logic              request;
  logic [1:0]        cmd;
  logic [1:0]        table_code;
  logic [DEST_W-1:0] addr;
  logic [1:0]        word;
  logic [31:0]       wdata;
  logic              refuse;
  logic              held;
  logic              execute;
  logic              buffer_write;
  logic              buffer_read;
  logic              row_start;
  logic              pending;
  logic              accepted;
  logic              enable_row_buffer;
  logic              clk_row_buffer;

  // request register
  // The valid flop takes no reset, so a request sent in the top's first
  // cycle after reset is kept while the registered reset here is still low.
  // The top holds tab_valid low during reset, which clears it.
  always_ff @(posedge clk) begin
    request <= tab_valid;
  end

  always_ff @(posedge clk) begin
    if (tab_valid) begin
      cmd        <= tab_cmd;
      table_code <= tab_table;
      addr       <= tab_addr;
      word       <= tab_word;
      wdata      <= tab_wdata;
    end
  end

  // decode
  // A request that meets bist_hold is refused rather than queued, so the
  // partition can drain and the tables stay untouched through the March.
  assign refuse  = request && (hold || (cmd[1] && table_code != TABLE_REACH));
  assign execute = ((request && !refuse) || held) && !initializing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= ((request && !refuse) || held) && initializing;
    end
  end

  assign buffer_write = execute && cmd == TAB_BUF_WRITE;
  assign buffer_read  = execute && cmd == TAB_BUF_READ;
  assign row_start    = execute && cmd[1];

  // row command in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= 1'b0;
      accepted <= 1'b0;
    end else if (row_done) begin
      pending  <= 1'b0;
      accepted <= 1'b0;
    end else if (row_start) begin
      pending  <= 1'b1;
    end else if (row_accept) begin
      accepted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_write <= cmd == TAB_ROW_WRITE;
      row_dest  <= addr;
    end
  end

  assign row_request = pending && !accepted;
  assign busy        = request || held || pending;

  // row buffer
  // The gate opens on any request in hand rather than on the decoded
  // buffer write, which lies several gate levels deeper.
  assign enable_row_buffer = row_load || request || held;

  flu_clock_gate u_gate_row_buffer (
    .clk         (clk),
    .enable      (enable_row_buffer),
    .test_enable (scan_en),
    .gated_clk   (clk_row_buffer)
  );

  always_ff @(posedge clk_row_buffer) begin
    if (row_load) begin
      row_buffer <= row_read;
    end else if (buffer_write) begin
      // Constant offsets, because Yosys read a variable part-select here as
      // a write of word 0 alone, which the mutation runs then simulated.
      for (int w = 0; w < ROW_W / 32; w++) begin
        if (word == 2'(w)) begin
          row_buffer[32*w +: 32] <= wdata;
        end
      end
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tab_done  <= 1'b0;
      tab_err   <= 1'b0;
      tab_rdata <= '0;
    end else begin
      tab_done  <= refuse || buffer_write || buffer_read || row_done;
      tab_err   <= refuse;
      tab_rdata <= buffer_read ? row_buffer[32*word +: 32] : '0;
    end
  end

endmodule
