// Five hold buffers and a port buffer of a cut-down pipe
module flu_pipe (clk, hdr_valid, res_valid);
 input clk;
 input hdr_valid;
 output res_valid;
 wire n1, n2, n3, n4, n5, n6;
 BUFx2_ASAP7_75t_L port_buffer1 (.A(hdr_valid), .Y(n1));
 BUFx2_ASAP7_75t_L hold1 (.A(n1), .Y(n2));
 BUFx4_ASAP7_75t_L hold2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L hold3 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_L hold4 (.A(n4), .Y(n5));
 BUFx4_ASAP7_75t_L hold5 (.A(n5), .Y(n6));
endmodule
