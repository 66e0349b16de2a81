// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every chain of the stitched netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 16;

  // Cycles compared at each scan_out once its chain is full: a walking one
  // in a run of zeros, then random bits
  localparam int Walk    = 64;
  localparam int Pattern = 2048;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  // Both clocks run at the shift period, edges aligned. Scan mode and the
  // enable stay asserted and both resets released for the whole run, so the
  // synchronizers are bypassed and every flop shifts.
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [63:0] fill_data = '0;
  logic        cur_valid = 1'b0;
  logic        cur_ready;
  logic [63:0] cur_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  motion_estimator dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .cur_valid   (cur_valid),
    .cur_ready   (cur_ready),
    .cur_data    (cur_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real period_ns = 20.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      cfg_clk  = ~cfg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  logic [31:0] chain_length [Chains];
  logic [31:0] chain_inverted [Chains];
  int          longest;

  // Bits driven into each chain, one a cycle, kept for the comparison
  bit          driven [Chains][$];

  int          compared [Chains];
  int          mismatches [Chains];
  int          unknown [Chains];
  int          walk_seen [Chains];

  task automatic load_chains();
    string lengths_file;
    string inversions_file;
    if (!$value$plusargs("chain_lengths=%s", lengths_file))
      $fatal(1, "SCAN FAIL: no +chain_lengths file");
    if (!$value$plusargs("chain_inversions=%s", inversions_file))
      $fatal(1, "SCAN FAIL: no +chain_inversions file");
    for (int chain = 0; chain < Chains; chain++) begin
      chain_length[chain]   = 'x;
      chain_inverted[chain] = 'x;
      walk_seen[chain]      = -1;
    end
    $readmemh(lengths_file, chain_length);
    $readmemh(inversions_file, chain_inverted);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0 || $isunknown(chain_inverted[chain]))
        $fatal(1, "SCAN FAIL: chain %0d has no length in %s", chain, lengths_file);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
  endtask

  // Bit that goes into a chain in a cycle: a one at cycle 0, zeros up to
  // the end of the walk, random after it
  function automatic bit stimulus(int cycle);
    if (cycle == 0)
      return 1'b1;
    if (cycle < Walk)
      return 1'b0;
    return 1'($urandom);
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge, half a period
  // from the shifting edge. The bit driven in cycle c must be seen at the
  // chain's scan_out in cycle c + length, and no earlier.
  int cycles;
  int failures;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_chains();
    cycles = longest + Pattern;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %.1f ns",
             Chains, longest, cycles, period_ns);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);

      for (int chain = 0; chain < Chains; chain++) begin
        int length;
        length = chain_length[chain];
        if ($isunknown(scan_out[chain])) begin
          if (cycle >= length)
            unknown[chain]++;
        end else if (scan_out[chain] != chain_inverted[chain][0] && walk_seen[chain] < 0) begin
          walk_seen[chain] = cycle;
        end
        if (cycle >= length && cycle < length + Pattern) begin
          bit expected;
          expected = driven[chain][cycle - length] ^ chain_inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit driven in cycle %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - length);
          end
        end
      end

      // Functional inputs toggle at random, since no input but scan_in may
      // reach a scan_out while shifting.
      for (int chain = 0; chain < Chains; chain++) begin
        bit value;
        value = stimulus(cycle);
        driven[chain].push_back(value);
        scan_in[chain] = value;
      end
      fill_valid  = 1'($urandom);
      fill_data   = {$urandom, $urandom};
      cur_valid   = 1'($urandom);
      cur_data    = {$urandom, $urandom};
      res_ready   = 1'($urandom);
      axi_awvalid = 1'($urandom);
      axi_awaddr  = 8'($urandom);
      axi_wvalid  = 1'($urandom);
      axi_wdata   = $urandom;
      axi_wstrb   = 4'($urandom);
      axi_bready  = 1'($urandom);
      axi_arvalid = 1'($urandom);
      axi_araddr  = 8'($urandom);
      axi_rready  = 1'($urandom);
    end

    // Verdict by chain
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      report_chain(chain);
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains shifted %0d bits each, every bit out after exactly its chain's length",
               Chains, Pattern);
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, Chains);
    $finish;
  end

  task automatic report_chain(int chain);
    string verdict;
    string seen;
    bit    good;
    good = mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] == Pattern
           && walk_seen[chain] == chain_length[chain];
    verdict = good ? "pass" : "FAIL";
    if (!good)
      failures++;
    seen = walk_seen[chain] < 0 ? "never" : $sformatf("%0d", walk_seen[chain]);
    $display("chain %2d  length %5d  walking one out after %5s cycles  compared %4d  mismatches %4d  unknown %4d  %s",
             chain, chain_length[chain], seen, compared[chain], mismatches[chain],
             unknown[chain], verdict);
  endtask

endmodule
