// Table initialization sequencer, one row of every macro a cycle
module flu_pipe_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic [7:0] row
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      row  <= '0;
    end else if (start) begin
      busy <= 1'b1;
      row  <= '0;
    end else if (busy) begin
      row  <= row + 8'd1;
      busy <= row != 8'd255;
    end
  end

endmodule
