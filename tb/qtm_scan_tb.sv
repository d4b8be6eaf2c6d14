`timescale 1ns/1ps
// Scan shift through every chain of a stitched netlist, with SLICE defined for qtm_slice
module qtm_scan_tb;

`ifdef SLICE
  localparam int CHAINS = 49;
`else
  localparam int CHAINS = 9;
`endif
  localparam int LONGEST = 400;
  localparam int EXTRA = 64;

  logic                core_clk = 1'b0;
  logic                hclk = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Functional inputs are left open, since a shift must not depend on them.
`ifdef SLICE
  qtm_slice dut (
    .core_clk (core_clk),
    .hclk     (hclk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  qtm_pipe dut (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int                  length [CHAINS];
  logic [CHAINS-1:0]   pattern [LONGEST + EXTRA];
  int                  wrong [CHAINS];
  int                  checked [CHAINS];
  int                  first_wrong [CHAINS];
  string               lengths_file;
  int                  seed = 1;
  int                  state;
  logic [31:0]         draw;
  int                  cycles = 0;
  int                  failed = 0;
  logic                expected;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan_shift: no +lengths file");
    end
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    $readmemh(lengths_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      end
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
      wrong[chain] = 0;
      checked[chain] = 0;
      first_wrong[chain] = -1;
    end

    // pattern
    state = seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        draw = $random(state);
        pattern[cycle][chain] = draw[16];
      end
    end

    // Shift at 100 MHz
    // The bit applied before edge k leaves a chain of L flops after edge
    // k + L - 1, inverted once per flop. Flops start unknown, so a chain
    // shorter or longer than listed shows wrong or unknown bits.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #5;
      core_clk = 1'b1;
      hclk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[cycle - length[chain] + 1][chain] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      #1;
      core_clk = 1'b0;
      hclk = 1'b0;
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= EXTRA) begin
        if (length[chain][0]) begin
          $display("PASS  chain %0d, %0d flops, %0d bits, inverted", chain, length[chain], checked[chain]);
        end else begin
          $display("PASS  chain %0d, %0d flops, %0d bits, true", chain, length[chain], checked[chain]);
        end
      end else begin
        $display("FAIL  chain %0d, %0d flops, %0d of %0d bits wrong from cycle %0d", chain, length[chain],
                 wrong[chain], checked[chain], first_wrong[chain]);
        failed++;
      end
    end
    $display("scan_shift: %0d chains, %0d passed, %0d failed, seed %0d", CHAINS, CHAINS - failed, failed, seed);
    if (failed) begin
      $fatal(1, "scan_shift: FAIL");
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
