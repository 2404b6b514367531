// Delay-line register file, with a clock gate on each of its clocks
module req_regfile_128x64 (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        read_open,
  input  wire        write_open,
  input  wire        read,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data
);

  wire read_clk;
  wire write_clk;

  req_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_open),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  req_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_open),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
