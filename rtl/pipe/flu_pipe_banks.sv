// Slot arbitration and read muxes of the reach and weight macros. In each
// slot the lookup reads its reach bank and weight macro, a software access
// can take any other one, the write queue writes every other reach bank that
// has a row waiting, and the initialization writes all of them. The lookup's
// reach bank mux is split into a first half beside each pair of banks and a
// second half in the hub, followed by the link-up mask.
module flu_pipe_banks
  import flu_pkg::*;
(
  input  logic                     clk,

  // lookup in stage 1
  input  logic                     lookup_read,
  input  logic [DEST_W-1:0]        lookup_dest,

  // software access in a slot that the lookup leaves free
  input  logic                     sw_reach_read,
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
  output logic [7:0]               weight_addr [WEIGHT_MACROS],
  output logic [ROW_W-1:0]         weight_wdata,
  input  logic [ROW_W-1:0]         weight_rdata [WEIGHT_MACROS]
);

  localparam int DESTS_PER_ROW = ROW_W / WEIGHT_ROW_W;

  logic [1:0]               lookup_quarter;
  logic [1:0]               sw_quarter;
  logic [3:0]               reach_lookup;
  logic [3:0]               reach_sw;
  logic [3:0]               lookup_select;
  logic [3:0]               sw_select;
  logic [ROW_W-1:0]         west_row;
  logic [ROW_W-1:0]         east_row;

  logic [WEIGHT_MACROS-1:0] weight_lookup;
  logic [WEIGHT_MACROS-1:0] weight_sw;
  logic [WEIGHT_MACROS-1:0] weight_lookup_select;
  logic [WEIGHT_MACROS-1:0] weight_sw_select;
  logic [ROW_W-1:0]         weight_lookup_row;
  logic [DESTS_PER_ROW-1:0] half;
  logic [DESTS_PER_ROW-1:0] half_select;
  logic [WEIGHT_ROW_W-1:0]  weights_next;

  assign lookup_quarter = lookup_dest[1:0];
  assign sw_quarter     = sw_dest[1:0];

  // reach slots. A queued row is written only in a slot where no read uses
  // its bank, so a lookup that meets a write of its own row sees the old row.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reach_lookup[b] = lookup_read && lookup_quarter == 2'(b);
      reach_sw[b]     = sw_reach_read && sw_quarter == 2'(b);
      reach_ce[b]     = init_busy || reach_busy[b] || queue_write[b];
      reach_we[b]     = init_busy || queue_write[b];
      reach_wdata[b]  = queue_data[b] & {ROW_W{!init_busy}};
      if (init_busy) begin
        reach_addr[b] = init_row;
      end else if (reach_lookup[b]) begin
        reach_addr[b] = lookup_dest[9:2];
      end else if (reach_sw[b]) begin
        reach_addr[b] = sw_dest[9:2];
      end else begin
        reach_addr[b] = queue_addr[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_select <= reach_lookup;
    sw_select     <= reach_sw;
  end

  // bank mux of the lookup, first half beside each pair of banks
  flu_pipe_bank_pair u_west (
    .row_a    (reach_rdata[0]),
    .select_a (lookup_select[0]),
    .row_b    (reach_rdata[1]),
    .select_b (lookup_select[1]),
    .row      (west_row)
  );

  flu_pipe_bank_pair u_east (
    .row_a    (reach_rdata[2]),
    .select_a (lookup_select[2]),
    .row_b    (reach_rdata[3]),
    .select_b (lookup_select[3]),
    .row      (east_row)
  );

  // second half and link-up mask in the hub
  always_ff @(posedge clk) begin
    eligible <= (west_row | east_row) & link_up;
  end

  // software reach read
  always_comb begin
    reach_row = '0;
    for (int b = 0; b < 4; b++) begin
      reach_row = reach_row | (reach_rdata[b] & {ROW_W{sw_select[b]}});
    end
  end

  // weight slots, macro and half from dest[1:0]
  always_comb begin
    for (int m = 0; m < WEIGHT_MACROS; m++) begin
      weight_lookup[m] = lookup_read && int'(lookup_quarter) / DESTS_PER_ROW == m;
      weight_sw[m]     = (sw_weight_read || sw_weight_write) && int'(sw_quarter) / DESTS_PER_ROW == m;
      weight_ce[m]     = init_busy || weight_lookup[m] || weight_sw[m];
      weight_we[m]     = init_busy || (weight_sw[m] && sw_weight_write);
      if (init_busy) begin
        weight_addr[m] = init_row;
      end else if (weight_lookup[m]) begin
        weight_addr[m] = lookup_dest[9:2];
      end else begin
        weight_addr[m] = sw_dest[9:2];
      end
    end
    for (int k = 0; k < DESTS_PER_ROW; k++) begin
      half[k] = lookup_read && int'(lookup_quarter) % DESTS_PER_ROW == k;
    end
  end

  assign weight_wdata = init_busy ? {(ROW_W/WEIGHT_W){WEIGHT_W'(1)}} : row_buffer;

  always_ff @(posedge clk) begin
    weight_lookup_select <= weight_lookup;
    weight_sw_select     <= weight_sw & {WEIGHT_MACROS{sw_weight_read}};
    half_select          <= half;
  end

  // lookup weights from the macro's row
  always_comb begin
    weight_lookup_row = '0;
    weight_row        = '0;
    for (int m = 0; m < WEIGHT_MACROS; m++) begin
      weight_lookup_row = weight_lookup_row | (weight_rdata[m] & {ROW_W{weight_lookup_select[m]}});
      weight_row        = weight_row | (weight_rdata[m] & {ROW_W{weight_sw_select[m]}});
    end
    weights_next = '0;
    for (int k = 0; k < DESTS_PER_ROW; k++) begin
      weights_next = weights_next | (weight_lookup_row[k*WEIGHT_ROW_W +: WEIGHT_ROW_W] & {WEIGHT_ROW_W{half_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    weights <= weights_next;
  end

endmodule
