// Self-checking top-level testbench of req_engine against the reference model's vectors
`timescale 1ns / 1ps

module req_engine_tb;

  localparam int LATENCY = 135;
  localparam int SEGMENT_BEATS = 512;
  localparam int WINDOW_LAST_SAMPLE = 1022;

  localparam int STIMULUS_SIZE = 32768;
  localparam int READY_SIZE = 32768;
  localparam int EXPECT_SIZE = 65536;
  localparam int EVENT_SIZE = 4096;
  localparam int TAKE_SIZE = 65536;
  localparam int RING_SIZE = 8192;
  localparam logic [23:0] LAST_CYCLE = 24'hFFFFFF;

  localparam int REPORT_LIMIT = 12;
  localparam int FAIL_LIMIT = 40;

  localparam logic [7:0] EVENT_RESET = 8'h01;
  localparam logic [7:0] EVENT_ERROR_DROP = 8'h02;
  localparam logic [7:0] EVENT_CHECK_FROM = 8'h03;
  localparam logic [7:0] EVENT_ERROR_OFFSET = 8'h04;
  localparam logic [7:0] EVENT_SEGMENT_MARK = 8'h05;
  localparam logic [7:0] EVENT_WINDOW_MARK = 8'h06;
  localparam logic [7:0] EVENT_APPLY_MARK = 8'h07;
  localparam logic [7:0] EVENT_QUIET = 8'h08;
  localparam logic [7:0] EVENT_END = 8'hFF;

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

  // vector tables
  logic [91:0] stimulus [STIMULUS_SIZE];
  logic [27:0] ready_changes [READY_SIZE];
  logic [95:0] expected [EXPECT_SIZE];
  logic [63:0] events [EVENT_SIZE];

  // run settings
  string test_name;
  real period_ns;
  int end_cycle;
  int check_from;
  int error_offset;
  bit quiet;
  bit loaded = 1'b0;

  // table positions
  int stimulus_index;
  int ready_index;
  int expect_index;
  int event_index;
  logic expected_ready;

  // downstream error return, indexed by cycle
  logic [16:0] error_ring [RING_SIZE];

  // takes seen on the port
  int take_cycle [TAKE_SIZE];
  int take_count;
  int latency_segment;
  int latency_base;

  // figures
  int latency_cycles;
  int segment_mark;
  int segment_start;
  int segment_takes;
  int segment_cycles;
  int window_mark;
  int apply_mark;
  int window_last_error;
  int adapt_cycles;

  int fail_count;
  int data_beats_seen;
  int status_beats_seen;
  logic [63:0] noise;

  function automatic logic [7:0] saturate8(int value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  int current_cycle;

  task automatic fail(input string message);
    fail_count++;
    if (fail_count <= REPORT_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", current_cycle, message);
  endtask

  // loading

  task automatic load_vectors();
    string folder;
    logic [23:0] cycle_field;
    logic [7:0] code;
    logic [31:0] value;

    folder = {"tests/cases/", test_name, "/"};
    events[0] = '1;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "ready.hex"}, ready_changes);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "events.hex"}, events);

    end_cycle = -1;
    check_from = -1;
    error_offset = -1;
    quiet = 1'b0;
    segment_mark = -1;
    window_mark = -1;
    apply_mark = -1;
    for (int i = 0; i < EVENT_SIZE; i++) begin
      cycle_field = events[i][63:40];
      code = events[i][39:32];
      value = events[i][31:0];
      if (cycle_field === LAST_CYCLE)
        break;
      case (code)
        EVENT_CHECK_FROM: check_from = int'(cycle_field);
        EVENT_ERROR_OFFSET: error_offset = int'(value);
        EVENT_SEGMENT_MARK: segment_mark = int'(cycle_field);
        EVENT_WINDOW_MARK: window_mark = int'(cycle_field);
        EVENT_APPLY_MARK: apply_mark = int'(cycle_field);
        EVENT_QUIET: quiet = value[0];
        EVENT_END: end_cycle = int'(cycle_field);
        default: ;
      endcase
    end
  endtask

  task automatic clear_state();
    stimulus_index = 0;
    ready_index = 0;
    expect_index = 0;
    event_index = 0;
    expected_ready = 1'b0;
    for (int i = 0; i < RING_SIZE; i++)
      error_ring[i] = '0;
    take_count = 0;
    latency_segment = -1;
    latency_base = 0;
    latency_cycles = -1;
    segment_start = -1;
    segment_takes = 0;
    segment_cycles = -1;
    window_last_error = -1;
    adapt_cycles = -1;
    fail_count = 0;
    data_beats_seen = 0;
    status_beats_seen = 0;
    noise = 64'h9E37_79B9_7F4A_7C15;
  endtask

  // inputs for one cycle, applied at the edge that ends the previous one

  logic next_rst_n;
  logic next_in_valid;
  logic [1:0] next_in_kind;
  logic [63:0] next_in_data;
  logic next_err_valid;
  logic [15:0] next_err_data;

  task automatic plan_inputs(input int cycle);
    logic [63:0] event_entry;
    logic [16:0] error_entry;
    bit dropped;

    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);

    dropped = 1'b0;
    while (int'(events[event_index][63:40]) <= cycle && events[event_index][63:40] !== LAST_CYCLE) begin
      event_entry = events[event_index];
      if (event_entry[39:32] == EVENT_RESET)
        next_rst_n = event_entry[0];
      if (event_entry[39:32] == EVENT_ERROR_DROP && int'(event_entry[63:40]) == cycle)
        dropped = 1'b1;
      event_index++;
    end

    if (int'(stimulus[stimulus_index][91:68]) == cycle) begin
      next_in_valid = 1'b1;
      next_in_kind = stimulus[stimulus_index][65:64];
      next_in_data = stimulus[stimulus_index][63:0];
      stimulus_index++;
    end else begin
      next_in_valid = 1'b0;
      next_in_kind = quiet ? 2'd0 : noise[1:0];
      next_in_data = quiet ? 64'd0 : noise;
    end

    error_entry = error_ring[cycle % RING_SIZE];
    error_ring[cycle % RING_SIZE] = '0;
    if (error_entry[16] && !dropped) begin
      next_err_valid = 1'b1;
      next_err_data = error_entry[15:0];
    end else begin
      next_err_valid = 1'b0;
      next_err_data = quiet ? 16'd0 : noise[47:32];
    end
  endtask

  // clk rises at the end of every cycle and falls in its middle
  int cycle_count;

  always @(posedge clk) begin
    cycle_count++;
    plan_inputs(cycle_count);
    rst_n <= next_rst_n;
    in_valid <= next_in_valid;
    in_kind <= next_in_kind;
    in_data <= next_in_data;
    err_valid <= next_err_valid;
    err_data <= next_err_data;
  end

  // outputs of one cycle, sampled in its middle

  task automatic check_outputs(input int cycle);
    logic [95:0] entry;
    bit beat_due;
    bit beat_status;
    int segment;
    int index;
    logic [15:0] word;
    logic [15:0] desired;
    logic [7:0] error_low;
    logic [7:0] error_high;
    int beat;
    int measured;
    bit data_beat;

    current_cycle = cycle;

    while (int'(ready_changes[ready_index][27:4]) <= cycle && ready_changes[ready_index][27:4] !== LAST_CYCLE) begin
      expected_ready = ready_changes[ready_index][0];
      ready_index++;
    end

    while (int'(expected[expect_index][95:72]) < cycle && expected[expect_index][95:72] !== LAST_CYCLE)
      expect_index++;
    beat_due = 1'b0;
    entry = '0;
    if (int'(expected[expect_index][95:72]) == cycle && expected[expect_index][95:72] !== LAST_CYCLE) begin
      entry = expected[expect_index];
      beat_due = 1'b1;
      expect_index++;
    end
    beat_status = entry[68];
    segment = int'(entry[67:44]);
    index = int'(entry[43:32]);
    word = entry[31:16];
    desired = entry[15:0];

    if (cycle < check_from)
      return;

    // port against the model
    if (in_ready !== expected_ready)
      fail($sformatf("in_ready %b, expected %b", in_ready, expected_ready));
    if (out_valid !== beat_due)
      fail($sformatf("out_valid %b, expected %b", out_valid, beat_due));
    else if (out_status !== beat_status)
      fail($sformatf("out_status %b, expected %b", out_status, beat_status));
    else if (beat_due && out_data !== word) begin
      if (beat_status)
        fail($sformatf("status word %h, expected %h", out_data, word));
      else
        fail($sformatf("out_data %h, expected %h (segment %0d, samples %0d and %0d)",
                       out_data, word, segment, index, index + 1));
    end

    // takes
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (in_kind == 2'd1) begin
        if (take_count < TAKE_SIZE) begin
          take_cycle[take_count] = cycle;
          take_count++;
        end
        if (segment_start >= 0)
          segment_takes++;
        if (apply_mark >= 0 && cycle > apply_mark && adapt_cycles < 0 && window_last_error >= 0)
          adapt_cycles = cycle - window_last_error;
      end
      if (in_kind == 2'd0) begin
        if (cycle == segment_mark)
          segment_start = cycle;
        else if (segment_start >= 0 && segment_takes == SEGMENT_BEATS && segment_cycles < 0)
          segment_cycles = cycle - segment_start;
      end
    end

    data_beat = out_valid === 1'b1 && out_status === 1'b0;
    if (out_valid === 1'b1 && out_status === 1'b1)
      status_beats_seen++;
    if (!data_beat)
      return;
    data_beats_seen++;

    // latency from the take of the beat that carried the samples
    if (beat_due && !beat_status) begin
      if (segment != latency_segment) begin
        while (latency_base < take_count && take_cycle[latency_base] <= segment)
          latency_base++;
        latency_segment = segment;
      end
      beat = latency_base + index / 8;
      if (beat >= take_count)
        fail($sformatf("latency: no take seen for samples %0d of segment %0d", index, segment));
      else begin
        measured = cycle - take_cycle[beat] - (index / 2) % 4;
        if (measured != LATENCY)
          fail($sformatf("latency %0d cycles for samples %0d of segment %0d, take in cycle %0d",
                         measured, index, segment, take_cycle[beat]));
        if (latency_cycles < 0)
          latency_cycles = measured;
      end
      if (segment == window_mark && index == WINDOW_LAST_SAMPLE)
        window_last_error = cycle + error_offset;
    end

    // error beat for this output, from the samples actually seen
    if (!(beat_due && !beat_status))
      desired = '0;
    error_low = saturate8(signed8(desired[7:0]) - signed8(out_data[7:0]));
    error_high = saturate8(signed8(desired[15:8]) - signed8(out_data[15:8]));
    error_ring[(cycle + error_offset) % RING_SIZE] = {1'b1, error_high, error_low};
  endtask

  always @(negedge clk)
    if (loaded)
      check_outputs(cycle_count);

  task automatic final_report();
    if (expected[expect_index][95:72] !== LAST_CYCLE)
      fail($sformatf("run ended before the beat due in cycle %0d", int'(expected[expect_index][95:72])));
    if (segment_mark >= 0 && segment_cycles < 0)
      fail("no back-to-back segment measured");
    if (window_mark >= 0 && adapt_cycles < 0)
      fail("no adaptation measured");
    if (segment_mark >= 0 && latency_cycles < 0)
      fail("no latency measured");
    if (segment_mark >= 0 && segment_cycles >= 0)
      $display("FIGURE segment_cycles %0d", segment_cycles);
    if (segment_mark >= 0 && latency_cycles >= 0)
      $display("FIGURE latency_cycles %0d", latency_cycles);
    if (window_mark >= 0 && adapt_cycles >= 0)
      $display("FIGURE adapt_cycles %0d", adapt_cycles);
    $display("case %s: %0d cycles, %0d data beats, %0d status beats, %0d new-data takes",
             test_name, end_cycle, data_beats_seen, status_beats_seen, take_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in case %s", fail_count, test_name);
  endtask

  // setup

  bit finished = 1'b0;

  initial begin
    scan_en = 1'b0;
    scan_in = 8'd0;
    current_cycle = 0;
    cycle_count = 0;
    next_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;

    clear_state();
    load_vectors();
    if (end_cycle <= 0 || check_from < 0 || error_offset < 1 || error_offset >= RING_SIZE / 2) begin
      $display("BENCH FAIL no usable vectors in tests/cases/%s", test_name);
      $finish;
    end
    $display("case %s: %0d cycles at %0.3f ns", test_name, end_cycle, period_ns);

    plan_inputs(0);
    rst_n = next_rst_n;
    in_valid = next_in_valid;
    in_kind = next_in_kind;
    in_data = next_in_data;
    err_valid = next_err_valid;
    err_data = next_err_data;
    loaded = 1'b1;
  end

  // Clock, report and watchdog stay in processes that write none of the
  // bench state, because Verilator carried the initial values of that state
  // past the delays of the process that had set them. Their delays come from
  // +period_ns, which Verilator cannot prove non-zero.

  /* verilator lint_off ZERODLY */
  initial begin
    wait (loaded);
    for (int cycle = 0; cycle < end_cycle; cycle++) begin
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      if (fail_count >= FAIL_LIMIT) begin
        $display("stopped after %0d mismatches", fail_count);
        break;
      end
      clk = 1'b1;
    end
    finished = 1'b1;
  end

  initial begin
    wait (finished);
    final_report();
    $finish;
  end

  initial begin
    wait (loaded);
    #((end_cycle + 1000) * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d", current_cycle);
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
