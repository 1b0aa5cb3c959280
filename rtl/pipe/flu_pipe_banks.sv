// Slot arbitration and read muxes of the reach and weight macros. In each
// slot the lookup or a software access reads its reach bank and weight
// macro, the write queue writes every other reach bank that has a row
// waiting, and the initialization writes all of them. The reach bank mux is
// split into a first half beside each pair of banks and a second half in the
// hub, followed by the link-up mask.
module flu_pipe_banks
  import flu_pkg::*;
(
  input  logic                     clk,

  // lookup in stage 1
  input  logic                     lookup_read,
  input  logic [DEST_W-1:0]        lookup_dest,

  // software access in a slot with no header
  input  logic                     sw_weight_read,
  input  logic                     sw_weight_write,
  input  logic [DEST_W-1:0]        sw_dest,
  input  logic [ROW_W-1:0]         row_buffer,

  // write queue
  input  logic [3:0]               reach_busy,
  input  logic [3:0]               queue_write,
  input  logic [7:0]               queue_addr [4],
  input  logic [ROW_W-1:0]         queue_data [4],

  // initialization
  input  logic                     init_busy,
  input  logic [7:0]               init_row,

  // lookup data at edge 3
  input  logic [LINKS-1:0]         link_up,
  output logic [LINKS-1:0]         eligible,
  output logic [WEIGHT_ROW_W-1:0]  weights,

  // software read data, in the cycle after the slot
  output logic [ROW_W-1:0]         reach_row,
  output logic [ROW_W-1:0]         weight_row,

  // reach collars
  output logic [3:0]               reach_ce,
  output logic [3:0]               reach_we,
  output logic [7:0]               reach_addr [4],
  output logic [ROW_W-1:0]         reach_wdata [4],
  input  logic [ROW_W-1:0]         reach_rdata [4],

  // weight collars
  output logic [WEIGHT_MACROS-1:0] weight_ce,
  output logic [WEIGHT_MACROS-1:0] weight_we,
  output logic [7:0]               weight_addr,
  output logic [ROW_W-1:0]         weight_wdata,
  input  logic [ROW_W-1:0]         weight_rdata [WEIGHT_MACROS]
);

  localparam int DESTS_PER_ROW = ROW_W / WEIGHT_ROW_W;

  logic [7:0]               read_addr;
  logic [3:0]               reach_select;
  logic [ROW_W-1:0]         west_row;
  logic [ROW_W-1:0]         east_row;

  logic [1:0]               lookup_quarter;
  logic [1:0]               sw_quarter;
  logic [WEIGHT_MACROS-1:0] weight_lookup;
  logic [WEIGHT_MACROS-1:0] weight_sw;
  logic [WEIGHT_MACROS-1:0] weight_select;
  logic [DESTS_PER_ROW-1:0] half;
  logic [DESTS_PER_ROW-1:0] half_select;
  logic [WEIGHT_ROW_W-1:0]  weights_next;

  // a slot has either a lookup or a software access, never both
  assign read_addr      = lookup_read ? lookup_dest[9:2] : sw_dest[9:2];
  assign lookup_quarter = lookup_dest[1:0];
  assign sw_quarter     = sw_dest[1:0];

  // reach slots. A queued row is written only in a slot where no read uses
  // its bank, so a lookup that meets a write of its own row sees the old row.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reach_ce[b]    = init_busy || reach_busy[b] || queue_write[b];
      reach_we[b]    = init_busy || queue_write[b];
      reach_addr[b]  = init_busy ? init_row : (reach_busy[b] ? read_addr : queue_addr[b]);
      reach_wdata[b] = queue_data[b] & {ROW_W{!init_busy}};
    end
  end

  always_ff @(posedge clk) begin
    reach_select <= reach_busy;
  end

  // bank mux, first half beside each pair of banks
  flu_pipe_bank_pair u_west (
    .row_a    (reach_rdata[0]),
    .select_a (reach_select[0]),
    .row_b    (reach_rdata[1]),
    .select_b (reach_select[1]),
    .row      (west_row)
  );

  flu_pipe_bank_pair u_east (
    .row_a    (reach_rdata[2]),
    .select_a (reach_select[2]),
    .row_b    (reach_rdata[3]),
    .select_b (reach_select[3]),
    .row      (east_row)
  );

  // second half and link-up mask in the hub
  assign reach_row = west_row | east_row;

  always_ff @(posedge clk) begin
    eligible <= reach_row & link_up;
  end

  // weight slots: macro and half come from dest[1:0]
  always_comb begin
    for (int m = 0; m < WEIGHT_MACROS; m++) begin
      weight_lookup[m] = lookup_read && int'(lookup_quarter) / DESTS_PER_ROW == m;
      weight_sw[m]     = (sw_weight_read || sw_weight_write) && int'(sw_quarter) / DESTS_PER_ROW == m;
      weight_ce[m]     = init_busy || weight_lookup[m] || weight_sw[m];
      weight_we[m]     = init_busy || (weight_sw[m] && sw_weight_write);
    end
    for (int k = 0; k < DESTS_PER_ROW; k++) begin
      half[k] = lookup_read && int'(lookup_quarter) % DESTS_PER_ROW == k;
    end
  end

  assign weight_addr  = init_busy ? init_row : read_addr;
  assign weight_wdata = init_busy ? {(ROW_W/WEIGHT_W){WEIGHT_W'(1)}} : row_buffer;

  always_ff @(posedge clk) begin
    weight_select <= weight_lookup | (weight_sw & {WEIGHT_MACROS{sw_weight_read}});
    half_select   <= half;
  end

  // weight row and the destination's half of it
  always_comb begin
    weight_row = '0;
    for (int m = 0; m < WEIGHT_MACROS; m++) begin
      weight_row = weight_row | (weight_rdata[m] & {ROW_W{weight_select[m]}});
    end
    weights_next = '0;
    for (int k = 0; k < DESTS_PER_ROW; k++) begin
      weights_next = weights_next | (weight_row[k*WEIGHT_ROW_W +: WEIGHT_ROW_W] & {WEIGHT_ROW_W{half_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    weights <= weights_next;
  end

endmodule
