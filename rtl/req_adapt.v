// The adaptation unit captures a window of 1,024 input samples with the errors
// returned for them, then runs a fixed sequence of steps over four memories:
// the forward transform of x + j e, the NLMS update of the response, the
// inverse transform to taps, the tail pick, the 64-point transform of taps
// 0 to 32 into the shadow banks, and the write-back of the applied response.
// Every step has a fixed length, so the set completes and the unit is idle
// again a fixed number of cycles after the last error beat.
module req_adapt #(
  parameter TAIL_TAPS = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 rst_early,
  input  wire                 test_enable,
  input  wire                 seg_start,
  input  wire                 cap_valid,
  input  wire                 cap_first,
  input  wire [63:0]          cap_data,
  input  wire                 seg_abort,
  input  wire                 err_valid,
  input  wire [15:0]          err_data,
  input  wire [3:0]           cfg_step,
  input  wire [11:0]          cfg_interval,
  input  wire                 cfg_freeze,
  input  wire [TAIL_TAPS-1:0] cfg_enables,
  input  wire [11:0]          cfg_offset,
  input  wire                 bin_active_set,
  input  wire                 tail_active_set,
  output reg                  set_number,
  output wire                 bin_shadow_write,
  output wire [5:0]           bin_shadow_address,
  output wire [27:0]          bin_shadow_data,
  output reg                  tail_shadow_write,
  output reg  [2:0]           tail_shadow_slot,
  output reg  [9:0]           tail_shadow_delay,
  output reg  [11:0]          tail_shadow_weight,
  output wire                 status_soon,
  output reg                  event_update,
  output wire                 event_skipped,
  output wire                 event_discarded
);

  localparam [3:0] STEP_IDLE = 4'd0;
  localparam [3:0] STEP_LOAD = 4'd1;
  localparam [3:0] STEP_SPECTRUM = 4'd2;
  localparam [3:0] STEP_NLMS = 4'd3;
  localparam [3:0] STEP_INVERSE_LOAD = 4'd4;
  localparam [3:0] STEP_TAPS = 4'd5;
  localparam [3:0] STEP_SCAN = 4'd6;
  localparam [3:0] STEP_WAIT = 4'd7;
  localparam [3:0] STEP_BINS = 4'd8;
  localparam [3:0] STEP_PROJECT = 4'd9;
  localparam [3:0] STEP_RESPONSE = 4'd10;
  localparam [3:0] STEP_STORE = 4'd11;
  localparam [3:0] STEP_INIT = 4'd12;

  // Last count of each step. A change here moves the set and idle times
  // after the last error beat, and model/engine.py must follow it.
  localparam [10:0] LAST_INIT = 11'd255;
  localparam [10:0] LAST_LOAD = 11'd514;
  localparam [10:0] LAST_NLMS = 11'd1038;
  localparam [10:0] LAST_INVERSE_LOAD = 11'd258;
  localparam [10:0] LAST_SCAN = 11'd546;
  localparam [10:0] LAST_BINS = 11'd1095;
  localparam [10:0] LAST_PROJECT = 11'd257;
  localparam [10:0] LAST_STORE = 11'd513;
  localparam [10:0] SCAN_TAPS = 11'd544;

  localparam [15:0] RESPONSE_ONE = 16'd4096;

  function [9:0] reverse10;
    input [9:0] value;
    integer i;
    begin
      for (i = 0; i < 10; i = i + 1) begin
        reverse10[i] = value[9 - i];
      end
    end
  endfunction

  // W >> 4 rounded, the inverse transform's input scale, from W[15:3]
  function [15:0] round4;
    input [12:0] value;
    begin
      round4 = {{4{value[12]}}, value[12:1]} + {15'd0, value[0]};
    end
  endfunction

  function [15:0] saturate_shift4;
    input [15:0] value;
    begin
      if (value[15:11] == 5'b00000 || value[15:11] == 5'b11111) begin
        saturate_shift4 = {value[11:0], 4'd0};
      end else if (value[15]) begin
        saturate_shift4 = 16'h8000;
      end else begin
        saturate_shift4 = 16'h7fff;
      end
    end
  endfunction

  // sequencer
  reg  [3:0]  step;
  reg  [10:0] count;
  reg         step_end;
  wire        update_start;
  wire        fft_done;
  wire        sets_match = (bin_active_set == set_number) && (tail_active_set == set_number);
  wire [3:0]  step_next = (step == STEP_STORE || step == STEP_INIT) ? STEP_IDLE : step + 4'd1;
  wire        running = step != STEP_IDLE && step != STEP_INIT;
  reg         fft_start;
  reg         fft_inverse;

  always @(*) begin
    case (step)
      STEP_IDLE:         step_end = update_start;
      STEP_INIT:         step_end = count == LAST_INIT;
      STEP_LOAD:         step_end = count == LAST_LOAD;
      STEP_NLMS:         step_end = count == LAST_NLMS;
      STEP_INVERSE_LOAD: step_end = count == LAST_INVERSE_LOAD;
      STEP_SCAN:         step_end = count == LAST_SCAN;
      STEP_WAIT:         step_end = sets_match;
      STEP_BINS:         step_end = count == LAST_BINS;
      STEP_PROJECT:      step_end = count == LAST_PROJECT;
      STEP_STORE:        step_end = count == LAST_STORE;
      default:           step_end = fft_done;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      step <= STEP_INIT;
      count <= 11'd0;
      fft_start <= 1'b0;
    end else begin
      if (step_end) begin
        step <= step_next;
        count <= 11'd0;
      end else if (step != STEP_IDLE) begin
        count <= count + 11'd1;
      end
      fft_start <= step_end && (step_next == STEP_SPECTRUM || step_next == STEP_TAPS || step_next == STEP_RESPONSE);
    end
  end

  always @(posedge clk) begin
    fft_inverse <= step_next == STEP_TAPS;
  end

  // Update settings
  // The error beat that starts an update is seen a cycle after its port
  // cycle, so the settings of that port cycle are the ones delayed here.
  reg [3:0]           step_delayed;
  reg [TAIL_TAPS-1:0] enables_delayed;
  reg [3:0]           step_size;
  reg [TAIL_TAPS-1:0] tap_enables;

  always @(posedge clk) begin
    step_delayed <= cfg_step;
    enables_delayed <= cfg_enables;
    if (update_start) begin
      step_size <= step_delayed;
      tap_enables <= enables_delayed;
    end
  end

  // Datapath clock
  // It runs from the first step of an update to the end of the write-back,
  // and in reset, so that the gated control registers are reset too. Its
  // enable flop takes the next cycle's step.
  wire running_next = ~rst & (step_end ? (step_next != STEP_IDLE && step_next != STEP_INIT) : running);
  wire gated_clk;

  req_domain_gate #(.HOLD(0)) u_clock_gate (
    .clk        (clk),
    .rst_early  (rst_early),
    .wake       (running_next),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // window
  wire         window_started;
  wire         error_soon;
  wire         capture_write;
  wire [7:0]   capture_write_address;
  wire [127:0] capture_write_data;

  req_adapt_window u_window (
    .clk            (clk),
    .rst            (rst),
    .seg_start      (seg_start),
    .cap_valid      (cap_valid),
    .cap_first      (cap_first),
    .cap_data       (cap_data),
    .seg_abort      (seg_abort),
    .err_valid      (err_valid),
    .err_data       (err_data),
    .cfg_interval   (cfg_interval),
    .cfg_freeze     (cfg_freeze),
    .cfg_offset     (cfg_offset),
    .engine_busy    (step != STEP_IDLE),
    .update_start   (update_start),
    .window_started   (window_started),
    .error_soon     (error_soon),
    .event_skipped  (event_skipped),
    .event_discarded(event_discarded),
    .capture_write  (capture_write),
    .capture_address(capture_write_address),
    .capture_data   (capture_write_data)
  );

  // memories
  reg          capture_enable;
  reg  [7:0]   capture_address;
  wire [127:0] capture_read_data;
  reg          work_a_enable;
  reg          work_a_write;
  reg  [7:0]   work_a_address;
  reg  [127:0] work_a_write_data;
  wire [127:0] work_a_read_data;
  reg          work_b_enable;
  reg          work_b_write;
  reg  [7:0]   work_b_address;
  reg  [127:0] work_b_write_data;
  wire [127:0] work_b_read_data;
  reg          response_enable;
  reg          response_write;
  reg  [7:0]   response_address;
  reg  [63:0]  response_write_data;
  wire [63:0]  response_read_data;

  // Memory clock enables
  // The access enables below are decoded in the cycle of the access, so each
  // memory's clock runs for its access window instead: the capture memory
  // from a window's first take and during the load step, with three edges
  // more for the window's last writes, the working memories while an update runs,
  // and the response memory also during its initialization.
  wire       capture_wake = window_started | update_start | (step == STEP_LOAD);
  reg  [1:0] capture_hold;
  reg        capture_open;
  reg        work_open;
  reg        response_open;

  always @(posedge clk) begin
    if (rst)
      capture_hold <= 2'd0;
    else if (capture_wake)
      capture_hold <= 2'd3;
    else if (capture_hold != 2'd0)
      capture_hold <= capture_hold - 2'd1;
  end

  always @(posedge clk) begin
    capture_open <= capture_wake | (capture_hold != 2'd0);
    work_open <= running_next;
    response_open <= rst | (step == STEP_INIT) | running_next;
  end

  req_ram_256x128 u_capture (
    .clk       (clk),
    .test_enable(test_enable),
    .clock_open (capture_open),
    .enable    (capture_enable),
    .write     (capture_write),
    .address   (capture_address),
    .write_data(capture_write_data),
    .read_data (capture_read_data)
  );

  req_ram_256x128 u_work_a (
    .clk       (clk),
    .test_enable(test_enable),
    .clock_open (work_open),
    .enable    (work_a_enable),
    .write     (work_a_write),
    .address   (work_a_address),
    .write_data(work_a_write_data),
    .read_data (work_a_read_data)
  );

  req_ram_256x128 u_work_b (
    .clk       (clk),
    .test_enable(test_enable),
    .clock_open (work_open),
    .enable    (work_b_enable),
    .write     (work_b_write),
    .address   (work_b_address),
    .write_data(work_b_write_data),
    .read_data (work_b_read_data)
  );

  req_ram_256x64 u_response (
    .clk       (clk),
    .test_enable(test_enable),
    .clock_open (response_open),
    .enable    (response_enable),
    .write     (response_write),
    .address   (response_address),
    .write_data(response_write_data),
    .read_data (response_read_data)
  );

  // transform engine
  wire         fft_a_enable;
  wire         fft_a_write;
  wire [7:0]   fft_a_address;
  wire [127:0] fft_a_write_data;
  wire         fft_b_enable;
  wire         fft_b_write;
  wire [7:0]   fft_b_address;
  wire [127:0] fft_b_write_data;
  wire         fft_busy;

  req_adapt_fft u_fft (
    .clk         (gated_clk),
    .rst         (rst),
    .start       (fft_start),
    .inverse     (fft_inverse),
    .busy        (fft_busy),
    .done        (fft_done),
    .a_enable    (fft_a_enable),
    .a_write     (fft_a_write),
    .a_address   (fft_a_address),
    .a_write_data(fft_a_write_data),
    .a_read_data (work_a_read_data),
    .b_enable    (fft_b_enable),
    .b_write     (fft_b_write),
    .b_address   (fft_b_address),
    .b_write_data(fft_b_write_data),
    .b_read_data (work_b_read_data)
  );

  // multiplier shared by the NLMS and bins steps
  wire               nlms_active = step == STEP_NLMS;
  wire signed [16:0] nlms_a_re;
  wire signed [16:0] nlms_a_im;
  wire signed [16:0] nlms_b_re;
  wire signed [16:0] nlms_b_im;
  wire               nlms_pair;
  wire signed [16:0] bins_a;
  wire signed [16:0] bins_b_re;
  wire signed [16:0] bins_b_im;
  reg  signed [16:0] operand_a_re;
  reg  signed [16:0] operand_a_im;
  reg  signed [16:0] operand_b_re;
  reg  signed [16:0] operand_b_im;
  reg                operand_pair;
  wire signed [34:0] product_re;
  wire signed [34:0] product_im;

  always @(posedge gated_clk) begin
    if (nlms_active) begin
      operand_a_re <= nlms_a_re;
      operand_a_im <= nlms_a_im;
      operand_b_re <= nlms_b_re;
      operand_b_im <= nlms_b_im;
      operand_pair <= nlms_pair;
    end else begin
      operand_a_re <= bins_a;
      operand_a_im <= bins_a;
      operand_b_re <= bins_b_re;
      operand_b_im <= bins_b_im;
      operand_pair <= 1'b1;
    end
  end

  req_cmul #(
    .A_WIDTH(17),
    .B_WIDTH(17)
  ) u_multiply (
    .clk      (gated_clk),
    .a_re     (operand_a_re),
    .a_im     (operand_a_im),
    .b_re     (operand_b_re),
    .b_im     (operand_b_im),
    .pair_mode(operand_pair),
    .p_re     (product_re),
    .p_im     (product_im)
  );

  // NLMS step
  wire        nlms_work_read;
  wire [7:0]  nlms_work_address;
  wire        nlms_response_enable;
  wire        nlms_response_write;
  wire [7:0]  nlms_response_address;
  wire [63:0] nlms_response_write_data;

  req_adapt_nlms u_nlms (
    .clk                (gated_clk),
    .rst                (rst),
    .active             (nlms_active),
    .count              (count),
    .step_size          (step_size),
    .work_read          (nlms_work_read),
    .work_address       (nlms_work_address),
    .work_read_data     (work_a_read_data),
    .operand_a_re       (nlms_a_re),
    .operand_a_im       (nlms_a_im),
    .operand_b_re       (nlms_b_re),
    .operand_b_im       (nlms_b_im),
    .operand_pair       (nlms_pair),
    .product_re         (product_re),
    .product_im         (product_im),
    .response_enable    (nlms_response_enable),
    .response_write     (nlms_response_write),
    .response_address   (nlms_response_address),
    .response_write_data(nlms_response_write_data),
    .response_read_data (response_read_data)
  );

  // Bins step
  wire       bins_work_read;
  wire [7:0] bins_work_address;
  wire       bins_last;

  req_adapt_bins u_bins (
    .clk           (gated_clk),
    .rst           (rst),
    .active        (step == STEP_BINS),
    .work_read     (bins_work_read),
    .work_address  (bins_work_address),
    .work_read_data(work_b_read_data),
    .operand_a     (bins_a),
    .operand_b_re  (bins_b_re),
    .operand_b_im  (bins_b_im),
    .product_re    (product_re),
    .product_im    (product_im),
    .bin_write     (bin_shadow_write),
    .bin_address   (bin_shadow_address),
    .bin_data      (bin_shadow_data),
    .bin_last      (bins_last)
  );

  // Look-ahead of the status events: the update event of the next cycle and
  // the window's error check
  assign status_soon = (bin_shadow_write & bins_last) | error_soon;

  // set completion
  always @(posedge clk) begin
    if (rst) begin
      set_number <= 1'b0;
      event_update <= 1'b0;
    end else begin
      event_update <= bin_shadow_write & bins_last;
      if (bin_shadow_write && bins_last) begin
        set_number <= ~set_number;
      end
    end
  end

  // Load step
  // Reads start at count 1 because the window writes its last error word
  // to the capture memory in count 0.
  wire         load_active = step == STEP_LOAD;
  wire [8:0]   load_read_index = count[8:0] - 9'd1;
  wire         load_read = load_active && count != 11'd0 && count <= 11'd512;
  reg          load_sample_valid;
  reg          load_error_valid;
  reg  [1:0]   load_group;
  reg  [7:0]   load_index;
  reg  [31:0]  load_samples;
  reg  [31:0]  load_errors;
  reg          load_write;
  reg  [7:0]   load_address;
  reg  [127:0] load_word;

  always @(posedge gated_clk) begin
    if (rst) begin
      load_sample_valid <= 1'b0;
      load_error_valid <= 1'b0;
      load_write <= 1'b0;
    end else begin
      load_sample_valid <= load_read && !load_read_index[0];
      load_error_valid <= load_read && load_read_index[0];
      load_write <= load_error_valid;
    end
  end

  always @(posedge gated_clk) begin
    load_group <= load_read_index[2:1];
    load_index <= load_read_index[8:1];
    load_address <= load_index;
    if (load_sample_valid) begin
      load_samples <= capture_read_data[32*load_group +: 32];
    end
    if (load_error_valid) begin
      load_errors <= capture_read_data[32*load_group +: 32];
    end
  end

  integer lane;

  // z = (x << 2, e << 2)
  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      load_word[32*lane +: 16] = {{6{load_samples[8*lane+7]}}, load_samples[8*lane +: 8], 2'b00};
      load_word[32*lane+16 +: 16] = {{6{load_errors[8*lane+7]}}, load_errors[8*lane +: 8], 2'b00};
    end
  end

  // Inverse load step
  // Word j of the response arrives in count j + 1. Work word w gets zi[4w]
  // to zi[4w+3] on count 2w + 3, and work word 255 - w gets the conjugates
  // of zi[4w+1] to zi[4w+4] on count 2w + 4, where zi = W >> 4 rounded.
  reg  [63:0]  inverse_recent;
  reg  [63:0]  inverse_middle;
  reg  [31:0]  inverse_oldest;
  reg  [15:0]  inverse_nyquist;
  reg  [127:0] inverse_word;
  wire         inverse_active = step == STEP_INVERSE_LOAD;
  wire         inverse_lower = count[0];
  wire [7:0]   inverse_index = count[8:1] - (inverse_lower ? 8'd1 : 8'd2);
  wire         inverse_write = inverse_active && count >= 11'd3;
  wire [7:0]   inverse_address = inverse_lower ? inverse_index : ~inverse_index;

  always @(posedge gated_clk) begin
    inverse_recent <= {round4(response_read_data[63:51]), round4(response_read_data[47:35]),
                       round4(response_read_data[31:19]), round4(response_read_data[15:3])};
    inverse_middle <= inverse_recent;
    inverse_oldest <= inverse_middle[63:32];
    if (inverse_active && count == 11'd1) begin
      inverse_nyquist <= round4(response_read_data[31:19]);
    end
  end

  function [31:0] conjugate;
    input [31:0] value;
    begin
      conjugate = {16'd0 - value[31:16], value[15:0]};
    end
  endfunction

  always @(*) begin
    if (inverse_lower) begin
      inverse_word[31:0] = (count == 11'd3) ? {16'd0, inverse_middle[15:0]} : inverse_middle[31:0];
      inverse_word[63:32] = inverse_middle[63:32];
      inverse_word[95:64] = inverse_recent[31:0];
      inverse_word[127:96] = inverse_recent[63:32];
    end else begin
      inverse_word[31:0] = (count == LAST_INVERSE_LOAD) ? {16'd0, inverse_nyquist} : conjugate(inverse_recent[31:0]);
      inverse_word[63:32] = conjugate(inverse_middle[63:32]);
      inverse_word[95:64] = conjugate(inverse_middle[31:0]);
      inverse_word[127:96] = conjugate(inverse_oldest);
    end
  end

  // Scan step
  // Taps 0 to 32 go to work_b in natural order, four to a word, for the
  // bins and the write-back, and taps 33 to 543 to the tail pick.
  wire [9:0]   count_reversed = reverse10(count[9:0]);
  wire         scan_issue = step == STEP_SCAN && count < SCAN_TAPS;
  reg          scan_valid_1;
  reg          scan_valid_2;
  reg  [9:0]   scan_tap_1;
  reg  [9:0]   scan_tap_2;
  reg  [1:0]   read_lane;
  reg  [15:0]  scan_value;
  reg  [63:0]  tap_values;
  reg          tap_write;
  reg  [3:0]   tap_address;
  wire         scan_main = scan_valid_2 && scan_tap_2 <= 10'd32;
  integer      tap_lane;

  always @(posedge gated_clk) begin
    if (rst) begin
      scan_valid_1 <= 1'b0;
      scan_valid_2 <= 1'b0;
      tap_write <= 1'b0;
    end else begin
      scan_valid_1 <= scan_issue;
      scan_valid_2 <= scan_valid_1;
      tap_write <= scan_main && (scan_tap_2[1:0] == 2'd3 || scan_tap_2 == 10'd32);
    end
  end

  always @(posedge gated_clk) begin
    read_lane <= count_reversed[1:0];
    scan_tap_1 <= count[9:0];
    scan_tap_2 <= scan_tap_1;
    scan_value <= work_a_read_data[32*read_lane +: 16];
    tap_address <= scan_tap_2[5:2];
    // constant lane offsets, as in req_adapt_fft
    for (tap_lane = 0; tap_lane < 4; tap_lane = tap_lane + 1) begin
      if (scan_main && scan_tap_2[1:0] == tap_lane[1:0]) begin
        tap_values[16*tap_lane +: 16] <= scan_value;
      end
    end
  end

  wire [10*TAIL_TAPS-1:0] tail_delays;
  wire [12*TAIL_TAPS-1:0] tail_weights;

  req_adapt_pick #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_pick (
    .clk            (gated_clk),
    .clear          (step == STEP_SCAN && count == 11'd0),
    .candidate_valid(scan_valid_2 && !scan_main),
    .candidate_delay(scan_tap_2),
    .candidate_value(scan_value),
    .delays         (tail_delays),
    .weights        (tail_weights)
  );

  // tail shadow writes
  always @(posedge clk) begin
    if (rst) begin
      tail_shadow_write <= 1'b0;
    end else begin
      tail_shadow_write <= step == STEP_BINS && count < TAIL_TAPS;
    end
  end

  always @(posedge clk) begin
    if (step == STEP_BINS && count < TAIL_TAPS) begin
      tail_shadow_slot <= count[2:0];
      tail_shadow_delay <= tail_delays[10*count[2:0] +: 10];
      tail_shadow_weight <= tail_weights[12*count[2:0] +: 12];
    end
  end

  // projected taps, hp[4j] to hp[4j+3] into work word j
  wire                 project_issue = step == STEP_PROJECT && count[10:8] == 3'd0;
  reg                  project_valid;
  reg  [7:0]           project_index;
  reg  [TAIL_TAPS-1:0] project_hits;
  reg                  project_write;
  reg  [7:0]           project_address;
  reg  [127:0]         project_word;
  reg  [127:0]         project_next;
  reg  [15:0]          project_value;
  integer              project_lane;
  integer              slot;
  integer              hit_slot;

  always @(posedge gated_clk) begin
    if (rst) begin
      project_valid <= 1'b0;
      project_write <= 1'b0;
    end else begin
      project_valid <= project_issue;
      project_write <= project_valid;
    end
  end

  always @(posedge gated_clk) begin
    project_index <= count[7:0];
    for (hit_slot = 0; hit_slot < TAIL_TAPS; hit_slot = hit_slot + 1) begin
      project_hits[hit_slot] <= tap_enables[hit_slot] && tail_delays[10*hit_slot+2 +: 8] == count[7:0];
    end
  end

  always @(*) begin
    for (project_lane = 0; project_lane < 4; project_lane = project_lane + 1) begin
      project_value = 16'd0;
      if (project_index < 8'd8 || (project_index == 8'd8 && project_lane == 0)) begin
        project_value = work_b_read_data[32*project_lane +: 16];
      end
      for (slot = 0; slot < TAIL_TAPS; slot = slot + 1) begin
        if (project_hits[slot] && tail_delays[10*slot +: 2] == project_lane[1:0]) begin
          project_value = {{2{tail_weights[12*slot+11]}}, tail_weights[12*slot +: 12], 2'b00};
        end
      end
      project_next[32*project_lane +: 32] = {16'd0, project_value};
    end
  end

  always @(posedge gated_clk) begin
    project_address <= project_index;
    project_word <= project_next;
  end

  // Store step
  // W[k] = Z[k] << 4 saturated, two bins a word; Z[512] shares word 0 of
  // the spectrum with Z[0] and goes into the upper half of slot 0.
  wire        store_issue = step == STEP_STORE && count[10:9] == 2'd0;
  reg         store_valid;
  reg         store_odd;
  reg  [7:0]  store_index;
  reg  [31:0] store_low;
  reg  [31:0] store_high;
  reg  [15:0] store_nyquist;
  reg         store_write;
  reg  [7:0]  store_address;
  wire [31:0] store_lane = work_a_read_data[32*read_lane +: 32];
  wire [31:0] store_value = {saturate_shift4(store_lane[31:16]), saturate_shift4(store_lane[15:0])};

  always @(posedge gated_clk) begin
    if (rst) begin
      store_valid <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_valid <= store_issue;
      store_write <= store_valid && store_odd;
    end
  end

  always @(posedge gated_clk) begin
    store_odd <= count[0];
    store_index <= count[8:1];
    store_address <= store_index;
    if (store_valid && !store_odd) begin
      store_low <= store_value;
    end
    if (store_valid && store_odd) begin
      store_high <= store_value;
    end
    if (store_valid && store_index == 8'd0 && !store_odd) begin
      store_nyquist <= saturate_shift4(work_a_read_data[47:32]);
    end
  end

  // capture port
  always @(*) begin
    capture_enable = capture_write | load_read;
    if (capture_write) begin
      capture_address = capture_write_address;
    end else begin
      capture_address = {1'b0, load_read_index[0], load_read_index[8:3]};
    end
  end

  // work_a port
  always @(*) begin
    work_a_enable = 1'b0;
    work_a_write = 1'b0;
    work_a_address = count_reversed[9:2];
    work_a_write_data = load_word;
    case (step)
      STEP_LOAD: begin
        work_a_enable = load_write;
        work_a_write = 1'b1;
        work_a_address = load_address;
      end
      STEP_NLMS: begin
        work_a_enable = nlms_work_read;
        work_a_address = nlms_work_address;
      end
      STEP_INVERSE_LOAD: begin
        work_a_enable = inverse_write;
        work_a_write = 1'b1;
        work_a_address = inverse_address;
        work_a_write_data = inverse_word;
      end
      STEP_SCAN: begin
        work_a_enable = scan_issue;
      end
      STEP_PROJECT: begin
        work_a_enable = project_write;
        work_a_write = 1'b1;
        work_a_address = project_address;
        work_a_write_data = project_word;
      end
      STEP_STORE: begin
        work_a_enable = store_issue;
      end
      default: begin
        work_a_enable = 1'b0;
      end
    endcase
    if (fft_busy) begin
      work_a_enable = fft_a_enable;
      work_a_write = fft_a_write;
      work_a_address = fft_a_address;
      work_a_write_data = fft_a_write_data;
    end
  end

  // work_b port
  always @(*) begin
    work_b_enable = 1'b0;
    work_b_write = 1'b0;
    work_b_address = count[7:0];
    work_b_write_data = {16'd0, tap_values[63:48], 16'd0, tap_values[47:32], 16'd0, tap_values[31:16], 16'd0, tap_values[15:0]};
    case (step)
      STEP_SCAN: begin
        work_b_enable = tap_write;
        work_b_write = 1'b1;
        work_b_address = {4'd0, tap_address};
      end
      STEP_BINS: begin
        work_b_enable = bins_work_read;
        work_b_address = bins_work_address;
      end
      STEP_PROJECT: begin
        work_b_enable = project_issue;
      end
      default: begin
        work_b_enable = 1'b0;
      end
    endcase
    if (fft_busy) begin
      work_b_enable = fft_b_enable;
      work_b_write = fft_b_write;
      work_b_address = fft_b_address;
      work_b_write_data = fft_b_write_data;
    end
  end

  // response port
  always @(*) begin
    response_enable = 1'b0;
    response_write = 1'b0;
    response_address = count[7:0];
    response_write_data = {16'd0, RESPONSE_ONE, 16'd0, RESPONSE_ONE};
    case (step)
      STEP_INIT: begin
        response_enable = 1'b1;
        response_write = 1'b1;
        if (count == 11'd0) begin
          response_write_data = {16'd0, RESPONSE_ONE, RESPONSE_ONE, RESPONSE_ONE};
        end
      end
      STEP_NLMS: begin
        response_enable = nlms_response_enable;
        response_write = nlms_response_write;
        response_address = nlms_response_address;
        response_write_data = nlms_response_write_data;
      end
      STEP_INVERSE_LOAD: begin
        response_enable = count[10:8] == 3'd0;
      end
      STEP_STORE: begin
        response_enable = store_write;
        response_write = 1'b1;
        response_address = store_address;
        response_write_data = {store_high, store_low};
        if (store_address == 8'd0) begin
          response_write_data = {store_high, store_nyquist, store_low[15:0]};
        end
      end
      default: begin
        response_enable = 1'b0;
      end
    endcase
  end

endmodule
