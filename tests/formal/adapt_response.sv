// Response memory with its enable held high: every access that the enable
// leaves out is overwritten or unused
module adapt_response_check #(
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
  req_adapt #(.TAIL_TAPS(TAPS)) adapt (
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

  wire       enable = adapt.response_enable;
  wire       write = adapt.response_write;
  wire [7:0] address = adapt.response_address;

  // One word, chosen freely, is followed. It is stale once the mutant has
  // written it without the enable, and good again once both write it.
  reg [7:0] tracked;
  reg       stale = 1'b0;

  // read data of both memories agree
  reg       fresh = 1'b1;

  always @(posedge clk) begin
    tracked <= tracked;
    if (write && address == tracked) begin
      stale <= !enable;
    end
    fresh <= enable && !(address == tracked && stale);
  end

  // the same for the registers that take the read data
  reg recent_fresh = 1'b1;
  reg middle_fresh = 1'b1;
  reg oldest_fresh = 1'b1;
  reg nyquist_fresh = 1'b1;
  reg word_fresh = 1'b1;
  reg low_fresh = 1'b1;
  reg high_fresh = 1'b1;

  always @(posedge adapt.gated_clk) begin
    if (adapt.u_nlms.response_read_last) begin
      word_fresh <= fresh;
    end
    if (adapt.u_nlms.bin_valid && !adapt.u_nlms.bin_second) begin
      low_fresh <= word_fresh;
    end
    if (adapt.u_nlms.bin_valid && adapt.u_nlms.bin_second) begin
      high_fresh <= word_fresh;
    end
    recent_fresh <= fresh;
    middle_fresh <= recent_fresh;
    oldest_fresh <= middle_fresh;
    if (adapt.inverse_active && adapt.count == 11'd1) begin
      nyquist_fresh <= fresh;
    end
  end

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  wire inverse_store = adapt.step == 4'd4 && adapt.inverse_write;
  wire last_inverse = adapt.count == 11'd258;

  always @(*) begin
    if (!started) begin
      assume (rst);
    end

    // Each step ends at its last count, and a stale word is one that the
    // store step or the initialization still has to write.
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
      assert (!stale || (adapt.step == 4'd11 && adapt.count <= {2'b00, tracked, 1'b0} + 11'd3)
                     || (adapt.step == 4'd12 && adapt.count <= {3'b000, tracked}));
    end

    // Read data are taken as the schedule of each step has it.
    if (started && adapt.step == 4'd3) begin
      assert (adapt.count < 11'd11 || word_fresh);
      assert (adapt.count < 11'd12 || low_fresh);
      assert (adapt.count < 11'd14 || high_fresh);
    end
    if (started && adapt.step == 4'd4) begin
      assert (adapt.count < 11'd2 || adapt.count > 11'd257 || recent_fresh);
      assert (adapt.count < 11'd2 || middle_fresh);
      assert (adapt.count < 11'd3 || oldest_fresh);
      assert (adapt.count < 11'd2 || nyquist_fresh);
    end

    // the update step writes words built from the read data
    if (started && adapt.step == 4'd3 && adapt.response_write) begin
      assert (word_fresh && low_fresh && high_fresh);
    end

    // the inverse load writes words built from the read data
    if (started && inverse_store && adapt.inverse_lower) begin
      assert (recent_fresh && middle_fresh);
    end
    if (started && inverse_store && !adapt.inverse_lower) begin
      assert ((last_inverse ? nyquist_fresh : recent_fresh) && middle_fresh && oldest_fresh);
    end
  end

endmodule
