// Unit bench of the sparse tail against vectors from the reference model
module tb_req_tail;

  parameter int TAIL_TAPS = 4;

  logic                 clk = 1'b1;
  logic                 rst;
  logic                 rst_early;
  logic                 dl_valid;
  logic                 dl_start;
  logic                 dl_block;
  logic                 dl_set;
  logic [1:0]           dl_seq;
  logic [63:0]          dl_data;
  logic                 early_seg;
  logic                 early_tag_set;
  logic [7:0]           early_tag_enables;
  logic [1:0]           early_tag_seq;
  logic                 y_valid;
  logic                 y_first;
  logic                 y_seg;
  logic [31:0]          y_pair;
  logic                 y_tag_set;
  logic [7:0]           y_tag_enables;
  logic [1:0]           y_tag_seq;
  logic                 shadow_write;
  logic [2:0]           shadow_slot;
  logic [9:0]           shadow_delay;
  logic [11:0]          shadow_weight;
  logic                 status_valid;
  logic [15:0]          status_data;
  logic                 active_set;
  logic                 out_valid;
  logic                 out_status;
  logic [15:0]          out_data;

  req_tail #(
    .TAIL_TAPS(TAIL_TAPS)
  ) u_dut (
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .test_enable      (1'b0),
    .wake             (1'b1),
    .y_soon           (1'b1),
    .y_valid          (y_valid),
    .y_first          (y_first),
    .y_seg            (y_seg),
    .y_pair           (y_pair),
    .y_tag_set        (y_tag_set),
    .y_tag_enables    (y_tag_enables[TAIL_TAPS-1:0]),
    .y_tag_seq        (y_tag_seq),
    .early_seg        (early_seg),
    .early_tag_set    (early_tag_set),
    .early_tag_enables(early_tag_enables[TAIL_TAPS-1:0]),
    .early_tag_seq    (early_tag_seq),
    .dl_valid         (dl_valid),
    .dl_data          (dl_data),
    .dl_start         (dl_start),
    .dl_set           (dl_set),
    .dl_seq           (dl_seq),
    .dl_block         (dl_block),
    .shadow_write     (shadow_write),
    .shadow_slot      (shadow_slot),
    .shadow_delay     (shadow_delay),
    .shadow_weight    (shadow_weight),
    .active_set       (active_set),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .out_valid        (out_valid),
    .out_status       (out_status),
    .out_data         (out_data)
  );

  always #5 clk = ~clk;

  // Every delay line: no word read and written in one cycle, and count the
  // read-ahead words that were dropped for that reason.
  int same_word [TAIL_TAPS];
  int dropped [TAIL_TAPS];
  int reads [TAIL_TAPS];

  for (genvar i = 0; i < TAIL_TAPS; i++) begin : probe
    initial begin
      same_word[i] = 0;
      dropped[i] = 0;
      reads[i] = 0;
    end

    always @(posedge clk) begin
      if (u_dut.line[i].u_ram.read && u_dut.line[i].u_ram.write
          && u_dut.line[i].u_ram.read_address == u_dut.line[i].u_ram.write_address) begin
        same_word[i]++;
      end
      if (u_dut.line[i].read_wanted && u_dut.line[i].read_collides) begin
        dropped[i]++;
      end
      if (u_dut.line[i].u_ram.read) begin
        reads[i]++;
      end
    end
  end

  // drive and compare, one line of each file a cycle
  int    stimulus;
  int    expected;
  int    fields;
  int    cycle;
  int    errors;
  int    data_beats;
  int    status_beats;
  int    total_same;
  int    total_dropped;
  int    total_reads;
  bit    done;
  string folder;
  logic  care;
  logic  expect_set;
  logic  expect_valid;
  logic  expect_status;
  logic [15:0] expect_data;

  // Coefficient set schedule
  // The tail reads a new set's delays from the shadow registers at the first
  // history beat of the segment tagged with it, again at the early tag and
  // once more at the switch. A shadow write in between gives the segment parts
  // of two sets, so the run stops at that write with its own message.
  logic bench_set;
  logic set_pending;
  logic pending_set;
  int   pending_cycle;

  always @(posedge clk) begin
    if (rst) begin
      bench_set = 1'b0;
      set_pending = 1'b0;
    end else begin
      if (dl_start && dl_set != bench_set && !set_pending) begin
        set_pending = 1'b1;
        pending_set = dl_set;
        pending_cycle = cycle - 1;
      end
      if (shadow_write && set_pending) begin
        $fatal(1, "TAIL BENCH ERROR illegal schedule: shadow write to slot %0d in cycle %0d, once a segment tagged with set %0d took its first history beat (cycle %0d) and before the switch to that set",
               shadow_slot, cycle - 1, pending_set, pending_cycle);
      end
      if (y_valid && y_seg && y_tag_set != bench_set) begin
        bench_set = y_tag_set;
        set_pending = 1'b0;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");
    expected = $fopen({folder, "/expected.txt"}, "r");
    if (stimulus == 0 || expected == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end

    cycle = 0;
    errors = 0;
    data_beats = 0;
    status_beats = 0;
    done = 1'b0;
    while (!done) begin
      @(negedge clk);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       rst_early, rst, dl_valid, dl_start, dl_block, dl_set, dl_seq, dl_data,
                       early_seg, early_tag_set, early_tag_enables, early_tag_seq,
                       y_valid, y_first, y_seg, y_pair, y_tag_set, y_tag_enables, y_tag_seq,
                       shadow_write, shadow_slot, shadow_delay, shadow_weight,
                       status_valid, status_data);
      if (fields != 25) begin
        done = 1'b1;
        care = 1'b0;
      end else begin
        fields = $fscanf(expected, "%h %h %h %h %h\n", care, expect_set, expect_valid, expect_status, expect_data);
        if (fields != 5) begin
          $fatal(1, "expected.txt ends before stimulus.txt at cycle %0d", cycle);
        end
        cycle++;
      end

      // outputs of this cycle
      if (care) begin
        if (active_set !== expect_set || out_valid !== expect_valid
            || (expect_valid && (out_status !== expect_status || out_data !== expect_data))) begin
          errors++;
          if (errors <= 20) begin
            $display("cycle %0d: got set %b valid %b status %b data %h, expected set %b valid %b status %b data %h",
                     cycle - 1, active_set, out_valid, out_status, out_data,
                     expect_set, expect_valid, expect_status, expect_data);
          end
        end
        if (expect_valid && !expect_status) begin
          data_beats++;
        end
        if (expect_valid && expect_status) begin
          status_beats++;
        end
      end
    end

    total_same = 0;
    total_dropped = 0;
    total_reads = 0;
    for (int i = 0; i < TAIL_TAPS; i++) begin
      total_same += same_word[i];
      total_dropped += dropped[i];
      total_reads += reads[i];
    end
    $display("%0d taps, %0d cycles: %0d data beats, %0d status beats, %0d reads, %0d read-ahead words dropped",
             TAIL_TAPS, cycle, data_beats, status_beats, total_reads, total_dropped);
    if (total_same != 0) begin
      $display("a word was read and written in the same cycle %0d times", total_same);
      errors++;
    end
    if (total_dropped == 0) begin
      $display("the read-ahead past a segment never met a write; the case is not covered");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
