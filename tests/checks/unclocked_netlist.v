// A routed netlist whose clock port was lost
module req_engine (scan_in, scan_out);
 input [7:0] scan_in;
 output [7:0] scan_out;

 BUFx2_ASAP7_75t_L scan_buffer (.A(scan_in[0]), .Y(scan_out[0]));
endmodule
