// Message and error counters
module flu_engine_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        applied,
  input  logic [1:0]  dropped,
  output logic [15:0] msg_count,
  output logic [15:0] msg_errors,
  input  logic        scan_en
);

  logic [1:0] dropped_q;
  logic       enable_count;
  logic       enable_errors;
  logic       clk_count;
  logic       clk_errors;

  // The drop count is registered first, to keep the beat checks and the
  // 16-bit add in separate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped;
    end
  end

  // counter clock gates
  assign enable_count  = applied || !rst_n;
  assign enable_errors = |dropped_q || !rst_n;

  flu_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (enable_count),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  flu_clock_gate u_gate_errors (
    .clk         (clk),
    .enable      (enable_errors),
    .test_enable (scan_en),
    .gated_clk   (clk_errors)
  );

  // counters
  always_ff @(posedge clk_count) begin
    if (!rst_n) begin
      msg_count <= '0;
    end else begin
      msg_count <= msg_count + {15'd0, applied};
    end
  end

  always_ff @(posedge clk_errors) begin
    if (!rst_n) begin
      msg_errors <= '0;
    end else begin
      msg_errors <= msg_errors + {14'd0, dropped_q};
    end
  end

endmodule
