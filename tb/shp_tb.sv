// ===========================================================================
// shp_tb.sv : self-checking top-level testbench of shp
// ===========================================================================

`timescale 1ns / 1ps

module shp_tb;

  // =========================================================================
  // Limits and command codes
  // =========================================================================

  localparam int STIM_DEPTH      = 262144;
  localparam int EXPECT_DEPTH    = 65536;
  localparam int GROUP_LIMIT     = 65536;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int RUN_STALL_LIMIT = 200000;
  localparam int APB_WAIT_LIMIT  = 1000;
  localparam int APB_RESET_WAITS = 5;
  localparam int FINAL_DRAIN     = 20000;
  localparam int FINAL_QUIET     = 1000;
  localparam int LANE_CYCLES     = 160;
  localparam int LATENCY_LIMIT   = 180;
  localparam int BUILT_LANES     = 2;
  localparam int MARK_LIMIT      = 256;

  // The end-word gate register is low in the cycle after an edge that
  // accepts a word and in the one after that, while the word is still in
  // the input buffer, so no end word is taken at those two edges
  localparam int GATE_CLOSED_EDGES = 2;

  // Input buffer of the run port, in words
  localparam int INPUT_BUFFER_WORDS = 2;

  // Earliest run_ready after a core release, in clk edges
  localparam int READY_EDGES      = 8;
  localparam int TEST_READY_EDGES = 4;

  localparam logic [7:0] OP_RUN          = 8'h00;
  localparam logic [7:0] OP_DRAIN        = 8'h01;
  localparam logic [7:0] OP_APB_WRITE    = 8'h02;
  localparam logic [7:0] OP_APB_CHECK    = 8'h03;
  localparam logic [7:0] OP_CORE_RESET   = 8'h04;
  localparam logic [7:0] OP_APB_RESET    = 8'h05;
  localparam logic [7:0] OP_BOTH_RESET   = 8'h06;
  localparam logic [7:0] OP_MARK_LATENCY = 8'h07;
  localparam logic [7:0] OP_WAIT_CONFIG  = 8'h08;
  localparam logic [7:0] OP_BACKPRESSURE = 8'h09;
  localparam logic [7:0] OP_MARK_ROW     = 8'h0A;
  localparam logic [7:0] OP_IDLE         = 8'h0B;
  localparam logic [7:0] OP_MARK_ACCEPT  = 8'h0C;
  localparam logic [7:0] OP_OFFER        = 8'h0D;

  // The last core reset of this run is applied in test mode
  localparam string TEST_MODE_RUN = "reset_core";

  localparam logic [11:0] REG_THRESHOLD    = 12'h004;
  localparam logic [11:0] REG_CONFIG_STATE = 12'h008;

  // =========================================================================
  // Ports of the design
  // =========================================================================

  logic         clk;
  logic         rst_n;
  logic         run_valid;
  logic         run_ready;
  logic [31:0]  run_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  // =========================================================================
  // Clocks
  // =========================================================================

  real clk_period_ns;
  real pclk_period_ns;
  real pclk_offset_ns;

  initial begin
    clk = 1'b0;
    clk_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The odd offset keeps the pclk edges wandering across the clk cycle, so
  // the crossings and resets meet every alignment.
  initial begin
    pclk = 1'b0;
    pclk_period_ns = 20.0;
    pclk_offset_ns = 3.7;
    void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset_ns));
    #(pclk_offset_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Edge counters
  int cycle;
  int pcycle;

  initial begin
    cycle = 0;
    pcycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // =========================================================================
  // Failure and watchdog
  // =========================================================================

  bit    failed;
  string test_name;
  int    command_index;
  int    watchdog_limit;
  int    test_mode_reset;

  // The run ends with a failing exit status. The caller is parked in case
  // the simulator finishes the time step first.
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("shp_tb: %s: %s (cycle %0d, command %0d)", test_name, reason, cycle, command_index + 1);
      $display("BENCH FAIL");
      $fatal(0);
    end
    forever @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog expired in %s", command_name(command_index)));
    end
  end

  // =========================================================================
  // Case files
  // =========================================================================

  logic [63:0]  stim     [STIM_DEPTH];
  logic [143:0] expected [EXPECT_DEPTH];
  int           stim_count;
  int           expected_count;

  // Groups in closing order
  int          entry_order    [EXPECT_DEPTH];
  bit          entry_taken    [EXPECT_DEPTH];
  int          number_start   [GROUP_LIMIT];
  int          group_number   [GROUP_LIMIT];
  int          group_first    [GROUP_LIMIT];
  int          group_size     [GROUP_LIMIT];
  int          group_received [GROUP_LIMIT];
  bit          group_closed   [GROUP_LIMIT];
  int          group_closing  [GROUP_LIMIT];
  bit          group_dropped  [GROUP_LIMIT];
  bit          group_flushed  [GROUP_LIMIT];
  bit          group_tall     [GROUP_LIMIT];
  bit          group_row      [GROUP_LIMIT];
  logic [10:0] group_line     [GROUP_LIMIT];
  int          group_count;

  function automatic string command_name(input int index);
    if (index < 0) return "the first reset";
    if (index >= stim_count) return "the final drain";
    case (stim[index][63:56])
      OP_RUN:          return "RUN";
      OP_DRAIN:        return "DRAIN";
      OP_APB_WRITE:    return "APB_WRITE";
      OP_APB_CHECK:    return "APB_CHECK";
      OP_CORE_RESET:   return "CORE_RESET";
      OP_APB_RESET:    return "APB_RESET";
      OP_BOTH_RESET:   return "BOTH_RESET";
      OP_MARK_LATENCY: return "MARK_LATENCY";
      OP_WAIT_CONFIG:  return "WAIT_CONFIG";
      OP_BACKPRESSURE: return "BACKPRESSURE";
      OP_MARK_ROW:     return "MARK_ROW";
      OP_IDLE:         return "IDLE";
      OP_MARK_ACCEPT:  return "MARK_ACCEPT";
      OP_OFFER:        return "OFFER";
      default:         return "an unknown command";
    endcase
  endfunction

  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  task automatic load_cases();
    string       stim_path;
    string       expected_path;
    longint      budget;
    int          number;
    int          slot;
    bit          have_line;
    logic [10:0] line;
    logic [127:0] value;

    // File names
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    stim_path = {"tests/cases/", test_name, ".stim"};
    expected_path = {"tests/cases/", test_name, ".exp"};
    open_check(stim_path);
    open_check(expected_path);

    // Stimulus up to its end line
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    $readmemh(stim_path, stim);
    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i] === {64{1'b1}}) begin
        stim_count = i;
        break;
      end
      if ($isunknown(stim[i]) || stim[i][63:56] > OP_OFFER) begin
        fail($sformatf("%s line %0d is not a command", stim_path, i + 1));
      end
    end
    if (stim_count < 0) fail($sformatf("%s has no end line", stim_path));

    // Core reset in test mode
    test_mode_reset = -1;
    if (test_name == TEST_MODE_RUN) begin
      for (int i = 0; i < stim_count; i++) begin
        if (stim[i][63:56] == OP_CORE_RESET) test_mode_reset = i;
      end
      if (test_mode_reset < 0) fail("no core reset to apply in test mode");
    end

    // Expected descriptors up to their end line
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = '0;
    $readmemh(expected_path, expected);
    expected_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expected[i] === {144{1'b1}}) begin
        expected_count = i;
        break;
      end
      if ($isunknown(expected[i])) fail($sformatf("%s line %0d is not a number", expected_path, i + 1));
    end
    if (expected_count < 0) fail($sformatf("%s has no end line", expected_path));

    // Sort the entries by group number
    for (int n = 0; n < GROUP_LIMIT; n++) number_start[n] = 0;
    for (int i = 0; i < expected_count; i++) begin
      number = int'(expected[i][143:128]);
      number_start[number] = number_start[number] + 1;
      entry_taken[i] = 1'b0;
    end
    group_count = 0;
    slot = 0;
    for (int n = 0; n < GROUP_LIMIT; n++) begin
      if (number_start[n] != 0) begin
        group_number[group_count] = n;
        group_first[group_count] = slot;
        group_size[group_count] = number_start[n];
        group_received[group_count] = 0;
        group_closed[group_count] = 1'b0;
        group_dropped[group_count] = 1'b0;
        group_row[group_count] = 1'b0;
        slot = slot + number_start[n];
        number_start[n] = group_first[group_count];
        group_count = group_count + 1;
      end
    end
    for (int i = 0; i < expected_count; i++) begin
      number = int'(expected[i][143:128]);
      entry_order[number_start[number]] = i;
      number_start[number] = number_start[number] + 1;
    end

    // Closing line of each group
    // A group closes at the end of line first_line + height, or at the next
    // flush line when its objects carry the flushed flag. Heights saturated
    // at 127 only bound the line from below.
    for (int g = 0; g < group_count; g++) begin
      group_flushed[g] = expected[entry_order[group_first[g]]][127];
      group_tall[g] = 1'b0;
      group_line[g] = '0;
      have_line = 1'b0;
      for (int k = 0; k < group_size[g]; k++) begin
        value = expected[entry_order[group_first[g] + k]][127:0];
        if (value[127] != group_flushed[g]) begin
          fail($sformatf("expected group %0d mixes flushed and unflushed objects", group_number[g]));
        end
        if (!value[127] && value[41:35] != 7'd127) begin
          line = value[34:24] + 11'(value[41:35]);
          if (have_line && line != group_line[g]) begin
            fail($sformatf("expected group %0d closes on two lines", group_number[g]));
          end
          group_line[g] = line;
          have_line = 1'b1;
        end
      end
      if (!group_flushed[g] && !have_line) begin
        group_tall[g] = 1'b1;
        group_line[g] = expected[entry_order[group_first[g]]][34:24];
      end
    end

    // Watchdog from the stimulus' own waits
    budget = longint'(WATCHDOG_CYCLES);
    for (int i = 0; i < stim_count; i++) begin
      case (stim[i][63:56])
        OP_WAIT_CONFIG, OP_APB_RESET, OP_BOTH_RESET:
          budget = budget + 16 + longint'(real'(stim[i][55:32]) * pclk_period_ns / clk_period_ns + 1.0);
        default:
          budget = budget + 16 + longint'(stim[i][55:32]);
      endcase
    end
    if (budget > 64'd2000000000) budget = 2000000000;
    watchdog_limit = int'(budget);
    void'($value$plusargs("timeout_cycles=%d", watchdog_limit));
  endtask

  // =========================================================================
  // Descriptor bookkeeping
  // =========================================================================

  int  current_group;
  int  next_close;
  int  pending;
  int  received_total;
  int  dropped_groups;
  logic [15:0] line_number;

  // Latency marks waiting for their end word
  int  mark_count;
  int  mark_position [MARK_LIMIT];
  int  mark_cycles   [MARK_LIMIT];
  bit  mark_pending  [MARK_LIMIT];

  // Marked closures whose descriptor is awaited
  bit           armed_live     [MARK_LIMIT];
  logic [127:0] armed_value    [MARK_LIMIT];
  int           armed_start    [MARK_LIMIT];
  int           armed_offer    [MARK_LIMIT];
  int           armed_expected [MARK_LIMIT];
  bit           armed_bound    [MARK_LIMIT];
  int           armed_count;
  int           marks_checked;
  int           marks_bound;
  int           latency_max;
  int           offer_latency_max;
  bit           latency_seen;

  // Exact acceptance edge of the next word
  bit  accept_marked;
  bit  accept_at_once;
  int  accept_wanted;
  int  accepts_checked;
  int  last_end_cycle;

  // Run port history for the end-word gate
  int  last_accept_cycle;
  int  words_after_end;

  int  row_first_cycle;
  int  row_max;
  bit  row_seen;
  int  lanes;
  int  row_limit;

  function automatic int find_in_group(input int g, input logic [127:0] value);
    int entry;
    for (int k = 0; k < group_size[g]; k++) begin
      entry = entry_order[group_first[g] + k];
      if (!entry_taken[entry] && expected[entry][127:0] == value) return entry;
    end
    return -1;
  endfunction

  function automatic bit closes_here(input int g, input logic [15:0] line, input bit flush);
    logic [10:0] distance;
    if (group_flushed[g]) return flush;
    if (flush) return 1'b0;
    if (group_tall[g]) begin
      if (line < 16'd2048 && line[10:0] < group_line[g]) return 1'b0;
      distance = line[10:0] - group_line[g];
      return distance >= 11'd127;
    end
    return line[10:0] == group_line[g];
  endfunction

  // Line end seen at the run port
  task automatic end_line(input bit flush);
    if (next_close < group_count && closes_here(next_close, line_number, flush)) begin
      group_closed[next_close] = 1'b1;
      group_closing[next_close] = cycle;
      pending = pending + group_size[next_close];
      next_close = next_close + 1;
    end
    line_number = flush ? 16'd0 : line_number + 16'd1;
  endtask

  // A group of objects 127 lines or taller may be taken as closed before its
  // true closing line. A DRAIN that counts fewer groups opens it again.
  task automatic reopen_tall(input int closed);
    while (next_close > closed && next_close > current_group && group_tall[next_close - 1]
           && group_received[next_close - 1] == 0) begin
      next_close = next_close - 1;
      group_closed[next_close] = 1'b0;
      pending = pending - group_size[next_close];
    end
  endtask

  // Core reset: closed groups still incomplete are no longer expected
  task automatic drop_open_groups();
    for (int g = current_group; g < next_close; g++) begin
      if (!group_dropped[g] && group_received[g] < group_size[g]) begin
        group_dropped[g] = 1'b1;
        pending = pending - (group_size[g] - group_received[g]);
        dropped_groups = dropped_groups + 1;
      end
    end
    current_group = next_close;
    line_number = '0;
    for (int m = 0; m < MARK_LIMIT; m++) armed_live[m] = 1'b0;
    armed_count = 0;
    mark_count = 0;
    accept_marked = 1'b0;
    last_end_cycle = -1;
  endtask

  task automatic take_descriptor(input logic [127:0] value);
    int entry;
    int later;
    int g;

    if (current_group >= group_count) begin
      fail($sformatf("unexpected descriptor %h after every expected group", value));
    end
    g = current_group;
    entry = find_in_group(g, value);
    if (entry < 0) begin
      later = -1;
      for (int h = g + 1; h < group_count && later < 0; h++) begin
        if (find_in_group(h, value) >= 0) later = h;
      end
      if (later >= 0) begin
        fail($sformatf("descriptor %h of group %0d came before group %0d was complete (%0d of %0d)",
                       value, group_number[later], group_number[g], group_received[g], group_size[g]));
      end
      fail($sformatf("unexpected descriptor %h while group %0d waits for %0d more",
                     value, group_number[g], group_size[g] - group_received[g]));
    end
    // A descriptor taken in the edge that accepts the end word cannot be an
    // answer to it, whichever process runs first in that edge.
    if (!group_closed[g] || group_closing[g] >= cycle) begin
      fail($sformatf("descriptor %h of group %0d came before the line that closes it ended",
                     value, group_number[g]));
    end

    entry_taken[entry] = 1'b1;
    group_received[g] = group_received[g] + 1;
    pending = pending - 1;
    received_total = received_total + 1;

    // Row clear time
    if (group_row[g]) begin
      if (group_received[g] == 1) row_first_cycle = cycle;
      if (group_received[g] == group_size[g]) begin
        if (!row_seen || cycle - row_first_cycle + LANE_CYCLES > row_max) begin
          row_max = cycle - row_first_cycle + LANE_CYCLES;
        end
        row_seen = 1'b1;

        // Each lane measures one object in LANE_CYCLES
        row_limit = LANE_CYCLES * ((group_size[g] + lanes - 1) / lanes);
        if (cycle - row_first_cycle + LANE_CYCLES > row_limit) begin
          fail($sformatf("row of %0d closures cleared in %0d cycles, above %0d for %0d lanes", group_size[g],
                         cycle - row_first_cycle + LANE_CYCLES, row_limit, lanes));
        end
      end
    end

    while (current_group < group_count
           && (group_dropped[current_group] || group_received[current_group] == group_size[current_group])) begin
      current_group = current_group + 1;
    end
  endtask

  // =========================================================================
  // Port monitors
  // =========================================================================

  bit           hold_valid;
  logic [127:0] hold_data;
  int           core_release_cycle;
  int           apb_release_pcycle;
  bit           copy_waiting;
  bit           copy_cut;
  int           cut_check_cycle;
  int           ready_edges;
  logic [31:0]  ready_pattern;
  logic [31:0]  ready_pattern_live;
  bit           gate_end;

  // Core side, sampled before the edge takes effect
  always @(posedge clk) begin
    if (cycle >= 2) begin
      if (rst_n !== 1'b1) begin
        if (run_ready !== 1'b0 || desc_valid !== 1'b0) begin
          fail($sformatf("run_ready %b and desc_valid %b while rst_n is low", run_ready, desc_valid));
        end
      end else begin
        if ($isunknown({run_ready, desc_valid})) begin
          fail($sformatf("run_ready %b or desc_valid %b unknown", run_ready, desc_valid));
        end
        if (desc_valid && $isunknown(desc_data)) begin
          fail($sformatf("desc_data %h unknown while desc_valid is high", desc_data));
        end
        if (hold_valid && !(desc_valid && desc_data == hold_data)) begin
          fail($sformatf("descriptor %h changed to %h (valid %b) while desc_ready was low",
                         hold_data, desc_data, desc_valid));
        end

        // First configuration copy after a core reset
        if (run_ready && copy_waiting) begin
          ready_edges = test_mode === 1'b1 ? TEST_READY_EDGES : READY_EDGES;
          if (copy_cut) fail("run_ready rose while presetn held back the first configuration copy");
          if (cycle - core_release_cycle < ready_edges) begin
            fail($sformatf("run_ready rose at clk edge %0d after the release, edge %0d is the earliest",
                           cycle - core_release_cycle, ready_edges));
          end
          copy_waiting = 1'b0;
        end
        if (copy_waiting && cycle == cut_check_cycle) copy_cut = 1'b1;

        // End-word gate (Cavelo-SHP Interfaces, section 2.3)
        // With no end word offered run_ready is the buffer flag alone, which
        // is low only while the two-word input buffer is full. The gate takes
        // an end word only into an empty buffer and an empty checked-word
        // register, so the end word leaves the buffer at the next edge and
        // only the words after it count.
        gate_end = run_valid === 1'b1 && (run_data[24] === 1'b1 || run_data[25] === 1'b1);
        if (!copy_waiting && run_ready === 1'b0 && !gate_end && words_after_end < INPUT_BUFFER_WORDS) begin
          fail($sformatf("run_ready low with no end word offered and the input buffer not full (%0d of %0d words)",
                         words_after_end, INPUT_BUFFER_WORDS));
        end
        if (run_valid === 1'b1 && run_ready === 1'b1) begin
          if (gate_end) begin
            if (cycle - last_accept_cycle <= GATE_CLOSED_EDGES) begin
              fail($sformatf("end word taken at edge %0d after the word before, while the gate is closed",
                             cycle - last_accept_cycle));
            end
            words_after_end = 0;
          end else begin
            words_after_end = words_after_end + 1;
          end
          last_accept_cycle = cycle;
        end

        // Closure latency, exact for every marked closure
        if (armed_count != 0) begin
          for (int m = 0; m < MARK_LIMIT; m++) begin
            if (armed_live[m] && desc_valid && desc_data == armed_value[m] && cycle > armed_start[m]) begin
              armed_live[m] = 1'b0;
              armed_count = armed_count - 1;
              marks_checked = marks_checked + 1;
              if (armed_bound[m]) begin
                if (!latency_seen || cycle - armed_start[m] > latency_max) latency_max = cycle - armed_start[m];
                if (!latency_seen || cycle - armed_offer[m] > offer_latency_max) begin
                  offer_latency_max = cycle - armed_offer[m];
                end
                latency_seen = 1'b1;
                marks_bound = marks_bound + 1;
              end
              if (cycle - armed_start[m] != armed_expected[m]) begin
                fail($sformatf("closure latency of %0d cycles, exactly %0d expected (descriptor %h)",
                               cycle - armed_start[m], armed_expected[m], armed_value[m]));
              end
            end else if (armed_live[m] && cycle - armed_start[m] >= armed_expected[m]) begin
              fail($sformatf("no descriptor %h %0d cycles after the marked end word", armed_value[m],
                             armed_expected[m]));
            end
          end
        end

        if (desc_valid && desc_ready) take_descriptor(desc_data);
      end
    end
    hold_valid <= rst_n === 1'b1 && desc_valid === 1'b1 && desc_ready === 1'b0;
    hold_data <= desc_data;
  end

  // APB side
  // The read data and error outputs are registers, so they answer a low
  // apb_psel from the following edge on.
  bit apb_was_selected;

  always @(posedge pclk) begin
    if (pcycle >= 2) begin
      if (presetn !== 1'b1) begin
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b while presetn is low", apb_pready));
      end else if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
      end
      if (!apb_was_selected && (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)) begin
        fail($sformatf("apb_prdata %h and apb_pslverr %b while apb_psel is low", apb_prdata, apb_pslverr));
      end
    end
    apb_was_selected <= apb_psel !== 1'b0;
  end

  // Backpressure pattern
  // A new pattern is taken at a rising edge and applied from the next
  // falling one, so it never races the sequencer's falling-edge writes.
  always @(posedge clk) ready_pattern_live <= ready_pattern;
  always @(negedge clk) desc_ready = ready_pattern_live[cycle % 32];

  // =========================================================================
  // Drivers
  // =========================================================================

  // The sequencer drives on falling edges and remembers where it stands, so
  // a command that follows a reset starts in the first cycle after it.
  typedef enum {AT_NONE, AT_CLK_FALL, AT_PCLK_FALL} edge_t;
  edge_t aligned;
  realtime aligned_time;

  task automatic clk_fall();
    @(negedge clk);
    aligned = AT_CLK_FALL;
    aligned_time = $realtime;
  endtask

  task automatic pclk_fall();
    @(negedge pclk);
    aligned = AT_PCLK_FALL;
    aligned_time = $realtime;
  endtask

  task automatic clk_rise();
    @(posedge clk);
    aligned = AT_NONE;
  endtask

  task automatic pclk_rise();
    @(posedge pclk);
    aligned = AT_NONE;
  endtask

  task automatic to_clk_fall();
    if (!(aligned == AT_CLK_FALL && aligned_time == $realtime)) clk_fall();
  endtask

  task automatic to_pclk_fall();
    if (!(aligned == AT_PCLK_FALL && aligned_time == $realtime)) pclk_fall();
  endtask

  // Word accepted at the run port
  // Latency marks wait through the runs before the end word of their line,
  // so a closing line may hold runs of objects that stay open. Each mark
  // names one descriptor of the group that the end word closes, found again
  // at the port by its content, since the order within a line is free.
  task automatic word_accepted(input logic [31:0] word, input int stall);
    bit is_end;
    bit flush;
    bit marked;
    int closed_before;
    int entry;
    int free;

    is_end = word[31:27] == 5'd0 && (word[25] || word[24]);
    flush = is_end && word[25] && word[26];
    marked = mark_count != 0 && is_end;
    closed_before = next_close;
    if (is_end) end_line(flush);

    if (accept_marked) begin
      accept_marked = 1'b0;
      if (accept_at_once) begin
        if (stall != 0) fail($sformatf("word %h held for %0d edges, it must be taken at once", word, stall));
      end else begin
        if (last_end_cycle < 0) fail("MARK_ACCEPT with no end word taken before it");
        if (cycle - last_end_cycle != accept_wanted) begin
          fail($sformatf("word %h taken %0d edges after the end word before, exactly %0d expected", word,
                         cycle - last_end_cycle, accept_wanted));
        end
      end
      accepts_checked = accepts_checked + 1;
    end
    if (word[25] || word[24]) last_end_cycle = cycle;

    if (marked) begin
      if (next_close == closed_before) fail("the marked end word closes no expected group");
      for (int k = 0; k < mark_count; k++) begin
        if (mark_position[k] >= group_size[closed_before]) begin
          fail($sformatf("mark of descriptor %0d, but the marked end word closes %0d objects", mark_position[k],
                         group_size[closed_before]));
        end
        entry = entry_order[group_first[closed_before] + mark_position[k]];
        free = -1;
        for (int m = 0; m < MARK_LIMIT; m++) begin
          if (armed_live[m] && armed_value[m] == expected[entry][127:0]) begin
            fail($sformatf("two marked closures give descriptor %h", expected[entry][127:0]));
          end
          if (!armed_live[m] && free < 0) free = m;
        end
        if (free < 0) fail($sformatf("more than %0d marked closures at once", MARK_LIMIT));
        armed_live[free] = 1'b1;
        armed_value[free] = expected[entry][127:0];
        armed_start[free] = cycle;
        armed_offer[free] = cycle - stall;
        armed_expected[free] = mark_cycles[k];
        armed_bound[free] = !mark_pending[k];
        armed_count = armed_count + 1;
      end
      mark_count = 0;
    end
  endtask

  // Run-port probe within one cycle
  // The gate is combinational from run_valid and run_data[25:24] alone. While
  // the clock is low the offered end word is varied and put back, and each
  // variant's run_ready must follow the rule of the interface specification.
  task automatic probe_gate(input logic [31:0] word);
    real  step;
    logic offered;
    logic idle;
    logic plain;
    logic reserved;
    logic both;

    step = clk_period_ns / 16.0;
    #(step);
    offered = run_ready;
    run_valid = 1'b0;
    #(step);
    idle = run_ready;
    run_valid = 1'b1;
    run_data = word & ~32'h0300_0000;
    #(step);
    plain = run_ready;
    run_data = word ^ 32'hF800_0000;
    #(step);
    reserved = run_ready;
    run_data = word | 32'h0300_0000;
    #(step);
    both = run_ready;
    run_data = word;
    #(step);

    if (rst_n === 1'b1) begin
      if (idle !== plain) begin
        fail($sformatf("run_ready %b with run_valid low but %b for word %h without its end bits", idle, plain,
                       word));
      end
      if (reserved !== offered || both !== offered) begin
        fail($sformatf("run_ready %b for end word %h, %b with its reserved bits inverted, %b with both end bits",
                       offered, word, reserved, both));
      end
      if (offered === 1'b1 && idle !== 1'b1) begin
        fail($sformatf("run_ready high for end word %h but low with run_valid low", word));
      end
      if (!copy_waiting && idle !== 1'b1 && words_after_end < INPUT_BUFFER_WORDS) begin
        fail($sformatf("run_ready low with run_valid low and the input buffer not full (%0d of %0d words)",
                       words_after_end, INPUT_BUFFER_WORDS));
      end
    end
  endtask

  // The end word is probed in the cycle in which it is first offered
  task automatic run_word(input int gap, input logic [31:0] word);
    logic [63:0] next;
    int          stall;

    to_clk_fall();
    if (gap > 0) begin
      run_valid = 1'b0;
      repeat (gap) clk_fall();
    end
    run_valid = 1'b1;
    run_data = word;
    if (word[25] || word[24]) probe_gate(word);
    stall = 0;
    forever begin
      clk_rise();
      if (run_ready === 1'b1) break;
      stall = stall + 1;
      if (stall >= RUN_STALL_LIMIT) fail($sformatf("run_ready stayed low for %0d cycles", stall));
    end
    word_accepted(word, stall);

    // Valid stays high only into a following word without gap
    clk_fall();
    next = command_index + 1 < stim_count ? stim[command_index + 1] : '1;
    if (!(next[63:56] == OP_RUN && next[55:32] == 24'd0)) run_valid = 1'b0;
  endtask

  // An end word that the gate holds is offered and withdrawn untaken
  task automatic offer_word(input int count, input logic [31:0] word);
    if (!(word[25] || word[24])) fail($sformatf("OFFER of word %h, which is no end word", word));
    to_clk_fall();
    run_valid = 1'b1;
    run_data = word;
    for (int k = 1; k <= count; k++) begin
      probe_gate(word);
      clk_rise();
      if (run_ready === 1'b1) begin
        fail($sformatf("end word %h taken at edge %0d of its offer, the gate must hold it for %0d", word, k,
                       count));
      end
      clk_fall();
    end
    run_valid = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int  waits;
    bit  error_expected;
    logic error;

    to_pclk_fall();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    pclk_fall();
    apb_penable = 1'b1;

    // Access phase
    waits = 0;
    forever begin
      pclk_rise();
      if (apb_pready === 1'b1) break;
      if (pcycle - apb_release_pcycle > APB_RESET_WAITS) begin
        fail($sformatf("APB wait state at 0x%03h outside the cycles after presetn", address));
      end
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) fail($sformatf("APB transfer at 0x%03h never completed", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;

    // Error response from the register map
    case (address)
      12'h000, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020: error_expected = write;
      REG_THRESHOLD:                                                   error_expected = 1'b0;
      default:                                                         error_expected = 1'b1;
    endcase
    if (error !== error_expected) begin
      fail($sformatf("apb_pslverr %b on %s at 0x%03h, %b expected", error, write ? "write" : "read",
                     address, error_expected));
    end
    if (!write && $isunknown(rdata)) fail($sformatf("apb_prdata %h unknown at 0x%03h", rdata, address));
    if (write && rdata !== 32'h0) fail($sformatf("apb_prdata %h in a write at 0x%03h", rdata, address));

    pclk_fall();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Release bookkeeping
  // A copy that has not landed when presetn falls is lost. It had landed
  // only if run_ready is high after the first clk edge that follows, and
  // otherwise the core waits for the copy sent after the presetn release.
  task automatic core_asserted();
    copy_waiting = 1'b1;
    drop_open_groups();
    last_accept_cycle = -100;
    words_after_end = 0;
  endtask

  task automatic core_released();
    core_release_cycle = cycle;
  endtask

  task automatic apb_asserted();
    if (copy_waiting) cut_check_cycle = cycle + 1;
  endtask

  task automatic apb_released();
    apb_release_pcycle = pcycle;
    if (copy_cut) begin
      copy_cut = 1'b0;
      core_release_cycle = cycle;
    end
  endtask

  // In test mode the release synchronizers are bypassed, so the core leaves
  // reset with the pin. The mode then stays on to the end of the run.
  task automatic core_reset(input int count, input bit in_test_mode);
    to_clk_fall();
    if (in_test_mode) test_mode = 1'b1;
    rst_n = 1'b0;
    core_asserted();
    repeat (count) clk_fall();
    rst_n = 1'b1;
    core_released();
  endtask

  task automatic apb_reset(input int count);
    presetn = 1'b0;
    apb_asserted();
    repeat (count) pclk_fall();
    presetn = 1'b1;
    apb_released();
  endtask

  // Both resets are released in the first free falling edge of each clock,
  // the core first, so the APB side can take a transfer at once.
  task automatic both_reset(input int count);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_asserted();
    copy_cut = 1'b1;
    if (clk_period_ns > pclk_period_ns) begin
      repeat (count) clk_fall();
    end else begin
      repeat (count) pclk_fall();
    end
    to_clk_fall();
    rst_n = 1'b1;
    core_released();
    pclk_fall();
    presetn = 1'b1;
    apb_released();
  endtask

  // Checked on falling edges, after the monitor has taken the rising one
  task automatic drain(input int count, input string where);
    int deadline;
    deadline = cycle + count;
    to_clk_fall();
    while (pending != 0) begin
      if (cycle >= deadline || current_group >= group_count) begin
        fail($sformatf("%s: %0d descriptors missing, group %0d has %0d of %0d", where, pending,
                       group_number[current_group], group_received[current_group],
                       group_size[current_group]));
      end
      clk_fall();
    end
  endtask

  task automatic wait_config(input int count);
    int deadline;
    logic [31:0] state;
    deadline = pcycle + count;
    forever begin
      apb_transfer(1'b0, REG_CONFIG_STATE, 32'h0, state);
      if (state[0] == 1'b0) break;
      if (pcycle >= deadline) fail("CONFIG_STATE.PENDING stayed set");
    end
  endtask

  // =========================================================================
  // Sequencer
  // =========================================================================

  initial begin : sequencer
    logic [7:0]  opcode;
    int          count;
    logic [31:0] data;
    logic [31:0] rdata;

    // Bench state
    failed = 1'b0;
    test_name = "?";
    command_index = -1;
    stim_count = 0;
    watchdog_limit = WATCHDOG_CYCLES;
    test_mode_reset = -1;
    apb_was_selected = 1'b1;
    hold_valid = 1'b0;
    hold_data = '0;
    core_release_cycle = -100;
    apb_release_pcycle = -100;
    copy_waiting = 1'b1;
    copy_cut = 1'b1;
    cut_check_cycle = -100;
    ready_pattern = '1;
    ready_pattern_live = '1;

    // Inputs at rest, both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    run_valid = 1'b0;
    run_data = '0;
    desc_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    aligned = AT_NONE;
    aligned_time = 0.0;

    current_group = 0;
    next_close = 0;
    pending = 0;
    received_total = 0;
    dropped_groups = 0;
    line_number = '0;
    mark_count = 0;
    for (int m = 0; m < MARK_LIMIT; m++) armed_live[m] = 1'b0;
    armed_count = 0;
    marks_checked = 0;
    marks_bound = 0;
    latency_max = 0;
    offer_latency_max = 0;
    latency_seen = 1'b0;
    accept_marked = 1'b0;
    accept_at_once = 1'b0;
    accept_wanted = 0;
    accepts_checked = 0;
    last_end_cycle = -1;
    last_accept_cycle = -100;
    words_after_end = 0;
    row_first_cycle = 0;
    row_max = 0;
    row_seen = 1'b0;
    row_limit = 0;
    lanes = BUILT_LANES;
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes < 1) fail("+lanes must be at least 1");

    // Case files while the first reset is held, once both clocks run
    pclk_fall();
    load_cases();

    // Release after the first reset
    repeat (4) pclk_fall();
    to_clk_fall();
    rst_n = 1'b1;
    core_released();
    pclk_fall();
    presetn = 1'b1;
    apb_released();

    // Commands in file order
    for (command_index = 0; command_index < stim_count; command_index++) begin
      opcode = stim[command_index][63:56];
      count = int'(stim[command_index][55:32]);
      data = stim[command_index][31:0];
      case (opcode)
        OP_RUN:          run_word(count, data);
        OP_DRAIN: begin
          reopen_tall(int'(data));
          if (data != next_close) begin
            fail($sformatf("DRAIN counts %0d groups so far, the stimulus has closed %0d", data, next_close));
          end
          drain(count, "DRAIN timed out");
        end
        OP_APB_WRITE:    apb_transfer(1'b1, count[11:0], data, rdata);
        OP_APB_CHECK: begin
          apb_transfer(1'b0, count[11:0], 32'h0, rdata);
          if (rdata !== data) begin
            fail($sformatf("register 0x%03h reads %h, %h expected", count[11:0], rdata, data));
          end
        end
        OP_CORE_RESET:   core_reset(count, command_index == test_mode_reset);
        OP_APB_RESET:    apb_reset(count);
        OP_BOTH_RESET:   both_reset(count);
        OP_MARK_LATENCY: begin
          if (data == 32'd0) fail("MARK_LATENCY without its latency");
          if (mark_count >= MARK_LIMIT) fail($sformatf("more than %0d marks for one end word", MARK_LIMIT));
          mark_position[mark_count] = count & 16'hFFFF;
          mark_pending[mark_count] = count[16];
          mark_cycles[mark_count] = int'(data);
          mark_count = mark_count + 1;
        end
        OP_MARK_ACCEPT: begin
          if (data == 32'd0 && count[0] == 1'b0) fail("MARK_ACCEPT without its edge");
          accept_marked = 1'b1;
          accept_at_once = count[0];
          accept_wanted = int'(data);
        end
        OP_OFFER:        offer_word(count, data);
        OP_WAIT_CONFIG:  wait_config(count);
        OP_BACKPRESSURE: ready_pattern = data;
        OP_MARK_ROW: begin
          if (next_close >= group_count) fail("MARK_ROW with no expected group after it");
          group_row[next_close] = 1'b1;
        end
        OP_IDLE:         repeat (count) clk_fall();
        default:         fail($sformatf("unknown command %h", opcode));
      endcase
    end

    // Final checks
    if (mark_count != 0) fail("MARK_LATENCY at the end of the stimulus");
    if (accept_marked) fail("MARK_ACCEPT at the end of the stimulus");
    drain(FINAL_DRAIN, "at the end");
    if (next_close < group_count) begin
      fail($sformatf("expected group %0d never closed: no line of the stimulus ends it",
                     group_number[next_close]));
    end
    repeat (FINAL_QUIET) clk_fall();
    if (armed_count != 0) fail($sformatf("%0d marked closures gave no descriptor", armed_count));
    if (latency_seen && latency_max > LATENCY_LIMIT) begin
      fail($sformatf("closure latency of %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
    end

    if (!failed) begin
      $display("shp_tb: %s: %0d commands, %0d descriptors in %0d groups, %0d groups dropped by resets, %0d cycles",
               test_name, stim_count, received_total, group_count, dropped_groups, cycle);
      if (marks_checked != 0 || accepts_checked != 0) begin
        $display("shp_tb: %s: %0d marked closures, %0d with no other closure pending, %0d marked acceptances",
                 test_name, marks_checked, marks_bound, accepts_checked);
      end
      // The requirement counts from the end of the line, the first edge at which its end word was offered
      if (latency_seen) $display("FIGURE closure_latency_cycles %0d", offer_latency_max);
      if (row_seen) $display("FIGURE row_clear_cycles %0d", row_max);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
