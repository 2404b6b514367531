module req_ram_256x128 (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         clock_open,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire memory_clk;

  req_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_open),
    .test_enable(test_enable),
    .gated_clk  (memory_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (memory_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
