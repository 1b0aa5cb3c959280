// Software table access. One request is held at a time, waits while the
// tables are initialized and is refused in MBIST hold. Row buffer commands
// finish at once, and row commands take one slot of their macro, which is
// forced after STARVE_CYCLES of waiting. Read data is loaded into the row
// buffer in the cycle after the slot.
module flu_pipe_table
  import flu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // table bus
  input  logic               tab_valid,
  input  logic [1:0]         tab_cmd,
  input  logic [1:0]         tab_table,
  input  logic [DEST_W-1:0]  tab_addr,
  input  logic [1:0]         tab_word,
  input  logic [31:0]        tab_wdata,
  output logic               tab_done,
  output logic               tab_err,
  output logic [31:0]        tab_rdata,

  // requests wait during initialization and are refused in MBIST hold
  input  logic               init_hold,
  input  logic               bist_hold,

  // free macros, slots with no header, and no slots at all
  input  logic [3:0]         reach_free,
  input  logic [WEIGHT_MACROS-1:0] weight_free,
  input  logic               bubble,
  input  logic               blocked,
  output logic               reach_claim,
  output logic               reach_read,
  output logic               weight_read,
  output logic               weight_write,
  output logic               pointer_read,
  output logic               pointer_write,
  output logic [DEST_W-1:0]  dest,
  output logic [ROW_W-1:0]   row_buffer,

  // read data, in the cycle after the slot
  input  logic [ROW_W-1:0]   reach_row,
  input  logic [ROW_W-1:0]   weight_row,
  input  logic [63:0]        pointer_row,

  output logic               force_slot,
  output logic               busy
);

  localparam int WAIT_W        = $clog2(STARVE_CYCLES + 1);
  localparam int DESTS_PER_ROW = ROW_W / WEIGHT_ROW_W;

  typedef enum logic [1:0] {
    IDLE,
    HELD,
    SLOT,
    READ
  } state_t;

  state_t            state;
  logic              in_valid;
  logic [1:0]        in_cmd;
  logic [1:0]        in_table;
  logic [DEST_W-1:0] in_addr;
  logic [1:0]        in_word;
  logic [31:0]       in_wdata;

  logic [1:0]        req_cmd;
  logic [1:0]        req_table;
  logic [1:0]        req_word;
  logic [31:0]       req_wdata;
  logic [WAIT_W-1:0] waited;

  logic                     is_row_cmd;
  logic                     is_write;
  logic                     refused;
  logic [WEIGHT_MACROS-1:0] weight_match;
  logic                     slot_open;
  logic                     take;
  logic                     start;
  logic                     bounce;
  logic                     finish;
  logic [31:0]              word_out;

  logic                     request_load;
  logic                     buffer_load;
  logic                     clk_request;
  logic                     clk_row_buffer;

  // input register. The valid flop has no reset, so a transfer in the first
  // cycle after reset is kept while the partition's registered reset is
  // still low. The sender holds tab_valid low during reset, which clears it.
  always_ff @(posedge clk) begin
    in_valid <= tab_valid;
  end

  always_ff @(posedge clk) begin
    in_cmd   <= tab_cmd;
    in_table <= tab_table;
    in_addr  <= tab_addr;
    in_word  <= tab_word;
    in_wdata <= tab_wdata;
  end

  // request decode
  assign is_row_cmd = req_cmd == TAB_ROW_READ || req_cmd == TAB_ROW_WRITE;
  assign is_write   = req_cmd == TAB_ROW_WRITE;
  assign refused    = is_row_cmd && (req_table == 2'd3 || (req_table == TABLE_REACH && is_write));
  assign word_out   = row_buffer[32*req_word +: 32];

  // slot requests. Reach and weight accesses take any slot that leaves
  // their macro free, and pointer accesses a slot with no header.
  always_comb begin
    for (int m = 0; m < WEIGHT_MACROS; m++) begin
      weight_match[m] = int'(dest[1:0]) / DESTS_PER_ROW == m;
    end
    case (req_table)
      TABLE_REACH:  slot_open = reach_free[dest[1:0]];
      TABLE_WEIGHT: slot_open = |(weight_free & weight_match);
      default:      slot_open = bubble;
    endcase
  end

  assign take          = state == SLOT && !blocked && slot_open;
  assign reach_claim   = state == SLOT && !blocked && req_table == TABLE_REACH;
  assign reach_read    = take && req_table == TABLE_REACH;
  assign weight_read   = take && req_table == TABLE_WEIGHT && !is_write;
  assign weight_write  = take && req_table == TABLE_WEIGHT && is_write;
  assign pointer_read  = take && req_table == TABLE_POINTER && !is_write;
  assign pointer_write = take && req_table == TABLE_POINTER && is_write;

  assign start  = state == HELD && !init_hold && !bist_hold;
  assign bounce = state == HELD && !init_hold && bist_hold;
  assign finish = (start && (!is_row_cmd || refused)) || bounce || state == READ;

  // request register, which takes no request while one is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (start && is_row_cmd && !refused) begin
            state <= SLOT;
          end else if (start || bounce) begin
            state <= IDLE;
          end
        end
        SLOT: begin
          if (take) begin
            state <= READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign request_load = state == IDLE && in_valid;

  flu_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    if (state == IDLE && in_valid) begin
      req_cmd   <= in_cmd;
      req_table <= in_table;
      dest      <= in_addr;
      req_word  <= in_word;
      req_wdata <= in_wdata;
    end
  end

  // slot wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (state != SLOT) begin
      waited <= '0;
    end else if (waited != WAIT_W'(STARVE_CYCLES - FORCE_LEAD)) begin
      waited <= waited + WAIT_W'(1);
    end
  end

  assign force_slot = state == SLOT && !take && waited == WAIT_W'(STARVE_CYCLES - FORCE_LEAD);

  // Row buffer. The gate opens in reset, for a buffer write held before the
  // slot checks, and for every read data load.
  assign buffer_load = !rst_n || (state == HELD && req_cmd == TAB_BUF_WRITE) || (state == READ && !is_write);

  flu_clock_gate u_gate_row_buffer (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (clk_row_buffer)
  );

  always_ff @(posedge clk_row_buffer) begin
    if (!rst_n) begin
      row_buffer <= '0;
    end else if (start && req_cmd == TAB_BUF_WRITE) begin
      // Constant offsets, because Yosys read a variable part-select here as
      // a write of word 0 alone, which the mutation runs then simulated.
      for (int w = 0; w < ROW_W / 32; w++) begin
        if (req_word == 2'(w)) begin
          row_buffer[32*w +: 32] <= req_wdata;
        end
      end
    end else if (state == READ && !is_write && req_table == TABLE_REACH) begin
      row_buffer <= reach_row;
    end else if (state == READ && !is_write && req_table == TABLE_WEIGHT) begin
      row_buffer <= weight_row;
    end else if (state == READ && !is_write) begin
      row_buffer <= {{(ROW_W-64){1'b0}}, pointer_row};
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tab_done  <= 1'b0;
      tab_err   <= 1'b0;
      tab_rdata <= '0;
    end else begin
      tab_done  <= finish;
      tab_err   <= (start && refused) || bounce;
      tab_rdata <= (start && req_cmd == TAB_BUF_READ) ? word_out : '0;
    end
  end

  assign busy = state != IDLE;

endmodule
