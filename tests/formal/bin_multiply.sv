// Bin multiplier against its mutant, over every 14-bit bin and coefficient
module bin_multiply_miter (
  input wire        clk,
  input wire [27:0] bin,
  input wire [27:0] coefficient,
  input wire        pair_mode
);

  wire [31:0] original_product;
  wire [31:0] mutant_product;

  req_bin_multiply original (
    .clk        (clk),
    .bin        (bin),
    .coefficient(coefficient),
    .pair_mode  (pair_mode),
    .product    (original_product)
  );

  req_bin_multiply_mutant mutant (
    .clk        (clk),
    .bin        (bin),
    .coefficient(coefficient),
    .pair_mode  (pair_mode),
    .product    (mutant_product)
  );

  // pipeline filled from the inputs
  reg [1:0] filled = 2'd0;

  always @(posedge clk) begin
    if (filled != 2'd3) begin
      filled <= filled + 2'd1;
    end
  end

  always @(*) begin
    if (filled == 2'd3) begin
      assert (original_product == mutant_product);
    end
  end

endmodule
