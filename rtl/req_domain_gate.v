// Clock gate of one unit, opened a cycle ahead of the unit's first data and
// held open for HOLD more edges after its last wake. The enable is one flop,
// and the reset opens the gate at every edge at which the unit's reset is high.
module req_domain_gate #(
  parameter HOLD = 0
) (
  input  wire clk,
  input  wire rst_early,
  input  wire wake,
  input  wire test_enable,
  output wire gated_clk
);

  reg open;

  localparam WIDTH = (HOLD < 2) ? 1 : $clog2(HOLD + 1);

  // hold count
  reg [WIDTH-1:0] remaining;

  always @(posedge clk) begin
    if (rst_early | wake)
      remaining <= HOLD;
    else if (remaining != {WIDTH{1'b0}})
      remaining <= remaining - 1'b1;
  end

  always @(posedge clk) begin
    open <= rst_early | wake | (remaining != {WIDTH{1'b0}});
  end

  req_clock_gate u_gate (
    .clk        (clk),
    .enable     (open),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
