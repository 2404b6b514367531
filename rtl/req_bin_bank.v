// Coefficient banks of the bin multipliers. The adaptation unit writes the
// shadow bank one bin at a time, a cycle late through a register stage that
// drives the shadow bank's clock gate, and a swap copies the whole shadow bank
// into the active bank at a single edge through 32 clock gates. The two lanes'
// coefficient registers read the active bank through a one-hot slot select
// that restarts on every block's first slot, on the bin stage's own clock.
module req_bin_bank (
  input  wire        clk,
  input  wire        unit_clk,
  input  wire        rst,
  input  wire        rst_early,
  input  wire        test_enable,
  input  wire        shadow_write,
  input  wire [5:0]  shadow_address,
  input  wire [27:0] shadow_data,
  input  wire        swap,
  input  wire        first,
  output reg         active_set,
  output reg  [27:0] coefficient0,
  output reg  [27:0] coefficient1
);

  localparam BINS = 33;

  genvar b;
  genvar g;
  genvar n;

  // shadow write stage
  // The write lands a cycle late, which no reader sees: the bank is copied
  // no earlier than a segment's first block, over 100 cycles after the set's
  // last write.
  reg        load_valid;
  reg [5:0]  load_address;
  reg [27:0] load_data;

  always @(posedge clk) begin
    if (rst)
      load_valid <= 1'b0;
    else
      load_valid <= shadow_write;
  end

  always @(posedge clk) begin
    if (shadow_write) begin
      load_address <= shadow_address;
      load_data <= shadow_data;
    end
  end

  wire shadow_clk;

  req_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (load_valid),
    .test_enable(test_enable),
    .gated_clk  (shadow_clk)
  );

  // shadow bank
  wire [BINS*14-1:0] shadow_re;
  wire [31*14-1:0]   shadow_im;

  generate
    for (b = 0; b < BINS; b = b + 1) begin : gen_shadow
      localparam [5:0] ADDRESS = b;
      reg [13:0] re;

      always @(posedge shadow_clk) begin
        if (load_address == ADDRESS)
          re <= load_data[13:0];
      end

      assign shadow_re[b*14 +: 14] = re;

      if (b > 0 && b < BINS - 1) begin : gen_complex
        reg [13:0] im;

        always @(posedge shadow_clk) begin
          if (load_address == ADDRESS)
            im <= load_data[27:14];
        end

        assign shadow_im[(b-1)*14 +: 14] = im;
      end
    end
  endgenerate

  // swap flops
  // Four copies each drive eight gate enables, placed next to the bank. They
  // are equal by design and must not be merged by synthesis. They take the
  // early reset, so that the gates are open at every edge of the reset.
  (* keep = "true" *) reg [3:0] swap_copy;

  always @(posedge clk) begin
    swap_copy <= {4{rst_early | (swap & ~rst)}};
  end

  always @(posedge clk) begin
    if (rst)
      active_set <= 1'b0;
    else if (swap_copy[0])
      active_set <= ~active_set;
  end

  // clock gates
  // Gate 0 serves the two real bins 0 and 32, gate k serves bin k.
  wire [31:0] gated_clk;

  generate
    for (g = 0; g < 32; g = g + 1) begin : gen_gate
      req_clock_gate u_gate (
        .clk        (clk),
        .enable     (swap_copy[g / 8]),
        .test_enable(test_enable),
        .gated_clk  (gated_clk[g])
      );
    end
  endgenerate

  // active bank
  // Bins 0 and 32 are real, so the imaginary parts hold bins 1 to 31 only.
  wire [BINS*14-1:0] active_re;
  wire [31*14-1:0]   active_im;

  generate
    for (b = 0; b < BINS; b = b + 1) begin : gen_active
      localparam GATE = (b == BINS - 1) ? 0 : b;
      reg [13:0] re;

      always @(posedge gated_clk[GATE]) begin
        if (rst)
          re <= 14'd4096;
        else
          re <= shadow_re[b*14 +: 14];
      end

      assign active_re[b*14 +: 14] = re;

      if (b > 0 && b < BINS - 1) begin : gen_complex
        reg [13:0] im;

        always @(posedge gated_clk[GATE]) begin
          if (rst)
            im <= 14'd0;
          else
            im <= shadow_im[(b-1)*14 +: 14];
        end

        assign active_im[(b-1)*14 +: 14] = im;
      end
    end
  endgenerate

  // slot select
  // Slot 0 takes {H32, H0} in lane 0 for the two real products and H16 in
  // lane 1. Slot k takes H[k] and H[32-k].
  reg [15:0] slot_select;

  always @(posedge unit_clk) begin
    slot_select <= first ? 16'd1 : {slot_select[14:0], slot_select[15]};
  end

  wire [16*28-1:0] candidate0;
  wire [16*28-1:0] candidate1;

  generate
    for (n = 0; n < 16; n = n + 1) begin : gen_candidate
      if (n == 0) begin : gen_slot0
        assign candidate0[27:0] = {active_re[32*14 +: 14], active_re[13:0]};
        assign candidate1[27:0] = {active_im[15*14 +: 14], active_re[16*14 +: 14]};
      end else begin : gen_slot
        assign candidate0[n*28 +: 28] = {active_im[(n-1)*14 +: 14], active_re[n*14 +: 14]};
        assign candidate1[n*28 +: 28] = {active_im[(31-n)*14 +: 14], active_re[(32-n)*14 +: 14]};
      end
    end
  endgenerate

  reg [27:0] chosen0;
  reg [27:0] chosen1;
  integer i;

  always @(*) begin
    chosen0 = 28'd0;
    chosen1 = 28'd0;
    for (i = 0; i < 16; i = i + 1) begin
      chosen0 = chosen0 | ({28{slot_select[i]}} & candidate0[i*28 +: 28]);
      chosen1 = chosen1 | ({28{slot_select[i]}} & candidate1[i*28 +: 28]);
    end
  end

  always @(posedge unit_clk) begin
    coefficient0 <= chosen0;
    coefficient1 <= chosen1;
  end

endmodule
