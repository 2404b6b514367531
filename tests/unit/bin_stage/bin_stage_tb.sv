// Unit bench of the bin stage against vectors from make_vectors.py
module bin_stage_tb;

  localparam TAIL_TAPS = 4;
  localparam DEPTH = 16384;

  logic clk = 1'b1;

  always #5 clk = ~clk;

  // ports
  logic                 rst;
  logic                 rst_early;
  logic                 z_valid;
  logic                 z_first;
  logic                 z_seg;
  logic [31:0]          z_lane0;
  logic [31:0]          z_lane1;
  logic                 z_tag_set;
  logic [TAIL_TAPS-1:0] z_tag_enables;
  logic [1:0]           z_tag_seq;
  logic                 v_valid;
  logic                 v_first;
  logic                 v_seg;
  logic [31:0]          v_lane0;
  logic [31:0]          v_lane1;
  logic                 v_tag_set;
  logic [TAIL_TAPS-1:0] v_tag_enables;
  logic [1:0]           v_tag_seq;
  logic                 shadow_write;
  logic [5:0]           shadow_address;
  logic [27:0]          shadow_data;
  logic                 active_set;

  req_bin_stage #(
    .TAIL_TAPS(TAIL_TAPS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .test_enable   (1'b0),
    .wake          (1'b1),
    .v_soon        (),
    .v_seg_soon    (),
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
    .shadow_write  (shadow_write),
    .shadow_address(shadow_address),
    .shadow_data   (shadow_data),
    .active_set    (active_set)
  );

  // vectors
  logic [111:0] stimulus [0:DEPTH-1];
  logic [79:0]  expected [0:DEPTH-1];

  int errors = 0;
  int checked_slots = 0;
  int checked_cycles = 0;

  task automatic compare(input int cycle, input string name, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 20)
        $display("cycle %0d: %s is %h, expected %h", cycle, name, got, want);
    end
  endtask

  task automatic check(input int cycle);
    logic [79:0] want;
    want = expected[cycle];
    if (want[76]) begin
      checked_cycles++;
      compare(cycle, "v_valid", 64'(v_valid), 64'(want[74]));
      compare(cycle, "v_first", 64'(v_first), 64'(want[73]));
      compare(cycle, "v_seg", 64'(v_seg), 64'(want[72]));
      compare(cycle, "v_tag", 64'({v_tag_set, v_tag_enables, v_tag_seq}), 64'(want[71:65]));
      compare(cycle, "active_set", 64'(active_set), 64'(want[64]));
    end
    if (want[75]) begin
      checked_slots++;
      compare(cycle, "v_lane0", 64'(v_lane0), 64'(want[63:32]));
      compare(cycle, "v_lane1", 64'(v_lane1), 64'(want[31:0]));
    end
  endtask

  task automatic drive(input logic [111:0] word);
    rst = word[110];
    z_valid = word[108];
    z_first = word[107];
    z_seg = word[106];
    {z_tag_set, z_tag_enables, z_tag_seq} = word[105:99];
    shadow_write = word[98];
    shadow_address = word[97:92];
    shadow_data = word[91:64];
    z_lane0 = word[63:32];
    z_lane1 = word[31:0];
  endtask

  // run
  // Inputs change on the falling edge. The outputs checked there are those
  // of the cycle that the next rising edge ends.
  initial begin
    string folder;
    int cycle;
    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    cycle = 0;
    forever begin
      @(negedge clk);
      check(cycle);
      drive(stimulus[cycle]);
      // The early reset leads the reset by one cycle, as in the engine.
      rst_early = (cycle + 1 < DEPTH) ? stimulus[cycle + 1][110] : 1'b0;
      if (stimulus[cycle][109])
        break;
      cycle++;
    end

    if (errors != 0)
      $fatal(1, "FAIL: %0d mismatches in %0d cycles", errors, cycle + 1);
    $display("PASS: %0d cycles, %0d output slots compared, control checked in %0d cycles",
             cycle + 1, checked_slots, checked_cycles);
    $finish;
  end

endmodule
