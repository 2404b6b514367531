// Inverse transform of the main path. The bin stage delivers V[j] and
// V[32-j] in slot j, so lane 1 is reversed by an exchange network to give
// the transform V[n] and V[n+16] in slot n, with V[16] held from slot 0.
// Outputs 16 to 31 of the inverse all leave the transform on lane 1, in
// bit-reversed order, and a second network puts them in natural order.
module req_inv_fft #(
  parameter TAIL_TAPS = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 rst_early,
  input  wire                 test_enable,
  input  wire                 wake,

  input  wire                 v_valid,
  input  wire                 v_first,
  input  wire                 v_seg,
  input  wire [31:0]          v_lane0,
  input  wire [31:0]          v_lane1,
  input  wire                 v_tag_set,
  input  wire [TAIL_TAPS-1:0] v_tag_enables,
  input  wire [1:0]           v_tag_seq,

  output wire                 y_soon,
  output reg                  y_valid,
  output reg                  y_first,
  output reg                  y_seg,
  output wire [31:0]          y_pair,
  output reg                  y_tag_set,
  output reg  [TAIL_TAPS-1:0] y_tag_enables,
  output reg  [1:0]           y_tag_seq
);

  // Unit clock
  // The hold covers the 64 edges from the last input to the clearing of
  // y_valid, with margin.
  wire unit_clk;

  req_domain_gate #(.HOLD(79)) u_gate (
    .clk        (clk),
    .rst_early  (rst_early),
    .wake       (wake),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // Output pad to the fixed latency, on the narrowest bus
  localparam PAD = 15;
  localparam COMPLETE_DELAY = 47;

  // input register
  reg [31:0] lane0;
  reg [31:0] lane1;
  reg        slot_start;

  always @(posedge unit_clk) begin
    lane0 <= v_lane0;
    lane1 <= v_lane1;
  end

  always @(posedge unit_clk) begin
    if (rst)
      slot_start <= 1'b0;
    else
      slot_start <= v_valid && v_first;
  end

  reg [13:0] input_strobe;

  always @(posedge unit_clk) begin
    if (rst)
      input_strobe <= 14'd0;
    else
      input_strobe <= {input_strobe[12:0], slot_start};
  end

  // Lane 1 of slot j is V[32-j]. Full reversal puts slot 16-n in position
  // n-1, one slot early, and V[16] is held for slot 0.
  reg  [31:0] middle;
  wire [31:0] reversed8;
  wire [31:0] reversed4;
  wire [31:0] reversed2;
  wire [31:0] reversed1;

  always @(posedge unit_clk) begin
    if (slot_start)
      middle <= lane1;
  end

  req_fft_exchange #(.LENGTH(8), .ONES(4'b1000), .ZEROS(4'b0000)) reverse8 (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (slot_start),
    .data_in (lane1),
    .data_out(reversed8)
  );

  req_fft_exchange #(.LENGTH(4), .ONES(4'b0100), .ZEROS(4'b0000)) reverse4 (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (input_strobe[7]),
    .data_in (reversed8),
    .data_out(reversed4)
  );

  req_fft_exchange #(.LENGTH(2), .ONES(4'b0010), .ZEROS(4'b0000)) reverse2 (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (input_strobe[11]),
    .data_in (reversed4),
    .data_out(reversed2)
  );

  req_fft_exchange #(.LENGTH(1), .ONES(4'b0001), .ZEROS(4'b0000)) reverse1 (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (input_strobe[13]),
    .data_in (reversed2),
    .data_out(reversed1)
  );

  // lane 0 waits for the reversal
  wire [31:0] lane0_delayed;

  req_fft_delay #(.WIDTH(32), .DEPTH(14)) lane0_align (
    .clk     (unit_clk),
    .data_in (lane0),
    .data_out(lane0_delayed)
  );

  // transform
  wire        transform_first;
  wire [31:0] transform_lane1;

  // Lane 0 carries outputs 0 to 15, which overlap-save discards.
  // verilator lint_off PINCONNECTEMPTY
  req_fft32 #(.INVERSE(1), .INPUT_WIDTH(16)) transform (
    .clk      (unit_clk),
    .rst      (rst),
    .in_first (input_strobe[13]),
    .in_lane0 (lane0_delayed),
    .in_lane1 (input_strobe[13] ? middle : reversed1),
    .out_first(transform_first),
    .out_lane0(),
    .out_lane1(transform_lane1)
  );
  // verilator lint_on PINCONNECTEMPTY

  // bit-reversed to natural order
  reg [6:0] output_strobe;

  always @(posedge unit_clk) begin
    if (rst)
      output_strobe <= 7'd0;
    else
      output_strobe <= {output_strobe[5:0], transform_first};
  end

  wire [31:0] output_partial;
  wire [31:0] output_ordered;

  req_fft_exchange #(.LENGTH(7), .ONES(4'b1000), .ZEROS(4'b0001)) output_outer (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (transform_first),
    .data_in (transform_lane1),
    .data_out(output_partial)
  );

  req_fft_exchange #(.LENGTH(2), .ONES(4'b0100), .ZEROS(4'b0010)) output_inner (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (output_strobe[6]),
    .data_in (output_partial),
    .data_out(output_ordered)
  );

  req_fft_delay #(.WIDTH(32), .DEPTH(PAD)) output_pad (
    .clk     (unit_clk),
    .data_in (output_ordered),
    .data_out(y_pair)
  );

  // completeness of the input block
  reg [3:0] input_count;
  reg       input_active;
  reg       block_seg;
  wire      complete = v_valid && input_active && !v_first && (input_count == 4'd15);

  always @(posedge unit_clk) begin
    if (rst) begin
      input_count <= 4'd0;
      input_active <= 1'b0;
      block_seg <= 1'b0;
    end else if (v_valid && v_first) begin
      input_count <= 4'd1;
      input_active <= 1'b1;
      block_seg <= v_seg;
    end else if (v_valid && input_active) begin
      input_count <= input_count + 4'd1;
      input_active <= (input_count != 4'd15);
    end else begin
      input_active <= 1'b0;
    end
  end

  reg [COMPLETE_DELAY-1:0] complete_pipe;
  wire                     start_output = complete_pipe[COMPLETE_DELAY-1];

  always @(posedge unit_clk) begin
    if (rst)
      complete_pipe <= {COMPLETE_DELAY{1'b0}};
    else
      complete_pipe <= {complete_pipe[COMPLETE_DELAY-2:0], complete};
  end

  // Block 0 of a segment is the next block out after it completes, because
  // segments are further apart than the latency.
  reg seg_due;

  always @(posedge unit_clk) begin
    if (rst)
      seg_due <= 1'b0;
    else if (complete && block_seg)
      seg_due <= 1'b1;
    else if (start_output)
      seg_due <= 1'b0;
  end

  // output strobes
  reg [3:0] output_count;

  always @(posedge unit_clk) begin
    if (rst) begin
      y_valid <= 1'b0;
      y_first <= 1'b0;
      y_seg <= 1'b0;
      output_count <= 4'd0;
    end else begin
      y_first <= start_output;
      y_seg <= start_output && seg_due;
      if (start_output) begin
        y_valid <= 1'b1;
        output_count <= 4'd0;
      end else if (y_valid) begin
        y_valid <= (output_count != 4'd15);
        output_count <= output_count + 4'd1;
      end
    end
  end

  assign y_soon = start_output | y_valid;

  // segment tag
  reg                 hold_set;
  reg [TAIL_TAPS-1:0] hold_enables;
  reg [1:0]           hold_seq;

  always @(posedge unit_clk) begin
    if (rst) begin
      hold_set <= 1'b0;
      hold_enables <= {TAIL_TAPS{1'b0}};
      hold_seq <= 2'd0;
      y_tag_set <= 1'b0;
      y_tag_enables <= {TAIL_TAPS{1'b0}};
      y_tag_seq <= 2'd0;
    end else begin
      if (v_valid && v_seg) begin
        hold_set <= v_tag_set;
        hold_enables <= v_tag_enables;
        hold_seq <= v_tag_seq;
      end
      if (start_output && seg_due) begin
        y_tag_set <= hold_set;
        y_tag_enables <= hold_enables;
        y_tag_seq <= hold_seq;
      end
    end
  end

endmodule
