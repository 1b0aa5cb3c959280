// Broadcast credits, one counter a pipe
module flu_engine_credits
  import flu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PIPES-1:0] bc_credit,
  input  logic             send,
  output logic             can_send,
  output logic             all_back
);

  logic [PIPES-1:0]    credit_q;
  logic [CREDIT_W-1:0] count [PIPES];
  logic [PIPES-1:0]    available;
  logic [PIPES-1:0]    full_count;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= bc_credit;
    end
  end

  // counters
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[p] <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        count[p] <= count[p] - CREDIT_W'(send) + CREDIT_W'(credit_q[p]);
      end
    end

    assign available[p]  = count[p] != '0;
    assign full_count[p] = count[p] == CREDIT_W'(QUEUE_DEPTH);
  end

  assign can_send = &available;
  assign all_back = &full_count;

endmodule
