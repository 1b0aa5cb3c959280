// We reassemble the link messages in one 1,024-bit buffer. Each beat is
// checked against the message in progress. A beat of another link cuts the
// partial message and starts a new one, and a misplaced or missing rm_last
// drops the message. A complete message holds the buffer, with rm_ready low,
// until the sequencer releases it.
module flu_engine_reassembly
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // message stream
  input  logic                  rm_valid,
  output logic                  rm_ready,
  input  logic [LINK_W-1:0]     rm_link,
  input  logic                  rm_last,
  input  logic [ROW_W-1:0]      rm_data,

  input  logic                  hold,
  input  logic                  initializing,

  // complete message
  output logic                  full,
  output logic [LINK_W-1:0]     full_link,
  input  logic [7:0]            column_row,
  output logic [3:0]            column_bits,
  input  logic                  release_buffer,

  output logic                  beat_waiting,
  output logic [1:0]            dropped,

  input  logic                  scan_en
);

  logic                  in_valid;
  logic [LINK_W-1:0]     in_link;
  logic                  in_last;
  logic [ROW_W-1:0]      in_data;
  logic                  take;

  logic                  collecting;
  logic                  discarding;
  logic [2:0]            beat;
  logic [LINK_W-1:0]     current_link;
  logic [ROW_W-1:0]      buffer [8];

  logic                  same_link;
  logic                  continues;
  logic                  skipped;
  logic                  cut;
  logic [2:0]            position;
  logic                  eighth;
  logic                  complete;
  logic                  misplaced_last;
  logic                  full_next;
  logic [ROW_W-1:0]      column_beat;
  logic                  clk_buffer;

  // input register, which also holds the beat taken as rm_ready falls
  assign take = in_valid && !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || take) begin
      in_valid <= rm_valid && rm_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_valid || take) begin
      in_link <= rm_link;
      in_last <= rm_last;
      in_data <= rm_data;
    end
  end

  assign beat_waiting = in_valid;

  // place of the beat in its message
  assign same_link      = in_link == current_link;
  assign continues      = collecting && same_link;
  assign skipped        = discarding && same_link;
  assign cut            = collecting && !same_link;
  assign position       = continues ? beat : 3'd0;
  assign eighth         = position == 3'd7;
  assign complete       = take && !skipped && eighth && in_last;
  assign misplaced_last = take && !skipped && (eighth != in_last);

  // A cut beat with rm_last drops two messages in one cycle.
  assign dropped = {1'b0, take && cut} + {1'b0, misplaced_last};

  // message state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting   <= 1'b0;
      discarding   <= 1'b0;
      beat         <= '0;
      current_link <= '0;
    end else if (take && skipped) begin
      discarding <= !in_last;
    end else if (take) begin
      current_link <= in_link;
      collecting   <= !in_last && !eighth;
      discarding   <= !in_last && eighth;
      beat         <= position + 3'd1;
    end
  end

  // beat storage
  // The gate opens on every beat taken, a superset of the load that stays
  // off the link compare behind skipped.
  flu_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_buffer)
  );

  always_ff @(posedge clk_buffer) begin
    if (take && !skipped) begin
      buffer[position] <= in_data;
    end
  end

  // complete message
  assign full_next = complete || (full && !release_buffer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full      <= 1'b0;
      full_link <= '0;
      rm_ready  <= 1'b0;
    end else begin
      full     <= full_next;
      rm_ready <= !full_next && !hold && !initializing;
      if (complete) begin
        full_link <= in_link;
      end
    end
  end

  // column bits of one master row: destinations 4r to 4r+3
  assign column_beat = buffer[column_row[7:5]];
  assign column_bits = column_beat[{column_row[4:0], 2'b00} +: 4];

endmodule
