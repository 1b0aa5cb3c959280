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
  string  checked_suffix = "";
  reg     fault_checked = 1'b0;
  reg     fault_here = 1'b0;
  string  own_name;
  integer name_at;
  integer suffix_at;

  always @(posedge rclk) begin
    if (!fault_checked || checked_suffix != flu_fault_pkg::stuck_suffix) begin
      // A flattened netlist names the macro with an escaped identifier, so
      // backslashes and spaces are skipped when the name is compared.
      own_name = $sformatf("%m");
      name_at = own_name.len() - 1;
      suffix_at = flu_fault_pkg::stuck_suffix.len() - 1;
      fault_here = suffix_at >= 0;
      while (fault_here && suffix_at >= 0) begin
        while (name_at >= 0 && (own_name[name_at] == "\\" || own_name[name_at] == " "))
          name_at = name_at - 1;
        if (name_at < 0 || own_name[name_at] != flu_fault_pkg::stuck_suffix[suffix_at])
          fault_here = 1'b0;
        name_at = name_at - 1;
        suffix_at = suffix_at - 1;
      end
      fault_checked = 1'b1;
      checked_suffix = flu_fault_pkg::stuck_suffix;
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
