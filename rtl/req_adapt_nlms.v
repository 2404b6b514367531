// Normalized LMS update of the 513 response bins, one bin every two cycles.
// Bin k reads Z[k] and Z[-k] of the capture spectrum from work_a, splits them
// into the input and error spectra, and adds the gradient scaled by the
// power's next power of two to W[k]. The two bins of a response word share
// one read and one write of the response memory every four cycles, and a
// last pass over word 0 updates W[512], which sits in the upper half of slot 0.
module req_adapt_nlms (
  input  wire               clk,
  input  wire               rst,
  input  wire               active,
  input  wire [10:0]        count,
  input  wire [3:0]         step_size,
  output wire               work_read,
  output wire [7:0]         work_address,
  input  wire [127:0]       work_read_data,
  output wire signed [16:0] operand_a_re,
  output wire signed [16:0] operand_a_im,
  output wire signed [16:0] operand_b_re,
  output wire signed [16:0] operand_b_im,
  output wire               operand_pair,
  input  wire signed [34:0] product_re,
  input  wire signed [34:0] product_im,
  output wire               response_enable,
  output wire               response_write,
  output wire [7:0]         response_address,
  output reg  [63:0]        response_write_data,
  input  wire [63:0]        response_read_data
);

  // Reads issue on counts 0 to 1,027 in the order Z[k], Z[-k], Z[k+1],
  // Z[-k-1]. The response word of bins k, k+1 is read on count 4r+9 and
  // written on count 4r+14, which the product pipeline below fixes.
  localparam [10:0] LAST_ISSUE = 11'd1027;
  localparam [10:0] FIRST_READ = 11'd9;
  localparam [10:0] LAST_READ = 11'd1033;
  localparam [10:0] FIRST_WRITE = 11'd14;
  localparam [10:0] LAST_WRITE = 11'd1038;
  localparam [34:0] EPSILON_LESS_ONE = 35'd1023;

  function [9:0] reverse10;
    input [9:0] value;
    integer i;
    begin
      for (i = 0; i < 10; i = i + 1) begin
        reverse10[i] = value[9 - i];
      end
    end
  endfunction

  function [5:0] bit_length;
    input [34:0] value;
    integer i;
    begin
      bit_length = 6'd0;
      for (i = 0; i < 35; i = i + 1) begin
        if (value[i]) begin
          bit_length = i[5:0] + 6'd1;
        end
      end
    end
  endfunction

  function [15:0] saturate16;
    input [18:0] value;
    begin
      if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
        saturate16 = value[15:0];
      end else if (value[18]) begin
        saturate16 = 16'h8000;
      end else begin
        saturate16 = 16'h7fff;
      end
    end
  endfunction

  function [17:0] clamp18;
    input [37:0] value;
    begin
      if (value[37:17] == {21{1'b0}} || value[37:17] == {21{1'b1}}) begin
        clamp18 = value[17:0];
      end else if (value[37]) begin
        clamp18 = 18'h20000;
      end else begin
        clamp18 = 18'h1ffff;
      end
    end
  endfunction

  // issue
  wire [8:0] pair_index = count[10:2];
  wire [9:0] bin_low = pair_index[8] ? 10'd512 : {1'b0, pair_index[7:0], 1'b0};
  wire [9:0] bin_high = {1'b0, pair_index[7:0], 1'b1};
  wire [9:0] bin = count[1] ? bin_high : bin_low;
  wire [9:0] element = count[0] ? 10'd0 - bin : bin;
  wire [9:0] position = reverse10(element);
  wire       issue = active && count <= LAST_ISSUE;

  assign work_read = issue;
  assign work_address = position[9:2];

  // Tag line: {bin valid, second bin of the word, word 0, W[512] pass}
  // Entry 4k-1:4k-4 belongs to the read issued k cycles earlier.
  wire [3:0]  issue_tag = {issue & count[0], count[1], pair_index == 9'd0, pair_index[8]};
  reg  [39:0] tag_line;
  reg  [1:0]  lane;

  always @(posedge clk) begin
    if (rst) begin
      tag_line <= 40'd0;
    end else begin
      tag_line <= {tag_line[35:0], issue_tag};
    end
  end

  always @(posedge clk) begin
    lane <= position[1:0];
  end

  // spectrum pair
  reg [31:0] z_recent;
  reg [31:0] z_earlier;

  always @(posedge clk) begin
    z_recent <= work_read_data[32*lane +: 32];
    z_earlier <= z_recent;
  end

  // X2 = Zk + conj(Zm), D = Zk - conj(Zm), E2 = -j D, held for two cycles
  wire signed [15:0] zk_re = z_earlier[15:0];
  wire signed [15:0] zk_im = z_earlier[31:16];
  wire signed [15:0] zm_re = z_recent[15:0];
  wire signed [15:0] zm_im = z_recent[31:16];
  reg  signed [16:0] x2_re;
  reg  signed [16:0] x2_im;
  reg  signed [16:0] d_re;
  reg  signed [16:0] d_im;

  always @(posedge clk) begin
    if (tag_line[7]) begin
      x2_re <= zk_re + zm_re;
      x2_im <= zk_im - zm_im;
      d_re <= zk_re - zm_re;
      d_im <= zk_im + zm_im;
    end
  end

  // Operands
  // X2 is squared first, so the power's exponent is ready when the
  // gradient arrives a cycle later. The gradient conj(X2) E2 is formed as
  // the conjugate of X2 conj(E2), and conj(E2) = (D.im, D.re).
  wire power_cycle = tag_line[11];

  assign operand_a_re = x2_re;
  assign operand_a_im = x2_im;
  assign operand_b_re = power_cycle ? x2_re : d_im;
  assign operand_b_im = power_cycle ? x2_im : d_re;
  assign operand_pair = power_cycle;

  // power, gradient, shift
  reg        [34:0] power_less_one;
  reg        [5:0]  shift;
  reg signed [34:0] gradient_re;
  reg signed [34:0] gradient_im;
  reg signed [37:0] shifted_re;
  reg signed [37:0] shifted_im;
  reg signed [17:0] delta_re;
  reg signed [17:0] delta_im;

  wire [5:0] exponent = bit_length(power_less_one);
  wire signed [37:0] rounded_re = {shifted_re[37], shifted_re[37:1]} + {37'd0, shifted_re[0]};
  wire signed [37:0] rounded_im = {shifted_im[37], shifted_im[37:1]} + {37'd0, shifted_im[0]};

  always @(posedge clk) begin
    power_less_one <= product_re + product_im + EPSILON_LESS_ONE;
    shift <= exponent + {2'b00, step_size} - 6'd10;
    gradient_re <= product_re;
    gradient_im <= 35'sd0 - product_im;
    shifted_re <= $signed({gradient_re, 3'b000}) >>> shift;
    shifted_im <= $signed({gradient_im, 3'b000}) >>> shift;
    delta_re <= clamp18(rounded_re);
    delta_im <= clamp18(rounded_im);
  end

  // Response update
  // W[0] and W[512] are real and share slot 0, so their imaginary part is
  // taken as zero and their gradient has none.
  wire               bin_valid = tag_line[39];
  wire               bin_second = tag_line[38];
  wire               bin_word0 = tag_line[37];
  wire               bin_nyquist = tag_line[36];
  reg         [63:0] response_word;
  reg         [31:0] low_bin;
  reg         [31:0] high_bin;
  reg         [31:0] old_bin;
  reg                response_read_last;

  always @(*) begin
    if (bin_second) begin
      old_bin = response_word[63:32];
    end else if (bin_nyquist) begin
      old_bin = {16'd0, response_word[31:16]};
    end else if (bin_word0) begin
      old_bin = {16'd0, response_word[15:0]};
    end else begin
      old_bin = response_word[31:0];
    end
  end

  wire signed [15:0] old_re = old_bin[15:0];
  wire signed [15:0] old_im = old_bin[31:16];
  wire signed [18:0] sum_re = old_re + delta_re;
  wire signed [18:0] sum_im = old_im + delta_im;
  wire        [31:0] new_bin = {saturate16(sum_im), saturate16(sum_re)};

  always @(posedge clk) begin
    if (bin_valid && !bin_second) begin
      low_bin <= new_bin;
    end
    if (bin_valid && bin_second) begin
      high_bin <= new_bin;
    end
  end

  // response port
  wire       read_slot = active && count[1:0] == 2'd1 && count >= FIRST_READ && count <= LAST_READ;
  wire       write_slot = active && count[1:0] == 2'd2 && count >= FIRST_WRITE && count <= LAST_WRITE;
  wire [7:0] read_word = pair_index[7:0] - 8'd2;
  wire [8:0] write_word = pair_index - 9'd3;

  always @(posedge clk) begin
    if (rst) begin
      response_read_last <= 1'b0;
    end else begin
      response_read_last <= read_slot;
    end
  end

  always @(posedge clk) begin
    if (response_read_last) begin
      response_word <= response_read_data;
    end
  end

  assign response_enable = read_slot | write_slot;
  assign response_write = write_slot;
  assign response_address = write_slot ? write_word[7:0] : read_word;

  always @(*) begin
    if (write_word[8]) begin
      response_write_data = {response_word[63:32], low_bin[15:0], response_word[15:0]};
    end else if (write_word == 9'd0) begin
      response_write_data = {high_bin, response_word[31:16], low_bin[15:0]};
    end else begin
      response_write_data = {high_bin, low_bin};
    end
  end

endmodule
