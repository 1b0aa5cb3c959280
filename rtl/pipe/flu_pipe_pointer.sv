// Pointer read-modify-write. A mode-1 lookup reads its pointer row at edge 2
// and writes the incremented pointer back at edge 3. The operation directly
// behind reads the old row at that same edge, so it takes the pointer from
// the stage-3 register when the destination matches, and one two behind
// reads the written row. Software pointer accesses use slots with no header
// and are ordered and forwarded in the same way.
module flu_pipe_pointer
  import flu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // stage 1
  input  logic                 lookup_step,
  input  logic [DEST_W-1:0]    lookup_dest,
  input  logic                 sw_read,
  input  logic                 sw_write,
  input  logic [DEST_W-1:0]    sw_dest,
  input  logic [63:0]          row_buffer,

  // initialization
  input  logic                 init_busy,
  input  logic [6:0]           init_row,

  // pointer of the lookup at edge 3
  output logic [POINTER_W-1:0] pointer,

  // software read data, in the cycle after the slot
  output logic [63:0]          pointer_row,

  // pointer file collar
  output logic                 file_ren,
  output logic [6:0]           file_raddr,
  input  logic [63:0]          file_rdata,
  output logic                 file_wen,
  output logic [6:0]           file_waddr,
  output logic [63:0]          file_wdata,
  output logic [63:0]          file_wmask
);

  logic                 step_2;
  logic                 write_2;
  logic [DEST_W-1:0]    dest_2;

  logic                 step_3;
  logic                 write_3;
  logic [DEST_W-1:0]    dest_3;
  logic [POINTER_W-1:0] next_3;

  logic [POINTER_W-1:0] read_byte;
  logic [POINTER_W-1:0] buffer_byte;
  logic                 forward;
  logic [POINTER_W-1:0] forward_value;
  logic [POINTER_W-1:0] current;
  logic [POINTER_W-1:0] incremented;

  // read at edge 2
  assign file_ren   = lookup_step || sw_read;
  assign file_raddr = lookup_step ? lookup_dest[9:3] : sw_dest[9:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_2  <= 1'b0;
      write_2 <= 1'b0;
    end else begin
      step_2  <= lookup_step;
      write_2 <= sw_write;
    end
  end

  always_ff @(posedge clk) begin
    dest_2 <= lookup_step ? lookup_dest : sw_dest;
  end

  // forward from the operation one ahead
  assign read_byte   = file_rdata[8*dest_2[2:0] +: 8];
  assign buffer_byte = row_buffer[8*dest_2[2:0] +: 8];
  assign forward     = (step_3 && dest_3 == dest_2) || (write_3 && dest_3[9:3] == dest_2[9:3]);
  assign forward_value = write_3 ? buffer_byte : next_3;

  // the forwarded value is incremented beside the read, off the loop
  assign current     = forward ? forward_value : read_byte;
  assign incremented = forward ? forward_value + POINTER_W'(1) : read_byte + POINTER_W'(1);

  // write-back at edge 3
  assign file_wen   = init_busy || step_2 || write_2;
  assign file_waddr = init_busy ? init_row : dest_2[9:3];
  assign file_wdata = init_busy ? '0 : (write_2 ? row_buffer : {8{incremented}});
  assign file_wmask = (init_busy || write_2) ? '1 : (64'hFF << (8 * dest_2[2:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_3  <= 1'b0;
      write_3 <= 1'b0;
    end else begin
      step_3  <= step_2;
      write_3 <= write_2;
    end
  end

  always_ff @(posedge clk) begin
    dest_3  <= dest_2;
    next_3  <= incremented;
    pointer <= current;
  end

  // software row read, with the byte that the lookup one ahead wrote
  always_comb begin
    pointer_row = file_rdata;
    for (int k = 0; k < 8; k++) begin
      if (step_3 && dest_3[9:3] == dest_2[9:3] && dest_3[2:0] == 3'(k)) begin
        pointer_row[8*k +: 8] = next_3;
      end
    end
  end

endmodule
