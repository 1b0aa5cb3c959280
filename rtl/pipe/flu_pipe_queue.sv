// Write queue for the engine's broadcast rows. The rows share one entry
// array, and each reach bank keeps its own rows in arrival order as a linked
// list through the entries. Every cycle the oldest row of each bank that no
// read uses is written, and a row still queued after STARVE_CYCLES cycles
// asks for a slot with no header. One credit goes back for every row written.
module flu_pipe_queue
  import flu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // broadcast from the engine
  input  logic               bc_valid,
  input  logic [DEST_W-1:0]  bc_dest,
  input  logic [ROW_W-1:0]   bc_row,
  output logic               bc_credit,

  // write slots of the reach banks
  input  logic [3:0]         bank_busy,
  input  logic               blocked,
  output logic [3:0]         write_en,
  output logic [7:0]         write_addr [4],
  output logic [ROW_W-1:0]   write_data [4],

  output logic               force_slot,
  output logic               empty
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int PHASE_W = $clog2(STARVE_CYCLES);

  logic                   in_valid;
  logic [DEST_W-1:0]      in_dest;
  logic [ROW_W-1:0]       in_row;

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [7:0]             entry_addr  [QUEUE_DEPTH];
  logic [ROW_W-1:0]       entry_row   [QUEUE_DEPTH];
  logic [INDEX_W-1:0]     entry_next  [QUEUE_DEPTH];
  logic [PHASE_W-1:0]     entry_stamp [QUEUE_DEPTH];

  logic [COUNT_W-1:0]     bank_count [4];
  logic [QUEUE_DEPTH-1:0] bank_head  [4];
  logic [INDEX_W-1:0]     bank_tail  [4];
  logic [INDEX_W-1:0]     head_next  [4];
  logic [3:0]             joins;

  logic                   alloc;
  logic                   alloc_found;
  logic [INDEX_W-1:0]     alloc_index;
  logic [QUEUE_DEPTH-1:0] alloc_select;
  logic [QUEUE_DEPTH-1:0] retire;
  logic [2:0]             written;

  logic [PHASE_W-1:0]     phase;
  logic [COUNT_W-1:0]     credits_owed;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_dest <= bc_dest;
    in_row  <= bc_row;
  end

  // lowest free entry
  always_comb begin
    alloc_found = 1'b0;
    alloc_index = '0;
    for (int i = QUEUE_DEPTH-1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        alloc_found = 1'b1;
        alloc_index = INDEX_W'(i);
      end
    end
  end

  assign alloc        = in_valid && alloc_found;
  assign alloc_select = QUEUE_DEPTH'(alloc) << alloc_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      joins[b] = alloc && (in_dest[1:0] == 2'(b));
    end
  end

  // oldest row of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_en[b]   = (bank_count[b] != '0) && !bank_busy[b] && !blocked;
      write_addr[b] = '0;
      write_data[b] = '0;
      head_next[b]  = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        write_addr[b] = write_addr[b] | (entry_addr[i] & {8{bank_head[b][i]}});
        write_data[b] = write_data[b] | (entry_row[i] & {ROW_W{bank_head[b][i]}});
        head_next[b]  = head_next[b] | (entry_next[i] & {INDEX_W{bank_head[b][i]}});
      end
    end
  end

  always_comb begin
    retire  = '0;
    written = '0;
    for (int b = 0; b < 4; b++) begin
      if (write_en[b]) begin
        retire  = retire | bank_head[b];
        written = written + 3'd1;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire) | alloc_select;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_addr[alloc_index]  <= in_dest[9:2];
      entry_row[alloc_index]   <= in_row;
      entry_stamp[alloc_index] <= phase;
    end
    for (int b = 0; b < 4; b++) begin
      if (joins[b] && bank_count[b] != '0) begin
        entry_next[bank_tail[b]] <= alloc_index;
      end
    end
  end

  // bank lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_count[b] <= '0;
        bank_head[b]  <= '0;
        bank_tail[b]  <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_count[b] <= bank_count[b] + COUNT_W'(joins[b]) - COUNT_W'(write_en[b]);
        if (joins[b]) begin
          bank_tail[b] <= alloc_index;
        end
        if (joins[b] && (bank_count[b] == '0 || (bank_count[b] == COUNT_W'(1) && write_en[b]))) begin
          bank_head[b] <= alloc_select;
        end else if (write_en[b] && bank_count[b] > COUNT_W'(1)) begin
          bank_head[b] <= QUEUE_DEPTH'(1) << head_next[b];
        end else if (write_en[b]) begin
          bank_head[b] <= '0;
        end
      end
    end
  end

  // starvation: an entry stamped with the phase of its arrival sees that
  // phase again once every STARVE_CYCLES cycles in the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == PHASE_W'(STARVE_CYCLES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + PHASE_W'(1);
    end
  end

  always_comb begin
    force_slot = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      force_slot = force_slot | (entry_valid[i] && !retire[i] && entry_stamp[i] == phase);
    end
  end

  // credits, one pulse a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      bc_credit    <= 1'b0;
    end else begin
      credits_owed <= credits_owed + COUNT_W'(written) - COUNT_W'(credits_owed != '0);
      bc_credit    <= credits_owed != '0;
    end
  end

  assign empty = !in_valid && entry_valid == '0 && credits_owed == '0;

endmodule
