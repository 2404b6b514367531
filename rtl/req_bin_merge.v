// Merge of the 33 filtered bins into the 32-point spectrum of the inverse
// transform. A slot takes Y[k] and Y[32-k], forms their sum T and difference
// D, multiplies D by conj(W64^k) and rounds T + jQ and conj(T) + jQ, with the
// one-bit scale of the stage, into V[k] and V[32-k]. Slot 0 feeds the same
// adders with rearranged operands and a twiddle of 1.0, and its last stage
// pairs the results as V0 and V16.
module req_bin_merge (
  input  wire        clk,
  input  wire        first,
  input  wire [31:0] lane0,
  input  wire [31:0] lane1,
  output reg  [31:0] spectrum0,
  output reg  [31:0] spectrum1
);

  function [15:0] saturate;
    input [18:0] value;
    begin
      if (value[18:15] == {4{value[18]}})
        saturate = value[15:0];
      else
        saturate = {value[18], {15{~value[18]}}};
    end
  endfunction

  // operands
  wire signed [16:0] a_re = {lane0[15], lane0[15:0]};
  wire signed [16:0] a_im = {lane0[31], lane0[31:16]};
  wire signed [16:0] b_re = {lane1[15], lane1[15:0]};
  wire signed [16:0] b_im = {lane1[31], lane1[31:16]};

  // sum and difference
  // Slot 0 arrives as {Y32, Y0} and Y16. There T = (Y0, Y16.re + Y16.im) and
  // D = (Y16.re - Y16.im, Y32), and with W = 1.0 the four sums below hold
  // V0.im, V16.re, V0.re and V16.im exactly.
  wire signed [16:0] total_re_next = a_re + (first ? 17'sd0 : b_re);
  wire signed [16:0] total_im_next = first ? b_re + b_im : a_im - b_im;
  wire signed [16:0] diff_re_next = (first ? b_re : a_re) - (first ? b_im : b_re);
  wire signed [16:0] diff_im_next = a_im + (first ? 17'sd0 : b_im);

  reg signed [16:0] total_re;
  reg signed [16:0] total_im;
  reg signed [16:0] diff_re;
  reg signed [16:0] diff_im;

  always @(posedge clk) begin
    total_re <= total_re_next;
    total_im <= total_im_next;
    diff_re <= diff_re_next;
    diff_im <= diff_im_next;
  end

  // twiddle conj(W64^k)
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
    twiddle_im <= {1'b0, sine};
  end

  // product Q = D * conj(W)
  wire signed [31:0] product_re;
  wire signed [31:0] product_im;

  req_cmul #(
    .A_WIDTH(17),
    .B_WIDTH(14)
  ) u_product (
    .clk      (clk),
    .a_re     (diff_re),
    .a_im     (diff_im),
    .b_re     (twiddle_re),
    .b_im     (twiddle_im),
    .pair_mode(1'b0),
    .p_re     (product_re),
    .p_im     (product_im)
  );

  // rounding offsets
  // Half an output LSB (1 << 12) is added as 1 to T before its shift by 12,
  // while the multiplier is busy, so that the sums below have only two operands.
  reg signed [17:0] base_re;
  reg signed [17:0] base0_im;
  reg signed [17:0] base1_im;
  reg signed [17:0] base_re_late;
  reg signed [17:0] base0_im_late;
  reg signed [17:0] base1_im_late;

  always @(posedge clk) begin
    base_re <= {total_re[16], total_re} + 18'sd1;
    base0_im <= {total_im[16], total_im} + 18'sd1;
    base1_im <= 18'sd1 - {total_im[16], total_im};
    base_re_late <= base_re;
    base0_im_late <= base0_im;
    base1_im_late <= base1_im;
  end

  // sums T + jQ and conj(T) + jQ
  wire signed [31:0] scaled_re = {{2{base_re_late[17]}}, base_re_late, 12'd0};
  wire signed [31:0] scaled0_im = {{2{base0_im_late[17]}}, base0_im_late, 12'd0};
  wire signed [31:0] scaled1_im = {{2{base1_im_late[17]}}, base1_im_late, 12'd0};

  // keep the bits above the rounding point
  wire signed [18:0] sum0_re_next;
  wire signed [18:0] sum0_im_next;
  wire signed [18:0] sum1_re_next;
  wire signed [18:0] sum1_im_next;
  wire        [12:0] sum0_re_unused;
  wire        [12:0] sum0_im_unused;
  wire        [12:0] sum1_re_unused;
  wire        [12:0] sum1_im_unused;

  assign {sum0_re_next, sum0_re_unused} = scaled_re - product_im;
  assign {sum0_im_next, sum0_im_unused} = scaled0_im + product_re;
  assign {sum1_re_next, sum1_re_unused} = scaled_re + product_im;
  assign {sum1_im_next, sum1_im_unused} = scaled1_im + product_re;

  reg signed [18:0] sum0_re;
  reg signed [18:0] sum0_im;
  reg signed [18:0] sum1_re;
  reg signed [18:0] sum1_im;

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
  wire [15:0] v0_re = saturate(sum0_re);
  wire [15:0] v0_im = saturate(sum0_im);
  wire [15:0] v1_re = saturate(sum1_re);
  wire [15:0] v1_im = saturate(sum1_im);

  always @(posedge clk) begin
    spectrum0 <= first_delay[3] ? {v0_re, v1_re} : {v0_im, v0_re};
    spectrum1 <= {v1_im, first_delay[3] ? v0_im : v1_re};
  end

endmodule
