// Scan shift through every chain of the routed netlist

`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int Chains = 8;
  localparam int MaxLength = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [1:0] in_kind = '0;
  logic [63:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_status;
  logic [15:0] out_data;
  logic err_valid = 1'b0;
  logic [15:0] err_data = '0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  req_engine dut (.*);

  always #5 clk = ~clk;

  // Chain lengths from the stitching, as +chain0=N and so on
  int length [Chains];
  int longest;
  bit sent [Chains][];
  int checked [Chains];
  int errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MaxLength) begin
        $fatal(1, "chain %0d has no length; give +chain%0d=N", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    foreach (sent[chain]) begin
      sent[chain] = new[2 * longest];
    end

    // A random pattern goes in at the falling edge; the flops take it at the
    // rising edge. Every flop of a chain drives the next from QN, so a chain
    // of odd length inverts.
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < Chains; chain++) begin
        int first;
        bit expected;
        first = cycle - length[chain] + 1;
        if (first < 0) continue;
        expected = sent[chain][first] ^ 1'(length[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (errors < 20) begin
            $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors++;
        end
        checked[chain]++;
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked", chain, length[chain],
               length[chain] % 2 ? "inverting" : "not inverting", checked[chain]);
    end
    if (errors) begin
      $error("%0d scan_out bits differ", errors);
    end else begin
      $display("every chain shifted its pattern through");
    end
    $finish;
  end
endmodule
