// Every tap keeps the segment's input samples in its own register-file ring
// and weights two delayed samples a cycle, one for each output lane. The
// products are added to the inverse transform's output, and the sum is rounded,
// saturated and registered into the output port, which also carries the status
// beats. Reads start two cycles before a segment's first pair, timed from the
// early segment strobe, so that operand select, multiply, two adder levels and
// saturation fit the five cycles from y_pair to out_data.
module req_tail #(
  parameter TAIL_TAPS = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 rst_early,
  input  wire                 test_enable,
  input  wire                 wake,

  input  wire                 y_soon,
  input  wire                 y_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                 y_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                 y_seg,
  input  wire [31:0]          y_pair,
  input  wire                 y_tag_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [TAIL_TAPS-1:0] y_tag_enables,
  input  wire [1:0]           y_tag_seq,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire                 early_seg,
  input  wire                 early_tag_set,
  input  wire [TAIL_TAPS-1:0] early_tag_enables,
  input  wire [1:0]           early_tag_seq,

  input  wire                 dl_valid,
  input  wire [63:0]          dl_data,
  input  wire                 dl_start,
  input  wire                 dl_set,
  input  wire [1:0]           dl_seq,
  input  wire                 dl_block,

  input  wire                 shadow_write,
  input  wire [2:0]           shadow_slot,
  input  wire [9:0]           shadow_delay,
  input  wire [11:0]          shadow_weight,
  output reg                  active_set,

  input  wire                 status_valid,
  input  wire [15:0]          status_data,

  output reg                  out_valid,
  output reg                  out_status,
  output reg  [15:0]          out_data
);

  // Unit clock
  // The shadow taps and the output port stay on the free clock. The hold
  // bridges the 63 cycles from the early segment strobe to the first y_valid,
  // in which the read lead is counted.
  wire unit_clk;

  req_domain_gate #(.HOLD(71)) u_gate (
    .clk        (clk),
    .rst_early  (rst_early),
    .wake       (wake),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // early_seg leads y_seg by the inverse transform's latency
  localparam EARLY_LEAD = 63;

  // write stream, one register stage beside the delay lines
  reg        write_valid;
  reg        write_start;
  reg        write_block;
  reg        write_set;
  reg [1:0]  write_seq;
  reg [63:0] write_data;

  always @(posedge unit_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_start <= 1'b0;
      write_block <= 1'b0;
    end else begin
      write_valid <= dl_valid;
      write_start <= dl_start;
      write_block <= dl_block;
    end
  end

  always @(posedge unit_clk) begin
    if (dl_valid) begin
      write_data <= dl_data;
    end
    if (dl_start) begin
      write_set <= dl_set;
      write_seq <= dl_seq;
    end
  end

  // read slots of a new segment
  reg       lead_active;
  reg [5:0] lead_count;
  wire      prefetch_slot;
  wire      first_slot;
  wire      read_slot;

  assign prefetch_slot = lead_active & (lead_count == EARLY_LEAD - 3);
  assign first_slot = lead_active & (lead_count == EARLY_LEAD - 2);
  assign read_slot = prefetch_slot | first_slot | y_valid;

  always @(posedge unit_clk) begin
    if (rst) begin
      lead_active <= 1'b0;
      lead_count <= 6'd0;
    end else if (early_seg) begin
      lead_active <= 1'b1;
      lead_count <= 6'd0;
    end else if (lead_active) begin
      lead_count <= lead_count + 6'd1;
      if (first_slot) begin
        lead_active <= 1'b0;
      end
    end
  end

  // set switch at a segment's first pair
  wire segment_start;
  wire switch_set;

  assign segment_start = y_valid & y_seg;
  assign switch_set = segment_start & (y_tag_set != active_set);

  always @(posedge unit_clk) begin
    if (rst) begin
      active_set <= 1'b0;
    end else if (switch_set) begin
      active_set <= y_tag_set;
    end
  end

  // Pipeline valids. Each tap and each lane keeps its own copy where a valid
  // enables many data flops, to hold the fan-out near 64.
  reg        select_valid;
  reg [1:0]  multiply_valid;
  reg        partial_valid;
  reg        total_valid;
  reg [31:0] y_select;
  reg [31:0] y_multiply;

  always @(posedge unit_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      multiply_valid <= 2'b00;
      partial_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      select_valid <= y_valid;
      multiply_valid <= {2{select_valid}};
      partial_valid <= multiply_valid[0];
      total_valid <= partial_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (y_valid) begin
      y_select <= y_pair;
    end
    if (select_valid) begin
      y_multiply <= y_select;
    end
  end

  // taps
  wire [20*TAIL_TAPS-1:0] products_first;
  wire [20*TAIL_TAPS-1:0] products_second;

  genvar i;
  generate
    for (i = 0; i < TAIL_TAPS; i = i + 1) begin : line
      localparam [2:0] SLOT = i;

      reg        [9:0]  shadow_tap_delay;
      reg        [11:0] shadow_tap_weight;
      reg        [9:0]  active_tap_delay;
      reg signed [11:0] active_tap_weight;

      reg        [6:0]  last_word;
      reg        [6:0]  block_word;
      reg        [6:0]  write_pointer;
      reg        [6:0]  base_table [0:3];
      wire       [6:0]  write_delay_words;
      wire       [6:0]  write_address;

      reg               tap_enable;
      reg        [9:0]  read_pointer;
      reg        [2:0]  select_offset;
      reg               read_issued;
      reg        [63:0] window;
      wire       [9:0]  read_delay;
      wire              read_wanted;
      wire              read_collides;
      wire              read;
      wire       [63:0] read_data;
      wire       [63:0] newest_word;
      wire       [71:0] pair_window;

      reg               product_load;
      reg signed [7:0]  operand_first;
      reg signed [7:0]  operand_second;
      reg signed [19:0] product_first;
      reg signed [19:0] product_second;

      // coefficients
      // The shadow taps can be written at any time, so they stay on the free
      // clock.
      always @(posedge clk) begin
        if (shadow_write && shadow_slot == SLOT) begin
          shadow_tap_delay <= shadow_delay;
          shadow_tap_weight <= shadow_weight;
        end
      end

      always @(posedge unit_clk) begin
        if (rst) begin
          active_tap_delay <= 10'd33;
          active_tap_weight <= 12'sd0;
        end else if (switch_set) begin
          active_tap_delay <= shadow_tap_delay;
          active_tap_weight <= shadow_tap_weight;
        end
      end

      // Sample j of a segment sits at ring address base + j. A new segment's
      // base is ceil8(last_read + 577), so its first history word is the one
      // after the word of last_read. Block b reads up to base + 32 b + 31 - delay,
      // which lies in word base / 8 + 4 b + 3 - floor(delay / 8). Only these
      // words are kept.
      assign write_delay_words = (write_set == active_set) ? active_tap_delay[9:3] : shadow_tap_delay[9:3];
      assign write_address = write_start ? last_word + 7'd1 : write_pointer;

      always @(posedge unit_clk) begin
        if (write_valid) begin
          write_pointer <= write_address + 7'd1;
        end
      end

      always @(posedge unit_clk) begin
        if (write_start) begin
          base_table[write_seq] <= last_word + 7'd73;
          block_word <= last_word + 7'd76 - write_delay_words;
        end else if (write_block) begin
          block_word <= block_word + 7'd4;
        end
      end

      always @(posedge unit_clk) begin
        if (rst) begin
          last_word <= 7'd0;
        end else if (write_block) begin
          last_word <= block_word;
        end
      end

      // The read pointer holds the address of the later sample of the pair
      // two cycles ahead, and starts at base - delay - 1.
      assign read_delay = (early_tag_set == active_set) ? active_tap_delay : shadow_tap_delay;

      always @(posedge unit_clk) begin
        if (early_seg) begin
          read_pointer <= {base_table[early_tag_seq], 3'b000} + ~read_delay;
        end else if (read_slot) begin
          read_pointer <= read_pointer + 10'd2;
        end
      end

      // The enable comes with the early tag and holds until the next segment's
      // early tag, which follows this segment's last pair.
      always @(posedge unit_clk) begin
        if (rst) begin
          tap_enable <= 1'b0;
        end else if (early_seg) begin
          tap_enable <= early_tag_enables[i];
        end
      end

      // A word is read when the later sample of a pair enters it. On the last
      // pair of a block this reads ahead for a next block that may never come,
      // and the word can then be the next segment's first history word, written
      // in the same cycle. We drop such a read. No read whose data is used can
      // meet a write, so no word is ever read and written in one cycle.
      assign read_wanted = read_slot & tap_enable & (prefetch_slot | (read_pointer[2:1] == 2'b00));
      assign read_collides = write_valid & (write_address == read_pointer[9:3]);
      assign read = read_wanted & ~read_collides;

      always @(posedge unit_clk) begin
        if (rst) begin
          read_issued <= 1'b0;
        end else begin
          read_issued <= read;
        end
      end

      always @(posedge unit_clk) begin
        if (read_slot) begin
          select_offset <= read_pointer[2:0];
        end
      end

      // Read clock enable, one cycle ahead of a read: the next cycle is a
      // read slot whose pointer enters a new word, or the prefetch slot.
      wire prefetch_next = lead_active & (lead_count == EARLY_LEAD - 4);
      wire first_next = lead_active & (lead_count == EARLY_LEAD - 3);
      wire slot_next = prefetch_next | first_next | y_soon;
      wire word_next = early_seg | (read_slot ? (read_pointer[2:1] == 2'b11) : (read_pointer[2:1] == 2'b00));
      wire enable_next = early_seg ? early_tag_enables[i] : tap_enable;
      reg  read_open;

      always @(posedge unit_clk) begin
        read_open <= enable_next & (prefetch_next | (slot_next & word_next));
      end

      req_regfile_128x64 u_ram (
        .clk          (clk),
        .test_enable  (test_enable),
        .read_open    (read_open),
        .write_open   (write_valid),
        .read         (read),
        .read_address (read_pointer[9:3]),
        .read_data    (read_data),
        .write        (write_valid),
        .write_address(write_address),
        .write_data   (write_data)
      );

      // operand select
      assign newest_word = read_issued ? read_data : window;
      assign pair_window = {newest_word, window[63:56]};

      always @(posedge unit_clk) begin
        if (read_issued) begin
          window <= read_data;
        end
      end

      always @(posedge unit_clk) begin
        if (y_valid) begin
          operand_first <= pair_window[8*select_offset +: 8] & {8{tap_enable}};
          operand_second <= pair_window[8*select_offset+8 +: 8] & {8{tap_enable}};
        end
      end

      // weight products
      always @(posedge unit_clk) begin
        if (rst) begin
          product_load <= 1'b0;
        end else begin
          product_load <= y_valid;
        end
      end

      always @(posedge unit_clk) begin
        if (product_load) begin
          product_first <= operand_first * active_tap_weight;
          product_second <= operand_second * active_tap_weight;
        end
      end

      assign products_first[20*i +: 20] = product_first;
      assign products_second[20*i +: 20] = product_second;
    end
  endgenerate

  // lane sums
  wire [7:0] result_first;
  wire [7:0] result_second;

  req_tail_sum #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_sum_first (
    .clk         (unit_clk),
    .load_partial(multiply_valid[0]),
    .load_total  (partial_valid),
    .main_value  (y_multiply[15:0]),
    .products    (products_first),
    .sample      (result_first)
  );

  req_tail_sum #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_sum_second (
    .clk         (unit_clk),
    .load_partial(multiply_valid[1]),
    .load_total  (partial_valid),
    .main_value  (y_multiply[31:16]),
    .products    (products_second),
    .sample      (result_second)
  );

  // output port
  always @(posedge clk) begin
    if (rst_early) begin
      out_valid <= 1'b0;
      out_status <= 1'b0;
      out_data <= 16'd0;
    end else begin
      out_valid <= status_valid | total_valid;
      out_status <= status_valid;
      if (status_valid) begin
        out_data <= status_data;
      end else if (total_valid) begin
        out_data <= {result_second, result_first};
      end
    end
  end

endmodule
