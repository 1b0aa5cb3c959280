// Message and error counters
module flu_engine_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        applied,
  input  logic [1:0]  dropped,
  output logic [15:0] msg_count,
  output logic [15:0] msg_errors
);

  logic [1:0] dropped_q;

  // The drop count is registered first, to keep the beat checks and the
  // 16-bit add in separate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q  <= '0;
      msg_count  <= '0;
      msg_errors <= '0;
    end else begin
      dropped_q  <= dropped;
      msg_count  <= msg_count + {15'd0, applied};
      msg_errors <= msg_errors + {14'd0, dropped_q};
    end
  end

endmodule
