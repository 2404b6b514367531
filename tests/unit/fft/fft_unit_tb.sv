// Unit testbench of fwd_fft and inv_fft against the model's vectors
`timescale 1ns / 1ps

module fft_unit_tb;

  `include "cycles.vh"

  localparam TAIL_TAPS = 4;
  localparam FWD_LATENCY = 51;
  localparam INV_LATENCY = 63;
  localparam CYCLES = (FWD_CYCLES > INV_CYCLES) ? FWD_CYCLES : INV_CYCLES;

  reg clk = 1'b0;
  reg fwd_rst = 1'b1;
  reg inv_rst = 1'b1;

  always #0.5 clk = !clk;

  // vectors
  reg [283:0] fwd_stimulus [0:FWD_CYCLES-1];
  reg [74:0]  fwd_expected [0:FWD_CYCLES-1];
  reg [75:0]  inv_stimulus [0:INV_CYCLES-1];
  reg [42:0]  inv_expected [0:INV_CYCLES-1];

  // forward unit
  reg                  pair_valid = 1'b0;
  reg                  pair_first = 1'b0;
  reg                  pair_seg = 1'b0;
  reg  [15:0]          pair_data = 16'd0;
  reg  [255:0]         hist_words = 256'd0;
  reg                  tag_set = 1'b0;
  reg  [TAIL_TAPS-1:0] tag_enables = 0;
  reg  [1:0]           tag_seq = 2'd0;
  wire                 z_valid;
  wire                 z_first;
  wire                 z_seg;
  wire [31:0]          z_lane0;
  wire [31:0]          z_lane1;
  wire                 z_tag_set;
  wire [TAIL_TAPS-1:0] z_tag_enables;
  wire [1:0]           z_tag_seq;

  req_fwd_fft #(.TAIL_TAPS(TAIL_TAPS)) fwd (
    .clk          (clk),
    .rst          (fwd_rst),
    .rst_early    (fwd_rst),
    .test_enable  (1'b0),
    .wake         (1'b1),
    .z_soon       (),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_seg     (pair_seg),
    .pair_data    (pair_data),
    .hist_words   (hist_words),
    .tag_set      (tag_set),
    .tag_enables  (tag_enables),
    .tag_seq      (tag_seq),
    .z_valid      (z_valid),
    .z_first      (z_first),
    .z_seg        (z_seg),
    .z_lane0      (z_lane0),
    .z_lane1      (z_lane1),
    .z_tag_set    (z_tag_set),
    .z_tag_enables(z_tag_enables),
    .z_tag_seq    (z_tag_seq)
  );

  // inverse unit
  reg                  v_valid = 1'b0;
  reg                  v_first = 1'b0;
  reg                  v_seg = 1'b0;
  reg  [31:0]          v_lane0 = 32'd0;
  reg  [31:0]          v_lane1 = 32'd0;
  reg                  v_tag_set = 1'b0;
  reg  [TAIL_TAPS-1:0] v_tag_enables = 0;
  reg  [1:0]           v_tag_seq = 2'd0;
  wire                 y_valid;
  wire                 y_first;
  wire                 y_seg;
  wire [31:0]          y_pair;
  wire                 y_tag_set;
  wire [TAIL_TAPS-1:0] y_tag_enables;
  wire [1:0]           y_tag_seq;

  req_inv_fft #(.TAIL_TAPS(TAIL_TAPS)) inv (
    .clk          (clk),
    .rst          (inv_rst),
    .rst_early    (inv_rst),
    .test_enable  (1'b0),
    .wake         (1'b1),
    .y_soon       (),
    .v_valid      (v_valid),
    .v_first      (v_first),
    .v_seg        (v_seg),
    .v_lane0      (v_lane0),
    .v_lane1      (v_lane1),
    .v_tag_set    (v_tag_set),
    .v_tag_enables(v_tag_enables),
    .v_tag_seq    (v_tag_seq),
    .y_valid      (y_valid),
    .y_first      (y_first),
    .y_seg        (y_seg),
    .y_pair       (y_pair),
    .y_tag_set    (y_tag_set),
    .y_tag_enables(y_tag_enables),
    .y_tag_seq    (y_tag_seq)
  );

  integer cycle;
  integer errors = 0;
  integer fwd_slots = 0;
  integer inv_slots = 0;
  integer fwd_outputs = 0;
  integer inv_outputs = 0;
  integer fwd_starts [0:FWD_BLOCKS-1];
  integer inv_starts [0:INV_BLOCKS-1];
  integer fwd_taken = 0;
  integer inv_taken = 0;
  integer fwd_counted = 0;
  integer inv_counted = 0;

  reg [74:0] fwd_want;
  reg [74:0] fwd_got;
  reg [42:0] inv_want;
  reg [42:0] inv_got;

  // Expected words are {valid, first, seg, tag known, tag, data}. Data is
  // compared in valid cycles, the tag in every cycle from the first output
  // segment strobe on.
  task report(input [8*8-1:0] unit, input integer at, input [74:0] want, input [74:0] got);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("%0s mismatch in cycle %0d: expected %h, got %h", unit, at, want, got);
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    $readmemh({folder, "/fwd_stimulus.hex"}, fwd_stimulus);
    $readmemh({folder, "/fwd_expected.hex"}, fwd_expected);
    $readmemh({folder, "/inv_stimulus.hex"}, inv_stimulus);
    $readmemh({folder, "/inv_expected.hex"}, inv_expected);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);

      // drive cycle
      if (cycle < FWD_CYCLES) begin
        {fwd_rst, pair_valid, pair_first, pair_seg} = fwd_stimulus[cycle][283:280];
        {tag_set, tag_enables, tag_seq} = fwd_stimulus[cycle][278:272];
        pair_data = fwd_stimulus[cycle][271:256];
        hist_words = fwd_stimulus[cycle][255:0];
        if (fwd_stimulus[cycle][279]) begin
          fwd_starts[fwd_taken] = cycle;
          fwd_taken = fwd_taken + 1;
        end
      end else begin
        {fwd_rst, pair_valid, pair_first, pair_seg} = 4'b0000;
      end
      if (cycle < INV_CYCLES) begin
        {inv_rst, v_valid, v_first, v_seg} = inv_stimulus[cycle][75:72];
        {v_tag_set, v_tag_enables, v_tag_seq} = inv_stimulus[cycle][70:64];
        v_lane0 = inv_stimulus[cycle][63:32];
        v_lane1 = inv_stimulus[cycle][31:0];
        if (inv_stimulus[cycle][71]) begin
          inv_starts[inv_taken] = cycle;
          inv_taken = inv_taken + 1;
        end
      end else begin
        {inv_rst, v_valid, v_first, v_seg} = 4'b0000;
      end

      // forward outputs of this cycle
      fwd_want = fwd_expected[(cycle < FWD_CYCLES) ? cycle : FWD_CYCLES - 1];
      fwd_got = {z_valid, z_first, z_seg, fwd_want[71], z_tag_set, z_tag_enables, z_tag_seq, z_lane0, z_lane1};
      if (!fwd_want[74])
        fwd_got[63:0] = 64'd0;
      if (!fwd_want[71])
        fwd_got[70:64] = 7'd0;
      if (fwd_got !== fwd_want)
        report("fwd_fft", cycle, fwd_want, fwd_got);
      fwd_slots = fwd_slots + (z_valid ? 1 : 0);
      if (z_first) begin
        if (fwd_counted < fwd_taken && cycle - fwd_starts[fwd_counted] == FWD_LATENCY)
          fwd_outputs = fwd_outputs + 1;
        else
          report("fwd lat", cycle, 75'd0, 75'd0);
        fwd_counted = fwd_counted + 1;
      end

      // inverse outputs of this cycle
      inv_want = inv_expected[(cycle < INV_CYCLES) ? cycle : INV_CYCLES - 1];
      inv_got = {y_valid, y_first, y_seg, inv_want[39], y_tag_set, y_tag_enables, y_tag_seq, y_pair};
      if (!inv_want[42])
        inv_got[31:0] = 32'd0;
      if (!inv_want[39])
        inv_got[38:32] = 7'd0;
      if (inv_got !== inv_want)
        report("inv_fft", cycle, {32'd0, inv_want}, {32'd0, inv_got});
      inv_slots = inv_slots + (y_valid ? 1 : 0);
      if (y_first) begin
        if (inv_counted < inv_taken && cycle - inv_starts[inv_counted] == INV_LATENCY)
          inv_outputs = inv_outputs + 1;
        else
          report("inv lat", cycle, 75'd0, 75'd0);
        inv_counted = inv_counted + 1;
      end
    end

    $display("fwd_fft: %0d blocks, %0d slots, latency %0d on every block", fwd_outputs, fwd_slots, FWD_LATENCY);
    $display("inv_fft: %0d blocks, %0d slots, latency %0d on every block", inv_outputs, inv_slots, INV_LATENCY);
    if (errors != 0 || fwd_outputs != FWD_BLOCKS || inv_outputs != INV_BLOCKS)
      $fatal(1, "FAIL: %0d mismatches", errors);
    $display("PASS");
    $finish;
  end

endmodule
