// The bins step is held inactive through a reset, from its second cycle on
module adapt_bins_active #(
  parameter TAPS = 2
) (
  input wire        clk,
  input wire        rst,
  input wire        test_enable,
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

  req_adapt #(.TAIL_TAPS(TAPS)) adapt (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst),
    .test_enable       (test_enable),
    .seg_start         (seg_start),
    .cap_valid         (cap_valid),
    .cap_first         (cap_first),
    .cap_data          (cap_data),
    .seg_abort         (seg_abort),
    .err_valid         (err_valid),
    .err_data          (err_data),
    .cfg_step          (cfg_step),
    .cfg_interval      (cfg_interval),
    .cfg_freeze        (cfg_freeze),
    .cfg_enables       (cfg_enables),
    .cfg_offset        (cfg_offset),
    .bin_active_set    (bin_active_set),
    .tail_active_set   (tail_active_set),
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

  reg reset_before = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst;
  end

  always @(*) begin
    if (rst && reset_before) begin
      assert (!adapt.u_bins.active);
    end
  end

endmodule

// A reset of 16 cycles at rst_n lasts at least 16 cycles at the logic
module adapt_bins_reset (
  input wire clk,
  input wire rst_n
);

  wire rst_early;
  wire rst_logic;

  req_reset_sync reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_early(rst_early),
    .rst_logic(rst_logic)
  );

  reg [1:0] cycle = 2'd0;
  reg [4:0] port_length = 5'd0;
  reg [4:0] logic_length = 5'd0;
  reg       logic_before = 1'b0;

  always @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
    logic_before <= rst_logic;
    port_length <= rst_n ? 5'd0 : (port_length == 5'd31 ? port_length : port_length + 5'd1);
    logic_length <= !rst_logic ? 5'd0 : (logic_length == 5'd31 ? logic_length : logic_length + 5'd1);
  end

  always @(*) begin
    // the run starts in reset, and every reset lasts the minimum
    if (cycle == 2'd0) begin
      assume (!rst_n);
    end
    if (port_length != 5'd0 && rst_n) begin
      assume (port_length >= 5'd16);
    end
    // The two output flops start unknown, so the first two cycles are left out.
    if (logic_before && !rst_logic && cycle == 2'd2) begin
      assert (logic_length >= 5'd16);
    end
  end

endmodule
