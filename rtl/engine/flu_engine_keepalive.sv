// Keepalive ages of the links and the link-up mask
module flu_engine_keepalive
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LINKS-1:0]      link_status,
  input  logic [PRESCALE_W-1:0] cfg_prescale,
  input  logic [AGE_W-1:0]      cfg_timeout,

  input  logic                  links_down,
  input  logic                  restart,
  input  logic [LINK_W-1:0]     restart_link,

  output logic [LINKS-1:0]      link_up,

  input  logic                  scan_en
);

  logic [LINKS-1:0]      status_q;
  logic [PRESCALE_W-1:0] prescale_q;
  logic [AGE_W-1:0]      timeout_q;
  logic [PRESCALE_W-1:0] count;
  logic                  tick;
  logic [AGE_W-1:0]      age [LINKS];
  logic [LINKS-1:0]      expired;
  logic [LINKS-1:0]      alive;
  logic                  enable_age;
  logic                  clk_age;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q   <= '0;
      prescale_q <= '0;
      timeout_q  <= '0;
    end else begin
      status_q   <= link_status;
      prescale_q <= cfg_prescale;
      timeout_q  <= cfg_timeout;
    end
  end

  // tick prescaler
  // The compare is >= so that lowering the prescale below the running count
  // ends the tick at once instead of wrapping through 65,536 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      tick  <= 1'b0;
    end else if (count >= prescale_q) begin
      count <= '0;
      tick  <= 1'b1;
    end else begin
      count <= count + 1'b1;
      tick  <= 1'b0;
    end
  end

  // age clock gate
  assign enable_age = tick || restart;

  flu_clock_gate u_gate_age (
    .clk         (clk),
    .enable      (enable_age),
    .test_enable (scan_en),
    .gated_clk   (clk_age)
  );

  // ages, one a link
  // A link whose age reaches the timeout is marked expired and its age
  // stops, which stands for the age of 4,095. It stays down until its next
  // message, even if the timeout is raised.
  for (genvar i = 0; i < LINKS; i++) begin : g_age
    logic restart_here;

    assign restart_here = restart && restart_link == LINK_W'(i);
    assign alive[i]     = !expired[i] && age[i] < timeout_q;

    always_ff @(posedge clk) begin
      if (!rst_n || links_down) begin
        expired[i] <= 1'b1;
      end else if (restart_here) begin
        expired[i] <= 1'b0;
      end else if (!alive[i]) begin
        expired[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk_age) begin
      if (restart_here) begin
        age[i] <= '0;
      end else if (tick && !expired[i]) begin
        age[i] <= age[i] + 1'b1;
      end
    end
  end

  // link-up mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= '0;
    end else begin
      link_up <= alive & status_q;
    end
  end

endmodule
