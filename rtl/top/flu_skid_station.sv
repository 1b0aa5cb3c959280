// Valid/ready station with a skid entry, ready from a flop
module flu_skid_station #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,

  // stop taking new entries; what is held still drains
  input  logic             hold,
  output logic             idle,

  // pins
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // partition
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             give;
  logic             skid_valid_next;
  logic             out_valid_next;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  // occupancy
  always_comb begin
    skid_valid_next = skid_valid;
    out_valid_next  = out_valid;
    if (give) begin
      out_valid_next  = skid_valid || take;
      skid_valid_next = skid_valid && take;
    end else if (take) begin
      out_valid_next  = 1'b1;
      skid_valid_next = out_valid;
    end
  end

  // The pin's ready follows the partition's one cycle late, and the skid
  // entry takes what arrives in that cycle, so nothing waits here for longer
  // than the partition refuses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next && !hold && out_ready;
    end
  end

  // Data. The skid entry loads whenever it is empty, so the pin's valid
  // reaches only the three control flops and not the data enables.
  always_ff @(posedge clk) begin
    if (give || !out_valid)
      out_data <= skid_valid ? skid_data : in_data;
    if (!skid_valid)
      skid_data <= in_data;
  end

  assign idle = !out_valid && !skid_valid && !in_ready;

endmodule
