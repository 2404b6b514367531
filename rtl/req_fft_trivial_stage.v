// Radix-2 stage whose twiddles are only 1 and -j (+j for the inverse), so
// the difference is a swap and a subtraction. Both lanes take two cycles.
module req_fft_trivial_stage #(
  parameter SCALE = 1,
  parameter ROTATE = 1,
  parameter INVERSE = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        early,
  input  wire [31:0] upper_in,
  input  wire [31:0] lower_in,
  output wire [31:0] sum_out,
  output wire [31:0] difference_out
);

  // Odd positions of a span-2 stage take -j. The select is kept in two
  // copies, one for each component.
  reg odd_re;
  reg odd_im;

  always @(posedge clk) begin
    if (rst || early) begin
      odd_re <= 1'b0;
      odd_im <= 1'b0;
    end else begin
      odd_re <= !odd_re;
      odd_im <= !odd_im;
    end
  end

  wire rotate_re = (ROTATE != 0) && odd_re;
  wire rotate_im = (ROTATE != 0) && odd_im;

  wire signed [15:0] p_re = upper_in[15:0];
  wire signed [15:0] p_im = upper_in[31:16];
  wire signed [15:0] q_re = lower_in[15:0];
  wire signed [15:0] q_im = lower_in[31:16];

  // operands of the rotated difference
  wire signed [15:0] minuend_re;
  wire signed [15:0] subtrahend_re;
  wire signed [15:0] minuend_im;
  wire signed [15:0] subtrahend_im;

  generate
    if (INVERSE != 0) begin : plus_j
      assign minuend_re = rotate_re ? q_im : p_re;
      assign subtrahend_re = rotate_re ? p_im : q_re;
      assign minuend_im = rotate_im ? p_re : p_im;
      assign subtrahend_im = rotate_im ? q_re : q_im;
    end else begin : minus_j
      assign minuend_re = rotate_re ? p_im : p_re;
      assign subtrahend_re = rotate_re ? q_im : q_re;
      assign minuend_im = rotate_im ? q_re : p_im;
      assign subtrahend_im = rotate_im ? p_re : q_im;
    end
  endgenerate

  // butterfly
  reg signed [16:0] sum_re;
  reg signed [16:0] sum_im;
  reg signed [16:0] difference_re;
  reg signed [16:0] difference_im;

  always @(posedge clk) begin
    sum_re <= p_re + q_re;
    sum_im <= p_im + q_im;
    difference_re <= minuend_re - subtrahend_re;
    difference_im <= minuend_im - subtrahend_im;
  end

  req_fft_round #(.WIDTH(17), .SHIFT(SCALE)) sum_round (
    .clk     (clk),
    .value_re(sum_re),
    .value_im(sum_im),
    .result  (sum_out)
  );

  req_fft_round #(.WIDTH(17), .SHIFT(SCALE)) difference_round (
    .clk     (clk),
    .value_re(difference_re),
    .value_im(difference_im),
    .result  (difference_out)
  );

endmodule
