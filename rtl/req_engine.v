// Sparse reflection equalizer engine, top level
module req_engine #(
  parameter TAIL_TAPS = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        in_valid,
  input  wire [1:0]  in_kind,
  input  wire [63:0] in_data,
  output wire        in_ready,

  output wire        out_valid,
  output wire        out_status,
  output wire [15:0] out_data,

  input  wire        err_valid,
  input  wire [15:0] err_data,

  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out
);

  wire rst_early;
  wire rst_logic;

  // gate wakes
  wire                 pair_soon;
  wire                 intake_status_soon;
  wire                 adapt_status_soon;
  wire                 z_soon;
  wire                 v_soon;
  wire                 v_seg_soon;
  wire                 y_soon;

  // intake to forward transform
  wire                 pair_valid;
  wire                 pair_first;
  wire                 pair_seg;
  wire [15:0]          pair_data;
  wire [255:0]         hist_words;
  wire                 pair_tag_set;
  wire [TAIL_TAPS-1:0] pair_tag_enables;
  wire [1:0]           pair_tag_seq;

  // forward transform to bin stage
  wire                 z_valid;
  wire                 z_first;
  wire                 z_seg;
  wire [31:0]          z_lane0;
  wire [31:0]          z_lane1;
  wire                 z_tag_set;
  wire [TAIL_TAPS-1:0] z_tag_enables;
  wire [1:0]           z_tag_seq;

  // bin stage to inverse transform
  wire                 v_valid;
  wire                 v_first;
  wire                 v_seg;
  wire [31:0]          v_lane0;
  wire [31:0]          v_lane1;
  wire                 v_tag_set;
  wire [TAIL_TAPS-1:0] v_tag_enables;
  wire [1:0]           v_tag_seq;

  // inverse transform to tail
  wire                 y_valid;
  wire                 y_first;
  wire                 y_seg;
  wire [31:0]          y_pair;
  wire                 y_tag_set;
  wire [TAIL_TAPS-1:0] y_tag_enables;
  wire [1:0]           y_tag_seq;

  // delay-line write stream
  wire        dl_valid;
  wire [63:0] dl_data;
  wire        dl_start;
  wire        dl_set;
  wire [1:0]  dl_seq;
  wire        dl_block;

  // intake to adaptation
  wire                 seg_start;
  wire                 cap_valid;
  wire                 cap_first;
  wire [63:0]          cap_data;
  wire                 seg_abort;
  wire [3:0]           cfg_step;
  wire [11:0]          cfg_interval;
  wire                 cfg_freeze;
  wire [TAIL_TAPS-1:0] cfg_enables;
  wire [11:0]          cfg_offset;

  // coefficient sets
  wire        set_number;
  wire        bin_active_set;
  wire        tail_active_set;
  wire        bin_shadow_write;
  wire [5:0]  bin_shadow_address;
  wire [27:0] bin_shadow_data;
  wire        tail_shadow_write;
  wire [2:0]  tail_shadow_slot;
  wire [9:0]  tail_shadow_delay;
  wire [11:0] tail_shadow_weight;

  // events and status
  wire        event_protocol;
  wire        event_underrun;
  wire        event_request;
  wire        event_update;
  wire        event_skipped;
  wire        event_discarded;
  wire        take_pulse;
  wire        status_valid;
  wire [15:0] status_data;

  req_reset_sync u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_early(rst_early),
    .rst_logic(rst_logic)
  );

  req_intake #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_intake (
    .clk           (clk),
    .rst           (rst_logic),
    .rst_early     (rst_early),
    .test_enable   (scan_en),
    .in_valid      (in_valid),
    .in_kind       (in_kind),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .set_number    (set_number),
    .pair_soon     (pair_soon),
    .status_soon   (intake_status_soon),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_seg      (pair_seg),
    .pair_data     (pair_data),
    .hist_words    (hist_words),
    .tag_set       (pair_tag_set),
    .tag_enables   (pair_tag_enables),
    .tag_seq       (pair_tag_seq),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_start      (dl_start),
    .dl_set        (dl_set),
    .dl_seq        (dl_seq),
    .dl_block      (dl_block),
    .seg_start     (seg_start),
    .cap_valid     (cap_valid),
    .cap_first     (cap_first),
    .cap_data      (cap_data),
    .seg_abort     (seg_abort),
    .cfg_step      (cfg_step),
    .cfg_interval  (cfg_interval),
    .cfg_freeze    (cfg_freeze),
    .cfg_enables   (cfg_enables),
    .cfg_offset    (cfg_offset),
    .event_protocol(event_protocol),
    .event_underrun(event_underrun),
    .event_request (event_request),
    .take_pulse    (take_pulse)
  );

  req_fwd_fft #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_fwd_fft (
    .clk          (clk),
    .rst          (rst_logic),
    .rst_early    (rst_early),
    .test_enable  (scan_en),
    .wake         (pair_soon),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_seg     (pair_seg),
    .pair_data    (pair_data),
    .hist_words   (hist_words),
    .tag_set      (pair_tag_set),
    .tag_enables  (pair_tag_enables),
    .tag_seq      (pair_tag_seq),
    .z_valid      (z_valid),
    .z_first      (z_first),
    .z_seg        (z_seg),
    .z_lane0      (z_lane0),
    .z_lane1      (z_lane1),
    .z_tag_set    (z_tag_set),
    .z_tag_enables(z_tag_enables),
    .z_tag_seq    (z_tag_seq),
    .z_soon       (z_soon)
  );

  req_bin_stage #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_bin_stage (
    .clk           (clk),
    .rst           (rst_logic),
    .rst_early     (rst_early),
    .test_enable   (scan_en),
    .wake          (z_soon),
    .v_soon        (v_soon),
    .v_seg_soon    (v_seg_soon),
    .z_valid       (z_valid),
    .z_first       (z_first),
    .z_seg         (z_seg),
    .z_lane0       (z_lane0),
    .z_lane1       (z_lane1),
    .z_tag_set     (z_tag_set),
    .z_tag_enables (z_tag_enables),
    .z_tag_seq     (z_tag_seq),
    .v_valid       (v_valid),
    .v_first       (v_first),
    .v_seg         (v_seg),
    .v_lane0       (v_lane0),
    .v_lane1       (v_lane1),
    .v_tag_set     (v_tag_set),
    .v_tag_enables (v_tag_enables),
    .v_tag_seq     (v_tag_seq),
    .shadow_write  (bin_shadow_write),
    .shadow_address(bin_shadow_address),
    .shadow_data   (bin_shadow_data),
    .active_set    (bin_active_set)
  );

  req_inv_fft #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_inv_fft (
    .clk          (clk),
    .rst          (rst_logic),
    .rst_early    (rst_early),
    .test_enable  (scan_en),
    .wake         (v_soon),
    .y_soon       (y_soon),
    .v_valid      (v_valid),
    .v_first      (v_first),
    .v_seg        (v_seg),
    .v_lane0      (v_lane0),
    .v_lane1      (v_lane1),
    .v_tag_set    (v_tag_set),
    .v_tag_enables(v_tag_enables),
    .v_tag_seq    (v_tag_seq),
    .y_valid      (y_valid),
    .y_first      (y_first),
    .y_seg        (y_seg),
    .y_pair       (y_pair),
    .y_tag_set    (y_tag_set),
    .y_tag_enables(y_tag_enables),
    .y_tag_seq    (y_tag_seq)
  );

  // Delay-line write stream, two stages on its way across the die
  reg [1:0]   line_valid;
  reg [1:0]   line_start;
  reg [1:0]   line_block;
  reg [1:0]   line_set;
  reg [3:0]   line_seq;
  reg [127:0] line_data;

  always @(posedge clk) begin
    if (rst_logic) begin
      line_valid <= 2'b00;
      line_start <= 2'b00;
      line_block <= 2'b00;
    end else begin
      line_valid <= {line_valid[0], dl_valid};
      line_start <= {line_start[0], dl_start};
      line_block <= {line_block[0], dl_block};
    end
  end

  always @(posedge clk) begin
    line_set <= {line_set[0], dl_set};
    line_seq <= {line_seq[1:0], dl_seq};
    line_data <= {line_data[63:0], dl_data};
  end

  req_tail #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_tail (
    .clk              (clk),
    .rst              (rst_logic),
    .rst_early        (rst_early),
    .test_enable      (scan_en),
    .wake             (line_valid[0] | v_seg_soon | y_soon),
    .y_soon           (y_soon),
    .y_valid          (y_valid),
    .y_first          (y_first),
    .y_seg            (y_seg),
    .y_pair           (y_pair),
    .y_tag_set        (y_tag_set),
    .y_tag_enables    (y_tag_enables),
    .y_tag_seq        (y_tag_seq),
    .early_seg        (v_seg),
    .early_tag_set    (v_tag_set),
    .early_tag_enables(v_tag_enables),
    .early_tag_seq    (v_tag_seq),
    .dl_valid         (line_valid[1]),
    .dl_data          (line_data[127:64]),
    .dl_start         (line_start[1]),
    .dl_set           (line_set[1]),
    .dl_seq           (line_seq[3:2]),
    .dl_block         (line_block[1]),
    .shadow_write     (tail_shadow_write),
    .shadow_slot      (tail_shadow_slot),
    .shadow_delay     (tail_shadow_delay),
    .shadow_weight    (tail_shadow_weight),
    .active_set       (tail_active_set),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .out_valid        (out_valid),
    .out_status       (out_status),
    .out_data         (out_data)
  );

  // error port flops
  reg        error_valid;
  reg [15:0] error_data;

  always @(posedge clk) begin
    if (rst_logic) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= err_valid;
    end
  end

  always @(posedge clk) begin
    error_data <= err_data;
  end

  req_adapt #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_adapt (
    .clk               (clk),
    .rst               (rst_logic),
    .rst_early         (rst_early),
    .test_enable       (scan_en),
    .seg_start         (seg_start),
    .cap_valid         (cap_valid),
    .cap_first         (cap_first),
    .cap_data          (cap_data),
    .seg_abort         (seg_abort),
    .err_valid         (error_valid),
    .err_data          (error_data),
    .cfg_step          (cfg_step),
    .cfg_interval      (cfg_interval),
    .cfg_freeze        (cfg_freeze),
    .cfg_enables       (cfg_enables),
    .cfg_offset        (cfg_offset),
    .bin_active_set    (bin_active_set),
    .tail_active_set   (tail_active_set),
    .set_number        (set_number),
    .bin_shadow_write  (bin_shadow_write),
    .bin_shadow_address(bin_shadow_address),
    .bin_shadow_data   (bin_shadow_data),
    .tail_shadow_write (tail_shadow_write),
    .tail_shadow_slot  (tail_shadow_slot),
    .tail_shadow_delay (tail_shadow_delay),
    .tail_shadow_weight(tail_shadow_weight),
    .status_soon       (adapt_status_soon),
    .event_update      (event_update),
    .event_skipped     (event_skipped),
    .event_discarded   (event_discarded)
  );

  req_status u_status (
    .clk            (clk),
    .rst            (rst_logic),
    .rst_early      (rst_early),
    .test_enable    (scan_en),
    .wake           (intake_status_soon | adapt_status_soon),
    .event_update   (event_update),
    .event_skipped  (event_skipped),
    .event_discarded(event_discarded),
    .event_protocol (event_protocol),
    .event_underrun (event_underrun),
    .event_request  (event_request),
    .set_number     (set_number),
    .freeze         (cfg_freeze),
    .take_pulse     (take_pulse),
    .status_valid   (status_valid),
    .status_data    (status_data)
  );

  // Scan is stitched after placement
  assign scan_out = 8'd0;

endmodule
