// Round half up and saturate a complex value to 16-bit components, registered
module req_fft_round #(
  parameter WIDTH = 17,
  parameter SHIFT = 0
) (
  input  wire                    clk,
  input  wire signed [WIDTH-1:0] value_re,
  input  wire signed [WIDTH-1:0] value_im,
  output reg         [31:0]      result
);

  // Keep at least 17 bits after the shift so that saturation can be seen.
  localparam KEPT = WIDTH + 1 - SHIFT;
  localparam EXTENDED = (KEPT > 17) ? WIDTH + 1 : SHIFT + 17;
  localparam ROUNDED = EXTENDED - SHIFT;

  wire signed [EXTENDED-1:0] wide_re = {{(EXTENDED - WIDTH){value_re[WIDTH-1]}}, value_re};
  wire signed [EXTENDED-1:0] wide_im = {{(EXTENDED - WIDTH){value_im[WIDTH-1]}}, value_im};

  // The bits below the rounding point are dropped by design.
  // verilator lint_off UNUSEDSIGNAL
  wire signed [EXTENDED-1:0] biased_re;
  wire signed [EXTENDED-1:0] biased_im;
  // verilator lint_on UNUSEDSIGNAL

  generate
    if (SHIFT > 0) begin : half_up
      localparam [EXTENDED-1:0] HALF = 1 << (SHIFT - 1);
      assign biased_re = wide_re + HALF;
      assign biased_im = wide_im + HALF;
    end else begin : exact
      assign biased_re = wide_re;
      assign biased_im = wide_im;
    end
  endgenerate

  wire [ROUNDED-1:0] rounded_re = biased_re[EXTENDED-1:SHIFT];
  wire [ROUNDED-1:0] rounded_im = biased_im[EXTENDED-1:SHIFT];

  // saturation
  wire high_re = !rounded_re[ROUNDED-1] && (|rounded_re[ROUNDED-2:15]);
  wire low_re = rounded_re[ROUNDED-1] && !(&rounded_re[ROUNDED-2:15]);
  wire high_im = !rounded_im[ROUNDED-1] && (|rounded_im[ROUNDED-2:15]);
  wire low_im = rounded_im[ROUNDED-1] && !(&rounded_im[ROUNDED-2:15]);

  always @(posedge clk) begin
    if (high_re)
      result[15:0] <= 16'h7fff;
    else if (low_re)
      result[15:0] <= 16'h8000;
    else
      result[15:0] <= rounded_re[15:0];

    if (high_im)
      result[31:16] <= 16'h7fff;
    else if (low_im)
      result[31:16] <= 16'h8000;
    else
      result[31:16] <= rounded_im[15:0];
  end

endmodule
