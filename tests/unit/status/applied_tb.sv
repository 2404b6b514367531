// Set-applied and clip flags of the status unit around its packets
`timescale 1ns/1ps

module applied_tb;

  `include "applied_trials.svh"

  reg [7:0]  stimulus [0:CYCLES-1];
  reg [23:0] expected [0:CYCLES-1];

  reg       clk = 1'b0;
  reg       rst = 1'b1;
  reg       rst_early = 1'b1;
  reg       wake = 1'b0;
  reg       event_request = 1'b0;
  reg       tail_set = 1'b0;
  reg [1:0] clip_event = 2'b00;

  wire        status_valid;
  wire [15:0] status_word;

  req_status dut (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .test_enable    (1'b0),
    .wake           (wake),
    .event_update   (1'b0),
    .event_skipped  (1'b0),
    .event_discarded(1'b0),
    .event_protocol (1'b0),
    .event_underrun (1'b0),
    .event_request  (event_request),
    .set_number     (1'b0),
    .freeze         (1'b0),
    .take_pulse     (1'b0),
    .clip_event     (clip_event),
    .tail_set       (tail_set),
    .status_valid   (status_valid),
    .status_word    (status_word)
  );

  integer cycle;
  integer beat = 0;
  integer packets = 0;
  integer due = 0;
  integer requested = 0;
  integer mismatches = 0;
  integer failed_trials = 0;
  integer first_failed = -1;
  bit     trial_failed [TRIALS];

  // Port cycles are one ahead of the unit's outputs, because the tail
  // registers the status word into out_data. Beats in the cycles of the
  // logic's reset never reach the port, so they are not checked.
  task automatic mismatch(input integer trial, input integer packet, input string text);
    mismatches = mismatches + 1;
    if (!trial_failed[trial]) begin
      trial_failed[trial] = 1'b1;
      failed_trials = failed_trials + 1;
      if (first_failed < 0) begin
        first_failed = trial;
      end
    end
    $display("mismatch in trial %0d (%s), packet %0d in port cycle %0d: %s",
             trial, trial_name(trial), packet, cycle + 1, text);
  endtask

  task automatic compare;
    reg [23:0] want;
    integer    trial;
    integer    packet;
    bit        first_beat;
    want = expected[cycle];
    trial = int'(want[23:8]);
    packet = int'(want[7:3]);
    first_beat = (status_valid === 1'b1) && beat == 0 && !rst;

    if (want[0] && !first_beat) begin
      mismatch(trial, packet, "no packet starts");
    end else if (!want[0] && first_beat) begin
      mismatch(trial, 0, "a packet starts that is not expected");
    end else if (first_beat) begin
      packets = packets + 1;
      if (status_word[7] !== want[2]) begin
        mismatch(trial, packet, $sformatf("flag 7 is %b, expected %b", status_word[7], want[2]));
      end
      if (status_word[6] !== want[1]) begin
        mismatch(trial, packet, $sformatf("flag 6 is %b, expected %b", status_word[6], want[1]));
      end
    end

    if (status_valid === 1'b1 && !rst) begin
      beat = (beat + 1) % 4;
    end else begin
      beat = 0;
    end
  endtask

  initial begin
    $readmemh("applied_stimulus.hex", stimulus);
    $readmemh("applied_expected.hex", expected);

    // vectors complete
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      if (expected[cycle][0] === 1'b1) begin
        due = due + 1;
      end
      if (stimulus[cycle][3] === 1'b1) begin
        requested = requested + 1;
      end
    end
    if (due != PACKETS || requested != PACKETS) begin
      $display("APPLIED FAIL vectors: %0d packets due and %0d requests read, %0d planned", due, requested, PACKETS);
      $fatal(1, "set-applied bench vectors unread");
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      {clip_event, tail_set, event_request, wake, rst_early, rst} = stimulus[cycle][6:0];
      #0.4;
      compare();
      #0.1;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end

    if (mismatches == 0) begin
      $display("APPLIED PASS %0d trials, %0d packets, flags 7 and 6 as expected", TRIALS, packets);
      $finish;
    end else begin
      $display("APPLIED FAIL %0d of %0d trials, %0d mismatches in %0d packets, first in trial %0d (%s)",
               failed_trials, TRIALS, mismatches, packets, first_failed, trial_name(first_failed));
      $fatal(1, "set-applied bench failed");
    end
  end

endmodule
