// Unit bench of the 1,024-point transform engine against the model's vectors
`timescale 1ns / 10ps
module tb_req_adapt_fft;

  localparam int CASES = 8;
  localparam int CASE_LINES = 1 + 3 * 256;
  localparam int DURATION = 5160;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         inverse = 1'b0;
  logic         busy;
  logic         done;
  logic         a_enable;
  logic         a_write;
  logic [7:0]   a_address;
  logic [127:0] a_write_data;
  logic [127:0] a_read_data;
  logic         b_enable;
  logic         b_write;
  logic [7:0]   b_address;
  logic [127:0] b_write_data;
  logic [127:0] b_read_data;

  logic [127:0] vectors [0:CASES*CASE_LINES-1];
  longint       cycle = 0;
  longint       start_cycle;
  int           errors = 0;
  int           checked = 0;

  always #1 clk = ~clk;

  req_adapt_fft dut (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .inverse     (inverse),
    .busy        (busy),
    .done        (done),
    .a_enable    (a_enable),
    .a_write     (a_write),
    .a_address   (a_address),
    .a_write_data(a_write_data),
    .a_read_data (a_read_data),
    .b_enable    (b_enable),
    .b_write     (b_write),
    .b_address   (b_address),
    .b_write_data(b_write_data),
    .b_read_data (b_read_data)
  );

  req_ram_256x128 u_work_a (
    .clk       (clk),
    .test_enable(1'b0),
    .clock_open(1'b1),
    .enable    (a_enable),
    .write     (a_write),
    .address   (a_address),
    .write_data(a_write_data),
    .read_data (a_read_data)
  );

  req_ram_256x128 u_work_b (
    .clk       (clk),
    .test_enable(1'b0),
    .clock_open(1'b1),
    .enable    (b_enable),
    .write     (b_write),
    .address   (b_address),
    .write_data(b_write_data),
    .read_data (b_read_data)
  );

  // Port rules checked every cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && !busy && (a_enable || b_enable)) begin
      $display("ERROR cycle %0d: memory enabled while not busy", cycle);
      errors++;
    end
    if (done && busy) begin
      $display("ERROR cycle %0d: done while busy", cycle);
      errors++;
    end
  end

  task automatic load(input int index);
    int base = index * CASE_LINES;
    for (int w = 0; w < 256; w++) begin
      u_work_a.u_macro.mem[w] = vectors[base + 1 + w];
      u_work_b.u_macro.mem[w] = 'x;
    end
  endtask

  task automatic compare(input int index);
    int base = index * CASE_LINES;
    for (int w = 0; w < 256; w++) begin
      if (u_work_b.u_macro.mem[w] !== vectors[base + 257 + w]) begin
        if (errors < 20) begin
          $display("ERROR case %0d work_b[%0d] = %h, expected %h", index, w, u_work_b.u_macro.mem[w], vectors[base + 257 + w]);
        end
        errors++;
      end
      if (u_work_a.u_macro.mem[w] !== vectors[base + 513 + w]) begin
        if (errors < 20) begin
          $display("ERROR case %0d work_a[%0d] = %h, expected %h", index, w, u_work_a.u_macro.mem[w], vectors[base + 513 + w]);
        end
        errors++;
      end
      checked += 2;
    end
  endtask

  // Pulses start, optionally a stray start mid-run, and checks the duration
  task automatic run(input int index, input bit stray_start);
    @(negedge clk);
    start = 1'b1;
    inverse = vectors[index * CASE_LINES][0];
    @(posedge clk);
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    inverse = ~inverse;
    if (!busy) begin
      $display("ERROR case %0d: busy low in the cycle after start", index);
      errors++;
    end
    if (stray_start) begin
      repeat (1000) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end
    while (!done) begin
      @(posedge clk);
      #0.1;
      if (!done && !busy) begin
        $display("ERROR case %0d: busy dropped before done", index);
        errors++;
        break;
      end
    end
    if (cycle - start_cycle != DURATION) begin
      $display("ERROR case %0d: duration %0d, expected %0d", index, cycle - start_cycle, DURATION);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (done) begin
      $display("ERROR case %0d: done longer than one cycle", index);
      errors++;
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    $readmemh(path, vectors);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Reset in the middle of a run
    load(0);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (2000) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (busy || a_enable || b_enable) begin
      $display("ERROR: still busy after reset");
      errors++;
    end

    for (int index = 0; index < CASES; index++) begin
      load(index);
      run(index, index == 1);
      compare(index);
    end

    $display("%0d words compared, %0d mismatches", checked, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
