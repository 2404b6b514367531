// Data delay line without reset
module req_fft_delay #(
  parameter WIDTH = 32,
  parameter DEPTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  // Every other entry holds the complement, the last one always, so that
  // each flop is fed straight from the inverted output of the one before.
  // The library's flops have no true output, and the registers keep their
  // polarity through synthesis.
  localparam [WIDTH-1:0] FIRST_POLARITY = {WIDTH{DEPTH % 2 == 1}};

  reg [WIDTH-1:0] entry [0:DEPTH-1];

  integer i;

  always @(posedge clk) begin
    entry[0] <= data_in ^ FIRST_POLARITY;
    for (i = 1; i < DEPTH; i = i + 1)
      entry[i] <= ~entry[i-1];
  end

  assign data_out = ~entry[DEPTH-1];

endmodule
