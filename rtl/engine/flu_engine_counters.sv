// Message and error counters
module flu_engine_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        applied,
  input  logic [1:0]  dropped,
  output logic [15:0] msg_count,
  output logic [15:0] msg_errors
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_count  <= '0;
      msg_errors <= '0;
    end else begin
      msg_count  <= msg_count + {15'd0, applied};
      msg_errors <= msg_errors + {14'd0, dropped};
    end
  end

endmodule
