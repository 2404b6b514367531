// Radix-2 stage with a full complex twiddle multiplier. The sum leaves after
// one cycle and the twiddled difference after four (butterfly, two
// multiplier stages, rounding), and the next commutator takes up the skew.
// Inputs may be given without their INPUT_SHIFT low zero bits, which keeps
// the multiplier narrow and only moves the rounding point.
module req_fft_twiddle_stage #(
  parameter SIZE = 32,
  parameter SCALE = 0,
  parameter INPUT_WIDTH = 16,
  parameter INPUT_SHIFT = 0,
  parameter INVERSE = 0
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       early,
  input  wire [2*INPUT_WIDTH-1:0]   upper_in,
  input  wire [2*INPUT_WIDTH-1:0]   lower_in,
  output wire [31:0]                sum_out,
  output wire [31:0]                difference_out
);

  localparam integer INDEX_LIMIT = SIZE / 2 - 1;
  localparam [3:0] INDEX_MASK = INDEX_LIMIT[3:0];
  localparam BUTTERFLY_WIDTH = INPUT_WIDTH + 1;
  localparam SUM_WIDTH = BUTTERFLY_WIDTH + INPUT_SHIFT;
  localparam PRODUCT_WIDTH = BUTTERFLY_WIDTH + 15;

  // input position, cleared the cycle before slot 0 arrives
  reg [3:0] position;

  always @(posedge clk) begin
    if (rst || early)
      position <= 4'd0;
    else
      position <= position + 4'd1;
  end

  // twiddle lookup
  wire [27:0] twiddle;

  req_fft_twiddle #(.SIZE(SIZE), .INVERSE(INVERSE)) table_lookup (
    .index  (position & INDEX_MASK),
    .twiddle(twiddle)
  );

  wire signed [INPUT_WIDTH-1:0] p_re = upper_in[INPUT_WIDTH-1:0];
  wire signed [INPUT_WIDTH-1:0] p_im = upper_in[2*INPUT_WIDTH-1:INPUT_WIDTH];
  wire signed [INPUT_WIDTH-1:0] q_re = lower_in[INPUT_WIDTH-1:0];
  wire signed [INPUT_WIDTH-1:0] q_im = lower_in[2*INPUT_WIDTH-1:INPUT_WIDTH];

  // sum lane
  wire signed [SUM_WIDTH-1:0] sum_re = (p_re + q_re) <<< INPUT_SHIFT;
  wire signed [SUM_WIDTH-1:0] sum_im = (p_im + q_im) <<< INPUT_SHIFT;

  req_fft_round #(.WIDTH(SUM_WIDTH), .SHIFT(SCALE)) sum_round (
    .clk     (clk),
    .value_re(sum_re),
    .value_im(sum_im),
    .result  (sum_out)
  );

  // difference lane
  reg signed [BUTTERFLY_WIDTH-1:0] difference_re;
  reg signed [BUTTERFLY_WIDTH-1:0] difference_im;
  reg signed [13:0]                twiddle_re;
  reg signed [13:0]                twiddle_im;

  always @(posedge clk) begin
    difference_re <= p_re - q_re;
    difference_im <= p_im - q_im;
    twiddle_re <= twiddle[13:0];
    twiddle_im <= twiddle[27:14];
  end

  wire signed [PRODUCT_WIDTH-1:0] product_re;
  wire signed [PRODUCT_WIDTH-1:0] product_im;

  req_cmul #(.A_WIDTH(BUTTERFLY_WIDTH), .B_WIDTH(14)) multiplier (
    .clk      (clk),
    .a_re     (difference_re),
    .a_im     (difference_im),
    .b_re     (twiddle_re),
    .b_im     (twiddle_im),
    .pair_mode(1'b0),
    .p_re     (product_re),
    .p_im     (product_im)
  );

  req_fft_round #(.WIDTH(PRODUCT_WIDTH), .SHIFT(12 + SCALE - INPUT_SHIFT)) product_round (
    .clk     (clk),
    .value_re(product_re),
    .value_im(product_im),
    .result  (difference_out)
  );

endmodule
