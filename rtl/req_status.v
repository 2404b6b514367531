// Status packets on the output stream. Event pulses are counted as they come
// and their flags gather until a packet goes out. A packet starts once a
// raising event is pending and its four beats fall clear of the output cycles
// that earlier takes have reserved; it reports the events of port cycles up
// to three before its first beat.
module req_status (
  input  wire        clk,
  input  wire        rst,
  input  wire        rst_early,
  input  wire        test_enable,
  input  wire        wake,

  input  wire        event_update,
  input  wire        event_skipped,
  input  wire        event_discarded,
  input  wire        event_protocol,
  input  wire        event_underrun,
  input  wire        event_request,
  input  wire        set_number,
  input  wire        freeze,
  input  wire        take_pulse,

  output reg         status_valid,
  output reg  [15:0] status_data
);

  // A take in port cycle t holds output cycles t+135 to t+138. Its pulse
  // arrives in t+1, and we decide in s-2 on a packet whose first beat is in s,
  // so the pulses of the seven cycles 129 to 135 before the decision block it.
  localparam RESERVE_FIRST = 128;
  localparam RESERVE_LAST  = 134;

  reg [RESERVE_LAST:0] take_history;
  reg [5:0]            pending_flags;
  reg [7:0]            count_update;
  reg [7:0]            count_skipped;
  reg [7:0]            count_discarded;
  reg [7:0]            count_protocol;
  reg [7:0]            count_underrun;
  reg                  sending;
  reg [1:0]            beat;
  reg                  freeze_held;
  reg [31:0]           words_waiting;

  // Unit clock
  // Its wake is the next cycle's take or event, from the intake and the
  // adaptation unit, or a reservation, a pending raising event or a packet
  // of its own. Nothing changes here in a cycle without any of them.
  wire unit_clk;
  wire busy = (|take_history) | (|pending_flags[3:0]) | sending | status_valid;

  req_domain_gate #(.HOLD(3)) u_gate (
    .clk        (clk),
    .rst_early  (rst_early),
    .wake       (wake | busy),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // packet start
  wire [5:0] incoming  = {event_discarded, event_skipped, event_request,
                          event_underrun, event_protocol, event_update};
  wire [5:0] flags_due = pending_flags | incoming;
  wire       raising   = |flags_due[3:0];
  wire       reserved  = |take_history[RESERVE_LAST:RESERVE_FIRST];
  wire       start     = ~sending & raising & ~reserved;

  always @(posedge unit_clk) begin
    if (rst) begin
      take_history <= {(RESERVE_LAST + 1){1'b0}};
    end else begin
      take_history <= {take_history[RESERVE_LAST-1:0], take_pulse};
    end
  end

  always @(posedge unit_clk) begin
    if (rst) begin
      pending_flags <= 6'd0;
    end else if (start) begin
      pending_flags <= 6'd0;
    end else begin
      pending_flags <= flags_due;
    end
  end

  // saturating event counters
  always @(posedge unit_clk) begin
    if (rst) begin
      count_update <= 8'd0;
      count_skipped <= 8'd0;
      count_discarded <= 8'd0;
      count_protocol <= 8'd0;
      count_underrun <= 8'd0;
    end else begin
      if (event_update & ~&count_update) begin
        count_update <= count_update + 8'd1;
      end
      if (event_skipped & ~&count_skipped) begin
        count_skipped <= count_skipped + 8'd1;
      end
      if (event_discarded & ~&count_discarded) begin
        count_discarded <= count_discarded + 8'd1;
      end
      if (event_protocol & ~&count_protocol) begin
        count_protocol <= count_protocol + 8'd1;
      end
      if (event_underrun & ~&count_underrun) begin
        count_underrun <= count_underrun + 8'd1;
      end
    end
  end

  // beat sequence
  always @(posedge unit_clk) begin
    if (rst) begin
      sending <= 1'b0;
      beat <= 2'd0;
      status_valid <= 1'b0;
    end else begin
      status_valid <= start | sending;
      if (start) begin
        sending <= 1'b1;
        beat <= 2'd1;
      end else if (sending) begin
        sending <= beat != 2'd3;
        beat <= beat + 2'd1;
      end
    end
  end

  // The counters are read one cycle after the decision, when they hold
  // exactly the events up to the packet's horizon, and kept for the last two
  // beats.
  always @(posedge unit_clk) begin
    if (start) begin
      status_data <= {4'hA, 3'b000, set_number, 2'b00, flags_due};
      freeze_held <= freeze;
    end else if (sending & (beat == 2'd1)) begin
      status_data <= {count_update, count_skipped};
      words_waiting <= {count_discarded, count_protocol, count_underrun, 7'd0, freeze_held};
    end else if (sending) begin
      status_data <= words_waiting[31:16];
      words_waiting <= {words_waiting[15:0], 16'd0};
    end
  end

endmodule
