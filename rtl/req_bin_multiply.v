// Bin multiplier: X * H in Q12, rounded and saturated to 16 bits in a third stage
module req_bin_multiply (
  input  wire        clk,
  input  wire [27:0] bin,
  input  wire [27:0] coefficient,
  input  wire        pair_mode,
  output reg  [31:0] product
);

  function [15:0] saturate;
    input [16:0] value;
    begin
      if (value[16] == value[15])
        saturate = value[15:0];
      else
        saturate = {value[16], {15{~value[16]}}};
    end
  endfunction

  wire signed [28:0] full_re;
  wire signed [28:0] full_im;

  req_cmul #(
    .A_WIDTH(14),
    .B_WIDTH(14)
  ) u_product (
    .clk      (clk),
    .a_re     (bin[13:0]),
    .a_im     (bin[27:14]),
    .b_re     (coefficient[13:0]),
    .b_im     (coefficient[27:14]),
    .pair_mode(pair_mode),
    .p_re     (full_re),
    .p_im     (full_im)
  );

  // round and saturate
  wire [16:0] rounded_re;
  wire [16:0] rounded_im;
  wire [11:0] rounded_re_unused;
  wire [11:0] rounded_im_unused;

  assign {rounded_re, rounded_re_unused} = full_re + 29'sd2048;
  assign {rounded_im, rounded_im_unused} = full_im + 29'sd2048;

  always @(posedge clk) begin
    product <= {saturate(rounded_im), saturate(rounded_re)};
  end

endmodule
