// The intake takes beats from the sample port and runs the segment sequence,
// 72 history beats at up to one a cycle and then 512 new-data beats on a
// fixed take grid of one every four cycles. Configuration beats are applied
// between segments. Every taken beat goes out to the delay lines and the
// adaptation unit one cycle later, and a new-data beat is split into four
// sample pairs for the forward transform two cycles after its take.
module req_intake #(
  parameter TAIL_TAPS = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 rst_early,
  input  wire                 test_enable,

  input  wire                 in_valid,
  input  wire [1:0]           in_kind,
  input  wire [63:0]          in_data,
  output reg                  in_ready,

  input  wire                 set_number,

  output wire                 pair_soon,
  output wire                 status_soon,
  output reg                  pair_valid,
  output reg                  pair_first,
  output reg                  pair_seg,
  output reg  [15:0]          pair_data,
  output reg  [255:0]         hist_words,
  output reg                  tag_set,
  output reg  [TAIL_TAPS-1:0] tag_enables,
  output reg  [1:0]           tag_seq,

  output reg                  dl_valid,
  output wire [63:0]          dl_data,
  output reg                  dl_start,
  output wire                 dl_set,
  output wire [1:0]           dl_seq,
  output reg                  dl_block,

  output reg                  seg_start,
  output reg                  cap_valid,
  output reg                  cap_first,
  output wire [63:0]          cap_data,
  output reg                  seg_abort,

  output reg  [3:0]           cfg_step,
  output reg  [11:0]          cfg_interval,
  output reg                  cfg_freeze,
  output reg  [TAIL_TAPS-1:0] cfg_enables,
  output reg  [11:0]          cfg_offset,

  output reg                  event_protocol,
  output reg                  event_underrun,
  output reg                  event_request,
  output wire                 take_pulse
);

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_HISTORY = 2'd1;
  localparam [1:0] STATE_NEW     = 2'd2;

  localparam [1:0] KIND_HISTORY = 2'd0;
  localparam [1:0] KIND_NEW     = 2'd1;
  localparam [1:0] KIND_CONFIG  = 2'd2;

  localparam [6:0] HISTORY_LAST = 7'd71;
  localparam [8:0] TAKE_LAST    = 9'd511;

  localparam [7:0] REG_STEP     = 8'h01;
  localparam [7:0] REG_INTERVAL = 8'h02;
  localparam [7:0] REG_FREEZE   = 8'h03;
  localparam [7:0] REG_ENABLES  = 8'h04;
  localparam [7:0] REG_OFFSET   = 8'h05;
  localparam [7:0] REG_STATUS   = 8'h06;

  reg [1:0]  state;
  reg [1:0]  state_next;
  reg [6:0]  history_count;
  reg [8:0]  take_count;
  reg [1:0]  slot_phase;
  reg [1:0]  segment_count;
  reg [63:0] beat;
  reg        block_start;
  reg [1:0]  pairs_left;
  reg [47:0] pairs_waiting;

  // beat decode
  wire idle       = state == STATE_IDLE;
  wire in_history = state == STATE_HISTORY;
  wire in_new     = state == STATE_NEW;

  wire kind_history = in_kind == KIND_HISTORY;
  wire kind_new     = in_kind == KIND_NEW;
  wire kind_config  = in_kind == KIND_CONFIG;

  wire offered = in_ready & in_valid;

  wire segment_begin = offered & idle & kind_history;
  wire config_beat   = offered & idle & kind_config;
  wire stray_beat    = offered & idle & ~kind_history & ~kind_config;
  wire history_beat  = offered & ~in_new & kind_history;
  wire history_error = offered & in_history & ~kind_history;
  wire history_done  = offered & in_history & kind_history & (history_count == HISTORY_LAST);
  wire take          = offered & in_new & kind_new;
  wire take_error    = offered & in_new & ~kind_new;
  wire underrun      = in_ready & in_new & ~in_valid;
  wire segment_done  = take & (take_count == TAKE_LAST);
  wire abort         = history_error | take_error | underrun;

  wire [7:0]  config_address = in_data[63:56];
  wire [11:0] config_value   = in_data[11:0];

  // Clock of the history window and the serializer
  // A beat taken at the port sets the flags that load them a cycle later.
  wire unit_clk;

  req_domain_gate #(.HOLD(0)) u_gate (
    .clk        (clk),
    .rst_early  (rst_early),
    .wake       (history_beat | take | cap_valid | (pairs_left != 2'd0)),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  assign pair_soon = cap_valid | (pairs_left != 2'd0);
  assign status_soon = offered | underrun;

  // segment sequence
  always @(*) begin
    state_next = state;
    if (segment_begin) begin
      state_next = STATE_HISTORY;
    end
    if (history_done) begin
      state_next = STATE_NEW;
    end
    if (abort | segment_done) begin
      state_next = STATE_IDLE;
    end
  end

  // The take grid runs freely in four-cycle steps from the cycle after the
  // last history beat, so in_ready never depends on in_valid of its own cycle.
  wire [1:0] phase_next = history_done ? 2'd0 : slot_phase + 2'd1;
  wire       ready_next = (state_next != STATE_NEW) | (phase_next == 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      slot_phase <= 2'd0;
      history_count <= 7'd0;
      take_count <= 9'd0;
      segment_count <= 2'd0;
    end else begin
      state <= state_next;
      slot_phase <= phase_next;
      if (segment_begin) begin
        history_count <= 7'd1;
        take_count <= 9'd0;
        segment_count <= segment_count + 2'd1;
      end else if (history_beat) begin
        history_count <= history_count + 7'd1;
      end
      if (take) begin
        take_count <= take_count + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_early) begin
      in_ready <= 1'b0;
    end else if (rst) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= ready_next;
    end
  end

  // configuration registers
  always @(posedge clk) begin
    if (rst) begin
      cfg_step <= 4'd4;
      cfg_interval <= 12'd1;
      cfg_freeze <= 1'b0;
      cfg_enables <= {TAIL_TAPS{1'b1}};
      cfg_offset <= 12'd64;
    end else if (config_beat) begin
      case (config_address)
        REG_STEP: begin
          cfg_step <= config_value[3:0];
        end
        REG_INTERVAL: begin
          cfg_interval <= (config_value[11:0] == 12'd0) ? 12'd1 : config_value[11:0];
        end
        REG_FREEZE: begin
          cfg_freeze <= config_value[0];
        end
        REG_ENABLES: begin
          cfg_enables <= config_value[TAIL_TAPS-1:0];
        end
        REG_OFFSET: begin
          cfg_offset <= (config_value[11:0] == 12'd0) ? 12'd1 : config_value[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // segment tag
  always @(posedge clk) begin
    if (segment_begin) begin
      tag_set <= set_number;
      tag_enables <= cfg_enables;
      tag_seq <= segment_count;
    end
  end

  assign dl_set = tag_set;
  assign dl_seq = tag_seq;

  // History window
  // It shifts in the taken beat one cycle after the port, from a flag, so
  // that its clock can be gated. It is complete two cycles after the last
  // history beat, a cycle before the forward transform loads it with the
  // segment's first pair.
  reg hist_shift;

  always @(posedge clk) begin
    if (rst) begin
      hist_shift <= 1'b0;
    end else begin
      hist_shift <= history_beat;
    end
  end

  always @(posedge unit_clk) begin
    if (hist_shift) begin
      hist_words <= {beat, hist_words[255:64]};
    end
  end

  // taken beats and events
  always @(posedge clk) begin
    if (history_beat | take) begin
      beat <= in_data;
    end
  end

  assign dl_data = beat;
  assign cap_data = beat;

  always @(posedge clk) begin
    if (rst) begin
      dl_valid <= 1'b0;
      dl_start <= 1'b0;
      dl_block <= 1'b0;
      seg_start <= 1'b0;
      cap_valid <= 1'b0;
      cap_first <= 1'b0;
      block_start <= 1'b0;
      seg_abort <= 1'b0;
      event_protocol <= 1'b0;
      event_underrun <= 1'b0;
      event_request <= 1'b0;
    end else begin
      dl_valid <= history_beat | take;
      dl_start <= segment_begin;
      dl_block <= take & (take_count[1:0] == 2'd3);
      seg_start <= segment_begin;
      cap_valid <= take;
      cap_first <= take & (take_count == 9'd0);
      block_start <= take & (take_count[1:0] == 2'd0);
      seg_abort <= abort;
      event_protocol <= stray_beat | history_error | take_error;
      event_underrun <= underrun;
      event_request <= config_beat & (config_address == REG_STATUS);
    end
  end

  assign take_pulse = cap_valid;

  // eight to two serializer
  always @(posedge unit_clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_seg <= 1'b0;
      pairs_left <= 2'd0;
    end else begin
      pair_valid <= cap_valid | (pairs_left != 2'd0);
      pair_first <= block_start;
      pair_seg <= cap_first;
      if (cap_valid) begin
        pairs_left <= 2'd3;
      end else if (pairs_left != 2'd0) begin
        pairs_left <= pairs_left - 2'd1;
      end
    end
  end

  always @(posedge unit_clk) begin
    if (cap_valid) begin
      pair_data <= beat[15:0];
      pairs_waiting <= beat[63:16];
    end else if (pairs_left != 2'd0) begin
      pair_data <= pairs_waiting[15:0];
      pairs_waiting <= {16'd0, pairs_waiting[47:16]};
    end
  end

endmodule
