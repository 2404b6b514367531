// Bin stage of the main path. It turns the packed spectrum Z of every block
// into the spectrum V of the inverse transform by real split, one bin
// multiplier per lane and merge, and a slot carries the same pair of bins k
// and 32-k all the way through (slot 0 carries bins 0, 32 and 16). A block
// whose set number differs from active_set first copies the shadow bank into
// the active bank, in the one cycle between the previous block's last slot
// and its own first slot at the coefficient select.
module req_bin_stage #(
  parameter TAIL_TAPS = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 rst_early,
  input  wire                 test_enable,
  input  wire                 wake,
  input  wire                 z_valid,
  input  wire                 z_first,
  input  wire                 z_seg,
  input  wire [31:0]          z_lane0,
  input  wire [31:0]          z_lane1,
  input  wire                 z_tag_set,
  input  wire [TAIL_TAPS-1:0] z_tag_enables,
  input  wire [1:0]           z_tag_seq,
  output wire                 v_soon,
  output wire                 v_seg_soon,
  output wire                 v_valid,
  output wire                 v_first,
  output wire                 v_seg,
  output wire [31:0]          v_lane0,
  output wire [31:0]          v_lane1,
  output reg                  v_tag_set,
  output reg  [TAIL_TAPS-1:0] v_tag_enables,
  output reg  [1:0]           v_tag_seq,
  input  wire                 shadow_write,
  input  wire [5:0]           shadow_address,
  input  wire [27:0]          shadow_data,
  output wire                 active_set
);

  // Unit clock
  // The banks keep their own gates on the free clock. The hold covers the
  // 15 edges that clear the valid pipe after the last input, with margin.
  wire unit_clk;

  req_domain_gate #(.HOLD(23)) u_gate (
    .clk        (clk),
    .rst_early  (rst_early),
    .wake       (wake),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // input registers
  reg [31:0] lane0;
  reg [31:0] lane1;

  always @(posedge unit_clk) begin
    lane0 <= z_lane0;
    lane1 <= z_lane1;
  end

  // slot flags
  // Bit n travels with the data n register stages behind the input registers.
  reg [13:0] valid_pipe;
  reg [13:0] first_pipe;
  reg [13:0] seg_pipe;

  always @(posedge unit_clk) begin
    if (rst) begin
      valid_pipe <= 14'd0;
      first_pipe <= 14'd0;
      seg_pipe <= 14'd0;
    end else begin
      valid_pipe <= {valid_pipe[12:0], z_valid};
      first_pipe <= {first_pipe[12:0], z_valid & z_first};
      seg_pipe <= {seg_pipe[12:0], z_valid & z_seg};
    end
  end

  assign v_soon = valid_pipe[12];
  assign v_seg_soon = seg_pipe[12];
  assign v_valid = valid_pipe[13];
  assign v_first = first_pipe[13];
  assign v_seg = seg_pipe[13];

  // segment tag
  // The tag is taken from the input as the segment strobe reaches the output.
  // The upstream holds it until its next segment strobe, at least a block later.
  always @(posedge unit_clk) begin
    if (rst) begin
      v_tag_set <= 1'b0;
      v_tag_enables <= {TAIL_TAPS{1'b0}};
      v_tag_seq <= 2'd0;
    end else if (seg_pipe[12]) begin
      v_tag_set <= z_tag_set;
      v_tag_enables <= z_tag_enables;
      v_tag_seq <= z_tag_seq;
    end
  end

  // swap request
  // The copy happens at the end of the fourth cycle after z_first, when the
  // previous block's last slot has taken its coefficients and slot 0 is next.
  reg [2:0] swap_pipe;

  always @(posedge unit_clk) begin
    if (rst)
      swap_pipe <= 3'd0;
    else
      swap_pipe <= {swap_pipe[1:0], z_valid & z_first & (z_tag_set ^ active_set)};
  end

  // real split
  wire [27:0] bin0;
  wire [27:0] bin1;

  req_bin_split u_split (
    .clk  (unit_clk),
    .first(first_pipe[0]),
    .lane0(lane0),
    .lane1(lane1),
    .bin0 (bin0),
    .bin1 (bin1)
  );

  // coefficient banks
  wire [27:0] coefficient0;
  wire [27:0] coefficient1;

  req_bin_bank u_bank (
    .clk           (clk),
    .unit_clk      (unit_clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .test_enable   (test_enable),
    .shadow_write  (shadow_write),
    .shadow_address(shadow_address),
    .shadow_data   (shadow_data),
    .swap          (swap_pipe[2]),
    .first         (first_pipe[3]),
    .active_set    (active_set),
    .coefficient0  (coefficient0),
    .coefficient1  (coefficient1)
  );

  // bin multipliers
  wire [31:0] product0;
  wire [31:0] product1;

  req_bin_multiply u_multiply0 (
    .clk        (unit_clk),
    .bin        (bin0),
    .coefficient(coefficient0),
    .pair_mode  (first_pipe[5]),
    .product    (product0)
  );

  req_bin_multiply u_multiply1 (
    .clk        (unit_clk),
    .bin        (bin1),
    .coefficient(coefficient1),
    .pair_mode  (1'b0),
    .product    (product1)
  );

  // merge
  req_bin_merge u_merge (
    .clk      (unit_clk),
    .first    (first_pipe[8]),
    .lane0    (product0),
    .lane1    (product1),
    .spectrum0(v_lane0),
    .spectrum1(v_lane1)
  );

endmodule
