// Real split of the packed 32-point spectrum into the 33 bins of the real
// 64-sample block. A slot takes Z[k] and Z[32-k], forms their even part E and
// odd part O, multiplies O by W64^k and rounds E + P and conj(E - P) into X[k]
// and X[32-k]. Slot 0 feeds the same adders with rearranged operands and a
// twiddle of 1.0, and its last stage pairs the results as {X32, X0} and X16.
module req_bin_split (
  input  wire        clk,
  input  wire        first,
  input  wire [31:0] lane0,
  input  wire [31:0] lane1,
  output reg  [27:0] bin0,
  output reg  [27:0] bin1
);

  function [13:0] saturate;
    input [17:0] value;
    begin
      if (value[17:13] == {5{value[17]}})
        saturate = value[13:0];
      else
        saturate = {value[17], {13{~value[17]}}};
    end
  endfunction

  // operands
  wire signed [16:0] a_re = {lane0[15], lane0[15:0]};
  wire signed [16:0] a_im = {lane0[31], lane0[31:16]};
  wire signed [16:0] b_re = {lane1[15], lane1[15:0]};
  wire signed [16:0] b_im = {lane1[31], lane1[31:16]};

  // even and odd parts
  // In slot 0, E = (2 Z0.re, Z16.re + Z16.im) and O = (2 Z0.im, Z16.re - Z16.im).
  // With W = 1.0 the four sums then hold X0, X16.re, X32 and X16.im exactly.
  wire signed [16:0] even_re_next = a_re + (first ? a_re : b_re);
  wire signed [16:0] even_im_next = first ? b_re + b_im : a_im - b_im;
  wire signed [16:0] odd_re_next = a_im + (first ? a_im : b_im);
  wire signed [16:0] odd_im_next = b_re - (first ? b_im : a_re);

  reg signed [16:0] even_re;
  reg signed [16:0] even_im;
  reg signed [16:0] odd_re;
  reg signed [16:0] odd_im;

  always @(posedge clk) begin
    even_re <= even_re_next;
    even_im <= even_im_next;
    odd_re <= odd_re_next;
    odd_im <= odd_im_next;
  end

  // twiddle W64^k
  reg        [3:0]  slot;
  reg signed [13:0] twiddle_re;
  reg signed [13:0] twiddle_im;
  wire       [3:0]  slot_next = first ? 4'd0 : slot + 4'd1;
  wire       [12:0] cosine;
  wire       [12:0] sine;

  req_bin_twiddle u_twiddle (
    .index (slot_next),
    .cosine(cosine),
    .sine  (sine)
  );

  always @(posedge clk) begin
    slot <= slot_next;
    twiddle_re <= {1'b0, cosine};
    twiddle_im <= 14'd0 - {1'b0, sine};
  end

  // product O * W
  wire signed [31:0] product_re;
  wire signed [31:0] product_im;

  req_cmul #(
    .A_WIDTH(17),
    .B_WIDTH(14)
  ) u_product (
    .clk      (clk),
    .a_re     (odd_re),
    .a_im     (odd_im),
    .b_re     (twiddle_re),
    .b_im     (twiddle_im),
    .pair_mode(1'b0),
    .p_re     (product_re),
    .p_im     (product_im)
  );

  // rounding offsets
  // Half an output LSB (1 << 13) is added as 2 to E before its shift by 12,
  // while the multiplier is busy, so that the sums below have only two operands.
  reg signed [17:0] base_re;
  reg signed [17:0] base0_im;
  reg signed [17:0] base1_im;
  reg signed [17:0] base_re_late;
  reg signed [17:0] base0_im_late;
  reg signed [17:0] base1_im_late;

  always @(posedge clk) begin
    base_re <= {even_re[16], even_re} + 18'sd2;
    base0_im <= {even_im[16], even_im} + 18'sd2;
    base1_im <= 18'sd2 - {even_im[16], even_im};
    base_re_late <= base_re;
    base0_im_late <= base0_im;
    base1_im_late <= base1_im;
  end

  // sums E + P and conj(E - P)
  wire signed [31:0] scaled_re = {{2{base_re_late[17]}}, base_re_late, 12'd0};
  wire signed [31:0] scaled0_im = {{2{base0_im_late[17]}}, base0_im_late, 12'd0};
  wire signed [31:0] scaled1_im = {{2{base1_im_late[17]}}, base1_im_late, 12'd0};

  // keep the bits above the rounding point
  wire signed [17:0] sum0_re_next;
  wire signed [17:0] sum0_im_next;
  wire signed [17:0] sum1_re_next;
  wire signed [17:0] sum1_im_next;
  wire        [13:0] sum0_re_unused;
  wire        [13:0] sum0_im_unused;
  wire        [13:0] sum1_re_unused;
  wire        [13:0] sum1_im_unused;

  assign {sum0_re_next, sum0_re_unused} = scaled_re + product_re;
  assign {sum0_im_next, sum0_im_unused} = scaled0_im + product_im;
  assign {sum1_re_next, sum1_re_unused} = scaled_re - product_re;
  assign {sum1_im_next, sum1_im_unused} = scaled1_im + product_im;

  reg signed [17:0] sum0_re;
  reg signed [17:0] sum0_im;
  reg signed [17:0] sum1_re;
  reg signed [17:0] sum1_im;

  always @(posedge clk) begin
    sum0_re <= sum0_re_next;
    sum0_im <= sum0_im_next;
    sum1_re <= sum1_re_next;
    sum1_im <= sum1_im_next;
  end

  // slot 0 marker
  reg [3:0] first_delay;

  always @(posedge clk) begin
    first_delay <= {first_delay[2:0], first};
  end

  // saturate and pair
  wire [13:0] x0_re = saturate(sum0_re);
  wire [13:0] x0_im = saturate(sum0_im);
  wire [13:0] x1_re = saturate(sum1_re);
  wire [13:0] x1_im = saturate(sum1_im);

  always @(posedge clk) begin
    bin0 <= {first_delay[3] ? x1_re : x0_im, x0_re};
    bin1 <= {x1_im, first_delay[3] ? x0_im : x1_re};
  end

endmodule
