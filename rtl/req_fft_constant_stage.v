// Radix-2 stage of span 4, whose twiddles are 1, -j and (+-2896, +-2896) in
// Q12. The difference is first turned into dr+-di (or a single term for the
// trivial twiddles), then multiplied by the one constant, so no general
// multiplier is needed. The sum leaves after two cycles and the difference
// after four.
module req_fft_constant_stage #(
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

  localparam signed [12:0] DIAGONAL = 13'sd2896;

  // input position, cleared the cycle before slot 0 arrives
  reg [3:0] position;

  always @(posedge clk) begin
    if (rst || early)
      position <= 4'd0;
    else
      position <= position + 4'd1;
  end

  // butterfly
  wire signed [15:0] p_re = upper_in[15:0];
  wire signed [15:0] p_im = upper_in[31:16];
  wire signed [15:0] q_re = lower_in[15:0];
  wire signed [15:0] q_im = lower_in[31:16];

  reg signed [16:0] sum_re;
  reg signed [16:0] sum_im;
  reg signed [16:0] difference_re;
  reg signed [16:0] difference_im;
  reg        [1:0]  phase_re;
  reg        [1:0]  phase_im;

  always @(posedge clk) begin
    sum_re <= p_re + q_re;
    sum_im <= p_im + q_im;
    difference_re <= p_re - q_re;
    difference_im <= p_im - q_im;
    phase_re <= position[1:0];
    phase_im <= position[1:0];
  end

  req_fft_round #(.WIDTH(17), .SHIFT(0)) sum_round (
    .clk     (clk),
    .value_re(sum_re),
    .value_im(sum_im),
    .result  (sum_out)
  );

  // Twiddled difference before the constant, dr and di in the factor's
  // signs for W8^1 and W8^3, or turned by 1 or -j. The selects are kept
  // once for each component to bound their load.
  reg signed [17:0] combined_re;
  reg signed [17:0] combined_im;
  reg               diagonal_re;
  reg               diagonal_im;

  generate
    if (INVERSE != 0) begin : inverse_signs
      always @(posedge clk) begin
        case (phase_re)
          2'd0: combined_re <= difference_re;
          2'd1: combined_re <= difference_re - difference_im;
          2'd2: combined_re <= -difference_im;
          default: combined_re <= -difference_re - difference_im;
        endcase

        case (phase_im)
          2'd0: combined_im <= difference_im;
          2'd1: combined_im <= difference_re + difference_im;
          2'd2: combined_im <= difference_re;
          default: combined_im <= difference_re - difference_im;
        endcase
      end
    end else begin : forward_signs
      always @(posedge clk) begin
        case (phase_re)
          2'd0: combined_re <= difference_re;
          2'd1: combined_re <= difference_re + difference_im;
          2'd2: combined_re <= difference_im;
          default: combined_re <= difference_im - difference_re;
        endcase

        case (phase_im)
          2'd0: combined_im <= difference_im;
          2'd1: combined_im <= difference_im - difference_re;
          2'd2: combined_im <= -difference_re;
          default: combined_im <= -difference_re - difference_im;
        endcase
      end
    end
  endgenerate

  always @(posedge clk) begin
    diagonal_re <= phase_re[0];
    diagonal_im <= phase_im[0];
  end

  // constant product, or the bare term for twiddles 1 and -j
  reg signed [29:0] product_re;
  reg signed [29:0] product_im;

  always @(posedge clk) begin
    if (diagonal_re)
      product_re <= combined_re * DIAGONAL;
    else
      product_re <= {combined_re, 12'd0};

    if (diagonal_im)
      product_im <= combined_im * DIAGONAL;
    else
      product_im <= {combined_im, 12'd0};
  end

  req_fft_round #(.WIDTH(30), .SHIFT(12)) product_round (
    .clk     (clk),
    .value_re(product_re),
    .value_im(product_im),
    .result  (difference_out)
  );

endmodule
