// Clock-gating bench of req_engine, the engine as built against a copy with its gates held open
`timescale 1ns / 1ps

// The probes below are bound into every clock gate and memory of both engines.
// They read the bench's cycle state at its sample event, so they never race
// with the bench's own checks.

module req_gating_gate_probe (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  string name;
  bit in_reference;
  bit adaptation;
  bit bank;
  int free_edges = 0;
  int gated_edges = 0;
  int free_seen = 0;
  int gated_seen = 0;
  int closed_cycles = 0;
  int open_cycles = 0;
  int previous_quiet = 0;
  logic shift_before = 1'b0;

  function automatic bit has(input string text, input string part);
    return req_gating_tb.find(text, part) >= 0;
  endfunction

  // The name is the req_clock_gate instance, one level above the kit cell.
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, req_gating_tb.find(name, ".u_icg.") - 1);
    in_reference = has(name, ".reference.");
    adaptation = has(name, ".u_adapt.") || has(name, ".u_status.") || has(name, "u_shadow_gate");
    bank = has(name, ".u_bank.gen_gate[");
    req_gating_tb.note_gate(in_reference);
  end

  always @(posedge CLK)
    free_edges++;

  always @(posedge GCLK)
    gated_edges++;

  always @(req_gating_tb.sampled) begin
    int free_delta;
    int gated_delta;
    int quiet;

    free_delta = free_edges - free_seen;
    gated_delta = gated_edges - gated_seen;
    free_seen = free_edges;
    gated_seen = gated_edges;
    quiet = adaptation ? req_gating_tb.quiet_all : req_gating_tb.quiet_beats;

    if (req_gating_tb.armed) begin
      if (shift_before === 1'b1 && gated_delta != free_delta)
        req_gating_tb.fail($sformatf("%s stopped the clock in shift mode", name),
                           $sformatf("%0d of %0d edges", gated_delta, free_delta));
      if (in_reference) begin
        if (!bank && gated_delta != free_delta)
          req_gating_tb.fail($sformatf("%s is not held open in the reference", name),
                             $sformatf("%0d of %0d edges", gated_delta, free_delta));
      end else begin
        if (ENA === 1'b0)
          closed_cycles++;
        else
          open_cycles++;
        if (quiet >= req_gating_tb.QUIET_CYCLES && ENA !== 1'b0)
          req_gating_tb.fail($sformatf("%s open after %0d quiet cycles", name, req_gating_tb.QUIET_CYCLES),
                             $sformatf("enable %b after %0d", ENA, quiet));
        if (previous_quiet >= req_gating_tb.QUIET_CYCLES && gated_delta != 0)
          req_gating_tb.fail($sformatf("%s clocked after %0d quiet cycles", name, req_gating_tb.QUIET_CYCLES),
                             $sformatf("edge at the end of the cycle before, after %0d", previous_quiet));
      end
    end
    previous_quiet = quiet;
    shift_before = SE;
  end

  always @(req_gating_tb.report) begin
    if (!in_reference)
      $display("gate %s: open in %0d cycles, closed in %0d", name, open_cycles, closed_cycles);
  end

endmodule

// One clock pin of a memory with the enable that it serves.
module req_gating_memory_probe #(
  parameter string PORT = "ce"
) (
  input wire pin_clk,
  input wire enable,
  input wire write
);

  string name;
  bit in_reference;
  bit read_port;
  int pin_edges = 0;
  int pin_seen = 0;
  int accesses = 0;
  int closing_reads = 0;
  logic enable_before = 1'b0;
  logic write_before = 1'b0;
  logic read_before = 1'b0;

  initial begin
    name = $sformatf("%m");
    name = {name.substr(0, req_gating_tb.find(name, ".u_macro.") - 1), " ", PORT};
    in_reference = req_gating_tb.find(name, ".reference.") >= 0;
    read_port = PORT == "read";
    req_gating_tb.note_memory(in_reference);
  end

  always @(posedge pin_clk)
    pin_edges++;

  // A read at one edge whose data is taken at the next edge, at which the
  // clock no longer rises, counts as a closing read.
  always @(req_gating_tb.sampled) begin
    int delta;

    delta = pin_edges - pin_seen;
    pin_seen = pin_edges;
    if (req_gating_tb.armed) begin
      if (enable_before === 1'b1) begin
        accesses++;
        if (delta == 0)
          req_gating_tb.fail($sformatf("memory %s: enable high without a clock edge", name),
                             "enable in the cycle before");
      end
      if (read_before === 1'b1 && delta == 0 && enable_before !== 1'b1)
        closing_reads++;
    end
    read_before = enable_before === 1'b1 && write_before !== 1'b1;
    enable_before = enable;
    write_before = write;
  end

  always @(req_gating_tb.report) begin
    if (!in_reference) begin
      $display("memory %s: %0d accesses, %0d reads taken after the clock closed", name, accesses, closing_reads);
      if (req_gating_tb.need_closing_reads && read_port && closing_reads == 0)
        req_gating_tb.fail($sformatf("memory %s: no read taken after its clock closed", name), "");
    end
  end

endmodule

module req_gating_tb;

  parameter int TAIL_TAPS = 2;

  localparam int QUIET_CYCLES = 400;
  localparam int RESET_SETTLE = 6;

  // 7 domain gates, 32 active-bin gates, the shadow gate, 4 adaptation
  // memory gates and two gates a delay line
  localparam int GATES = 7 + 32 + 1 + 4 + 2 * TAIL_TAPS;
  localparam int MEMORY_PORTS = 4 + 2 * TAIL_TAPS;

  localparam int STIMULUS_SIZE = 32768;
  localparam int READY_SIZE = 32768;
  localparam int EXPECT_SIZE = 65536;
  localparam int EVENT_SIZE = 4096;
  localparam int RING_SIZE = 8192;
  localparam logic [23:0] LAST_CYCLE = 24'hFFFFFF;

  localparam logic [7:0] EVENT_RESET = 8'h01;
  localparam logic [7:0] EVENT_ERROR_DROP = 8'h02;
  localparam logic [7:0] EVENT_CHECK_FROM = 8'h03;
  localparam logic [7:0] EVENT_ERROR_OFFSET = 8'h04;
  localparam logic [7:0] EVENT_QUIET = 8'h08;
  localparam logic [7:0] EVENT_SCAN_ON = 8'h10;
  localparam logic [7:0] EVENT_SCAN_OFF = 8'h11;
  localparam logic [7:0] EVENT_CLOSING_READS = 8'h12;
  localparam logic [7:0] EVENT_BUSY = 8'h20;
  localparam int BUSY_PAIRS = 8;
  localparam logic [7:0] EVENT_END = 8'hFF;

  // shared inputs
  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic [1:0] in_kind;
  logic [63:0] in_data;
  logic err_valid;
  logic [15:0] err_data;
  logic scan_en;
  logic [7:0] scan_in;

  // outputs of the two engines
  logic in_ready;
  logic out_valid;
  logic out_status;
  logic [15:0] out_data;
  logic [7:0] scan_out;
  logic reference_in_ready;
  logic reference_out_valid;
  logic reference_out_status;
  logic [15:0] reference_out_data;
  logic [7:0] reference_scan_out;

  req_engine #(.TAIL_TAPS(TAIL_TAPS)) dut (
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

  req_engine #(.TAIL_TAPS(TAIL_TAPS)) reference (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_data(in_data),
    .in_ready(reference_in_ready),
    .out_valid(reference_out_valid),
    .out_status(reference_out_status),
    .out_data(reference_out_data),
    .err_valid(err_valid),
    .err_data(err_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(reference_scan_out)
  );

  bind ICGx1_ASAP7_75t_L req_gating_gate_probe probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
  bind fakeram_256x128 req_gating_memory_probe #(.PORT("ce")) probe_ce (.pin_clk(clk), .enable(ce_in), .write(we_in));
  bind fakeram_256x64 req_gating_memory_probe #(.PORT("ce")) probe_ce (.pin_clk(clk), .enable(ce_in), .write(we_in));
  bind fakeregfile_128x64 req_gating_memory_probe #(.PORT("read")) probe_read (.pin_clk(rclk), .enable(ren_in), .write(1'b0));
  bind fakeregfile_128x64 req_gating_memory_probe #(.PORT("write")) probe_write (.pin_clk(wclk), .enable(wen_in), .write(1'b1));

  // Reference gates held open
  // The 32 active-bin gates stay as built. The active bins have no enable but
  // their clock, so an open gate would copy the shadow bank at every edge. The
  // delay-line write gates are held open at their latch, because write_valid
  // is also the write enable.
  initial begin
    force reference.u_intake.u_gate.open = 1'b1;
    force reference.u_fwd_fft.u_gate.open = 1'b1;
    force reference.u_bin_stage.u_gate.open = 1'b1;
    force reference.u_inv_fft.u_gate.open = 1'b1;
    force reference.u_tail.u_gate.open = 1'b1;
    force reference.u_status.u_gate.open = 1'b1;
    force reference.u_adapt.u_clock_gate.open = 1'b1;
    force reference.u_bin_stage.u_bank.load_valid = 1'b1;
    force reference.u_adapt.capture_open = 1'b1;
    force reference.u_adapt.work_open = 1'b1;
    force reference.u_adapt.response_open = 1'b1;
  end

  for (genvar i = 0; i < TAIL_TAPS; i++) begin : hold_line
    initial begin
      force reference.u_tail.line[i].read_open = 1'b1;
      force reference.u_tail.line[i].u_ram.u_write_gate.u_icg.enable_latch = 1'b1;
    end
  end

  // vector tables, in the formats of tests/cases
  logic [91:0] stimulus [STIMULUS_SIZE];
  logic [27:0] ready_changes [READY_SIZE];
  logic [95:0] expected [EXPECT_SIZE];
  logic [63:0] events [EVENT_SIZE];

  string test_name;
  string case_folder;
  int end_cycle;
  int check_from;
  int error_offset;
  int scan_on;
  int scan_off;
  int busy_from [BUSY_PAIRS];
  int busy_to [BUSY_PAIRS];
  bit quiet_inputs;
  bit need_closing_reads;
  bit loaded = 1'b0;

  int stimulus_index = 0;
  int ready_index = 0;
  int expect_index = 0;
  int event_index = 0;
  logic expected_ready = 1'b0;
  logic [16:0] error_ring [RING_SIZE];
  logic [63:0] noise = 64'h2545_F491_4F6C_DD1D;

  // cycle state that the probes read
  int cycle = 0;
  bit armed = 1'b0;
  int quiet_beats = 0;
  int quiet_all = 0;
  int since_release = 0;
  bit released = 1'b0;
  event sampled;
  event report;

  int dut_gates = 0;
  int reference_gates = 0;
  int dut_memories = 0;
  int reference_memories = 0;
  int fail_count = 0;
  int data_beats = 0;
  int status_beats = 0;
  int takes = 0;

  // position of part in text, or -1
  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic void note_gate(input bit in_reference);
    if (in_reference)
      reference_gates++;
    else
      dut_gates++;
  endfunction

  function automatic void note_memory(input bit in_reference);
    if (in_reference)
      reference_memories++;
    else
      dut_memories++;
  endfunction

  // Failures are counted by kind. The first of each kind is printed, and
  // the run goes on to its end so that later kinds show too.
  int kind_count [string];
  string kind_first [string];
  string kind_order [$];

  function automatic void fail(input string kind, input string detail);
    string line;

    line = $sformatf("cycle %0d: %s%s%s", cycle, kind, detail == "" ? "" : ", ", detail);
    fail_count++;
    if (!kind_count.exists(kind)) begin
      kind_count[kind] = 0;
      kind_first[kind] = line;
      kind_order.push_back(kind);
      $display("%s", line);
    end
    kind_count[kind]++;
  endfunction

  function automatic logic [7:0] saturate8(input int value);
    if (value > 127)
      return 8'h7F;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  function automatic int signed8(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  // loading

  task automatic load_case();
    string folder;
    logic [23:0] at;
    logic [7:0] code;

    folder = {case_folder, "/", test_name, "/"};
    events[0] = '1;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "ready.hex"}, ready_changes);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "events.hex"}, events);

    end_cycle = -1;
    check_from = -1;
    error_offset = -1;
    scan_on = -1;
    scan_off = -1;
    quiet_inputs = 1'b0;
    need_closing_reads = 1'b0;
    for (int k = 0; k < BUSY_PAIRS; k++) begin
      busy_from[k] = -1;
      busy_to[k] = -1;
    end
    for (int k = 0; k < EVENT_SIZE; k++) begin
      at = events[k][63:40];
      code = events[k][39:32];
      if (at === LAST_CYCLE)
        break;
      if (code >= EVENT_BUSY && code < EVENT_BUSY + 2 * BUSY_PAIRS) begin
        if (code[0])
          busy_to[(code - EVENT_BUSY) / 2] = int'(at);
        else
          busy_from[(code - EVENT_BUSY) / 2] = int'(at);
      end
      case (code)
        EVENT_CHECK_FROM: check_from = int'(at);
        EVENT_ERROR_OFFSET: error_offset = int'(events[k][31:0]);
        EVENT_QUIET: quiet_inputs = events[k][0];
        EVENT_SCAN_ON: scan_on = int'(at);
        EVENT_SCAN_OFF: scan_off = int'(at);
        EVENT_CLOSING_READS: need_closing_reads = 1'b1;
        EVENT_END: end_cycle = int'(at);
        default: ;
      endcase
    end
    for (int k = 0; k < RING_SIZE; k++)
      error_ring[k] = '0;
  endtask

  // inputs of a cycle, applied at the edge that begins it

  logic next_rst_n = 1'b0;

  task automatic apply_inputs(input int at);
    logic [16:0] entry;
    bit dropped;

    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);

    dropped = 1'b0;
    while (events[event_index][63:40] !== LAST_CYCLE && int'(events[event_index][63:40]) <= at) begin
      if (events[event_index][39:32] == EVENT_RESET)
        next_rst_n = events[event_index][0];
      if (events[event_index][39:32] == EVENT_ERROR_DROP && int'(events[event_index][63:40]) == at)
        dropped = 1'b1;
      event_index++;
    end
    rst_n <= next_rst_n;

    if (stimulus[stimulus_index][91:68] !== LAST_CYCLE && int'(stimulus[stimulus_index][91:68]) == at) begin
      in_valid <= 1'b1;
      in_kind <= stimulus[stimulus_index][65:64];
      in_data <= stimulus[stimulus_index][63:0];
      stimulus_index++;
    end else begin
      in_valid <= 1'b0;
      in_kind <= quiet_inputs ? 2'd0 : noise[1:0];
      in_data <= quiet_inputs ? 64'd0 : noise;
    end

    entry = error_ring[at % RING_SIZE];
    error_ring[at % RING_SIZE] = '0;
    err_valid <= entry[16] && !dropped;
    err_data <= (entry[16] && !dropped) ? entry[15:0] : (quiet_inputs ? 16'd0 : noise[47:32]);

    scan_en <= at >= scan_on && at < scan_off;
    scan_in <= (at >= scan_on && at < scan_off) ? noise[63:56] : 8'd0;
  endtask

  always @(posedge clk) begin
    cycle++;
    apply_inputs(cycle);
  end

  // checks of a cycle, in its middle

  function automatic bit busy(input int at);
    for (int k = 0; k < BUSY_PAIRS; k++)
      if (busy_from[k] >= 0 && at >= busy_from[k] && at <= busy_to[k])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_model();
    logic [95:0] entry;
    bit due;
    logic [15:0] desired;
    logic [7:0] error_low;
    logic [7:0] error_high;

    while (ready_changes[ready_index][27:4] !== LAST_CYCLE && int'(ready_changes[ready_index][27:4]) <= cycle) begin
      expected_ready = ready_changes[ready_index][0];
      ready_index++;
    end
    while (expected[expect_index][95:72] !== LAST_CYCLE && int'(expected[expect_index][95:72]) < cycle)
      expect_index++;
    due = expected[expect_index][95:72] !== LAST_CYCLE && int'(expected[expect_index][95:72]) == cycle;
    entry = due ? expected[expect_index] : '0;
    if (due)
      expect_index++;

    if (cycle < check_from)
      return;
    if (in_ready !== expected_ready)
      fail("in_ready differs from the model", $sformatf("%b, the model %b", in_ready, expected_ready));
    if (out_valid !== due)
      fail("out_valid differs from the model", $sformatf("%b, the model %b", out_valid, due));
    else if (due && out_status !== entry[68])
      fail("out_status differs from the model", $sformatf("%b, the model %b", out_status, entry[68]));
    else if (due && out_data !== entry[31:16])
      fail("out_data differs from the model", $sformatf("%h, the model %h", out_data, entry[31:16]));

    if (out_valid === 1'b1 && out_status === 1'b1)
      status_beats++;
    if (in_valid === 1'b1 && in_ready === 1'b1 && in_kind == 2'd1)
      takes++;
    if (out_valid !== 1'b1 || out_status !== 1'b0)
      return;
    data_beats++;

    // the downstream's error beat, from the samples seen
    desired = (due && !entry[68]) ? entry[15:0] : 16'd0;
    error_low = saturate8(signed8(desired[7:0]) - signed8(out_data[7:0]));
    error_high = saturate8(signed8(desired[15:8]) - signed8(out_data[15:8]));
    error_ring[(cycle + error_offset) % RING_SIZE] = {1'b1, error_high, error_low};
  endtask

  task automatic check_reference();
    if (cycle < check_from)
      return;
    if ({in_ready, out_valid, out_status, out_data, scan_out} !==
        {reference_in_ready, reference_out_valid, reference_out_status, reference_out_data, reference_scan_out})
      fail("outputs differ from the reference", $sformatf("in_ready %b/%b out_valid %b/%b out_status %b/%b out_data %h/%h scan_out %h/%h",
                     in_ready, reference_in_ready, out_valid, reference_out_valid, out_status,
                     reference_out_status, out_data, reference_out_data, scan_out, reference_scan_out));
  endtask

  task automatic count_quiet();
    bit beat_activity;
    bit activity;

    if (rst_n !== 1'b1) begin
      since_release = 0;
      released = 1'b1;
    end else begin
      since_release++;
    end
    beat_activity = rst_n !== 1'b1 || since_release < RESET_SETTLE || scan_en !== 1'b0 ||
                    (in_valid === 1'b1 && in_ready === 1'b1);
    activity = beat_activity || err_valid !== 1'b0 || busy(cycle);
    quiet_beats = beat_activity ? 0 : quiet_beats + 1;
    quiet_all = activity ? 0 : quiet_all + 1;
    armed = released && rst_n === 1'b1 && since_release >= RESET_SETTLE && cycle >= check_from;
  endtask

  // Strobes and valids that must be low in a cycle whose gate is closed:
  // the domain's own and the input strobe that its first registers take.
  function automatic void strobe(input logic open, input logic value, input string name);
    if (open === 1'b0 && scan_en === 1'b0 && value !== 1'b0)
      fail($sformatf("%s high while its gate is closed", name), $sformatf("value %b", value));
  endfunction

  `define STROBE(GATE, SIGNAL) strobe(dut.GATE, |dut.SIGNAL, `"SIGNAL`");

  task automatic check_strobes();
    `STROBE(u_intake.u_gate.open, u_intake.hist_shift)
    `STROBE(u_intake.u_gate.open, u_intake.cap_valid)
    `STROBE(u_intake.u_gate.open, u_intake.pair_valid)
    `STROBE(u_intake.u_gate.open, u_intake.pairs_left)

    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.pair_valid)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.pair_start)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.pad_strobe)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.transform.strobe)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.network_strobe)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.input_active)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.complete_pipe)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.seg_due)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.z_valid)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.z_first)
    `STROBE(u_fwd_fft.u_gate.open, u_fwd_fft.z_seg)

    `STROBE(u_bin_stage.u_gate.open, u_bin_stage.z_valid)
    `STROBE(u_bin_stage.u_gate.open, u_bin_stage.valid_pipe)
    `STROBE(u_bin_stage.u_gate.open, u_bin_stage.first_pipe)
    `STROBE(u_bin_stage.u_gate.open, u_bin_stage.seg_pipe)
    `STROBE(u_bin_stage.u_gate.open, u_bin_stage.swap_pipe)
    `STROBE(u_bin_stage.u_gate.open, u_bin_stage.u_split.first_delay)
    `STROBE(u_bin_stage.u_gate.open, u_bin_stage.u_merge.first_delay)

    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.v_valid)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.slot_start)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.input_strobe)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.transform.strobe)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.output_strobe)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.input_active)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.complete_pipe)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.seg_due)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.y_valid)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.y_first)
    `STROBE(u_inv_fft.u_gate.open, u_inv_fft.y_seg)

    `STROBE(u_tail.u_gate.open, u_tail.dl_valid)
    `STROBE(u_tail.u_gate.open, u_tail.dl_start)
    `STROBE(u_tail.u_gate.open, u_tail.dl_block)
    `STROBE(u_tail.u_gate.open, u_tail.early_seg)
    `STROBE(u_tail.u_gate.open, u_tail.y_valid)
    `STROBE(u_tail.u_gate.open, u_tail.write_valid)
    `STROBE(u_tail.u_gate.open, u_tail.write_start)
    `STROBE(u_tail.u_gate.open, u_tail.write_block)
    `STROBE(u_tail.u_gate.open, u_tail.lead_active)
    `STROBE(u_tail.u_gate.open, u_tail.select_valid)
    `STROBE(u_tail.u_gate.open, u_tail.multiply_valid)
    `STROBE(u_tail.u_gate.open, u_tail.partial_valid)
    `STROBE(u_tail.u_gate.open, u_tail.total_valid)

    `STROBE(u_status.u_gate.open, u_status.event_update)
    `STROBE(u_status.u_gate.open, u_status.event_skipped)
    `STROBE(u_status.u_gate.open, u_status.event_discarded)
    `STROBE(u_status.u_gate.open, u_status.event_protocol)
    `STROBE(u_status.u_gate.open, u_status.event_underrun)
    `STROBE(u_status.u_gate.open, u_status.event_request)
    `STROBE(u_status.u_gate.open, u_status.take_pulse)
    `STROBE(u_status.u_gate.open, u_status.take_history)
    `STROBE(u_status.u_gate.open, u_status.pending_flags[3:0])
    `STROBE(u_status.u_gate.open, u_status.sending)
    `STROBE(u_status.u_gate.open, u_status.status_valid)

    `STROBE(u_adapt.u_clock_gate.open, u_adapt.running)
    `STROBE(u_adapt.u_clock_gate.open, u_adapt.fft_start)
  endtask

  `undef STROBE

  for (genvar i = 0; i < TAIL_TAPS; i++) begin : line_strobes
    always @(sampled)
      if (armed) begin
        strobe(dut.u_tail.u_gate.open, dut.u_tail.line[i].read_issued, $sformatf("u_tail.line[%0d].read_issued", i));
        strobe(dut.u_tail.u_gate.open, dut.u_tail.line[i].product_load, $sformatf("u_tail.line[%0d].product_load", i));
        strobe(dut.u_tail.u_gate.open, dut.u_tail.line[i].read_open, $sformatf("u_tail.line[%0d].read_open", i));
      end
  end

  always @(negedge clk) begin
    if (loaded) begin
      check_model();
      check_reference();
      count_quiet();
      if (armed)
        check_strobes();
      -> sampled;
    end
  end

  // run

  bit finished = 1'b0;

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_data = 64'd0;
    err_valid = 1'b0;
    err_data = 16'd0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("GATING FAIL no +test=NAME given");
      $fatal(1, "no case");
    end
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    load_case();
    if (end_cycle <= 0 || check_from < 0 || error_offset < 1 || error_offset >= RING_SIZE / 2) begin
      $display("GATING FAIL no usable vectors in %s/%s", case_folder, test_name);
      $fatal(1, "no vectors");
    end
    $display("case %s: %0d cycles", test_name, end_cycle);
    apply_inputs(0);
    loaded = 1'b1;
  end

  // Cycle c begins at the rising edge at time c ns, and its outputs are
  // sampled at the falling edge half a period later.
  initial begin
    wait (loaded);
    #0.5;
    while (cycle < end_cycle) begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
    finished = 1'b1;
  end

  initial begin
    wait (finished);
    #0.1;
    -> report;
    #0.1;
    if (expected[expect_index][95:72] !== LAST_CYCLE)
      fail("run ended before the model's last beat", $sformatf("beat due in cycle %0d", int'(expected[expect_index][95:72])));
    if (dut_gates != GATES || reference_gates != GATES)
      fail("clock gates in the RTL differ from the bench's list",
           $sformatf("%0d and %0d in the two engines, the bench knows %0d", dut_gates, reference_gates, GATES));
    if (dut_memories != MEMORY_PORTS || reference_memories != MEMORY_PORTS)
      fail("memory clock pins in the RTL differ from the bench's list",
           $sformatf("%0d and %0d in the two engines, the bench knows %0d", dut_memories, reference_memories, MEMORY_PORTS));
    $display("case %s: %0d cycles, %0d data beats, %0d status beats, %0d new-data takes, %0d failures",
             test_name, cycle, data_beats, status_beats, takes, fail_count);
    if (fail_count == 0) begin
      $display("GATING PASS");
    end else begin
      foreach (kind_order[k])
        $display("%0d failures from %s", kind_count[kind_order[k]], kind_first[kind_order[k]]);
      $error("%0d failures of %0d kinds in case %s", fail_count, kind_order.size(), test_name);
      $display("GATING FAIL %s", kind_first[kind_order[0]]);
    end
    $finish;
  end

  initial begin
    wait (loaded);
    #((end_cycle + 1000) * 1ns);
    $display("GATING FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
