`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 200;
  localparam int REPORT_LIMIT = 4;

  // Chain lengths and inversions as traced in the netlist
  `include "scan_shift_chains.svh"

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  // SHIFT AND COMPARE
  // Every chain gets its own random stream, so that a chain fed from another one shows.
  logic sent [CHAINS][LONGEST + EXTRA_CYCLES];
  int   mismatches [CHAINS];
  int   compared [CHAINS];
  int   first_bad [CHAINS];

  initial begin
    int edges;
    int failing;
    edges = 0;
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_bad[chain] = -1;
    end

    repeat (LONGEST + EXTRA_CYCLES) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = edges;
            if (mismatches[chain] <= REPORT_LIMIT)
              $error("chain %0d, shift %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
          end
        end
        sent[chain][edges] = 1'($urandom);
        scan_in[chain] = sent[chain][edges];
      end
      @(posedge shift_clock);
      edges++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failing++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d", chain, LENGTH[chain],
                 mismatches[chain], compared[chain], first_bad[chain]);
      end
    end
    if (failing == 0)
      $display("SCAN SHIFT PASS: %0d chains of up to %0d flops, %0d shifts, every bit out as shifted in",
               CHAINS, LONGEST, edges);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains do not shift", failing, CHAINS);
    $finish;
  end

endmodule
