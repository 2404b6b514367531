// Four-state reset check of req_engine: no unknown control output after reset
`timescale 1ns / 1ps

module req_engine_xcheck;

  localparam int RESET_CYCLES = 16;
  localparam int FIRST_READY = 4;
  localparam int IDLE_CYCLES = 600;
  localparam int OFFER_LIMIT = 16;
  localparam int PACKET_WAIT = 40;
  localparam int PACKET_BEATS = 4;
  localparam int END_CYCLES = 16;
  localparam int REPORT_LIMIT = 12;
  localparam int CYCLE_LIMIT = RESET_CYCLES + IDLE_CYCLES + OFFER_LIMIT + PACKET_WAIT + END_CYCLES + 100;

  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [3:0] PACKET_MARK = 4'hA;
  localparam int FLAG_REQUEST = 3;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic [1:0] in_kind;
  logic [63:0] in_data;
  logic in_ready;
  logic out_valid;
  logic out_status;
  logic [15:0] out_data;
  logic err_valid;
  logic [15:0] err_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  req_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_status(out_status),
    .out_data(out_data),
    .err_valid(err_valid),
    .err_data(err_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // run state
  int cycle = 0;
  int release_cycle = -1;
  int failures = 0;
  int checked = 0;
  int status_beats = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;
  logic [15:0] first_beat_data;
  string unknown_names[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note_unknown(string name);
    foreach (unknown_names[i]) begin
      if (unknown_names[i] == name) begin
        return;
      end
    end
    unknown_names.push_back(name);
  endfunction

  wire checking = release_cycle >= 0 && cycle >= release_cycle + FIRST_READY;

  // A run that starts from known registers proves nothing.
  initial begin
    @(negedge clk);
    if (!$isunknown({in_ready, out_valid, out_status})) begin
      fail("outputs known before the first clock edge");
    end
  end

  // Outputs are sampled in the middle of the cycle, inputs change at the rising edge.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (cycle == release_cycle + FIRST_READY && in_ready !== 1'b1) begin
        fail($sformatf("in_ready is %b in the first ready cycle", in_ready));
      end
      if ($isunknown(in_ready)) begin
        note_unknown("in_ready");
        fail($sformatf("in_ready is %b", in_ready));
      end
      if ($isunknown(out_valid)) begin
        note_unknown("out_valid");
        fail($sformatf("out_valid is %b", out_valid));
      end
      if ($isunknown(out_status)) begin
        note_unknown("out_status");
        fail($sformatf("out_status is %b", out_status));
      end
      if ($isunknown(scan_out)) begin
        note_unknown("scan_out");
        fail($sformatf("scan_out is %b", scan_out));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        note_unknown("out_data");
        fail($sformatf("out_data is %h with out_valid high", out_data));
      end
      if (out_valid === 1'b1 && out_status === 1'b1) begin
        if (status_beats == 0) begin
          first_beat_cycle = cycle;
          first_beat_data = out_data;
        end
        status_beats++;
        last_beat_cycle = cycle;
      end
    end
  end

  // stimulus
  int offer_cycle;
  int take_cycle = -1;

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_data = 64'd0;
    err_valid = 1'b0;
    err_data = 16'd0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    release_cycle = cycle;

    repeat (IDLE_CYCLES) @(posedge clk);

    // status request, held until taken
    in_valid <= 1'b1;
    in_kind <= KIND_CONFIG;
    in_data <= {REG_STATUS, 56'd0};
    offer_cycle = cycle;
    while (take_cycle < 0 && cycle < offer_cycle + OFFER_LIMIT) begin
      @(negedge clk);
      if (in_ready === 1'b1) begin
        take_cycle = cycle;
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_kind <= 2'd0;
    in_data <= 64'd0;

    if (take_cycle < 0) begin
      fail($sformatf("status request not taken in %0d cycles", OFFER_LIMIT));
    end else begin
      repeat (PACKET_WAIT) @(posedge clk);
      if (status_beats != PACKET_BEATS) begin
        fail($sformatf("%0d status beats after the request, expected %0d", status_beats, PACKET_BEATS));
      end else if (last_beat_cycle - first_beat_cycle != PACKET_BEATS - 1) begin
        fail($sformatf("status beats spread over cycles %0d to %0d", first_beat_cycle, last_beat_cycle));
      end else if (first_beat_data[15:12] !== PACKET_MARK || first_beat_data[FLAG_REQUEST] !== 1'b1) begin
        fail($sformatf("first status beat %h is no request packet", first_beat_data));
      end else begin
        $display("status packet: request taken in cycle %0d, first beat %h in cycle %0d",
                 take_cycle, first_beat_data, first_beat_cycle);
      end
    end

    repeat (END_CYCLES) @(posedge clk);
    finish_run();
  end

  initial begin
    #(CYCLE_LIMIT * 1ns);
    fail($sformatf("no end after %0d cycles", CYCLE_LIMIT));
    finish_run();
  end

  task automatic finish_run();
    string names;
    names = "";
    foreach (unknown_names[i]) begin
      names = {names, " ", unknown_names[i]};
    end
    $display("%0d cycles checked from cycle %0d, %0d failures", checked, release_cycle + FIRST_READY, failures);
    if (unknown_names.size() > 0) begin
      $display("unknown:%s", names);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $error("%0d failures", failures);
      $display("XCHECK FAIL");
      $finish;
    end
  endtask

endmodule
