// Intake unit bench, compared with the model cycle by cycle
`timescale 1ns/1ps

module intake_tb;

  `include "counts.vh"

  localparam TAIL_TAPS = 4;

  localparam IN_READY       = 0;
  localparam PAIR_VALID     = 1;
  localparam PAIR_FIRST     = 2;
  localparam PAIR_SEG       = 3;
  localparam DL_VALID       = 4;
  localparam DL_START       = 5;
  localparam DL_BLOCK       = 6;
  localparam SEG_START      = 7;
  localparam CAP_VALID      = 8;
  localparam CAP_FIRST      = 9;
  localparam SEG_ABORT      = 10;
  localparam EVENT_PROTOCOL = 11;
  localparam EVENT_UNDERRUN = 12;
  localparam EVENT_REQUEST  = 13;
  localparam TAKE_PULSE     = 14;
  localparam CHECK          = 15;
  localparam CHECK_CONFIG   = 16;
  localparam CHECK_TAG      = 17;

  reg [71:0]  stimulus [0:CYCLES-1];
  reg [19:0]  control  [0:CYCLES-1];
  reg [15:0]  pair     [0:CYCLES-1];
  reg [63:0]  beat     [0:CYCLES-1];
  reg [39:0]  settings [0:CYCLES-1];
  reg [11:0]  tag      [0:CYCLES-1];
  reg [255:0] history  [0:HISTORY_ENTRIES-1];

  reg        clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        in_valid = 1'b0;
  reg [1:0]  in_kind = 2'd0;
  reg [63:0] in_data = 64'd0;
  reg        set_number = 1'b0;

  wire rst_early;
  wire rst_logic;

  wire                 in_ready;
  wire                 pair_valid;
  wire                 pair_first;
  wire                 pair_seg;
  wire [15:0]          pair_data;
  wire [255:0]         hist_words;
  wire                 tag_set;
  wire [TAIL_TAPS-1:0] tag_enables;
  wire [1:0]           tag_seq;
  wire                 dl_valid;
  wire [63:0]          dl_data;
  wire                 dl_start;
  wire                 dl_set;
  wire [1:0]           dl_seq;
  wire                 dl_block;
  wire                 seg_start;
  wire                 cap_valid;
  wire                 cap_first;
  wire [63:0]          cap_data;
  wire                 seg_abort;
  wire [3:0]           cfg_step;
  wire [11:0]          cfg_interval;
  wire                 cfg_freeze;
  wire [TAIL_TAPS-1:0] cfg_enables;
  wire [11:0]          cfg_offset;
  wire                 event_protocol;
  wire                 event_underrun;
  wire                 event_request;
  wire                 take_pulse;

  req_reset_sync u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_early(rst_early),
    .rst_logic(rst_logic)
  );

  req_intake #(
    .TAIL_TAPS(TAIL_TAPS)
  ) dut (
    .clk           (clk),
    .rst           (rst_logic),
    .rst_early     (rst_early),
    .test_enable   (1'b0),
    .pair_soon     (),
    .status_soon   (),
    .in_valid      (in_valid),
    .in_kind       (in_kind),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .set_number    (set_number),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_seg      (pair_seg),
    .pair_data     (pair_data),
    .hist_words    (hist_words),
    .tag_set       (tag_set),
    .tag_enables   (tag_enables),
    .tag_seq       (tag_seq),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_start      (dl_start),
    .dl_set        (dl_set),
    .dl_seq        (dl_seq),
    .dl_block      (dl_block),
    .seg_start     (seg_start),
    .cap_valid     (cap_valid),
    .cap_first     (cap_first),
    .cap_data      (cap_data),
    .seg_abort     (seg_abort),
    .cfg_step      (cfg_step),
    .cfg_interval  (cfg_interval),
    .cfg_freeze    (cfg_freeze),
    .cfg_enables   (cfg_enables),
    .cfg_offset    (cfg_offset),
    .event_protocol(event_protocol),
    .event_underrun(event_underrun),
    .event_request (event_request),
    .take_pulse    (take_pulse)
  );

  integer cycle;
  integer errors = 0;
  integer history_index = 0;
  integer checked_pairs = 0;
  integer checked_segments = 0;

  task automatic fail(input [255:0] what, input [255:0] seen, input [255:0] expected);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("cycle %0d: %0s is %0h, expected %0h", cycle, what, seen, expected);
    end
  endtask

  wire [14:0] seen_control = {take_pulse, event_request, event_underrun, event_protocol,
                              seg_abort, cap_first, cap_valid, seg_start, dl_block,
                              dl_start, dl_valid, pair_seg, pair_first, pair_valid,
                              in_ready};
  wire [39:0] seen_settings = {cfg_offset, {(8 - TAIL_TAPS){1'b0}}, cfg_enables,
                               3'd0, cfg_freeze, cfg_interval, cfg_step};

  task automatic compare;
    reg [19:0] expect_control;
    expect_control = control[cycle];
    if (expect_control[CHECK]) begin
      if (seen_control !== expect_control[14:0]) begin
        fail("control", {241'd0, seen_control}, {241'd0, expect_control[14:0]});
      end
      if (expect_control[PAIR_VALID]) begin
        checked_pairs = checked_pairs + 1;
        if (pair_data !== pair[cycle]) begin
          fail("pair_data", {240'd0, pair_data}, {240'd0, pair[cycle]});
        end
      end
      if (expect_control[DL_VALID]) begin
        if (dl_data !== beat[cycle]) begin
          fail("dl_data", {192'd0, dl_data}, {192'd0, beat[cycle]});
        end
        if (cap_data !== beat[cycle]) begin
          fail("cap_data", {192'd0, cap_data}, {192'd0, beat[cycle]});
        end
      end
      if (expect_control[CHECK_TAG]) begin
        if ({tag_seq, {(8 - TAIL_TAPS){1'b0}}, tag_enables, tag_set} !== tag[cycle][10:0]) begin
          fail("tag", {245'd0, tag_seq, {(8 - TAIL_TAPS){1'b0}}, tag_enables, tag_set},
               {245'd0, tag[cycle][10:0]});
        end
        if (expect_control[DL_START] && ({dl_seq, dl_set} !== {tag[cycle][10:9], tag[cycle][0]})) begin
          fail("dl tag", {253'd0, dl_seq, dl_set}, {253'd0, tag[cycle][10:9], tag[cycle][0]});
        end
      end
      if (expect_control[PAIR_SEG]) begin
        checked_segments = checked_segments + 1;
        if (hist_words !== history[history_index]) begin
          fail("hist_words", hist_words, history[history_index]);
        end
        history_index = history_index + 1;
      end
      if (expect_control[CHECK_CONFIG] && (seen_settings !== settings[cycle])) begin
        fail("configuration", {216'd0, seen_settings}, {216'd0, settings[cycle]});
      end
    end
  endtask

  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("control.hex", control);
    $readmemh("pair.hex", pair);
    $readmemh("beat.hex", beat);
    $readmemh("config.hex", settings);
    $readmemh("tag.hex", tag);
    $readmemh("history.hex", history);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      {set_number, rst_n, in_valid, in_kind, in_data} = stimulus[cycle][68:0];
      #0.4;
      compare();
      #0.1;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end

    $display("intake: %0d cycles, %0d pairs, %0d segment starts checked", CYCLES, checked_pairs,
             checked_segments);
    if (errors == 0 && history_index == HISTORY_ENTRIES) begin
      $display("intake bench: 1 passed, 0 failed");
      $finish;
    end else begin
      $display("intake bench: 0 passed, 1 failed");
      $fatal(1, "%0d mismatches", errors);
    end
  end

endmodule
