// ===========================================================================
// hull_tb.sv : hull engine command cycles and written chains
// ===========================================================================

`timescale 1ns / 1ps

module hull_side #(
  parameter int SIDE = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  localparam int COMMAND_LIMIT = 8192;
  localparam int FIELDS        = 26;
  localparam int STALL_LIMIT   = 2000;

  // =========================================================================
  // Engine and memories
  // =========================================================================

  logic          hull_valid = 1'b0;
  logic          hull_ready;
  logic          hull_kind = 1'b0;
  logic [5:0]    hull_slot = '0;
  logic [5:0]    hull_absorbed = '0;
  logic [5:0]    hull_y = '0;
  logic [7:0]    hull_left = '0;
  logic [7:0]    hull_right = '0;
  logic [8:0]    hull_shift_x = '0;
  logic [5:0]    hull_shift_y = '0;
  logic          hull_idle;
  logic          mem_en;
  logic          mem_we;
  logic [9:0]    mem_addr;
  logic [15:0]   mem_wdata;
  logic [15:0]   mem_rdata;
  logic          mem_take;
  logic [255:0]  slot_count;
  logic [63:0]   slot_half;
  logic          clock_enable;
  logic          hull_clk;
  logic [7:0]    p1_low;
  logic [7:0]    p1_high;

  shp_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (hull_clk)
  );

  shp_hull #(
    .SIDE (SIDE)
  ) u_hull (
    .clk           (hull_clk),
    .rst_n         (rst_n),
    .hull_valid    (hull_valid),
    .hull_ready    (hull_ready),
    .hull_kind     (hull_kind),
    .hull_slot     (hull_slot),
    .hull_absorbed (hull_absorbed),
    .hull_y        (hull_y),
    .hull_left     (hull_left),
    .hull_right    (hull_right),
    .hull_shift_x  (hull_shift_x),
    .hull_shift_y  (hull_shift_y),
    .hull_idle     (hull_idle),
    .mem_en        (mem_en),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_rdata     (mem_rdata),
    .mem_take      (mem_take),
    .slot_count    (slot_count),
    .slot_half     (slot_half),
    .clock_enable  (clock_enable)
  );

  // Port 1 belongs to the lanes and stays idle here
  shp_sram_1024x8 u_mem_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .p0_en       (mem_en),
    .p0_we       (mem_we),
    .p0_addr     (mem_addr),
    .p0_wdata    (mem_wdata[7:0]),
    .p0_rdata    (mem_rdata[7:0]),
    .p0_take     (mem_take),
    .p1_en       (1'b0),
    .p1_addr     (10'd0),
    .p1_rdata    (p1_low),
    .p1_take     (1'b0)
  );

  shp_sram_1024x8 u_mem_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .p0_en       (mem_en),
    .p0_we       (mem_we),
    .p0_addr     (mem_addr),
    .p0_wdata    (mem_wdata[15:8]),
    .p0_rdata    (mem_rdata[15:8]),
    .p0_take     (mem_take),
    .p1_en       (1'b0),
    .p1_addr     (10'd0),
    .p1_rdata    (p1_high),
    .p1_take     (1'b0)
  );

  // =========================================================================
  // Command list
  // =========================================================================

  // Each line: kind, slot, absorbed, y, left, right, shift_x, shift_y, gap,
  // then the expected vertex count and eight x, y pairs. A gap of -1 offers
  // the command while the one before is still in work.
  int command [COMMAND_LIMIT][FIELDS];
  int commands = 0;

  initial begin
    string path;
    int    handle;
    int    found;

    if (!$value$plusargs(SIDE == 0 ? "left=%s" : "right=%s", path))
      $fatal(1, "HULL no command list for side %0d", SIDE);
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "HULL cannot open %s", path);
    while (!$feof(handle) && commands < COMMAND_LIMIT) begin
      found = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                      command[commands][0], command[commands][1], command[commands][2],
                      command[commands][3], command[commands][4], command[commands][5],
                      command[commands][6], command[commands][7], command[commands][8],
                      command[commands][9], command[commands][10], command[commands][11],
                      command[commands][12], command[commands][13], command[commands][14],
                      command[commands][15], command[commands][16], command[commands][17],
                      command[commands][18], command[commands][19], command[commands][20],
                      command[commands][21], command[commands][22], command[commands][23],
                      command[commands][24], command[commands][25]);
      if (found == FIELDS)
        commands++;
      else if (found > 0)
        $fatal(1, "HULL side %0d line %0d has %0d fields", SIDE, commands + 1, found);
    end
    $fclose(handle);
  end

  // =========================================================================
  // Driver and measurement
  // =========================================================================

  // Everything is sampled at the falling edge. A command seen offered with
  // hull_ready high here is taken by the next rising edge, and hull_idle
  // seen high here rose at the last rising edge.
  int edges = 0;

  always @(posedge clk)
    if (rst_n)
      edges <= edges + 1;

  int   next_command = 0;
  int   active = 0;
  int   take_edge = 0;
  int   quiet = 0;
  int   stalled = 0;
  logic offered = 1'b0;
  logic taking = 1'b0;
  logic busy = 1'b0;

  int         dump_command = 0;
  int         dump_edge = 0;
  int         dump_count = 0;
  logic       dump_half = 1'b0;
  logic       dump_pending = 1'b0;

  initial begin
    done   = 1'b0;
    errors = 0;
  end

  // Chain readback
  task automatic read_chain(input int index, input int count, input logic half);
    int          slot;
    int          expected_count;
    logic [9:0]  address;
    logic [15:0] word;
    string       vertices;
    logic        differs;

    slot           = command[index][1];
    expected_count = command[index][9];
    vertices       = "";
    differs        = count != expected_count;
    for (int k = 0; k < count; k++) begin
      address  = {6'(slot), half, 3'(k)};
      word     = {u_mem_high.u_macro.mem[address], u_mem_low.u_macro.mem[address]};
      vertices = {vertices, $sformatf(" %0d,%0d", word[7:0], word[13:8])};
      if (k < expected_count &&
          (int'(word[7:0]) != command[index][10 + 2*k] || int'(word[13:8]) != command[index][11 + 2*k]))
        differs = 1'b1;
    end
    $display("CHAIN %0d %0d %0d %0d%s", SIDE, index, slot, count, vertices);
    if (differs) begin
      $display("HULL ERROR side %0d command %0d: chain of slot %0d differs from the list", SIDE, index, slot);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && !done) begin

      // Chain of the last finished command
      if (dump_pending && (edges >= dump_edge || (busy && hull_idle))) begin
        read_chain(dump_command, dump_count, dump_half);
        dump_pending = 1'b0;
      end

      // Finished command
      if (busy && hull_idle) begin
        $display("HULL %0d %0d %s %0d", SIDE, active, command[active][0] != 0 ? "join" : "grow",
                 edges - take_edge);
        busy         = 1'b0;
        quiet        = 0;
        dump_command = active;
        dump_count   = int'(slot_count[4*command[active][1] +: 4]);
        dump_half    = slot_half[command[active][1]];
        dump_edge    = edges + 2;
        dump_pending = 1'b1;
      end

      // Taken at the last edge
      if (taking) begin
        hull_valid = 1'b0;
        offered    = 1'b0;
        taking     = 1'b0;
        next_command++;
      end

      // Offer
      if (!offered && next_command < commands &&
          (command[next_command][8] < 0 || (!busy && quiet >= command[next_command][8]))) begin
        hull_kind     = command[next_command][0] != 0;
        hull_slot     = 6'(command[next_command][1]);
        hull_absorbed = 6'(command[next_command][2]);
        hull_y        = 6'(command[next_command][3]);
        hull_left     = 8'(command[next_command][4]);
        hull_right    = 8'(command[next_command][5]);
        hull_shift_x  = 9'(command[next_command][6]);
        hull_shift_y  = 6'(command[next_command][7]);
        hull_valid    = 1'b1;
        offered       = 1'b1;
      end

      if (offered && hull_ready) begin
        taking    = 1'b1;
        busy      = 1'b1;
        active    = next_command;
        take_edge = edges + 1;
      end

      if (!busy)
        quiet++;

      stalled = (busy || offered) ? stalled + 1 : 0;
      if (stalled > STALL_LIMIT) begin
        $display("HULL ERROR side %0d command %0d: no progress in %0d cycles", SIDE, next_command, STALL_LIMIT);
        errors++;
        done = 1'b1;
      end

      // End of the list
      if (next_command >= commands && !offered && !busy && !dump_pending) begin
        $write("SLOTS %0d", SIDE);
        for (int slot = 0; slot < 64; slot++)
          $write(" %0d", slot_count[4*slot +: 4]);
        $write("\n");
        done = 1'b1;
      end
    end
  end

endmodule

module hull_tb;

  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] done;
  int   errors [2];

  always #(HALF_PERIOD) clk = ~clk;

  for (genvar side = 0; side < 2; side++) begin : g_side
    hull_side #(
      .SIDE (side)
    ) u_side (
      .clk    (clk),
      .rst_n  (rst_n),
      .done   (done[side]),
      .errors (errors[side])
    );
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (done == 2'b11);
    @(negedge clk);
    if (errors[0] + errors[1] == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors[0] + errors[1]);
    $finish;
  end

endmodule
