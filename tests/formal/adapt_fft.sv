// 1,024-point transform engine with the mutant lane 3 register, against that
// register as the unmutated design keeps it, with any memory data
module adapt_fft_check (
  input wire         clk,
  input wire         rst,
  input wire         start,
  input wire         inverse,
  input wire [127:0] a_read_data,
  input wire [127:0] b_read_data
);

  req_adapt_fft_mutant mutant (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .inverse     (inverse),
    .busy        (),
    .done        (),
    .a_enable    (),
    .a_write     (),
    .a_address   (),
    .a_write_data(),
    .a_read_data (a_read_data),
    .b_enable    (),
    .b_write     (),
    .b_address   (),
    .b_write_data(),
    .b_read_data (b_read_data)
  );

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // unmutated copy of lane 3
  reg [31:0] original_lane3;

  always @(posedge clk) begin
    if (mutant.control_valid[4] && mutant.select_p_lane == 3'd2) begin
      original_lane3 <= mutant.first_word[127:96];
    end
  end

  // The register is read only by the operand select at butterfly 3, so
  // agreeing there makes every other register and output agree.
  always @(*) begin
    if (!started) begin
      assume (rst);
    end else if (mutant.control_valid[4] && mutant.select_p_lane == 3'd3) begin
      assert (mutant.first_lane3 == original_lane3);
    end
  end

endmodule
