// Unit bench of the adaptation unit against the engine model's vectors
module tb_req_adapt;

  parameter TAIL_TAPS = 4;

  localparam MAX_CYCLES = 200000;
  localparam MAX_UPDATES = 8;
  localparam SET_WORDS = 33 + TAIL_TAPS;
  localparam IMAGE_WORDS = 8 * 256;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  // vectors
  reg [139:0] cycles [0:MAX_CYCLES-1];
  reg [27:0]  sets [0:MAX_UPDATES*SET_WORDS-1];
  reg [127:0] images [0:MAX_UPDATES*IMAGE_WORDS-1];
  string      folder;
  integer     total;
  integer     update_total;
  integer     file_taps;
  integer     fd;
  integer     fields;

  // unit ports
  reg                  rst;
  reg                  seg_start;
  reg                  cap_valid;
  reg                  cap_first;
  reg  [63:0]          cap_data;
  reg                  seg_abort;
  reg                  err_valid;
  reg  [15:0]          err_data;
  reg  [3:0]           cfg_step;
  reg  [11:0]          cfg_interval;
  reg                  cfg_freeze;
  reg  [TAIL_TAPS-1:0] cfg_enables;
  reg  [11:0]          cfg_offset;
  reg                  bin_active_set;
  reg                  tail_active_set;
  wire                 set_number;
  wire                 bin_shadow_write;
  wire [5:0]           bin_shadow_address;
  wire [27:0]          bin_shadow_data;
  wire                 tail_shadow_write;
  wire [2:0]           tail_shadow_slot;
  wire [9:0]           tail_shadow_delay;
  wire [11:0]          tail_shadow_weight;
  wire                 event_update;
  wire                 event_skipped;
  wire                 event_discarded;

  req_adapt #(
    .TAIL_TAPS(TAIL_TAPS)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst),
    .test_enable       (1'b0),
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
    .set_number        (set_number),
    .bin_shadow_write  (bin_shadow_write),
    .bin_shadow_address(bin_shadow_address),
    .bin_shadow_data   (bin_shadow_data),
    .tail_shadow_write (tail_shadow_write),
    .tail_shadow_slot  (tail_shadow_slot),
    .tail_shadow_delay (tail_shadow_delay),
    .tail_shadow_weight(tail_shadow_weight),
    .event_update      (event_update),
    .event_skipped     (event_skipped),
    .event_discarded   (event_discarded)
  );

  // A hold keeps the bin stage on the other set for the scan step of the
  // second update and the first cycles of its wait, which must delay the
  // set by exactly that many cycles.
  integer hold = 0;
  integer hold_from = -1;
  integer hold_done = -1;

  task automatic drive(input integer cycle);
    reg [139:0] word;
    begin
      word = cycles[cycle];
      rst <= word[0];
      seg_start <= word[1];
      cap_valid <= word[2];
      cap_first <= word[3];
      seg_abort <= word[4];
      err_valid <= word[5];
      if (hold_from >= 0 && cycle > hold_from && cycle <= hold_from + 546 + hold) begin
        bin_active_set <= ~word[126];
      end else begin
        bin_active_set <= word[6];
      end
      tail_active_set <= word[7];
      cap_data <= word[71:8];
      err_data <= word[87:72];
      cfg_step <= word[91:88];
      cfg_interval <= word[103:92];
      cfg_freeze <= word[104];
      cfg_enables <= word[105 +: TAIL_TAPS];
      cfg_offset <= word[122:111];
    end
  endtask

  // checks
  integer errors = 0;
  integer cycle = 0;
  integer update_index = -1;
  integer bin_count = 0;
  integer tail_count = 0;
  integer update_seen = 0;
  integer init_from = 0;
  integer last_error_seen = 0;
  integer fft_from = 0;
  reg [3:0] step_before = 4'd0;

  task automatic fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("cycle %0d: %s", cycle, what);
      end
    end
  endtask

  task automatic compare_work(input integer image);
    integer w;
    integer wrong;
    reg [127:0] expected;
    begin
      wrong = 0;
      for (w = 0; w < 256; w = w + 1) begin
        expected = images[(update_index * 8 + image) * 256 + w];
        if (dut.u_work_a.u_macro.mem[w] !== expected) begin
          if (wrong < 3) begin
            $display("cycle %0d: update %0d image %0d word %0d is %h, model %h", cycle, update_index,
                     image, w, dut.u_work_a.u_macro.mem[w], expected);
          end
          wrong = wrong + 1;
        end
      end
      if (wrong != 0) begin
        fail($sformatf("update %0d: %0d words of work_a differ from image %0d", update_index, wrong, image));
      end
    end
  endtask

  task automatic compare_response(input integer image);
    integer w;
    integer wrong;
    reg [127:0] expected;
    begin
      wrong = 0;
      for (w = 0; w < 256; w = w + 1) begin
        expected = images[(update_index * 8 + image) * 256 + w];
        if (dut.u_response.u_macro.mem[w] !== expected[63:0]) begin
          if (wrong < 3) begin
            $display("cycle %0d: update %0d image %0d word %0d is %h, model %h", cycle, update_index,
                     image, w, dut.u_response.u_macro.mem[w], expected[63:0]);
          end
          wrong = wrong + 1;
        end
      end
      if (wrong != 0) begin
        fail($sformatf("update %0d: %0d words of the response differ from image %0d", update_index, wrong, image));
      end
    end
  endtask

  always @(posedge clk) begin
    reg [139:0] word;
    reg [27:0]  expected;
    word = cycles[cycle];

    // hold
    if (hold > 0 && update_index == 1 && dut.step == 4'd6 && hold_from < 0) begin
      hold_from = cycle;
      $display("cycle %0d: bin stage held on the other set for %0d cycles of the wait", cycle, hold);
    end
    if (hold_from >= 0 && word[127]) begin
      hold_done = cycle + hold;
    end
    if (hold_done >= 0 && cycle == hold_done) begin
      if (!(bin_shadow_write && bin_shadow_address == 6'd32)) fail("held set not complete");
      if (tail_count != TAIL_TAPS) fail("tail writes missing");
      $display("cycle %0d: held set complete", cycle);
    end
    if (hold_done >= 0 && cycle == hold_done + 1) begin
      if (!event_update || set_number != word[126]) fail("held set not reported");
    end
    if (hold_done >= 0 && cycle == hold_done + 2) begin
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL: %0d errors", errors);
      end
      $finish;
    end

    // events and set number
    if (!word[0] && hold_from < 0) begin
      if (event_update !== word[123]) fail($sformatf("event_update %b, model %b", event_update, word[123]));
      if (event_skipped !== word[124]) fail($sformatf("event_skipped %b, model %b", event_skipped, word[124]));
      if (event_discarded !== word[125]) fail($sformatf("event_discarded %b, model %b", event_discarded, word[125]));
      if (set_number !== word[126]) fail($sformatf("set_number %b, model %b", set_number, word[126]));
    end

    // step images
    if (dut.step == step_before + 4'd1) begin
      case (step_before)
        4'd1: compare_work(0);
        4'd2: compare_work(1);
        4'd3: compare_response(2);
        4'd4: compare_work(3);
        4'd5: compare_work(4);
        4'd9: compare_work(5);
        4'd10: compare_work(6);
        default: ;
      endcase
    end
    if (dut.step == 4'd1 && step_before == 4'd0) begin
      update_index = update_index + 1;
      bin_count = 0;
      tail_count = 0;
    end
    if (step_before == 4'd12 && dut.step == 4'd0) begin
      $display("cycle %0d: response ready, INIT_CYCLES %0d", cycle, cycle - 1 - init_from);
    end
    if (step_before == 4'd11 && dut.step == 4'd0) begin
      $display("cycle %0d: idle again, UPDATE_IDLE_CYCLES %0d", cycle, cycle - last_error_seen);
    end
    step_before = dut.step;
    if (word[0]) begin
      init_from = cycle + 1;
    end
    if (dut.update_start) begin
      last_error_seen = cycle;
    end
    if (dut.fft_start) begin
      fft_from = cycle;
    end
    if (dut.fft_done) begin
      $display("cycle %0d: transform done after %0d cycles", cycle, cycle - fft_from);
    end
    if (word[128]) begin
      compare_response(7);
    end

    // shadow writes
    if (bin_shadow_write) begin
      expected = sets[update_index * SET_WORDS + bin_count];
      if (bin_shadow_address !== bin_count[5:0] || bin_shadow_data !== expected) begin
        fail($sformatf("update %0d: bin write %0d = %h, model bin %0d = %h", update_index,
                       bin_shadow_address, bin_shadow_data, bin_count, expected));
      end
      bin_count = bin_count + 1;
    end
    if (hold_from < 0 && word[127] != (bin_shadow_write && bin_shadow_address == 6'd32)) begin
      fail($sformatf("last bin write %b, model completes the set %b", bin_shadow_write && bin_shadow_address == 6'd32, word[127]));
    end
    if (word[127] && hold_from < 0) begin
      $display("cycle %0d: set complete, UPDATE_SET_CYCLES %0d", cycle, cycle - last_error_seen + 1);
      update_seen = update_seen + 1;
      if (tail_count != TAIL_TAPS) fail("tail writes missing");
    end
    if (tail_shadow_write) begin
      expected = sets[update_index * SET_WORDS + 33 + tail_count];
      if (tail_shadow_slot !== tail_count[2:0] || {tail_shadow_delay, tail_shadow_weight} !== expected[21:0]) begin
        fail($sformatf("update %0d: tail slot %0d = %0d, %h, model slot %0d = %0d, %h", update_index,
                       tail_shadow_slot, tail_shadow_delay, tail_shadow_weight, tail_count,
                       expected[21:12], expected[11:0]));
      end
      tail_count = tail_count + 1;
    end

    if (cycle + 1 < total) begin
      drive(cycle + 1);
    end
    cycle = cycle + 1;
    if (cycle == total) begin
      if (update_seen == 0) fail("no update completed");
      $display("%0d cycles, %0d updates started, %0d sets complete", total, update_index + 1, update_seen);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL: %0d errors", errors);
      end
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("hold=%d", hold)) begin
      hold = 0;
    end
    fd = $fopen({folder, "/run.txt"}, "r");
    fields = $fscanf(fd, "%d %d %d", total, update_total, file_taps);
    $fclose(fd);
    if (fields != 3 || file_taps != TAIL_TAPS || total > MAX_CYCLES || update_total > MAX_UPDATES) begin
      $display("FAIL: vectors in %s do not fit this bench", folder);
      $finish;
    end
    $readmemh({folder, "/cycles.hex"}, cycles, 0, total - 1);
    $readmemh({folder, "/sets.hex"}, sets, 0, update_total * SET_WORDS - 1);
    $readmemh({folder, "/images.hex"}, images, 0, update_total * IMAGE_WORDS - 1);
    drive(0);
  end

endmodule
