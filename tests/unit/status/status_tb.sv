// Status unit bench, compared with the model cycle by cycle
`timescale 1ns/1ps

module status_tb;

  `include "counts.vh"

  reg [11:0] stimulus [0:CYCLES-1];
  reg [19:0] expected [0:CYCLES-1];

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg event_update = 1'b0;
  reg event_skipped = 1'b0;
  reg event_discarded = 1'b0;
  reg event_protocol = 1'b0;
  reg event_underrun = 1'b0;
  reg event_request = 1'b0;
  reg take_pulse = 1'b0;
  reg set_number = 1'b0;
  reg freeze = 1'b0;

  wire        status_valid;
  wire [15:0] status_data;

  req_status dut (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst),
    .test_enable    (1'b0),
    .wake           (1'b1),
    .event_update   (event_update),
    .event_skipped  (event_skipped),
    .event_discarded(event_discarded),
    .event_protocol (event_protocol),
    .event_underrun (event_underrun),
    .event_request  (event_request),
    .set_number     (set_number),
    .freeze         (freeze),
    .take_pulse     (take_pulse),
    .status_valid   (status_valid),
    .status_data    (status_data)
  );

  integer cycle;
  integer errors = 0;
  integer beats = 0;

  task automatic compare;
    reg [19:0] expect_word;
    expect_word = expected[cycle];
    if (expect_word[17]) begin
      if (status_valid !== expect_word[16]) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("cycle %0d: status_valid is %b, expected %b", cycle, status_valid, expect_word[16]);
        end
      end else if (status_valid) begin
        beats = beats + 1;
        if (status_data !== expect_word[15:0]) begin
          errors = errors + 1;
          if (errors <= 20) begin
            $display("cycle %0d: status_data is %h, expected %h", cycle, status_data, expect_word[15:0]);
          end
        end
      end
    end
  endtask

  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      {rst, freeze, set_number, take_pulse, event_request, event_underrun, event_protocol,
       event_discarded, event_skipped, event_update} = stimulus[cycle][9:0];
      #0.4;
      compare();
      #0.1;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end

    $display("status: %0d cycles, %0d status beats checked", CYCLES, beats);
    if (errors == 0) begin
      $display("status bench: 1 passed, 0 failed");
      $finish;
    end else begin
      $display("status bench: 0 passed, 1 failed");
      $fatal(1, "%0d mismatches", errors);
    end
  end

endmodule
