// Reset synchronizer: assertion and release on clk, at least two cycles long
module flu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic synced_n;
  logic held_n;

  flu_sync2 u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // A pulse caught for one cycle is stretched to two, so the partitions,
  // which register their reset once more, are reset while the stations are.
  always_ff @(posedge clk) begin
    held_n <= synced_n;
  end

  assign rst_out_n = synced_n && held_n;

endmodule
