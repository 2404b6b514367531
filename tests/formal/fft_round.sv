// Stage 4 of the inverse transform against its mutant, with any lane values
module fft_round_miter (
  input wire        clk,
  input wire        rst,
  input wire        early,
  input wire [31:0] upper_in,
  input wire [31:0] lower_in
);

  wire [31:0] original_sum;
  wire [31:0] original_difference;
  wire [31:0] mutant_sum;
  wire [31:0] mutant_difference;

  req_fft_trivial_stage #(.SCALE(1), .ROTATE(1), .INVERSE(1)) original (
    .clk           (clk),
    .rst           (rst),
    .early         (early),
    .upper_in      (upper_in),
    .lower_in      (lower_in),
    .sum_out       (original_sum),
    .difference_out(original_difference)
  );

  req_fft_trivial_stage_mutant #(.SCALE(1), .ROTATE(1), .INVERSE(1)) mutant (
    .clk           (clk),
    .rst           (rst),
    .early         (early),
    .upper_in      (upper_in),
    .lower_in      (lower_in),
    .sum_out       (mutant_sum),
    .difference_out(mutant_difference)
  );

  // The odd-position selects start from the reset, and the two lanes take
  // two more cycles, so the start state is gone after three.
  reg [1:0] filled = 2'd0;

  always @(posedge clk) begin
    if (filled != 2'd3) begin
      filled <= filled + 2'd1;
    end
  end

  always @(*) begin
    if (filled == 2'd0) begin
      assume (rst);
    end
    if (filled == 2'd3) begin
      assert (original_sum == mutant_sum);
      assert (original_difference == mutant_difference);
    end
  end

endmodule
