// ===========================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int MAX_LENGTH   = 8192;
  localparam int EXTRA_CYCLES = 64;

  // The shift clock is 25 MHz for both clock domains
  localparam real HALF_PERIOD = 20.0;

  // =========================================================================
  // Design
  // =========================================================================

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  logic          run_ready;
  logic          desc_valid;
  logic [127:0]  desc_data;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  shp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_valid   (1'b0),
    .run_ready   (run_ready),
    .run_data    (32'd0),
    .desc_valid  (desc_valid),
    .desc_ready  (1'b0),
    .desc_data   (desc_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  // =========================================================================
  // Chain lengths and inversions from the netlist
  // =========================================================================

  int          length [CHAINS];
  logic [15:0] inverted = '0;
  int          longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN no +length_%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN chain %0d length %0d out of range", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    void'($value$plusargs("inverted=%h", inverted));
  end

  // =========================================================================
  // Stimulus and check
  // =========================================================================

  // Sample k of scan_out, taken at the falling edge after k rising edges,
  // must equal input k - length, because input k is driven after sample k
  // and taken by the first flip-flop at the next rising edge. Inputs before
  // the pattern are zero, so the chains are flushed first. The pattern is
  // longer than every chain and is shifted until all of it has come out.

  logic [15:0] driven [$];
  logic [15:0] lfsr [CHAINS];
  int          mismatches [CHAINS];
  int          compared [CHAINS];
  int          first_one [CHAINS];
  int          flush_cycles;
  int          total_cycles;
  int          failed = 0;

  function automatic logic [15:0] advance(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    #1;
    flush_cycles = longest + 8;
    total_cycles = flush_cycles + 2 * longest + EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 16'h8000 | 16'(chain * 16'h1357 + 1);
      mismatches[chain] = 0;
      compared[chain]   = 0;
      first_one[chain]  = -1;
    end
    $display("SCAN shifting %0d cycles, %0d of them flush", total_cycles, flush_cycles);

    driven.push_back('0);
    scan_in = '0;
    for (int cycle = 1; cycle <= total_cycles; cycle++) begin
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        logic expected;
        logic seen;
        source = cycle - length[chain];
        if (source < 0) begin
          continue;
        end
        expected = driven[source][chain] ^ inverted[chain];
        seen     = scan_out[chain] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
        if (first_one[chain] < 0 && cycle >= flush_cycles && seen === 1'b1) begin
          first_one[chain] = cycle - flush_cycles;
        end
      end

      // The first pattern bit of every chain is a one
      if (cycle >= flush_cycles) begin
        logic [15:0] bits;
        for (int chain = 0; chain < CHAINS; chain++) begin
          bits[chain] = lfsr[chain][15];
          lfsr[chain] = advance(lfsr[chain]);
        end
        scan_in = bits;
      end else begin
        scan_in = '0;
      end
      driven.push_back(scan_in);
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "ok";
      if (mismatches[chain] != 0 || first_one[chain] != length[chain] || compared[chain] == 0) begin
        verdict = "FAIL";
        failed++;
      end
      $display("SCAN chain %2d  length %5d  first pattern bit after %5d  compared %5d  mismatches %5d  %s",
               chain, length[chain], first_one[chain], compared[chain], mismatches[chain], verdict);
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * HALF_PERIOD * (3 * MAX_LENGTH + 1000));
    $fatal(1, "SCAN watchdog expired");
  end

endmodule
