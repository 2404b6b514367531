// rst_n is asserted asynchronously and released through two flops. Two
// further register levels give an early copy (for the port handshake flops)
// and the synchronous reset of the logic one cycle later.
module req_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output reg  rst_early,
  output reg  rst_logic
);

  reg [1:0] sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    rst_early <= ~sync[1];
    rst_logic <= rst_early;
  end

endmodule
