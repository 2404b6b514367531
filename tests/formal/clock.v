// Clock for the checks behind the clock gate, one edge in every solver step
module formal_clock;
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  `CHECK check (.clk(clk));
endmodule
