// Complex product in two register stages: the four partial products, then
// their sum and difference. With pair_mode set, the outputs are instead the
// two real products a_re*b_re and a_im*b_im.
module req_cmul #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 14
) (
  input  wire                             clk,
  input  wire signed [A_WIDTH-1:0]        a_re,
  input  wire signed [A_WIDTH-1:0]        a_im,
  input  wire signed [B_WIDTH-1:0]        b_re,
  input  wire signed [B_WIDTH-1:0]        b_im,
  input  wire                             pair_mode,
  output reg  signed [A_WIDTH+B_WIDTH:0]  p_re,
  output reg  signed [A_WIDTH+B_WIDTH:0]  p_im
);

  reg signed [A_WIDTH+B_WIDTH-1:0] rr;
  reg signed [A_WIDTH+B_WIDTH-1:0] ii;
  reg signed [A_WIDTH+B_WIDTH-1:0] ri;
  reg signed [A_WIDTH+B_WIDTH-1:0] ir;
  reg                              pair_q;

  // partial products
  always @(posedge clk) begin
    rr <= a_re * b_re;
    ii <= a_im * b_im;
    ri <= a_re * b_im;
    ir <= a_im * b_re;
    pair_q <= pair_mode;
  end

  // combine
  always @(posedge clk) begin
    if (pair_q) begin
      p_re <= rr;
      p_im <= ii;
    end else begin
      p_re <= rr - ii;
      p_im <= ri + ir;
    end
  end

endmodule
