// Lookup pipe partition. A header taken at the port reads its reach row,
// weights and pointer at edge 2, and is weighted, scaled and searched down to
// one link by edge 10, where its result leaves. The pipe never stalls. Its
// only flow control is hdr_ready, which falls during initialization, in
// MBIST hold and for one cycle when a queued row or a table request has
// waited too long for a slot.
module flu_pipe
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // header and result
  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [HDR_W-1:0]      hdr_data,
  output logic                  res_valid,
  output logic [RES_W-1:0]      res_data,

  // broadcast row writes from the engine
  input  logic                  bc_valid,
  input  logic [DEST_W-1:0]     bc_dest,
  input  logic [ROW_W-1:0]      bc_row,
  output logic                  bc_credit,
  input  logic [LINKS-1:0]      link_up,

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
  input  logic [PIPE_CHAINS-1:0] scan_in,
  output logic [PIPE_CHAINS-1:0] scan_out
);

  localparam int WEIGHT_COLLARS = WEIGHT_MACROS;
  localparam int COLLARS        = 4 + WEIGHT_COLLARS + 1;
  localparam int CARRY_W        = LINKS + WEIGHT_ROW_W + 2 + LINK_W + TAG_W;

  logic                     reset_n;

  logic                     valid_1;
  logic [HDR_W-1:0]         header_1;
  logic [DEST_W-1:0]        dest_1;
  logic [1:0]               mode_1;
  logic [LINKS-1:0]         link_up_q;

  logic                     bist_hold_q;
  logic                     bist_en_q;
  logic [1:0]               bist_op_q;
  logic [7:0]               bist_addr_q;
  logic                     bist_data_q;
  logic                     bist_init_q;

  logic [7:2]               valid_stage;
  logic [1:0]               mode_2;
  logic [HASH_W-1:0]        hash_2;
  logic [LINK_W-1:0]        source_2;
  logic [TAG_W-1:0]         tag_2;
  logic [1:0]               mode_3;
  logic [HASH_W-1:0]        hash_3;
  logic [LINK_W-1:0]        source_3;
  logic [TAG_W-1:0]         tag_3;
  logic [HASH_W-1:0]        operand_4;
  logic [HASH_W-1:0]        operand_5;

  logic                     force_slot;
  logic                     forced;
  logic                     init_busy;
  logic [7:0]               init_row;

  logic [3:0]               reach_busy;
  logic [3:0]               queue_write;
  logic [7:0]               queue_addr [4];
  logic [ROW_W-1:0]         queue_data [4];
  logic                     queue_force;
  logic [3:0]               queue_starving;
  logic                     queue_empty;

  logic                     lookup_read;
  logic [3:0]               reach_free;
  logic [3:0]               table_reach_free;
  logic [WEIGHT_MACROS-1:0] weight_free;
  logic                     sw_reach_claim;
  logic                     sw_reach_read;
  logic                     sw_weight_read;
  logic                     sw_weight_write;
  logic                     sw_pointer_read;
  logic                     sw_pointer_write;
  logic [DEST_W-1:0]        sw_dest;
  logic [ROW_W-1:0]         row_buffer;
  logic [ROW_W-1:0]         reach_row;
  logic [ROW_W-1:0]         weight_row;
  logic [63:0]              pointer_row;
  logic                     table_force;
  logic                     table_busy;

  logic [3:0]               reach_ce;
  logic [3:0]               reach_we;
  logic [7:0]               reach_addr [4];
  logic [ROW_W-1:0]         reach_wdata [4];
  logic [ROW_W-1:0]         reach_rdata [4];
  logic [WEIGHT_COLLARS-1:0] weight_ce;
  logic [WEIGHT_COLLARS-1:0] weight_we;
  logic [7:0]               weight_addr [WEIGHT_COLLARS];
  logic [ROW_W-1:0]         weight_wdata;
  logic [ROW_W-1:0]         weight_rdata [WEIGHT_COLLARS];

  logic                     file_ren;
  logic [6:0]               file_raddr;
  logic [63:0]              file_rdata;
  logic                     file_wen;
  logic [6:0]               file_waddr;
  logic [63:0]              file_wdata;
  logic [63:0]              file_wmask;

  logic [LINKS-1:0]         eligible_3;
  logic [WEIGHT_ROW_W-1:0]  weights_3;
  logic [POINTER_W-1:0]     pointer_3;
  logic [TOTAL_W-1:0]       total_5;
  logic [TOTAL_W-1:0]       select_7;
  logic                     no_route_7;
  logic [TOTAL_W-1:0]       prefix_7 [1:WEIGHT_GROUPS-1];
  logic [LINKS-1:0]         eligible_7;
  logic [WEIGHT_ROW_W-1:0]  weights_7;
  logic [1:0]               mode_7;
  logic [LINK_W-1:0]        source_7;
  logic [TAG_W-1:0]         tag_7;
  logic                     search_busy;

  logic [COLLARS-1:0]       collar_fail;
  logic [7:0]               collar_fail_addr [COLLARS];

  logic                     clk_stage2;
  logic                     clk_stage3;
  logic                     clk_operand4;
  logic                     clk_operand5;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset, registered once on entry
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_1     <= 1'b0;
      bist_hold_q <= 1'b0;
      bist_en_q   <= 1'b0;
      bist_op_q   <= BIST_NOP;
      bist_init_q <= 1'b0;
    end else begin
      valid_1     <= hdr_valid && hdr_ready;
      bist_hold_q <= bist_hold;
      bist_en_q   <= bist_en;
      bist_op_q   <= bist_op;
      bist_init_q <= bist_init;
    end
  end

  always_ff @(posedge clk) begin
    header_1    <= hdr_data;
    link_up_q   <= link_up;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  assign dest_1 = header_1[HDR_DEST_LSB +: DEST_W];
  assign mode_1 = header_1[HDR_MODE_LSB +: 2];

  // header ready. A forced slot reaches stage 1 two cycles after its
  // request, so a request is not repeated in the cycle after one was made.
  assign force_slot = (queue_force || table_force) && !forced;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_ready <= 1'b0;
      forced    <= 1'b0;
    end else begin
      hdr_ready <= !init_busy && !bist_init_q && !bist_hold_q && !bist_en_q && !force_slot;
      forced    <= force_slot;
    end
  end

  // table initialization
  flu_pipe_init u_init (
    .clk   (clk),
    .rst_n (reset_n),
    .start (bist_init_q),
    .busy  (init_busy),
    .row   (init_row)
  );

  // broadcast write queue
  flu_pipe_queue u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .bc_valid   (bc_valid),
    .bc_dest    (bc_dest),
    .bc_row     (bc_row),
    .bc_credit  (bc_credit),
    .bank_busy  (reach_busy),
    .blocked    (init_busy || bist_en_q),
    .write_en   (queue_write),
    .write_addr (queue_addr),
    .write_data (queue_data),
    .force_slot (queue_force),
    .starving   (queue_starving),
    .empty      (queue_empty)
  );

  // Software table access, in slots that the lookup leaves free. A reach
  // bank whose oldest queued row is starving is not free for the table, so
  // the row takes the slot and the read waits for the next one.
  assign lookup_read = valid_1 && !mode_1[1];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reach_free[b]       = !(lookup_read && dest_1[1:0] == 2'(b));
      table_reach_free[b] = reach_free[b] && !queue_starving[b];
    end
    for (int m = 0; m < WEIGHT_MACROS; m++) begin
      weight_free[m] = !(lookup_read && int'(dest_1[1:0]) / (ROW_W / WEIGHT_ROW_W) == m);
    end
  end

  flu_pipe_table u_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .tab_valid     (tab_valid),
    .tab_cmd       (tab_cmd),
    .tab_table     (tab_table),
    .tab_addr      (tab_addr),
    .tab_word      (tab_word),
    .tab_wdata     (tab_wdata),
    .tab_done      (tab_done),
    .tab_err       (tab_err),
    .tab_rdata     (tab_rdata),
    .init_hold     (init_busy || bist_init_q),
    .bist_hold     (bist_hold_q),
    .reach_free    (table_reach_free),
    .weight_free   (weight_free),
    .bubble        (!valid_1),
    .blocked       (init_busy || bist_en_q),
    .reach_claim   (sw_reach_claim),
    .reach_read    (sw_reach_read),
    .weight_read   (sw_weight_read),
    .weight_write  (sw_weight_write),
    .pointer_read  (sw_pointer_read),
    .pointer_write (sw_pointer_write),
    .dest          (sw_dest),
    .row_buffer    (row_buffer),
    .reach_row     (reach_row),
    .weight_row    (weight_row),
    .pointer_row   (pointer_row),
    .force_slot    (table_force),
    .busy          (table_busy)
  );

  // Reach banks closed to the queue in this slot. A software read waiting
  // for its bank holds it whether or not the lookup takes it, which keeps the
  // table's slot decision off the queue's write path. It yields the bank to a
  // starving row.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reach_busy[b] = !reach_free[b] || (sw_reach_claim && sw_dest[1:0] == 2'(b) && !queue_starving[b]);
    end
  end

  // reach and weight slots
  flu_pipe_banks u_banks (
    .clk             (clk),
    .lookup_read     (lookup_read),
    .lookup_dest     (dest_1),
    .sw_reach_read   (sw_reach_read),
    .sw_weight_read  (sw_weight_read),
    .sw_weight_write (sw_weight_write),
    .sw_dest         (sw_dest),
    .row_buffer      (row_buffer),
    .reach_busy      (reach_busy),
    .queue_write     (queue_write),
    .queue_addr      (queue_addr),
    .queue_data      (queue_data),
    .init_busy       (init_busy),
    .init_row        (init_row),
    .link_up         (link_up_q),
    .eligible        (eligible_3),
    .weights         (weights_3),
    .reach_row       (reach_row),
    .weight_row      (weight_row),
    .reach_ce        (reach_ce),
    .reach_we        (reach_we),
    .reach_addr      (reach_addr),
    .reach_wdata     (reach_wdata),
    .reach_rdata     (reach_rdata),
    .weight_ce       (weight_ce[WEIGHT_MACROS-1:0]),
    .weight_we       (weight_we[WEIGHT_MACROS-1:0]),
    .weight_addr     (weight_addr[0:WEIGHT_MACROS-1]),
    .weight_wdata    (weight_wdata),
    .weight_rdata    (weight_rdata[0:WEIGHT_MACROS-1])
  );

  // pointer read-modify-write
  flu_pipe_pointer u_pointer_rmw (
    .clk         (clk),
    .rst_n       (reset_n),
    .lookup_step (valid_1 && mode_1 == MODE_POINTER),
    .lookup_dest (dest_1),
    .sw_read     (sw_pointer_read),
    .sw_write    (sw_pointer_write),
    .sw_dest     (sw_dest),
    .row_buffer  (row_buffer[63:0]),
    .init_busy   (init_busy),
    .init_row    (init_row[6:0]),
    .pointer     (pointer_3),
    .pointer_row (pointer_row),
    .file_ren    (file_ren),
    .file_raddr  (file_raddr),
    .file_rdata  (file_rdata),
    .file_wen    (file_wen),
    .file_waddr  (file_waddr),
    .file_wdata  (file_wdata),
    .file_wmask  (file_wmask)
  );

  // macro collars
  flu_collar_256x128 u_reach0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (reach_ce[0]),
    .we             (reach_we[0]),
    .addr           (reach_addr[0]),
    .wdata          (reach_wdata[0]),
    .rdata          (reach_rdata[0]),
    .bist_en        (bist_en_q),
    .bist_op        (bist_op_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_fail      (collar_fail[0]),
    .bist_fail_addr (collar_fail_addr[0]),
    .test_mode      (test_mode)
  );

  flu_collar_256x128 u_reach1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (reach_ce[1]),
    .we             (reach_we[1]),
    .addr           (reach_addr[1]),
    .wdata          (reach_wdata[1]),
    .rdata          (reach_rdata[1]),
    .bist_en        (bist_en_q),
    .bist_op        (bist_op_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_fail      (collar_fail[1]),
    .bist_fail_addr (collar_fail_addr[1]),
    .test_mode      (test_mode)
  );

  flu_collar_256x128 u_reach2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (reach_ce[2]),
    .we             (reach_we[2]),
    .addr           (reach_addr[2]),
    .wdata          (reach_wdata[2]),
    .rdata          (reach_rdata[2]),
    .bist_en        (bist_en_q),
    .bist_op        (bist_op_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_fail      (collar_fail[2]),
    .bist_fail_addr (collar_fail_addr[2]),
    .test_mode      (test_mode)
  );

  flu_collar_256x128 u_reach3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (reach_ce[3]),
    .we             (reach_we[3]),
    .addr           (reach_addr[3]),
    .wdata          (reach_wdata[3]),
    .rdata          (reach_rdata[3]),
    .bist_en        (bist_en_q),
    .bist_op        (bist_op_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_fail      (collar_fail[3]),
    .bist_fail_addr (collar_fail_addr[3]),
    .test_mode      (test_mode)
  );

  flu_collar_256x128 u_weight0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (weight_ce[0]),
    .we             (weight_we[0]),
    .addr           (weight_addr[0]),
    .wdata          (weight_wdata),
    .rdata          (weight_rdata[0]),
    .bist_en        (bist_en_q),
    .bist_op        (bist_op_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_fail      (collar_fail[4]),
    .bist_fail_addr (collar_fail_addr[4]),
    .test_mode      (test_mode)
  );

  if (WEIGHT_MACROS > 1) begin : g_weight1
    flu_collar_256x128 u_weight1 (
      .clk            (clk),
      .rst_n          (reset_n),
      .ce             (weight_ce[1]),
      .we             (weight_we[1]),
      .addr           (weight_addr[1]),
      .wdata          (weight_wdata),
      .rdata          (weight_rdata[1]),
      .bist_en        (bist_en_q),
      .bist_op        (bist_op_q),
      .bist_addr      (bist_addr_q),
      .bist_data      (bist_data_q),
      .bist_fail      (collar_fail[5]),
      .bist_fail_addr (collar_fail_addr[5]),
      .test_mode      (test_mode)
    );
  end

  for (genvar m = 2; m < WEIGHT_COLLARS; m++) begin : g_weight
    flu_collar_256x128 u_weight (
      .clk            (clk),
      .rst_n          (reset_n),
      .ce             (weight_ce[m]),
      .we             (weight_we[m]),
      .addr           (weight_addr[m]),
      .wdata          (weight_wdata),
      .rdata          (weight_rdata[m]),
      .bist_en        (bist_en_q),
      .bist_op        (bist_op_q),
      .bist_addr      (bist_addr_q),
      .bist_data      (bist_data_q),
      .bist_fail      (collar_fail[4+m]),
      .bist_fail_addr (collar_fail_addr[4+m]),
      .test_mode      (test_mode)
    );
  end

  flu_collar_128x64 u_pointer (
    .clk            (clk),
    .rst_n          (reset_n),
    .ren            (file_ren),
    .raddr          (file_raddr),
    .rdata          (file_rdata),
    .wen            (file_wen),
    .waddr          (file_waddr),
    .wdata          (file_wdata),
    .wmask          (file_wmask),
    .bist_en        (bist_en_q),
    .bist_op        (bist_op_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_fail      (collar_fail[COLLARS-1]),
    .bist_fail_addr (collar_fail_addr[COLLARS-1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  // MBIST result
  flu_pipe_bist #(
    .MACROS (COLLARS)
  ) u_bist (
    .clk             (clk),
    .rst_n           (reset_n),
    .fail            (collar_fail),
    .fail_addr       (collar_fail_addr),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr)
  );

  // Lookup fields, edges 2 and 3. Each stage of data registers from here to
  // edge 9 loads only behind a valid header, because the result register
  // masks the fields of an empty slot.
  flu_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    mode_2   <= mode_1;
    hash_2   <= header_1[HDR_HASH_LSB +: HASH_W];
    source_2 <= header_1[HDR_SRC_LSB +: LINK_W];
    tag_2    <= header_1[HDR_TAG_LSB +: TAG_W];
  end

  flu_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    mode_3   <= mode_2;
    hash_3   <= hash_2;
    source_3 <= source_2;
    tag_3    <= tag_2;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[6:2], valid_1};
    end
  end

  // selector operand, the hash or the pointer in the top byte
  flu_clock_gate u_gate_operand4 (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_operand4)
  );

  always_ff @(posedge clk_operand4) begin
    operand_4 <= (mode_3 == MODE_POINTER) ? {pointer_3, {(HASH_W-POINTER_W){1'b0}}} : hash_3;
  end

  flu_clock_gate u_gate_operand5 (
    .clk         (clk),
    .enable      (valid_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_operand5)
  );

  always_ff @(posedge clk_operand5) begin
    operand_5 <= operand_4;
  end

  // group weighting and prefix sums
  flu_pipe_weigh u_weigh (
    .clk      (clk),
    .scan_en  (scan_en),
    .valid    (valid_stage[6:3]),
    .eligible (eligible_3),
    .weights  (weights_3),
    .total    (total_5),
    .prefix   (prefix_7)
  );

  // selector
  flu_pipe_scale u_scale (
    .clk      (clk),
    .scan_en  (scan_en),
    .valid    (valid_stage[5]),
    .operand  (operand_5),
    .total    (total_5),
    .select   (select_7),
    .no_route (no_route_7)
  );

  // carry to the search
  flu_pipe_delay #(
    .WIDTH  (CARRY_W),
    .STAGES (4)
  ) u_carry (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_stage[6:3]),
    .in      ({eligible_3, weights_3, mode_3, source_3, tag_3}),
    .out     ({eligible_7, weights_7, mode_7, source_7, tag_7})
  );

  // group and link search, result
  flu_pipe_search u_search (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .valid     (valid_stage[7]),
    .select    (select_7),
    .prefix    (prefix_7),
    .no_route  (no_route_7),
    .eligible  (eligible_7),
    .weights   (weights_7),
    .mode      (mode_7),
    .source    (source_7),
    .tag       (tag_7),
    .res_valid (res_valid),
    .res_data  (res_data),
    .busy      (search_busy)
  );

  // MBIST idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= bist_hold_q && !valid_1 && valid_stage == '0 && !search_busy && queue_empty && !table_busy
                   && !init_busy && !bist_init_q;
    end
  end

endmodule
