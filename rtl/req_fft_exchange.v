// Exchange of stream positions through one delay line, for the reorder
// networks. A position whose bits match ONES and ZEROS leaves at once and
// sends the value in the line back for another LENGTH cycles, so it trades
// places with the position LENGTH earlier. Every other position is delayed by
// LENGTH.
module req_fft_exchange #(
  parameter WIDTH = 32,
  parameter LENGTH = 7,
  parameter ONES = 4'b1000,
  parameter ZEROS = 4'b0001
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             first,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  localparam [3:0] ONES_MASK = ONES;
  localparam [3:0] ZEROS_MASK = ZEROS;

  // input position
  reg  [3:0] count;
  wire [3:0] position = first ? 4'd0 : count;

  always @(posedge clk) begin
    if (rst)
      count <= 4'd0;
    else
      count <= position + 4'd1;
  end

  wire exchange = ((position & ONES_MASK) == ONES_MASK) && ((position & ZEROS_MASK) == 4'd0);

  // delay line
  wire [WIDTH-1:0] line_out;
  wire [WIDTH-1:0] line_in = exchange ? line_out : data_in;

  req_fft_delay #(.WIDTH(WIDTH), .DEPTH(LENGTH)) delay_line (
    .clk     (clk),
    .data_in (line_in),
    .data_out(line_out)
  );

  assign data_out = exchange ? data_in : line_out;

endmodule
