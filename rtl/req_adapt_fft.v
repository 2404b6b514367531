// Serial 1,024-point radix-2 decimation-in-frequency transform that works in
// place over the two working memories, leaving the result in work_a in
// bit-reversed order. Each of the ten stages reads one memory and writes the
// other, one butterfly per cycle in groups of four, where two word reads feed
// four butterflies and their results go back as two word writes at the same
// addresses. Stages start every 515 cycles, so a run has a fixed length.
module req_adapt_fft (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  input  wire         inverse,
  output reg          busy,
  output reg          done,
  output reg          a_enable,
  output reg          a_write,
  output reg  [7:0]   a_address,
  output wire [127:0] a_write_data,
  input  wire [127:0] a_read_data,
  output reg          b_enable,
  output reg          b_write,
  output reg  [7:0]   b_address,
  output wire [127:0] b_write_data,
  input  wire [127:0] b_read_data
);

  localparam STAGE_PERIOD = 10'd515;
  localparam LAST_STAGE = 4'd10;

  // Word of a group: a zero is inserted into the group number at the bit
  // that separates the two words, so the second word is the first plus the
  // word distance (spans 2 and 1 use two neighbouring words).
  function [7:0] word_address;
    input [3:0] stage_number;
    input [6:0] group;
    input       second;
    reg   [6:0] low;
    begin
      case (stage_number)
        4'd1:    low = 7'h7f;
        4'd2:    low = 7'h3f;
        4'd3:    low = 7'h1f;
        4'd4:    low = 7'h0f;
        4'd5:    low = 7'h07;
        4'd6:    low = 7'h03;
        4'd7:    low = 7'h01;
        default: low = 7'h00;
      endcase
      word_address = {group & ~low, 1'b0} | {1'b0, group & low} | ({8{second}} & ({1'b0, low} + 8'd1));
    end
  endfunction

  // Lanes 0 to 3 are the first word, 4 to 7 the second
  function [5:0] butterfly_lanes;
    input [3:0] stage_number;
    input [1:0] index;
    begin
      case (stage_number)
        4'd9:    butterfly_lanes = {index[1], 1'b0, index[0], index[1], 1'b1, index[0]};
        4'd10:   butterfly_lanes = {index[1], index[0], 1'b0, index[1], index[0], 1'b1};
        default: butterfly_lanes = {1'b0, index, 1'b1, index};
      endcase
    end
  endfunction

  function [15:0] saturate;
    input [19:0] value;
    begin
      if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
        saturate = value[15:0];
      end else if (value[19]) begin
        saturate = 16'h8000;
      end else begin
        saturate = 16'h7fff;
      end
    end
  endfunction

  // Run control
  reg       inverse_run;
  reg       running;
  reg [3:0] stage;
  reg [9:0] slot;
  reg       write_running;
  reg [3:0] write_stage;
  reg [9:0] write_slot;
  reg       last_write;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      running <= 1'b0;
      write_running <= 1'b0;
      last_write <= 1'b0;
    end else begin
      done <= last_write;
      last_write <= write_running && write_stage == LAST_STAGE && write_slot == 10'd509;

      if (start && !busy) begin
        busy <= 1'b1;
        running <= 1'b1;
      end else if (last_write) begin
        busy <= 1'b0;
      end

      if (running && stage == LAST_STAGE && slot == 10'd511) begin
        running <= 1'b0;
      end

      if (running && stage == 4'd1 && slot == 10'd12) begin
        write_running <= 1'b1;
      end else if (write_running && write_stage == LAST_STAGE && write_slot == 10'd509) begin
        write_running <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start && !busy) begin
      inverse_run <= inverse;
      stage <= 4'd1;
      slot <= 10'd0;
    end else if (running) begin
      if (slot == STAGE_PERIOD - 10'd1) begin
        stage <= stage + 4'd1;
        slot <= 10'd0;
      end else begin
        slot <= slot + 10'd1;
      end
    end
  end

  // The write side repeats the read sequence 13 cycles later
  always @(posedge clk) begin
    if (running && stage == 4'd1 && slot == 10'd12) begin
      write_stage <= 4'd1;
      write_slot <= 10'd0;
    end else if (write_running) begin
      if (write_slot == STAGE_PERIOD - 10'd1) begin
        write_stage <= write_stage + 4'd1;
        write_slot <= 10'd0;
      end else begin
        write_slot <= write_slot + 10'd1;
      end
    end
  end

  // Memory ports
  wire       read_request = running && !slot[9] && !slot[1];
  wire       read_from_b = !stage[0];
  wire [7:0] read_address = word_address(stage, slot[8:2], slot[0]);
  wire       write_request = write_running && !write_slot[9] && !write_slot[1];
  wire       write_to_b = write_stage[0];
  wire [7:0] write_address = word_address(write_stage, write_slot[8:2], write_slot[0]);

  // A stage starts reading a memory while the previous stage still writes
  // its last words there. The 515-cycle stage period puts those reads on the
  // two cycles in four that the writes leave free, and the words they fetch
  // are already written.
  always @(posedge clk) begin
    if (rst) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      b_enable <= 1'b0;
      b_write <= 1'b0;
    end else begin
      a_enable <= (read_request && !read_from_b) || (write_request && !write_to_b);
      a_write <= write_request && !write_to_b;
      b_enable <= (read_request && read_from_b) || (write_request && write_to_b);
      b_write <= write_request && write_to_b;
    end
  end

  always @(posedge clk) begin
    if (write_request && !write_to_b) begin
      a_address <= write_address;
    end else begin
      a_address <= read_address;
    end
    if (write_request && write_to_b) begin
      b_address <= write_address;
    end else begin
      b_address <= read_address;
    end
  end

  // Read capture
  reg         read_issued;
  reg         read_second;
  reg         read_memory_b;
  reg         capture_valid;
  reg         capture_second;
  reg         capture_memory_b;
  reg [127:0] first_word;
  reg [127:0] second_word;

  always @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_issued <= read_request;
      capture_valid <= read_issued;
    end
  end

  always @(posedge clk) begin
    read_second <= slot[0];
    read_memory_b <= read_from_b;
    capture_second <= read_second;
    capture_memory_b <= read_memory_b;
  end

  always @(posedge clk) begin
    if (capture_valid && !capture_second) begin
      first_word <= capture_memory_b ? b_read_data : a_read_data;
    end
    if (capture_valid && capture_second) begin
      second_word <= capture_memory_b ? b_read_data : a_read_data;
    end
  end

  // Butterfly control line
  reg [9:1]  control_valid;
  reg [8:1]  control_scale;
  reg [53:0] control_lanes;

  always @(posedge clk) begin
    if (rst) begin
      control_valid <= 9'd0;
    end else begin
      control_valid <= {control_valid[8:1], running && !slot[9]};
    end
  end

  always @(posedge clk) begin
    control_scale <= {control_scale[7:1], !stage[0]};
    control_lanes <= {control_lanes[47:0], butterfly_lanes(stage, slot[1:0])};
  end

  // Operand select
  wire [255:0] input_words = {second_word, first_word};
  wire [2:0]   select_p_lane = control_lanes[23:21];
  wire [2:0]   select_q_lane = control_lanes[20:18];
  reg  [31:0]  first_lane3;
  reg  [31:0]  operand_p;
  reg  [31:0]  operand_q;

  // The next group's first word can arrive in the cycle before lane 3 of
  // the current one is used, so lane 3 is kept aside one cycle earlier.
  always @(posedge clk) begin
    if (control_valid[4] && select_p_lane == 3'd2) begin
      first_lane3 <= first_word[127:96];
    end
    if (control_valid[4]) begin
      operand_p <= (select_p_lane == 3'd3) ? first_lane3 : input_words[32*select_p_lane +: 32];
      operand_q <= input_words[32*select_q_lane +: 32];
    end
  end

  // Sum and difference
  wire signed [15:0] p_re = operand_p[15:0];
  wire signed [15:0] p_im = operand_p[31:16];
  wire signed [15:0] q_re = operand_q[15:0];
  wire signed [15:0] q_im = operand_q[31:16];
  wire               sum_scale = control_scale[5];
  wire signed [16:0] sum_carry = {16'd0, sum_scale};
  wire signed [16:0] sum_re_full = p_re + q_re + sum_carry;
  wire signed [16:0] sum_im_full = p_im + q_im + sum_carry;
  wire        [19:0] sum_re_scaled = sum_scale ? {{4{sum_re_full[16]}}, sum_re_full[16:1]} : {{3{sum_re_full[16]}}, sum_re_full};
  wire        [19:0] sum_im_scaled = sum_scale ? {{4{sum_im_full[16]}}, sum_im_full[16:1]} : {{3{sum_im_full[16]}}, sum_im_full};
  reg         [31:0] sum_delay_1;
  reg         [31:0] sum_delay_2;
  reg         [31:0] sum_delay_3;
  reg  signed [16:0] difference_re;
  reg  signed [16:0] difference_im;

  always @(posedge clk) begin
    sum_delay_1 <= {saturate(sum_im_scaled), saturate(sum_re_scaled)};
    sum_delay_2 <= sum_delay_1;
    sum_delay_3 <= sum_delay_2;
    difference_re <= p_re - q_re;
    difference_im <= p_im - q_im;
  end

  // Twiddle power in the 1,024-point table
  reg [8:0] twiddle_power_1;
  reg [8:0] twiddle_power_2;
  reg [8:0] twiddle_power_3;

  always @(posedge clk) begin
    twiddle_power_1 <= slot[8:0] << (stage - 4'd1);
    twiddle_power_2 <= twiddle_power_1;
    twiddle_power_3 <= twiddle_power_2;
  end

  // Twiddle from the eighth-wave table, using W(m+256) = -j W(m) and
  // W(256-m) = -j conj(W(m)), then conjugated for the inverse
  reg         twiddle_quarter;
  reg         twiddle_upper;
  reg  [7:0]  twiddle_index;
  reg         table_quarter;
  reg         table_upper;
  reg  [14:0] table_cosine;
  reg  [13:0] table_sine;
  reg  [15:0] twiddle_re;
  reg  [15:0] twiddle_im;
  wire [14:0] lookup_cosine;
  wire [13:0] lookup_sine;

  always @(posedge clk) begin
    twiddle_quarter <= twiddle_power_3[8];
    twiddle_upper <= twiddle_power_3[7:0] > 8'd128;
    twiddle_index <= (twiddle_power_3[7:0] > 8'd128) ? 8'd0 - twiddle_power_3[7:0] : twiddle_power_3[7:0];
  end

  req_adapt_fft_twiddle u_twiddle (
    .index (twiddle_index),
    .cosine(lookup_cosine),
    .sine  (lookup_sine)
  );

  always @(posedge clk) begin
    table_quarter <= twiddle_quarter;
    table_upper <= twiddle_upper;
    table_cosine <= lookup_cosine;
    table_sine <= lookup_sine;
  end

  wire [15:0] twiddle_near = table_upper ? {2'b00, table_sine} : {1'b0, table_cosine};
  wire [15:0] twiddle_far = table_upper ? {1'b0, table_cosine} : {2'b00, table_sine};
  wire [15:0] twiddle_imaginary = table_quarter ? twiddle_near : twiddle_far;

  always @(posedge clk) begin
    twiddle_re <= table_quarter ? 16'd0 - twiddle_far : twiddle_near;
    twiddle_im <= inverse_run ? twiddle_imaginary : 16'd0 - twiddle_imaginary;
  end

  // Difference times twiddle
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [33:0] product_re;
  wire signed [33:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  req_cmul #(
    .A_WIDTH(17),
    .B_WIDTH(16)
  ) u_multiply (
    .clk      (clk),
    .a_re     (difference_re),
    .a_im     (difference_im),
    .b_re     (twiddle_re),
    .b_im     (twiddle_im),
    .pair_mode(1'b0),
    .p_re     (product_re),
    .p_im     (product_im)
  );

  // Round half up, saturated one cycle later on the way into the output words
  wire        round_scale = control_scale[8];
  wire [20:0] product_re_top = round_scale ? {product_re[33], product_re[33:14]} : product_re[33:13];
  wire [20:0] product_im_top = round_scale ? {product_im[33], product_im[33:14]} : product_im[33:13];
  wire [19:0] product_re_rounded = product_re_top[20:1] + {19'd0, product_re_top[0]};
  wire [19:0] product_im_rounded = product_im_top[20:1] + {19'd0, product_im_top[0]};
  reg  [19:0] difference_re_rounded;
  reg  [19:0] difference_im_rounded;
  reg  [31:0] sum_result;

  always @(posedge clk) begin
    difference_re_rounded <= product_re_rounded;
    difference_im_rounded <= product_im_rounded;
    sum_result <= sum_delay_3;
  end

  // Collect results into the two output words
  wire [2:0]   collect_p_lane = control_lanes[53:51];
  wire [2:0]   collect_q_lane = control_lanes[50:48];
  wire [31:0]  difference_result = {saturate(difference_im_rounded), saturate(difference_re_rounded)};
  reg  [255:0] output_words;
  reg  [31:0]  second_lane0;
  reg  [127:0] write_word;
  integer      collect_lane;

  // Lanes are written at constant offsets. A netlist writes a variable-offset
  // write as a part-select with a negative base, which Verilator reads as
  // base 0, so a simulated netlist would write lane 0 only.
  always @(posedge clk) begin
    if (control_valid[9]) begin
      for (collect_lane = 0; collect_lane < 8; collect_lane = collect_lane + 1) begin
        if (collect_p_lane == collect_lane[2:0]) begin
          output_words[32*collect_lane +: 32] <= sum_result;
        end
        if (collect_q_lane == collect_lane[2:0]) begin
          output_words[32*collect_lane +: 32] <= difference_result;
        end
      end
    end
  end

  // Lane 0 of the second word is overwritten by the next group before that
  // word is written, so it is kept aside with the first word.
  always @(posedge clk) begin
    if (write_request && !write_slot[0]) begin
      write_word <= output_words[127:0];
      second_lane0 <= output_words[159:128];
    end else if (write_request) begin
      write_word <= {output_words[255:160], second_lane0};
    end
  end

  assign a_write_data = write_word;
  assign b_write_data = write_word;

endmodule
