// Capture window of the adaptation unit. Every N-th segment is armed if the
// engine is idle, and its first 128 new-data beats are written to the capture
// memory. The 512 error beats that return a fixed offset after the window's
// outputs follow into the same memory. A missing error beat, or a segment that
// ends before its 128th beat, discards the window, and its last error beat
// starts the update.
module req_adapt_window (
  input  wire         clk,
  input  wire         rst,
  input  wire         seg_start,
  input  wire         cap_valid,
  input  wire         cap_first,
  input  wire [63:0]  cap_data,
  input  wire         seg_abort,
  input  wire         err_valid,
  input  wire [15:0]  err_data,
  input  wire [11:0]  cfg_interval,
  input  wire         cfg_freeze,
  input  wire [11:0]  cfg_offset,
  input  wire         engine_busy,
  output wire         update_start,
  output wire         window_started,
  output wire         error_soon,
  output wire         event_skipped,
  output wire         event_discarded,
  output wire         capture_write,
  output wire [7:0]   capture_address,
  output wire [127:0] capture_data
);

  // Inputs arrive one cycle after their port cycle on both sides, so the
  // first error beat is seen this many cycles plus the offset after the
  // first new-data beat.
  localparam [12:0] MAIN_LATENCY = 13'd135;

  reg         armed;
  reg         started;
  reg         sampled;
  reg         waiting;
  reg         expecting;
  reg  [6:0]  beat_count;
  reg  [11:0] offset;
  reg  [12:0] delay_count;
  reg  [8:0]  error_index;

  // interval counter
  reg  [11:0] interval_count;
  wire [11:0] interval = (cfg_interval == 12'd0) ? 12'd1 : cfg_interval;
  wire        due = interval_count == 12'd0;
  wire        capture_due = seg_start & due & ~cfg_freeze;
  wire        busy = engine_busy | armed;
  wire        arm = capture_due & ~busy;

  assign event_skipped = capture_due & busy;

  always @(posedge clk) begin
    if (rst) begin
      interval_count <= 12'd0;
    end else if (seg_start) begin
      if (interval_count >= interval - 12'd1) begin
        interval_count <= 12'd0;
      end else begin
        interval_count <= interval_count + 12'd1;
      end
    end
  end

  // window events
  wire take_beat = armed & cap_valid & ~sampled & (started | cap_first);
  wire first_take = take_beat & ~started;
  wire abort_discard = armed & seg_abort & ~sampled;
  wire error_discard = expecting & ~err_valid;
  wire error_take = expecting & err_valid;
  wire error_begin = waiting & (delay_count == 13'd1);

  assign event_discarded = abort_discard | error_discard;
  assign window_started = armed & started;
  assign error_soon = expecting | error_begin;
  assign update_start = error_take & (error_index == 9'd511);

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      started <= 1'b0;
      sampled <= 1'b0;
      waiting <= 1'b0;
      expecting <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      started <= 1'b0;
      sampled <= 1'b0;
      waiting <= 1'b0;
      expecting <= 1'b0;
    end else if (event_discarded | update_start) begin
      armed <= 1'b0;
      waiting <= 1'b0;
      expecting <= 1'b0;
    end else begin
      if (take_beat) begin
        started <= 1'b1;
      end
      if (take_beat && beat_count == 7'd127) begin
        sampled <= 1'b1;
      end
      if (first_take) begin
        waiting <= 1'b1;
      end else if (error_begin) begin
        waiting <= 1'b0;
        expecting <= 1'b1;
      end
    end
  end

  // counters
  always @(posedge clk) begin
    if (arm) begin
      offset <= (cfg_offset == 12'd0) ? 12'd1 : cfg_offset;
    end

    if (arm) begin
      beat_count <= 7'd0;
    end else if (take_beat) begin
      beat_count <= beat_count + 7'd1;
    end

    if (first_take) begin
      delay_count <= MAIN_LATENCY - 13'd1 + {1'b0, offset};
    end else if (waiting) begin
      delay_count <= delay_count - 13'd1;
    end

    if (error_begin) begin
      error_index <= 9'd0;
    end else if (error_take) begin
      error_index <= error_index + 9'd1;
    end
  end

  // Sample words
  // Two beats make a word. Its write waits a cycle when an error word is
  // written, which is safe because the next beat comes four cycles later.
  reg [127:0] sample_word;
  reg [5:0]   sample_address;
  reg         sample_pending;

  always @(posedge clk) begin
    if (take_beat && !beat_count[0]) begin
      sample_word[63:0] <= cap_data;
    end
    if (take_beat && beat_count[0]) begin
      sample_word[127:64] <= cap_data;
      sample_address <= beat_count[6:1];
    end
  end

  // error words
  reg [127:0] error_word;
  reg [5:0]   error_address;
  reg         error_write;
  integer     error_lane;

  // constant lane offsets, as in req_adapt_fft
  always @(posedge clk) begin
    for (error_lane = 0; error_lane < 8; error_lane = error_lane + 1) begin
      if (error_take && error_index[2:0] == error_lane[2:0]) begin
        error_word[16*error_lane +: 16] <= err_data;
      end
    end
    error_address <= error_index[8:3];
  end

  always @(posedge clk) begin
    if (rst) begin
      sample_pending <= 1'b0;
      error_write <= 1'b0;
    end else begin
      error_write <= error_take & (error_index[2:0] == 3'd7);
      if (take_beat && beat_count[0]) begin
        sample_pending <= 1'b1;
      end else if (!error_write) begin
        sample_pending <= 1'b0;
      end
    end
  end

  // capture port
  assign capture_write = error_write | sample_pending;
  assign capture_address = error_write ? {2'b01, error_address} : {2'b00, sample_address};
  assign capture_data = error_write ? error_word : sample_word;

endmodule
