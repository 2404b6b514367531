// Bins step against its mutant across resets of at least RESET_CYCLES cycles,
// with any products and work_b data
module adapt_bins_miter #(
  parameter RESET_CYCLES = 16
) (
  input wire               clk,
  input wire               rst,
  input wire               active,
  input wire [127:0]       work_read_data,
  input wire signed [34:0] product_re,
  input wire signed [34:0] product_im
);

  wire               original_work_read;
  wire [7:0]         original_work_address;
  wire signed [16:0] original_operand_a;
  wire signed [16:0] original_operand_b_re;
  wire signed [16:0] original_operand_b_im;
  wire               original_bin_write;
  wire [5:0]         original_bin_address;
  wire [27:0]        original_bin_data;
  wire               original_bin_last;

  wire               mutant_work_read;
  wire [7:0]         mutant_work_address;
  wire signed [16:0] mutant_operand_a;
  wire signed [16:0] mutant_operand_b_re;
  wire signed [16:0] mutant_operand_b_im;
  wire               mutant_bin_write;
  wire [5:0]         mutant_bin_address;
  wire [27:0]        mutant_bin_data;
  wire               mutant_bin_last;

  req_adapt_bins original (
    .clk           (clk),
    .rst           (rst),
    .active        (active),
    .work_read     (original_work_read),
    .work_address  (original_work_address),
    .work_read_data(work_read_data),
    .operand_a     (original_operand_a),
    .operand_b_re  (original_operand_b_re),
    .operand_b_im  (original_operand_b_im),
    .product_re    (product_re),
    .product_im    (product_im),
    .bin_write     (original_bin_write),
    .bin_address   (original_bin_address),
    .bin_data      (original_bin_data),
    .bin_last      (original_bin_last)
  );

  req_adapt_bins_mutant mutant (
    .clk           (clk),
    .rst           (rst),
    .active        (active),
    .work_read     (mutant_work_read),
    .work_address  (mutant_work_address),
    .work_read_data(work_read_data),
    .operand_a     (mutant_operand_a),
    .operand_b_re  (mutant_operand_b_re),
    .operand_b_im  (mutant_operand_b_im),
    .product_re    (product_re),
    .product_im    (product_im),
    .bin_write     (mutant_bin_write),
    .bin_address   (mutant_bin_address),
    .bin_data      (mutant_bin_data),
    .bin_last      (mutant_bin_last)
  );

  // Reset length so far, saturating. The first cycle is in reset, and the
  // operand registers follow the counters, so outputs are judged from the
  // third cycle of that reset on.
  reg [4:0] reset_length = 5'd0;
  reg       reset_before = 1'b0;
  reg       started = 1'b0;
  reg       checking = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst;
    started <= 1'b1;
    if (reset_length == 5'd2) begin
      checking <= 1'b1;
    end
    if (!rst) begin
      reset_length <= 5'd0;
    end else if (reset_length != 5'd31) begin
      reset_length <= reset_length + 5'd1;
    end
  end

  // The sums may differ from a reset until the first product of a bin,
  // which replaces them.
  reg diverged = 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      diverged <= 1'b1;
    end else if (original.product_valid && original.product_first) begin
      diverged <= 1'b0;
    end
  end

  wire [47:0] tags = original.tag_line;
  wire [3:0]  firsts = original.first_line;
  wire        next_first = tags[31] ? firsts[3] :
                           tags[23] ? firsts[2] :
                           tags[15] ? firsts[1] :
                           tags[7]  ? firsts[0] :
                           !original.issue || original.tap == 6'd0;

  // Seven reset cycles clear the tag line of the mutant.
  wire settled = !rst || reset_length >= 5'd7;

  always @(*) begin
    // every reset lasts the minimum, and the step register is cleared by
    // its first cycle
    if (!started) begin
      assume (rst);
    end
    if (reset_before && !rst) begin
      assume (reset_length >= RESET_CYCLES);
    end
    if (rst && reset_before) begin
      assume (!active);
    end

    // outputs, with the shadow bank taking address and data only with a write
    if (checking) begin
      assert (original_work_read == mutant_work_read);
      assert (original_work_address == mutant_work_address);
      assert (original_operand_a == mutant_operand_a);
      assert (original_operand_b_re == mutant_operand_b_re);
      assert (original_operand_b_im == mutant_operand_b_im);
      assert (original_bin_write == mutant_bin_write);
      assert (original_bin_last == mutant_bin_last);
      if (original_bin_write) begin
        assert (original_bin_address == mutant_bin_address);
        assert (original_bin_data == mutant_bin_data);
      end
    end

    // Invariants that make the proof inductive. They hold only with resets
    // of seven cycles or more.
    if (RESET_CYCLES >= 7) begin
      if (started && !checking) begin
        assert (rst && reset_before && reset_length >= 5'd1 && reset_length <= 5'd2);
      end
      if (checking) begin
        assert (original.issuing == mutant.issuing);
        assert (original.tap == mutant.tap);
        assert (original.bin == mutant.bin);
        assert (original.power == mutant.power);
        assert (original.lane == mutant.lane);
        assert (original.power_read == mutant.power_read);
      end
      if (checking && settled) begin
        assert (original.first_line == mutant.first_line);
        assert (original.tag_line == mutant.tag_line);
        if (diverged) begin
          assert (next_first && !tags[39] && !tags[47]);
        end else begin
          assert (original.sum_re == mutant.sum_re);
          assert (original.sum_im == mutant.sum_im);
        end
      end
    end
  end

endmodule
