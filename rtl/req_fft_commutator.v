// Delay commutator between two radix-2 stages of the two-lane transform
module req_fft_commutator #(
  parameter DEPTH = 8,
  parameter SKEW = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        early,
  input  wire [31:0] upper_in,
  input  wire [31:0] lower_in,
  output wire [31:0] upper_out,
  output wire [31:0] lower_out
);

  localparam [3:0] SWAP_BIT = DEPTH;

  // position of the upper stream, cleared the cycle before slot 0 arrives
  reg  [3:0] position;
  wire [3:0] next_position = early ? 4'd0 : position + 4'd1;

  always @(posedge clk) begin
    if (rst)
      position <= 4'd0;
    else
      position <= next_position;
  end

  // Two copies of the switch select share the load of 64 multiplexers.
  reg swap_upper;
  reg swap_lower;

  always @(posedge clk) begin
    if (rst) begin
      swap_upper <= 1'b0;
      swap_lower <= 1'b0;
    end else begin
      swap_upper <= |(next_position & SWAP_BIT);
      swap_lower <= |(next_position & SWAP_BIT);
    end
  end

  // The lower lane leaves the stage SKEW cycles after the upper one, so its
  // delay is shortened by that much.
  wire [31:0] lower_delayed;

  generate
    if (DEPTH > SKEW) begin : lower_line
      req_fft_delay #(.WIDTH(32), .DEPTH(DEPTH - SKEW)) lower_delay (
        .clk     (clk),
        .data_in (lower_in),
        .data_out(lower_delayed)
      );
    end else begin : lower_direct
      assign lower_delayed = lower_in;
    end
  endgenerate

  // switch
  wire [31:0] upper_switched = swap_upper ? lower_delayed : upper_in;

  assign lower_out = swap_lower ? upper_in : lower_delayed;

  req_fft_delay #(.WIDTH(32), .DEPTH(DEPTH)) upper_delay (
    .clk     (clk),
    .data_in (upper_switched),
    .data_out(upper_out)
  );

endmodule
