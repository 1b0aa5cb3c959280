// Row sequencer of the master table. We apply a message of link L on the
// four banks at once, reading two rows ahead into two slots and replacing
// bit L as the read data is captured. Each slot is written back while its
// changed rows leave on the broadcast bus, oldest row first. A software row
// command waits for both slots to empty, so it always falls between two row
// updates, and a message ends when its last row is written and every credit
// is back.
module flu_engine_sequencer
  import flu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init,

  // message buffer
  input  logic              full,
  input  logic [LINK_W-1:0] full_link,
  output logic [7:0]        column_row,
  input  logic [3:0]        column_bits,
  output logic              release_buffer,

  // software row command
  input  logic              row_request,
  input  logic              row_write,
  input  logic [DEST_W-1:0] row_dest,
  input  logic [ROW_W-1:0]  row_buffer,
  output logic              row_accept,
  output logic              row_load,
  output logic [ROW_W-1:0]  row_read,
  output logic              row_done,

  // master banks
  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [7:0]        bank_addr,
  output logic [ROW_W-1:0]  bank_wdata [4],
  input  logic [ROW_W-1:0]  bank_rdata [4],

  // broadcast
  output logic              bc_valid,
  output logic [DEST_W-1:0] bc_dest,
  output logic [ROW_W-1:0]  bc_row,
  output logic              send,
  input  logic              can_send,
  input  logic              all_back,

  // end of a message
  output logic              restart,
  output logic [LINK_W-1:0] restart_link,

  output logic              initializing,
  output logic              busy,

  input  logic              scan_en
);

  logic [7:0]        init_row;

  logic              applying;
  logic [LINK_W-1:0] link;
  logic [LINKS-1:0]  link_select;
  logic [8:0]        next_row;
  logic              start;
  logic              finish;

  logic [1:0]        slot_busy;
  logic [1:0]        slot_captured;
  logic [1:0]        slot_written;
  logic [7:0]        slot_row [2];
  logic [3:0]        slot_pending [2];
  logic [ROW_W-1:0]  slot_data [2][4];
  logic              older;

  logic              read_valid;
  logic              read_software;
  logic              read_slot;
  logic [1:0]        read_bank;
  logic [3:0]        read_bits;
  logic [3:0]        changed;

  logic              software_pending;

  logic [1:0]        write_ready;
  logic              write_slot;
  logic              slots_empty;
  logic              free_slot;
  logic              do_write;
  logic              do_read;
  logic              do_software;

  logic [1:0]        capture;
  logic              capture_any;
  logic              clk_slot;
  logic [1:0]        allocate;
  logic [1:0]        free_now;
  logic [1:0]        busy_next;
  logic [3:0]        remaining [2];
  logic [3:0]        pending_next [2];
  logic [1:0]        blocked;
  logic [1:0]        candidate;
  logic              select_slot;
  logic [3:0]        select_pending;
  logic [1:0]        select_bank;
  logic [3:0]        select_mask;
  logic              send_software;

  // table initialization
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      initializing <= 1'b1;
      init_row     <= '0;
    end else if (initializing) begin
      initializing <= init_row != 8'd255;
      init_row     <= init_row + 8'd1;
    end
  end

  // message start and end
  assign start          = full && !applying && !initializing;
  assign finish         = applying && next_row[8] && slots_empty && all_back;
  assign release_buffer = finish;
  assign link_select    = LINKS'(1) << link;
  assign column_row     = next_row[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applying <= 1'b0;
      link     <= '0;
      next_row <= '0;
    end else if (start) begin
      applying <= 1'b1;
      link     <= full_link;
      next_row <= '0;
    end else begin
      if (finish) begin
        applying <= 1'b0;
      end
      if (do_read) begin
        next_row <= next_row + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart      <= 1'b0;
      restart_link <= '0;
    end else begin
      restart      <= finish;
      restart_link <= link;
    end
  end

  // port of the four banks: write-back first, then software, then reads
  assign write_ready[0] = slot_captured[0] && !slot_written[0];
  assign write_ready[1] = slot_captured[1] && !slot_written[1];
  assign write_slot     = write_ready[older] ? older : !older;
  assign slots_empty    = slot_busy == 2'b00;
  assign free_slot      = slot_busy[0];
  assign do_write       = |write_ready;
  assign do_software    = row_request && slots_empty;
  assign do_read        = applying && !next_row[8] && !(&slot_busy) && !row_request && !do_write;

  always_comb begin
    bank_addr = next_row[7:0];
    if (initializing) begin
      bank_addr = init_row;
    end else if (do_write) begin
      bank_addr = slot_row[write_slot];
    end else if (do_software) begin
      bank_addr = row_dest[9:2];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic software_bank;

    assign software_bank = do_software && row_dest[1:0] == 2'(b);
    assign bank_ce[b]    = initializing || do_write || do_read || software_bank;
    assign bank_we[b]    = initializing || do_write || (software_bank && row_write);
    assign bank_wdata[b] = do_write ? slot_data[write_slot][b] : row_buffer & {ROW_W{!initializing}};

    assign changed[b] = (|(bank_rdata[b] & link_select)) != read_bits[b];
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= do_read || (do_software && !row_write);
    end
  end

  always_ff @(posedge clk) begin
    read_software <= do_software;
    read_slot     <= free_slot;
    read_bank     <= row_dest[1:0];
    read_bits     <= column_bits;
  end

  // slot data clock gate
  // One gate serves both slots, because a gate for each slot would put one
  // register array on two clocks.
  assign capture_any = |capture;

  flu_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (capture_any),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  // slot bookkeeping
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign capture[s]      = read_valid && !read_software && read_slot == 1'(s);
    assign allocate[s]     = do_read && free_slot == 1'(s);
    assign remaining[s]    = slot_pending[s] & ~(select_mask & {4{send && !send_software && select_slot == 1'(s)}});
    assign pending_next[s] = capture[s] ? changed : remaining[s];

    // A slot is never captured and freed in one cycle, so the freeing
    // looks only at the rows still to send and stays off the read data.
    assign free_now[s]     = slot_captured[s] && remaining[s] == 4'd0
                             && (slot_written[s] || (do_write && write_slot == 1'(s)));
    assign busy_next[s]    = allocate[s] || (slot_busy[s] && !free_now[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[s]     <= 1'b0;
        slot_captured[s] <= 1'b0;
        slot_written[s]  <= 1'b0;
        slot_pending[s]  <= '0;
      end else begin
        slot_busy[s]    <= busy_next[s];
        slot_pending[s] <= pending_next[s];
        if (allocate[s] || free_now[s]) begin
          slot_captured[s] <= 1'b0;
          slot_written[s]  <= 1'b0;
        end else begin
          slot_captured[s] <= slot_captured[s] || capture[s];
          slot_written[s]  <= slot_written[s] || (do_write && write_slot == 1'(s));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[s]) begin
        slot_row[s] <= next_row[7:0];
      end
    end

    // bit L replaced as the row is captured
    for (genvar b = 0; b < 4; b++) begin : g_row
      always_ff @(posedge clk_slot) begin
        if (capture[s]) begin
          slot_data[s][b] <= (bank_rdata[b] & ~link_select) | ({ROW_W{read_bits[b]}} & link_select);
        end
      end
    end
  end

  // older of two busy slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (busy_next == 2'b01) begin
      older <= 1'b0;
    end else if (busy_next == 2'b10) begin
      older <= 1'b1;
    end else if (busy_next == 2'b11 && allocate != 2'b00) begin
      older <= allocate[0];
    end
  end

  // broadcast choice: a software row first, then the oldest changed row
  for (genvar s = 0; s < 2; s++) begin : g_choice
    assign blocked[s]   = older != 1'(s) && slot_busy[1 - s]
                          && (!slot_captured[1 - s] || slot_pending[1 - s] != 4'd0);
    assign candidate[s] = slot_captured[s] && slot_pending[s] != 4'd0 && !blocked[s];
  end

  assign select_slot    = !candidate[0];
  assign select_pending = slot_pending[select_slot];

  always_comb begin
    select_bank = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (select_pending[b]) begin
        select_bank = 2'(b);
      end
    end
  end

  assign select_mask   = 4'b0001 << select_bank;
  assign send_software = software_pending;
  assign send          = can_send && (software_pending || |candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_dest  <= '0;
      bc_row   <= '0;
    end else begin
      bc_valid <= send;
      if (send && send_software) begin
        bc_dest <= row_dest;
        bc_row  <= row_buffer;
      end else if (send) begin
        bc_dest <= {slot_row[select_slot], select_bank};
        bc_row  <= slot_data[select_slot][select_bank];
      end
    end
  end

  // software row command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      software_pending <= 1'b0;
    end else if (do_software && row_write) begin
      software_pending <= 1'b1;
    end else if (send) begin
      software_pending <= 1'b0;
    end
  end

  assign row_accept = do_software;
  assign row_load   = read_valid && read_software;
  assign row_read   = bank_rdata[read_bank];
  assign row_done   = row_load || (send && send_software);

  assign busy = initializing || applying || !slots_empty || read_valid || software_pending;

endmodule
