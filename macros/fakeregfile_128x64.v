// Behavioural model of the kit's 128x64 register file: separate read and
// write ports, bit-masked write, and a read of the row being written returns
// the old row.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

  // fault injection for the MBIST bench: one bit of one named instance stuck
  reg     fault_checked = 1'b0;
  reg     fault_here = 1'b0;
  string  own_name;

  always @(posedge rclk) begin
    if (!fault_checked) begin
      own_name = $sformatf("%m");
      fault_here = flu_fault_pkg::stuck_suffix.len() > 0
                   && own_name.len() >= flu_fault_pkg::stuck_suffix.len()
                   && own_name.substr(own_name.len() - flu_fault_pkg::stuck_suffix.len(), own_name.len() - 1)
                      == flu_fault_pkg::stuck_suffix;
      fault_checked = 1'b1;
    end
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_here)
        rdata_out[flu_fault_pkg::stuck_bit % 64] <= flu_fault_pkg::stuck_value;
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
