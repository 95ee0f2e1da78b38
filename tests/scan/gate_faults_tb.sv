// ===========================================================================
// gate_faults_tb.sv : scan patterns through the final netlist, with one
//                     stuck-at fault on a clock gate enable
// ===========================================================================

`timescale 1ns / 1ps

// The fault script writes three files into its work folder:
//   gate_faults_sites.svh  defines SITE_COUNT, the number of sampled sites
//   gate_faults_force.svh  a case on fault_id that forces one site: fault
//                          2i+1 is site i stuck at 0, 2i+2 stuck at 1
//   gate_faults_probe.svh  assigns the sites' values to probes, two bits a
//                          site: the site itself and the net that drives it

`include "gate_faults_sites.svh"

module gate_faults_tb;

  localparam int CHAINS       = 16;
  localparam int MAX_LENGTH   = 2048;
  localparam int MAX_PATTERNS = 64;
  localparam int PO_BITS      = 164;

  // Each load shifts this many cycles more than the longest chain, so that
  // every chain also shows, after its captured bits, the first bits of the
  // next pattern, which must leave after exactly the chain's length
  localparam int EXTRA_SHIFT  = 16;
  localparam int MAX_SHIFT    = MAX_LENGTH + EXTRA_SHIFT;

  // The shift clock is 25 MHz for both clock domains, as in the shift run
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

  logic          run_valid = 1'b0;
  logic [31:0]   run_data = '0;
  logic          desc_ready = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;

  logic          run_ready;
  logic          desc_valid;
  logic [127:0]  desc_data;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  shp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_valid   (run_valid),
    .run_ready   (run_ready),
    .run_data    (run_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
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
  // Settings
  // =========================================================================

  int           length [CHAINS];
  int           longest = 0;
  int           shift_cycles = 0;
  int           patterns = 0;
  int           fault_id = 0;
  int           drop = 0;
  longint       seed = 0;
  string        trace_name;
  string        ref_unload_name;
  string        ref_po_name;
  int           trace;

  // Reference of the fault-free run, read when the run may stop at the
  // first difference
  logic [15:0]  ref_unload [MAX_PATTERNS * MAX_SHIFT];
  logic [191:0] ref_po [MAX_PATTERNS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "FAULTSIM no +length_%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "FAULTSIM chain %0d length %0d out of range", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS) begin
      $fatal(1, "FAULTSIM +patterns=1..%0d must be given", MAX_PATTERNS);
    end
    if (!$value$plusargs("pattern_seed=%d", seed) || seed == 0) begin
      $fatal(1, "FAULTSIM a non-zero +pattern_seed must be given");
    end
    if (!$value$plusargs("fault=%d", fault_id) || fault_id < 0 || fault_id > 2 * `SITE_COUNT) begin
      $fatal(1, "FAULTSIM +fault=0..%0d must be given", 2 * `SITE_COUNT);
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "FAULTSIM no +trace given");
    end
    if ($value$plusargs("ref_unload=%s", ref_unload_name)) begin
      if (!$value$plusargs("ref_po=%s", ref_po_name)) begin
        $fatal(1, "FAULTSIM +ref_unload needs +ref_po");
      end
      $readmemh(ref_unload_name, ref_unload);
      $readmemh(ref_po_name, ref_po);
      drop = 1;
    end

    // The fault, present from time 0 to the end
`include "gate_faults_force.svh"
  end

  // =========================================================================
  // Patterns
  // =========================================================================

  // xorshift64: the same seed gives the same scan and input bits in every run
  longint unsigned state;

  function automatic longint unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [191:0] outputs();
    return {28'd0, run_ready, desc_valid, desc_data, apb_prdata, apb_pready, apb_pslverr};
  endfunction

  logic [15:0]                valid_mask [MAX_SHIFT];
  logic [15:0]                driven [MAX_SHIFT];
  int                         chain_compared [CHAINS];
  int                         chain_mismatches [CHAINS];
  logic [2*`SITE_COUNT-1:0]   probes;
  int                         differs = 0;

  // Unload of pattern p, cycle k: sample k leaves the flip-flop k places
  // before the end of each chain, so only chains longer than k carry a
  // captured bit
  task automatic unload(input int p, input int k);
    logic [15:0] seen;
    seen = scan_out;
    $fdisplay(trace, "U %0d %0d %04h", p, k, seen);
    if (drop && differs == 0 && ((seen ^ ref_unload[p * shift_cycles + k]) & valid_mask[k]) != 0) begin
      differs = 1;
      $fdisplay(trace, "D U %0d %0d %04h", p, k, (seen ^ ref_unload[p * shift_cycles + k]) & valid_mask[k]);
    end
  endtask

  // Sample k of any load, from a chain's length on, is the bit driven into
  // that chain a chain length earlier in the same load
  task automatic check_chains(input int k);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (k >= length[chain]) begin
        chain_compared[chain]++;
        if (scan_out[chain] !== driven[k - length[chain]][chain]) begin
          chain_mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    #1;
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "FAULTSIM cannot write %s", trace_name);
    end
    state = longint'(seed);
    shift_cycles = longest + EXTRA_SHIFT;
    for (int k = 0; k < shift_cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        valid_mask[k][chain] = (k < length[chain]);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_compared[chain]   = 0;
      chain_mismatches[chain] = 0;
    end
    $fdisplay(trace, "H fault %0d patterns %0d longest %0d shift %0d seed %0d", fault_id, patterns, longest,
              shift_cycles, seed);

    @(negedge clk);
    // Pattern p is shifted in while the response of pattern p - 1 leaves
    for (int p = 0; p <= patterns; p++) begin
      scan_en = 1'b1;
      for (int k = 0; k < shift_cycles; k++) begin
        if (p > 0) begin
          unload(p - 1, k);
        end
        check_chains(k);
        scan_in   = 16'(next_random());
        driven[k] = scan_in;
        @(negedge clk);
      end
      if (differs != 0) begin
        break;
      end
      if (p == patterns) begin
        break;
      end

      // Capture: scan_en low, test_mode high, random primary inputs (the
      // resets held inactive), both clocks pulsed once
      begin
        longint unsigned r0;
        longint unsigned r1;
        r0 = next_random();
        r1 = next_random();
        scan_en     = 1'b0;
        run_valid   = r0[0];
        run_data    = r0[32:1];
        desc_ready  = r0[33];
        apb_psel    = r0[34];
        apb_penable = r0[35];
        apb_pwrite  = r0[36];
        apb_paddr   = r0[48:37];
        apb_pwdata  = r1[31:0];
      end
      // Outputs are strobed just before the capture edge
      #(HALF_PERIOD - 1.0);
`include "gate_faults_probe.svh"
      $fdisplay(trace, "P %0d %048h", p, outputs());
      $fdisplay(trace, "S %0d %0h", p, probes);
      if (drop && differs == 0 && outputs() != ref_po[p]) begin
        differs = 1;
        $fdisplay(trace, "D P %0d %048h", p, outputs() ^ ref_po[p]);
      end
      @(negedge clk);
      if (differs != 0) begin
        break;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(trace, "C %0d %0d %0d", chain, chain_compared[chain], chain_mismatches[chain]);
    end
    $fdisplay(trace, "E %0s", differs ? "differs" : "complete");
    $fclose(trace);
    $display("FAULTSIM END fault %0d %0s", fault_id, differs ? "differs" : "complete");
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * HALF_PERIOD * ((MAX_PATTERNS + 1) * (MAX_LENGTH + 2) + 100));
    $fatal(1, "FAULTSIM watchdog expired");
  end

endmodule
