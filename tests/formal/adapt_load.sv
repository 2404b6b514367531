// Adaptation unit with the load step's select held high: the extra capture
// reads and the extra work_a write are overwritten or unused
module adapt_load_check #(
  parameter TAPS = 2
) (
  input wire        clk,
  input wire        rst,
  input wire        seg_start,
  input wire        cap_valid,
  input wire        cap_first,
  input wire [63:0] cap_data,
  input wire        seg_abort,
  input wire        err_valid,
  input wire [15:0] err_data,
  input wire [3:0]  cfg_step,
  input wire [11:0] cfg_interval,
  input wire        cfg_freeze,
  input wire [TAPS-1:0] cfg_enables,
  input wire [11:0] cfg_offset,
  input wire        bin_active_set,
  input wire        tail_active_set
);

  // Inputs change only at the clock edge, as the flops in front of them do.
  reg        rst_q = 1'b1;
  reg        seg_start_q;
  reg        cap_valid_q;
  reg        cap_first_q;
  reg [63:0] cap_data_q;
  reg        seg_abort_q;
  reg        err_valid_q;
  reg [15:0] err_data_q;
  reg [3:0]  cfg_step_q;
  reg [11:0] cfg_interval_q;
  reg        cfg_freeze_q;
  reg [TAPS-1:0] cfg_enables_q;
  reg [11:0] cfg_offset_q;
  reg        bin_active_set_q;
  reg        tail_active_set_q;

  always @(posedge clk) begin
    rst_q <= rst;
    seg_start_q <= seg_start;
    cap_valid_q <= cap_valid;
    cap_first_q <= cap_first;
    cap_data_q <= cap_data;
    seg_abort_q <= seg_abort;
    err_valid_q <= err_valid;
    err_data_q <= err_data;
    cfg_step_q <= cfg_step;
    cfg_interval_q <= cfg_interval;
    cfg_freeze_q <= cfg_freeze;
    cfg_enables_q <= cfg_enables;
    cfg_offset_q <= cfg_offset;
    bin_active_set_q <= bin_active_set;
    tail_active_set_q <= tail_active_set;
  end

  // scan_en is low outside shift mode
  req_adapt_mutant #(.TAIL_TAPS(TAPS)) adapt (
    .clk               (clk),
    .rst               (rst_q),
    .rst_early         (rst),
    .test_enable       (1'b0),
    .seg_start         (seg_start_q),
    .cap_valid         (cap_valid_q),
    .cap_first         (cap_first_q),
    .cap_data          (cap_data_q),
    .seg_abort         (seg_abort_q),
    .err_valid         (err_valid_q),
    .err_data          (err_data_q),
    .cfg_step          (cfg_step_q),
    .cfg_interval      (cfg_interval_q),
    .cfg_freeze        (cfg_freeze_q),
    .cfg_enables       (cfg_enables_q),
    .cfg_offset        (cfg_offset_q),
    .bin_active_set    (bin_active_set_q),
    .tail_active_set   (tail_active_set_q),
    .set_number        (),
    .bin_shadow_write  (),
    .bin_shadow_address(),
    .bin_shadow_data   (),
    .tail_shadow_write (),
    .tail_shadow_slot  (),
    .tail_shadow_delay (),
    .tail_shadow_weight(),
    .event_update      (),
    .event_skipped     (),
    .event_discarded   ()
  );

  localparam [3:0] STEP_LOAD = 4'd1;

  // The reset is held for two cycles, so that the clock gate, whose enable
  // flop follows the early reset, opens for an edge with the reset high.
  reg warming = 1'b0;
  reg started = 1'b0;

  always @(posedge clk) begin
    warming <= 1'b1;
    started <= warming;
  end

  // Load pipeline of the unmutated unit, from the same counter
  wire original_read = adapt.step == STEP_LOAD && adapt.count != 11'd0 && adapt.count <= 11'd512;
  reg  original_sample_valid;
  reg  original_error_valid;
  reg  original_write;

  always @(posedge adapt.gated_clk) begin
    if (adapt.rst) begin
      original_sample_valid <= 1'b0;
      original_error_valid <= 1'b0;
      original_write <= 1'b0;
    end else begin
      original_sample_valid <= original_read && !adapt.load_read_index[0];
      original_error_valid <= original_read && adapt.load_read_index[0];
      original_write <= original_error_valid;
    end
  end

  // The capture memory gets the same writes in both units, so its read
  // data agree after every read that both make.
  wire capture_both = adapt.capture_write || original_read;
  reg  capture_fresh = 1'b1;
  reg  samples_fresh = 1'b1;
  reg  errors_fresh = 1'b1;

  always @(posedge clk) begin
    if (capture_both) begin
      capture_fresh <= 1'b1;
    end else if (adapt.capture_enable) begin
      capture_fresh <= 1'b0;
    end
  end

  always @(posedge adapt.gated_clk) begin
    if (adapt.load_sample_valid && original_sample_valid) begin
      samples_fresh <= capture_fresh;
    end else if (adapt.load_sample_valid || original_sample_valid) begin
      samples_fresh <= 1'b0;
    end
    if (adapt.load_error_valid && original_error_valid) begin
      errors_fresh <= capture_fresh;
    end else if (adapt.load_error_valid || original_error_valid) begin
      errors_fresh <= 1'b0;
    end
  end

  // work_a port of the unmutated unit, which differs in the load step only
  wire       in_load = adapt.step == STEP_LOAD && !adapt.fft_busy;
  wire       enable = in_load ? original_write : adapt.work_a_enable;
  wire       write = in_load ? 1'b1 : adapt.work_a_write;
  wire       data_fresh = !in_load || (samples_fresh && errors_fresh);
  wire [7:0] address = adapt.work_a_address;

  // One word of work_a, chosen freely, is followed. It is stale while the
  // two units may hold different data in it.
  reg [7:0] tracked;
  reg       stale = 1'b0;
  reg       fresh = 1'b1;

  always @(posedge clk) begin
    tracked <= tracked;
    if (address == tracked) begin
      if (adapt.work_a_enable && adapt.work_a_write && enable && write) begin
        stale <= !data_fresh;
      end else if ((adapt.work_a_enable && adapt.work_a_write) || (enable && write)) begin
        stale <= 1'b1;
      end
    end
    if (adapt.work_a_enable && enable) begin
      fresh <= !(address == tracked && stale);
    end else if (adapt.work_a_enable || enable) begin
      fresh <= 1'b0;
    end
  end

  // registers that take work_a read data
  reg recent_fresh = 1'b1;
  reg earlier_fresh = 1'b1;
  reg scan_fresh = 1'b1;

  always @(posedge adapt.gated_clk) begin
    recent_fresh <= fresh;
    earlier_fresh <= recent_fresh;
    scan_fresh <= fresh;
  end

  // transform position in cycles from its start, on the read and write sides
  wire [13:0] read_position = ({10'd0, adapt.u_fft.stage} - 14'd1) * 14'd515 + {4'd0, adapt.u_fft.slot};
  wire [13:0] write_position = ({10'd0, adapt.u_fft.write_stage} - 14'd1) * 14'd515 + {4'd0, adapt.u_fft.write_slot};

  always @(*) begin
    if (!started) begin
      assume (rst);
    end

    // Steps end at their last counts, the transform runs only in its own
    // steps, and a stale word is one that the load step still has to write.
    if (started) begin
      assert (adapt.step <= 4'd12);
      assert (adapt.step != 4'd0 || adapt.count == 11'd0);
      assert (adapt.step != 4'd12 || adapt.count <= 11'd255);
      assert (adapt.step != 4'd1 || adapt.count <= 11'd514);
      assert (adapt.step != 4'd3 || adapt.count <= 11'd1038);
      assert (adapt.step != 4'd4 || adapt.count <= 11'd258);
      assert (adapt.step != 4'd6 || adapt.count <= 11'd546);
      assert (adapt.step != 4'd8 || adapt.count <= 11'd1095);
      assert (adapt.step != 4'd9 || adapt.count <= 11'd257);
      assert (adapt.step != 4'd11 || adapt.count <= 11'd513);
      assert (!adapt.u_fft.running || adapt.u_fft.busy);
      assert (!adapt.u_fft.write_running || adapt.u_fft.busy);
      assert (!adapt.u_fft.read_issued || adapt.u_fft.busy);
      assert (!adapt.u_fft.capture_valid || adapt.u_fft.busy);
      assert (!adapt.u_fft.running || (read_position <= 14'd5146 && adapt.u_fft.slot <= 10'd514
                                       && adapt.u_fft.stage >= 4'd1 && adapt.u_fft.stage <= 4'd10));
      assert (!adapt.u_fft.write_running || (adapt.u_fft.write_slot <= 10'd514
                                             && adapt.u_fft.write_stage >= 4'd1 && adapt.u_fft.write_stage <= 4'd10));
      assert (!(adapt.u_fft.running && adapt.u_fft.write_running) || read_position == write_position + 14'd13);
      assert (!(adapt.u_fft.running && !adapt.u_fft.write_running) || read_position <= 14'd12);
      assert (!(!adapt.u_fft.running && adapt.u_fft.write_running) || (write_position >= 14'd5134 && write_position <= 14'd5144));
      assert (!adapt.u_fft.last_write || (adapt.u_fft.busy && !adapt.u_fft.running && !adapt.u_fft.write_running));
      assert (!adapt.u_fft.busy || adapt.u_fft.running || adapt.u_fft.write_running || adapt.u_fft.last_write);
      assert ((adapt.u_nlms.tag_line & 40'h88888_88888) == 40'd0 || adapt.step == 4'd3);
      assert (!(adapt.scan_valid_1 || adapt.scan_valid_2) || adapt.step == 4'd6);
      assert (!adapt.store_valid || adapt.step == 4'd11);
      assert (!adapt.u_fft.busy || adapt.step == 4'd2 || adapt.step == 4'd5 || adapt.step == 4'd10);
      assert (!stale || adapt.step == 4'd0 || adapt.step == 4'd12
                     || (adapt.step == STEP_LOAD && adapt.count <= {2'b00, tracked, 1'b0} + 11'd4));
      assert (adapt.step != 4'd0 || !(adapt.load_sample_valid || adapt.load_error_valid));
      assert (adapt.step != 4'd12 || !(adapt.load_sample_valid || adapt.load_error_valid || adapt.load_write));
      assert ((adapt.step != 4'd0 && adapt.step != 4'd12) || !(original_sample_valid || original_error_valid || original_write));
    end

    // Registers behind the clock gate take data only when it is open.
    if (started && adapt.u_clock_gate.open) begin
      // transform reads
      if (adapt.u_fft.capture_valid && !adapt.u_fft.capture_memory_b) begin
        assert (fresh);
      end
      // update step operands
      if (adapt.u_nlms.tag_line[7]) begin
        assert (recent_fresh && earlier_fresh);
      end
      // scan of the taps
      if (adapt.scan_valid_2) begin
        assert (scan_fresh);
      end
      // store step
      if (adapt.store_valid) begin
        assert (fresh);
      end
    end
  end

endmodule
