// Main-filter bins from taps 0 to 32: H[k] is the sum over n of h[n] W64^(kn),
// rounded by 15 bits and saturated to 14 bits, for k = 0 to 32. The taps are
// read from work_b, four to a word, one product pair per cycle, and every
// finished bin goes straight to the bin stage's shadow bank.
module req_adapt_bins (
  input  wire               clk,
  input  wire               rst,
  input  wire               active,
  output wire               work_read,
  output wire [7:0]         work_address,
  input  wire [127:0]       work_read_data,
  output wire signed [16:0] operand_a,
  output wire signed [16:0] operand_b_re,
  output wire signed [16:0] operand_b_im,
  input  wire signed [34:0] product_re,
  input  wire signed [34:0] product_im,
  output reg                bin_write,
  output reg  [5:0]         bin_address,
  output reg  [27:0]        bin_data,
  output reg                bin_last
);

  localparam [5:0] LAST_INDEX = 6'd32;

  function [13:0] saturate14;
    input [20:0] value;
    begin
      if (value[20:13] == 8'h00 || value[20:13] == 8'hff) begin
        saturate14 = value[13:0];
      end else if (value[20]) begin
        saturate14 = 14'h2000;
      end else begin
        saturate14 = 14'h1fff;
      end
    end
  endfunction

  // Tap and bin counters
  // They wait at zero while the step is inactive, so the first product is
  // issued in the step's first cycle.
  reg       issuing;
  reg [5:0] tap;
  reg [5:0] bin;
  reg [5:0] power;

  always @(posedge clk) begin
    if (rst || !active) begin
      issuing <= 1'b1;
      tap <= 6'd0;
      bin <= 6'd0;
      power <= 6'd0;
    end else if (issuing) begin
      if (tap == LAST_INDEX) begin
        tap <= 6'd0;
        power <= 6'd0;
        bin <= bin + 6'd1;
        if (bin == LAST_INDEX) begin
          issuing <= 1'b0;
        end
      end else begin
        tap <= tap + 6'd1;
        power <= power + bin;
      end
    end
  end

  wire issue = active && issuing;

  assign work_read = issue;
  assign work_address = {4'd0, tap[5:2]};

  // Tag line: {valid, last tap, bin}, and the first tap flag
  // Entry 8k-1:8k-8 belongs to the product issued k cycles earlier.
  wire [7:0]  issue_tag = {issue, tap == LAST_INDEX, bin};
  reg  [47:0] tag_line;
  reg  [3:0]  first_line;
  reg  [1:0]  lane;
  reg  [5:0]  power_read;

  always @(posedge clk) begin
    if (rst) begin
      tag_line <= 48'd0;
    end else begin
      tag_line <= {tag_line[39:0], issue_tag};
    end
  end

  always @(posedge clk) begin
    first_line <= {first_line[2:0], tap == 6'd0};
    lane <= tap[1:0];
    power_read <= power;
  end

  // operands
  wire signed [15:0] tap_value = work_read_data[32*lane +: 16];
  wire signed [15:0] cosine;
  wire signed [15:0] sine;

  req_adapt_bin_twiddle u_twiddle (
    .index (power_read),
    .cosine(cosine),
    .sine  (sine)
  );

  assign operand_a = tap_value;
  assign operand_b_re = cosine;
  assign operand_b_im = sine;

  // accumulate
  wire               product_valid = tag_line[31];
  wire               product_first = first_line[3];
  reg  signed [35:0] sum_re;
  reg  signed [35:0] sum_im;
  reg  signed [20:0] rounded_re;
  reg  signed [20:0] rounded_im;

  always @(posedge clk) begin
    if (product_valid && product_first) begin
      sum_re <= product_re;
      sum_im <= product_im;
    end else if (product_valid) begin
      sum_re <= sum_re + product_re;
      sum_im <= sum_im + product_im;
    end
    rounded_re <= sum_re[35:15] + {20'd0, sum_re[14]};
    rounded_im <= sum_im[35:15] + {20'd0, sum_im[14]};
  end

  // shadow write
  wire       write_valid = tag_line[47] & tag_line[46];
  wire [5:0] write_bin = tag_line[45:40];

  always @(posedge clk) begin
    if (rst) begin
      bin_write <= 1'b0;
      bin_last <= 1'b0;
    end else begin
      bin_write <= write_valid;
      bin_last <= write_valid && write_bin == LAST_INDEX;
    end
  end

  always @(posedge clk) begin
    bin_address <= write_bin;
    bin_data <= {saturate14(rounded_im), saturate14(rounded_re)};
  end

endmodule
