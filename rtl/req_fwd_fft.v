// Forward transform of the main path. The overlap buffer pairs each new
// sample pair with the pair of the previous block at the same slot (or with
// the segment's history for block 0), and the packed 64-sample window goes
// through the 32-point transform. Two exchange networks then reorder the
// bit-reversed results into slots that hold Z[j] and Z[32-j], and only blocks
// whose 16 pairs all arrived are marked valid.
module req_fwd_fft #(
  parameter TAIL_TAPS = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 rst_early,
  input  wire                 test_enable,
  input  wire                 wake,

  input  wire                 pair_valid,
  input  wire                 pair_first,
  input  wire                 pair_seg,
  input  wire [15:0]          pair_data,
  input  wire [255:0]         hist_words,
  input  wire                 tag_set,
  input  wire [TAIL_TAPS-1:0] tag_enables,
  input  wire [1:0]           tag_seq,

  output wire                 z_soon,
  output reg                  z_valid,
  output reg                  z_first,
  output reg                  z_seg,
  output wire [31:0]          z_lane0,
  output reg  [31:0]          z_lane1,
  output reg                  z_tag_set,
  output reg  [TAIL_TAPS-1:0] z_tag_enables,
  output reg  [1:0]           z_tag_seq
);

  // Unit clock
  // The hold covers 52 edges from the last pair to the clearing of z_valid
  // and the 50 edges of the block strobe chain, with margin.
  wire unit_clk;

  req_domain_gate #(.HOLD(63)) u_gate (
    .clk        (clk),
    .rst_early  (rst_early),
    .wake       (wake),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // padding to the fixed latency, and cycles from a block's last pair to
  // its first output slot
  localparam PAD = 11;
  localparam COMPLETE_DELAY = 35;

  // One shift chain of pairs serves as pad and overlap buffer, with the new
  // pair at tap PAD and the pair sixteen slots older at tap PAD+16. For
  // block 0 the history is loaded so that it reaches the old tap in order.
  // Odd entries hold the complement, as in req_fft_delay.
  reg [15:0] chain [0:PAD+16];
  reg        pair_start;

  integer i;

  always @(posedge unit_clk) begin
    chain[0] <= pair_data;
    for (i = 1; i <= PAD + 16; i = i + 1) begin
      if (pair_valid && pair_seg && i <= 16)
        chain[i] <= hist_words[16*(16-i) +: 16] ^ {16{i % 2 == 1}};
      else
        chain[i] <= ~chain[i-1];
    end
  end

  wire [15:0] new_pair = chain[PAD] ^ {16{PAD % 2 == 1}};
  wire [15:0] old_pair = chain[PAD+16] ^ {16{PAD % 2 == 1}};

  always @(posedge unit_clk) begin
    if (rst)
      pair_start <= 1'b0;
    else
      pair_start <= pair_valid && pair_first;
  end

  reg [PAD-1:0] pad_strobe;

  always @(posedge unit_clk) begin
    if (rst)
      pad_strobe <= {PAD{1'b0}};
    else
      pad_strobe <= {pad_strobe[PAD-2:0], pair_start};
  end

  // The packing shift by three is left to the transform, so x[2m] and
  // x[2m+1] go in as real and imaginary parts.
  wire        transform_first;
  wire [31:0] transform_lane0;
  wire [31:0] transform_lane1;

  req_fft32 #(.INVERSE(0), .INPUT_WIDTH(8), .INPUT_SHIFT(3)) transform (
    .clk      (unit_clk),
    .rst      (rst),
    .in_first (pad_strobe[PAD-1]),
    .in_lane0 (old_pair),
    .in_lane1 (new_pair),
    .out_first(transform_first),
    .out_lane0(transform_lane0),
    .out_lane1(transform_lane1)
  );

  // Lane 0 carries Z[0..15] in bit-reversed order. Two exchanges restore
  // natural order, and a delay matches the lane 1 network.
  reg [13:0] network_strobe;

  always @(posedge unit_clk) begin
    if (rst)
      network_strobe <= 14'd0;
    else
      network_strobe <= {network_strobe[12:0], transform_first};
  end

  wire [31:0] lane0_partial;
  wire [31:0] lane0_ordered;

  req_fft_exchange #(.LENGTH(7), .ONES(4'b1000), .ZEROS(4'b0001)) lane0_outer (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (transform_first),
    .data_in (transform_lane0),
    .data_out(lane0_partial)
  );

  req_fft_exchange #(.LENGTH(2), .ONES(4'b0100), .ZEROS(4'b0010)) lane0_inner (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (network_strobe[6]),
    .data_in (lane0_partial),
    .data_out(lane0_ordered)
  );

  req_fft_delay #(.WIDTH(32), .DEPTH(6)) lane0_align (
    .clk     (unit_clk),
    .data_in (lane0_ordered),
    .data_out(z_lane0)
  );

  // Slot j of lane 1 needs Z[32-j], which sits at reversed position
  // ~bitrev(j-1). The networks swap bits 3 and 0 and bits 2 and 1 with
  // complement, one slot early. Z[16] comes first out of the transform and
  // is held for slot 0.
  reg  [31:0] nyquist;
  wire [31:0] lane1_partial;
  wire [31:0] lane1_ordered;

  always @(posedge unit_clk) begin
    if (transform_first)
      nyquist <= transform_lane1;
  end

  req_fft_exchange #(.LENGTH(9), .ONES(4'b1001), .ZEROS(4'b0000)) lane1_outer (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (transform_first),
    .data_in (transform_lane1),
    .data_out(lane1_partial)
  );

  req_fft_exchange #(.LENGTH(6), .ONES(4'b0110), .ZEROS(4'b0000)) lane1_inner (
    .clk     (unit_clk),
    .rst     (rst),
    .first   (network_strobe[8]),
    .data_in (lane1_partial),
    .data_out(lane1_ordered)
  );

  always @(posedge unit_clk) begin
    if (network_strobe[13])
      z_lane1 <= nyquist;
    else
      z_lane1 <= lane1_ordered;
  end

  // block completeness
  reg [3:0] input_count;
  reg       input_active;
  reg       block_seg;
  wire      complete = pair_valid && input_active && !pair_first && (input_count == 4'd15);

  always @(posedge unit_clk) begin
    if (rst) begin
      input_count <= 4'd0;
      input_active <= 1'b0;
      block_seg <= 1'b0;
    end else if (pair_valid && pair_first) begin
      input_count <= 4'd1;
      input_active <= 1'b1;
      block_seg <= pair_seg;
    end else if (pair_valid && input_active) begin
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
      z_valid <= 1'b0;
      z_first <= 1'b0;
      z_seg <= 1'b0;
      output_count <= 4'd0;
    end else begin
      z_first <= start_output;
      z_seg <= start_output && seg_due;
      if (start_output) begin
        z_valid <= 1'b1;
        output_count <= 4'd0;
      end else if (z_valid) begin
        z_valid <= (output_count != 4'd15);
        output_count <= output_count + 4'd1;
      end
    end
  end

  assign z_soon = start_output | z_valid;

  // segment tag
  reg                 hold_set;
  reg [TAIL_TAPS-1:0] hold_enables;
  reg [1:0]           hold_seq;

  always @(posedge unit_clk) begin
    if (rst) begin
      hold_set <= 1'b0;
      hold_enables <= {TAIL_TAPS{1'b0}};
      hold_seq <= 2'd0;
      z_tag_set <= 1'b0;
      z_tag_enables <= {TAIL_TAPS{1'b0}};
      z_tag_seq <= 2'd0;
    end else begin
      if (pair_valid && pair_seg) begin
        hold_set <= tag_set;
        hold_enables <= tag_enables;
        hold_seq <= tag_seq;
      end
      if (start_output && seg_due) begin
        z_tag_set <= hold_set;
        z_tag_enables <= hold_enables;
        z_tag_seq <= hold_seq;
      end
    end
  end

endmodule
