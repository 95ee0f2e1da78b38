// ===========================================================================
// reset_xcheck_tb.sv : control outputs known after every reset
// ===========================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_HALF       = 5.0;
  localparam real PCLK_HALF      = 10.0;
  localparam int  RESET_CYCLES   = 3;
  localparam int  SETTLE_CYCLES  = 200;
  localparam int  READY_LIMIT    = 2000;
  localparam int  WATCHDOG_NS    = 200000;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_THRESHOLD = 12'h004;
  localparam logic [11:0] REG_UNUSED    = 12'h0FC;

  // =========================================================================
  // Design
  // =========================================================================

  // Inputs start unknown. Each is driven to a known level before its reset
  // is released, so only the design's own state can leave an output unknown.
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'bx;
  logic          presetn = 1'bx;
  logic          run_valid = 1'bx;
  logic [31:0]   run_data = 'x;
  logic          desc_ready = 1'bx;
  logic          apb_psel = 1'bx;
  logic          apb_penable = 1'bx;
  logic          apb_pwrite = 1'bx;
  logic [11:0]   apb_paddr = 'x;
  logic [31:0]   apb_pwdata = 'x;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;

  logic          run_ready;
  logic          desc_valid;
  logic [127:0]  desc_data;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [15:0]   scan_out;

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

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // =========================================================================
  // Output checks
  // =========================================================================

  // core_checked and apb_checked are set once a domain's reset has been
  // asserted for a full cycle, and stay set through every later reset.
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;
  int   core_samples = 0;
  int   apb_samples = 0;
  int   errors = 0;

  always @(posedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(run_ready) || $isunknown(desc_valid)) begin
        errors++;
        $error("XCHECK %0t: run_ready %b, desc_valid %b", $time, run_ready, desc_valid);
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        errors++;
        $error("XCHECK %0t: apb_pready %b, apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // =========================================================================
  // APB access
  // =========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    // The access phase lasts until apb_pready, which may be low for a few
    // cycles after the release of presetn
    wait_cycles = 0;
    @(posedge pclk);
    while (apb_pready === 1'b0 && wait_cycles < 8) begin
      wait_cycles++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      errors++;
      $error("XCHECK APB access to %h: apb_pready %b", address, apb_pready);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_run_ready();
    int cycles;
    cycles = 0;
    while (run_ready !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > READY_LIMIT) begin
        errors++;
        $error("XCHECK run_ready not high %0d cycles after reset", READY_LIMIT);
        return;
      end
    end
    $display("XCHECK run_ready high %0d clk cycles after the wait began", cycles);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  logic [31:0] read_data;
  logic        error;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Both resets together, from unknown state
    #(3 * PCLK_HALF);
    rst_n       = 1'b0;
    presetn     = 1'b0;
    run_valid   = 1'b0;
    run_data    = '0;
    desc_ready  = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    @(posedge clk);
    core_checked = 1'b1;
    @(posedge pclk);
    apb_checked = 1'b1;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    $display("XCHECK both resets released at %0t", $time);

    apb_access(1'b0, REG_ID, 32'h0, read_data, error);
    $display("XCHECK ID reads %h, error %b", read_data, error);
    apb_access(1'b1, REG_THRESHOLD, 32'h0000_0001, read_data, error);
    apb_access(1'b0, REG_UNUSED, 32'h0, read_data, error);
    if (error !== 1'b1) begin
      errors++;
      $error("XCHECK unused address gave apb_pslverr %b", error);
    end
    wait_run_ready();
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("XCHECK core reset released at %0t", $time);
    apb_access(1'b0, REG_THRESHOLD, 32'h0, read_data, error);
    wait_run_ready();
    repeat (SETTLE_CYCLES) @(posedge clk);

    // APB reset alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    $display("XCHECK APB reset released at %0t", $time);
    apb_access(1'b0, REG_ID, 32'h0, read_data, error);
    repeat (SETTLE_CYCLES) @(posedge clk);

    $display("XCHECK %0d clk and %0d pclk samples of the control outputs", core_samples, apb_samples);
    if ($isunknown(desc_data) || $isunknown(apb_prdata)) begin
      $display("XCHECK note: data outputs hold unknown bits (desc_data %0d, apb_prdata %0d)",
               $countbits(desc_data, 'x, 'z), $countbits(apb_prdata, 'x, 'z));
    end
    if (errors != 0 || core_samples == 0 || apb_samples == 0) begin
      $error("XCHECK FAIL %0d errors", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("XCHECK FAIL watchdog expired");
    $finish;
  end

endmodule
