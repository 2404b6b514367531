// Idle activity of the final netlist: one segment, then no beat offered

`timescale 1ns / 1ps

module idle_power_tb;
  localparam int HistoryBeats = 72;
  localparam int NewBeats = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [1:0] in_kind = 2'd0;
  logic [63:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_status;
  logic [15:0] out_data;
  logic err_valid = 1'b0;
  logic [15:0] err_data = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  req_engine dut (.*);

  // Clock period in ns (+period_ns=N), settling and window lengths in cycles
  // (+settle=N, +window=N) and the activity file (+vcd=FILE)
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int settle;
  int window;
  string vcd;
  int taken;
  int outputs;

  // Beats count from the release of the reset, since out_valid is free for
  // the first two cycles of a reset and the flops start from random values.
  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) taken <= taken + 1;
    if (rst_n && out_valid && !out_status) outputs <= outputs + 1;
  end

  initial begin
    if (!$value$plusargs("settle=%d", settle)) settle = 4000;
    if (!$value$plusargs("window=%d", window)) window = 1000;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "idle.vcd";
    taken = 0;
    outputs = 0;

    // Reset, and the response memory's initialization
    repeat (20) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (400) @(posedge clk);

    // One segment of random samples
    // err_valid stays low, so the window that the segment opens is discarded
    // and the adaptation unit is idle again long before the activity window.
    while (taken < HistoryBeats + NewBeats) begin
      @(negedge clk);
      if (taken < HistoryBeats + NewBeats) begin
        in_valid = 1'b1;
        in_kind = taken < HistoryBeats ? 2'd0 : 2'd1;
        in_data = {$urandom, $urandom};
      end else begin
        in_valid = 1'b0;
      end
    end

    // Idle: every input holds its last value
    repeat (settle) @(posedge clk);
    if (taken != HistoryBeats + NewBeats || outputs != 4 * NewBeats) begin
      $error("%0d beats taken and %0d output beats, not %0d and %0d", taken, outputs,
             HistoryBeats + NewBeats, 4 * NewBeats);
    end
    #(period_ns / 4.0);
    // Level 2 takes in the pins of every cell, which the timer matches.
    $dumpfile(vcd);
    $dumpvars(2, dut);
    repeat (window) @(posedge clk);
    #(period_ns / 4.0);
    $display("idle window: %0d cycles after %0d settling cycles, %0d beats taken, %0d output beats",
             window, settle, taken, outputs);
    $finish;
  end
endmodule
