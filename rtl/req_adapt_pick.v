// Tail pick: keeps the TAIL_TAPS largest |h[n]| seen so far, sorted by
// magnitude. Candidates arrive in rising n, so a new one goes below every
// entry of equal magnitude, which gives ties to the lower delay.
module req_adapt_pick #(
  parameter TAIL_TAPS = 4
) (
  input  wire                    clk,
  input  wire                    clear,
  input  wire                    candidate_valid,
  input  wire [9:0]              candidate_delay,
  input  wire signed [15:0]      candidate_value,
  output wire [10*TAIL_TAPS-1:0] delays,
  output wire [12*TAIL_TAPS-1:0] weights
);

  // magnitude and weight
  reg        valid;
  reg [15:0] magnitude;
  reg [9:0]  delay;
  reg [11:0] weight;

  wire signed [14:0] quarter = {candidate_value[15], candidate_value[15:2]} + {14'd0, candidate_value[1]};

  always @(posedge clk) begin
    valid <= candidate_valid;
    magnitude <= candidate_value[15] ? 16'd0 - candidate_value : candidate_value;
    delay <= candidate_delay;
    if (quarter > 15'sd2047) begin
      weight <= 12'h7ff;
    end else if (quarter < -15'sd2048) begin
      weight <= 12'h800;
    end else begin
      weight <= quarter[11:0];
    end
  end

  // sorted entries
  reg [TAIL_TAPS-1:0] entry_valid;
  reg [15:0]          entry_magnitude [0:TAIL_TAPS-1];
  reg [9:0]           entry_delay [0:TAIL_TAPS-1];
  reg [11:0]          entry_weight [0:TAIL_TAPS-1];
  reg [TAIL_TAPS-1:0] keep;
  wire [TAIL_TAPS:0]  keep_above = {keep, 1'b1};

  integer i;

  always @(*) begin
    for (i = 0; i < TAIL_TAPS; i = i + 1) begin
      keep[i] = entry_valid[i] && entry_magnitude[i] >= magnitude;
    end
  end

  // An entry below the insertion point takes its upper neighbour
  always @(posedge clk) begin
    if (clear) begin
      entry_valid <= {TAIL_TAPS{1'b0}};
    end else if (valid) begin
      for (i = 0; i < TAIL_TAPS; i = i + 1) begin
        if (!keep[i] && keep_above[i]) begin
          entry_valid[i] <= 1'b1;
          entry_magnitude[i] <= magnitude;
          entry_delay[i] <= delay;
          entry_weight[i] <= weight;
        end
      end
      for (i = 1; i < TAIL_TAPS; i = i + 1) begin
        if (!keep[i] && !keep_above[i]) begin
          entry_valid[i] <= entry_valid[i - 1];
          entry_magnitude[i] <= entry_magnitude[i - 1];
          entry_delay[i] <= entry_delay[i - 1];
          entry_weight[i] <= entry_weight[i - 1];
        end
      end
    end
  end

  genvar slot;

  generate
    for (slot = 0; slot < TAIL_TAPS; slot = slot + 1) begin : g_slot
      assign delays[10*slot +: 10] = entry_delay[slot];
      assign weights[12*slot +: 12] = entry_weight[slot];
    end
  endgenerate

endmodule
