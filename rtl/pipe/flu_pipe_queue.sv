// Write queue for the engine's broadcast rows. Each reach bank keeps its
// oldest row in a head register, written in any slot where no read uses the
// bank. Younger rows wait in one shared array, linked in arrival order for
// each bank, and one of them a cycle moves up to its head register. A row
// that waits STARVE_CYCLES asks for a slot with no header, and every row
// written returns one credit.
module flu_pipe_queue
  import flu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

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
  output logic [3:0]         starving,
  output logic               empty
);

  // one bank alone can hold every credited row
  localparam int ENTRIES = QUEUE_DEPTH - 1;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int OWED_W  = $clog2(QUEUE_DEPTH + 1);
  localparam int WAIT_W  = $clog2(STARVE_CYCLES + 1);

  logic                  in_valid;
  logic [DEST_W-1:0]     in_dest;
  logic [ROW_W-1:0]      in_row;
  logic [1:0]            in_bank;

  logic [3:0]            head_valid;
  logic [WAIT_W-1:0]     head_wait [4];

  logic [ENTRIES-1:0]    entry_valid;
  logic [7:0]            entry_addr  [ENTRIES];
  logic [ROW_W-1:0]      entry_row   [ENTRIES];
  logic [INDEX_W-1:0]    entry_next  [ENTRIES];

  logic [COUNT_W-1:0]    list_count [4];
  logic [ENTRIES-1:0]    list_head  [4];
  logic [INDEX_W-1:0]    list_tail  [4];

  logic [3:0]            head_free;
  logic [1:0]            turn;
  logic                  move;
  logic [1:0]            move_bank;
  logic [1:0]            turn_next;
  logic [1:0]            pick;
  logic [3:0]            listed;
  logic [3:0]            listed_next;
  logic [3:0]            moved;
  logic [3:0]            head_valid_next;
  logic [3:0]            candidate;
  logic [COUNT_W-1:0]    list_count_next [4];
  logic [ENTRIES-1:0]    move_select;
  logic [7:0]            move_addr;
  logic [ROW_W-1:0]      move_row;
  logic [INDEX_W-1:0]    move_next;

  logic                  direct;
  logic                  alloc;
  logic                  alloc_found;
  logic [INDEX_W-1:0]    alloc_index;
  logic [ENTRIES-1:0]    alloc_select;
  logic [3:0]            joins;
  logic [2:0]            written;

  logic [OWED_W-1:0]     credits_owed;

  logic [3:0]            head_load;
  logic [ENTRIES-1:0]    entry_load;
  logic                  clk_next;
  logic                  lists_load;
  logic                  clk_lists;

  // input register. The valid flop has no reset, so a transfer in the first
  // cycle after reset is kept while the partition's registered reset is
  // still low. The sender holds bc_valid low during reset, which clears it.
  always_ff @(posedge clk) begin
    in_valid <= bc_valid;
  end

  always_ff @(posedge clk) begin
    in_dest <= bc_dest;
    in_row  <= bc_row;
  end

  assign in_bank = in_dest[1:0];

  // head writes
  always_comb begin
    written = '0;
    for (int b = 0; b < 4; b++) begin
      write_en[b]  = head_valid[b] && !bank_busy[b] && !blocked;
      head_free[b] = !head_valid[b] || write_en[b];
      written      = written + 3'(write_en[b]);
    end
  end

  // one move from the array a cycle. The bank for the next cycle's move is
  // picked ahead from registered state only, preferring empty heads and
  // otherwise taking turns, so that the wide read mux starts from flops. A
  // pick that turns out to have nothing to move costs one cycle.
  assign move        = listed[move_bank] && head_free[move_bank];
  assign move_select = list_head[move_bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      moved[b]           = move && move_bank == 2'(b);
      list_count_next[b] = list_count[b] + COUNT_W'(joins[b]) - COUNT_W'(moved[b]);
      listed_next[b]     = list_count_next[b] != '0;
      head_valid_next[b] = (direct && in_bank == 2'(b)) || moved[b] || (head_valid[b] && !write_en[b]);
      candidate[b]       = (listed[b] && !(move_bank == 2'(b) && list_count[b] == COUNT_W'(1)))
                           || (in_valid && in_bank == 2'(b) && head_valid[b]);
    end
    turn_next = move ? move_bank + 2'd1 : turn;
    pick      = turn;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(turn + 2'(k))]) begin
        pick = 2'(turn + 2'(k));
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(turn + 2'(k))] && !head_valid[2'(turn + 2'(k))]) begin
        pick = 2'(turn + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn      <= '0;
      move_bank <= '0;
      listed    <= '0;
    end else begin
      turn      <= turn_next;
      move_bank <= pick;
      listed    <= listed_next;
    end
  end

  always_comb begin
    move_addr  = '0;
    move_row   = '0;
    move_next  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      move_addr  = move_addr | (entry_addr[i] & {8{move_select[i]}});
      move_row   = move_row | (entry_row[i] & {ROW_W{move_select[i]}});
      move_next  = move_next | (entry_next[i] & {INDEX_W{move_select[i]}});
    end
  end

  // a new row skips the array when its bank has nothing else waiting
  assign direct = in_valid && !listed[in_bank] && head_free[in_bank];

  always_comb begin
    alloc_found = 1'b0;
    alloc_index = '0;
    for (int i = ENTRIES-1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        alloc_found = 1'b1;
        alloc_index = INDEX_W'(i);
      end
    end
  end

  assign alloc        = in_valid && !direct && alloc_found;
  assign alloc_select = ENTRIES'(alloc) << alloc_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      joins[b] = alloc && in_bank == 2'(b);
    end
  end

  // head registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  // A head loads from a new row of its bank or from the move picked for it.
  // The gate enables come from flops and cover every direct load and move.
  for (genvar b = 0; b < 4; b++) begin : g_head
    logic             clk_head;
    logic [7:0]       addr;
    logic [ROW_W-1:0] row;

    assign head_load[b] = (in_valid && in_bank == 2'(b)) || (listed[b] && move_bank == 2'(b));

    flu_clock_gate u_gate_head (
      .clk         (clk),
      .enable      (head_load[b]),
      .test_enable (scan_en),
      .gated_clk   (clk_head)
    );

    always_ff @(posedge clk_head) begin
      if (direct && in_bank == 2'(b)) begin
        addr <= in_dest[9:2];
        row  <= in_row;
      end else if (moved[b]) begin
        addr <= move_addr;
        row  <= move_row;
      end
    end

    assign write_addr[b] = addr;
    assign write_data[b] = row;
  end

  // array entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(move_select & {ENTRIES{move}})) | alloc_select;
    end
  end

  // An entry is clocked when a row arrives and it is the lowest free entry.
  // That covers every allocation and leaves out the direct-write term, which
  // is too deep for a gate enable.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             clk_entry;
    logic [7:0]       addr;
    logic [ROW_W-1:0] row;

    if (i == 0) begin : g_first
      assign entry_load[i] = in_valid && !entry_valid[i];
    end else begin : g_next
      assign entry_load[i] = in_valid && !entry_valid[i] && &entry_valid[i-1:0];
    end

    flu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      if (alloc_select[i]) begin
        addr <= in_dest[9:2];
        row  <= in_row;
      end
    end

    assign entry_addr[i] = addr;
    assign entry_row[i]  = row;
  end

  // links, written only when a row arrives
  flu_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_next)
  );

  always_ff @(posedge clk_next) begin
    for (int b = 0; b < 4; b++) begin
      if (joins[b] && listed[b]) begin
        entry_next[list_tail[b]] <= alloc_index;
      end
    end
  end

  // Bank lists through the array. They change only when a row arrives or a
  // listed row moves up.
  assign lists_load = !rst_n || in_valid || listed != '0;

  flu_clock_gate u_gate_lists (
    .clk         (clk),
    .enable      (lists_load),
    .test_enable (scan_en),
    .gated_clk   (clk_lists)
  );

  always_ff @(posedge clk_lists) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        list_count[b] <= '0;
        list_head[b]  <= '0;
        list_tail[b]  <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        list_count[b] <= list_count_next[b];
        if (joins[b]) begin
          list_tail[b] <= alloc_index;
        end
        if (moved[b]) begin
          if (list_count[b] > COUNT_W'(1)) begin
            list_head[b] <= ENTRIES'(1) << move_next;
          end else if (joins[b]) begin
            list_head[b] <= alloc_select;
          end else begin
            list_head[b] <= '0;
          end
        end else if (joins[b] && list_count[b] == '0) begin
          list_head[b] <= alloc_select;
        end
      end
    end
  end

  // Starvation. Only the oldest row of each bank counts its wait, from the
  // cycle it reached the head register, and asks for a slot FORCE_LEAD
  // cycles before it has waited STARVE_CYCLES. From then on it is starving,
  // a flag of registers alone, and a software read of its bank yields the
  // bank's free slots to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        head_wait[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if ((direct && in_bank == 2'(b)) || moved[b]) begin
          head_wait[b] <= '0;
        end else if (head_valid[b] && !write_en[b] && head_wait[b] != WAIT_W'(STARVE_CYCLES - FORCE_LEAD)) begin
          head_wait[b] <= head_wait[b] + WAIT_W'(1);
        end
      end
    end
  end

  always_comb begin
    force_slot = 1'b0;
    for (int b = 0; b < 4; b++) begin
      starving[b] = head_valid[b] && head_wait[b] == WAIT_W'(STARVE_CYCLES - FORCE_LEAD);
      force_slot  = force_slot | (starving[b] && !write_en[b]);
    end
  end

  // credits, one pulse a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      bc_credit    <= 1'b0;
    end else begin
      credits_owed <= credits_owed + OWED_W'(written) - OWED_W'(credits_owed != '0);
      bc_credit    <= credits_owed != '0;
    end
  end

  assign empty = !in_valid && head_valid == '0 && entry_valid == '0 && credits_owed == '0;

endmodule
