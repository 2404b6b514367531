// Pipelined 32-point radix-2 decimation-in-frequency transform, two values a
// cycle in a two-lane delay-commutator pipeline. Slot n of the input holds
// a[n] and a[n+16]. After the last stage slot w holds the results at
// bit-reversed positions 2w and 2w+1, so lane 0 carries outputs 0 to 15 and
// lane 1 outputs 16 to 31, each in 4-bit bit-reversed order.
module req_fft32 #(
  parameter INVERSE = 0,
  parameter INPUT_WIDTH = 16,
  parameter INPUT_SHIFT = 0
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     in_first,
  input  wire [2*INPUT_WIDTH-1:0] in_lane0,
  input  wire [2*INPUT_WIDTH-1:0] in_lane1,
  output wire                     out_first,
  output wire [31:0]              out_lane0,
  output wire [31:0]              out_lane1
);

  localparam LATENCY = 24;

  // Block strobe. Each stage takes the tap one cycle ahead of its slot 0, so
  // that its selects come straight from a position register.
  reg [LATENCY-1:0] strobe;

  always @(posedge clk) begin
    if (rst)
      strobe <= {LATENCY{1'b0}};
    else
      strobe <= {strobe[LATENCY-2:0], in_first};
  end

  assign out_first = strobe[LATENCY-1];

  // input register
  reg [2*INPUT_WIDTH-1:0] lane0;
  reg [2*INPUT_WIDTH-1:0] lane1;

  always @(posedge clk) begin
    lane0 <= in_lane0;
    lane1 <= in_lane1;
  end

  // stage 1, span 16
  wire [31:0] sum1;
  wire [31:0] difference1;

  req_fft_twiddle_stage #(
    .SIZE       (32),
    .SCALE      (0),
    .INPUT_WIDTH(INPUT_WIDTH),
    .INPUT_SHIFT(INPUT_SHIFT),
    .INVERSE    (INVERSE)
  ) stage1 (
    .clk           (clk),
    .rst           (rst),
    .early         (in_first),
    .upper_in      (lane0),
    .lower_in      (lane1),
    .sum_out       (sum1),
    .difference_out(difference1)
  );

  // stage 2, span 8
  wire [31:0] upper2;
  wire [31:0] lower2;
  wire [31:0] sum2;
  wire [31:0] difference2;

  req_fft_commutator #(.DEPTH(8), .SKEW(3)) commutator2 (
    .clk      (clk),
    .rst      (rst),
    .early    (strobe[0]),
    .upper_in (sum1),
    .lower_in (difference1),
    .upper_out(upper2),
    .lower_out(lower2)
  );

  req_fft_twiddle_stage #(
    .SIZE       (16),
    .SCALE      (1),
    .INPUT_WIDTH(16),
    .INPUT_SHIFT(0),
    .INVERSE    (INVERSE)
  ) stage2 (
    .clk           (clk),
    .rst           (rst),
    .early         (strobe[8]),
    .upper_in      (upper2),
    .lower_in      (lower2),
    .sum_out       (sum2),
    .difference_out(difference2)
  );

  // stage 3, span 4
  wire [31:0] upper3;
  wire [31:0] lower3;
  wire [31:0] sum3;
  wire [31:0] difference3;

  req_fft_commutator #(.DEPTH(4), .SKEW(3)) commutator3 (
    .clk      (clk),
    .rst      (rst),
    .early    (strobe[9]),
    .upper_in (sum2),
    .lower_in (difference2),
    .upper_out(upper3),
    .lower_out(lower3)
  );

  req_fft_constant_stage #(.INVERSE(INVERSE)) stage3 (
    .clk           (clk),
    .rst           (rst),
    .early         (strobe[13]),
    .upper_in      (upper3),
    .lower_in      (lower3),
    .sum_out       (sum3),
    .difference_out(difference3)
  );

  // stage 4, span 2
  wire [31:0] upper4;
  wire [31:0] lower4;
  wire [31:0] sum4;
  wire [31:0] difference4;

  req_fft_commutator #(.DEPTH(2), .SKEW(2)) commutator4 (
    .clk      (clk),
    .rst      (rst),
    .early    (strobe[15]),
    .upper_in (sum3),
    .lower_in (difference3),
    .upper_out(upper4),
    .lower_out(lower4)
  );

  req_fft_trivial_stage #(.SCALE(1), .ROTATE(1), .INVERSE(INVERSE)) stage4 (
    .clk           (clk),
    .rst           (rst),
    .early         (strobe[17]),
    .upper_in      (upper4),
    .lower_in      (lower4),
    .sum_out       (sum4),
    .difference_out(difference4)
  );

  // stage 5, span 1
  wire [31:0] upper5;
  wire [31:0] lower5;

  req_fft_commutator #(.DEPTH(1), .SKEW(0)) commutator5 (
    .clk      (clk),
    .rst      (rst),
    .early    (strobe[19]),
    .upper_in (sum4),
    .lower_in (difference4),
    .upper_out(upper5),
    .lower_out(lower5)
  );

  req_fft_trivial_stage #(.SCALE(0), .ROTATE(0), .INVERSE(INVERSE)) stage5 (
    .clk           (clk),
    .rst           (rst),
    .early         (strobe[20]),
    .upper_in      (upper5),
    .lower_in      (lower5),
    .sum_out       (out_lane0),
    .difference_out(out_lane1)
  );

endmodule
