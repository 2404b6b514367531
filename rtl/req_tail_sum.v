// Adds the tap products to one lane of the main path, then rounds and saturates
module req_tail_sum #(
  parameter TAIL_TAPS = 4
) (
  input  wire                    clk,
  input  wire                    load_partial,
  input  wire                    load_total,
  input  wire [15:0]             main_value,
  input  wire [20*TAIL_TAPS-1:0] products,
  output wire [7:0]              sample
);

  // The sum is held in Q11, so the main path moves up by eight bits and the
  // rounding half is 1 << 10. Terms are the main value, the products and the
  // rounding half, added three at a time in the first level.
  localparam SUM_WIDTH = 26;
  localparam TERMS = TAIL_TAPS + 2;
  localparam GROUPS = (TERMS + 2) / 3;
  localparam [SUM_WIDTH-1:0] ROUND_HALF = 1 << 10;

  wire [SUM_WIDTH*3*GROUPS-1:0] terms;
  wire [SUM_WIDTH*3-1:0]        partials;
  reg  [SUM_WIDTH-12:0]         rounded;
  wire                          overflow;

  // terms
  genvar t;
  generate
    for (t = 0; t < 3 * GROUPS; t = t + 1) begin : term
      if (t == 0) begin : main_path
        assign terms[SUM_WIDTH*t +: SUM_WIDTH] = {{(SUM_WIDTH-24){main_value[15]}}, main_value, 8'd0};
      end else if (t <= TAIL_TAPS) begin : product
        assign terms[SUM_WIDTH*t +: SUM_WIDTH] = {{(SUM_WIDTH-20){products[20*t-1]}}, products[20*(t-1) +: 20]};
      end else if (t == TAIL_TAPS + 1) begin : round_half
        assign terms[SUM_WIDTH*t +: SUM_WIDTH] = ROUND_HALF;
      end else begin : unused
        assign terms[SUM_WIDTH*t +: SUM_WIDTH] = {SUM_WIDTH{1'b0}};
      end
    end
  endgenerate

  // first level
  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : group
      if (g < GROUPS) begin : used
        reg [SUM_WIDTH-1:0] partial;

        always @(posedge clk) begin
          if (load_partial) begin
            partial <= terms[SUM_WIDTH*(3*g) +: SUM_WIDTH]
                     + terms[SUM_WIDTH*(3*g+1) +: SUM_WIDTH]
                     + terms[SUM_WIDTH*(3*g+2) +: SUM_WIDTH];
          end
        end

        assign partials[SUM_WIDTH*g +: SUM_WIDTH] = partial;
      end else begin : unused
        assign partials[SUM_WIDTH*g +: SUM_WIDTH] = {SUM_WIDTH{1'b0}};
      end
    end
  endgenerate

  // second level and rounding shift
  /* verilator lint_off UNUSEDSIGNAL */
  wire [SUM_WIDTH-1:0] total = partials[0 +: SUM_WIDTH]
                             + partials[SUM_WIDTH +: SUM_WIDTH]
                             + partials[2*SUM_WIDTH +: SUM_WIDTH];
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (load_total) begin
      rounded <= total[SUM_WIDTH-1:11];
    end
  end

  // saturate to 8 bits
  assign overflow = (|rounded[SUM_WIDTH-12:7]) & ~(&rounded[SUM_WIDTH-12:7]);
  assign sample = overflow ? {rounded[SUM_WIDTH-12], {7{~rounded[SUM_WIDTH-12]}}} : rounded[7:0];

endmodule
