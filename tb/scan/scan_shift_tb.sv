// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 1400;
  localparam int MARGIN = 128;
  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles;
  int longest;

  // Shift clock at 200 MHz on every clock pin
  always #(PERIOD_NS / 2) clk = ~clk;

`ifdef TOP_LEVEL
  gs_engine dut (
    .clk_core   (clk),
    .clk_ring   (clk),
    .rst_core_n (1'b1),
    .rst_ring_n (1'b1),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  gs_bank dut (
    .clk_core (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Read the chain lengths and inversions
  initial begin
    string path;
    int handle;
    int chain;
    int chain_length;
    int chain_inverting;
    int count;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE given");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot read %s", path);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, chain_length, chain_inverting) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inverting[chain] = chain_inverting != 0;
      end
    end
    $fclose(handle);
    longest = 0;
    count = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) begin
        $display("SCAN FAIL chain %0d has no length in %s", i, path);
        $finish;
      end
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("SCAN %0d chains, longest %0d flops, shifting %0d cycles at %.1f ns", CHAINS, longest, cycles, PERIOD_NS);
    $fflush;
  end

  // Draw a different random sequence for every chain
  initial begin
    int seed;
    seed = 32'h5ca7_0001;
    for (int i = 0; i < CHAINS; i++) begin
      for (int t = 0; t < MAX_CYCLES; t++) begin
        sent[i][t] = $random(seed);
      end
    end
  end

  // Find the input and chain length that the last bits came out after, to tell what is wrong
  function automatic int matching_length(int chain, int source, bit flip);
    int found;
    int matched;
    found = 0;
    for (int delay = 1; delay < cycles - 64 && found == 0; delay++) begin
      matched = 1;
      for (int e = cycles - 64; e < cycles && matched; e++) begin
        if (observed[chain][e] !== (sent[source][e + 1 - delay] ^ flip)) begin
          matched = 0;
        end
      end
      if (matched) begin
        found = delay;
      end
    end
    return found;
  endfunction

  task automatic diagnose(int chain);
    int found;
    found = 0;
    for (int source = 0; source < CHAINS && found == 0; source++) begin
      for (int flip = 0; flip < 2 && found == 0; flip++) begin
        found = matching_length(chain, source, flip[0]);
        if (found > 0) begin
          $display("SCAN chain %0d: scan_out follows scan_in of chain %0d through %0d flops, %0s",
                   chain, source, found, flip ? "inverting" : "not inverting");
        end
      end
    end
    if (found == 0) begin
      $display("SCAN chain %0d: scan_out follows no scan_in within %0d flops", chain, cycles - 64);
    end
  endtask

  // Shift: sample each output after the edge, then drive the next input
  initial begin
    int failed;
    int first_known;
    #1;
    for (int i = 0; i < CHAINS; i++) begin
      scan_in[i] = sent[i][0];
    end
    for (int e = 0; e < cycles; e++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][e] = scan_out[i];
        if (e + 1 >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== (sent[i][e + 1 - length[i]] ^ inverting[i])) begin
            errors[i]++;
          end
        end
        scan_in[i] = sent[i][e + 1];
      end
      if ((e + 1) % 200 == 0) begin
        $display("SCAN shifted %0d of %0d cycles", e + 1, cycles);
        $fflush;
      end
    end

    // Report every chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      first_known = -1;
      for (int e = 0; e < cycles && first_known < 0; e++) begin
        if (observed[i][e] !== 1'bx && observed[i][e] !== 1'bz) begin
          first_known = e + 1;
        end
      end
      if (errors[i] == 0 && checked[i] >= 64) begin
        $display("SCAN chain %0d PASS: %0d flops, %0s, %0d bits checked, first known output after %0d edges",
                 i, length[i], inverting[i] ? "inverting" : "not inverting", checked[i], first_known);
      end else begin
        failed++;
        $display("SCAN chain %0d FAIL: %0d of %0d bits wrong for %0d flops, %0s",
                 i, errors[i], checked[i], length[i], inverting[i] ? "inverting" : "not inverting");
        diagnose(i);
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
