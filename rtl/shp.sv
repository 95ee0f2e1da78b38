// ===========================================================================
// shp.sv : Cavelo-SHP shape analyzer top level
// ===========================================================================

module shp #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_valid,
  output logic         run_ready,
  input  logic [31:0]  run_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // The scan chains are stitched after placement, which connects scan_in
  // and drives scan_out
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Every clock gate also opens while its domain is in reset, so that the
  // registers behind it see their reset on a clock edge in simulators that
  // start every signal at zero and never see the reset fall
  logic core_rst_n;
  logic apb_rst_n;
  logic either_rst_n;
  logic clk_handshake_rst_n;
  logic pclk_handshake_rst_n;
  logic core_in_reset;
  logic apb_in_reset;

  assign core_in_reset = !core_rst_n;
  assign apb_in_reset  = !apb_rst_n;

  // test_mode only bypasses the release synchronizers. Every clock gate
  // takes scan_en alone on its test enable, so in capture it follows its
  // own enable and the enable logic is observed.
  shp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  shp_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // The crossing handshakes are cleared by either reset in both clocks. The
  // pins are combined ahead of the release flops so that no released reset
  // meets another one in a gate.
  assign either_rst_n = rst_n && presetn;

  shp_reset_sync u_clk_handshake_reset_sync (
    .clk       (clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_handshake_rst_n)
  );

  shp_reset_sync u_pclk_handshake_reset_sync (
    .clk       (pclk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pclk_handshake_rst_n)
  );

  // ===========================================================================
  // Run input
  // ===========================================================================

  logic        config_ready;
  logic        word_valid;
  logic        word_ready;
  logic        word_has_run;
  logic [11:0] word_start;
  logic [11:0] word_end;
  logic        word_eol;
  logic        word_flush;
  logic [15:0] word_line;
  logic        stat_malformed;
  logic        stat_rejected_run;
  logic        stat_line;
  logic        loop_idle;

  shp_run_in u_run_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run_valid      (run_valid),
    .run_ready      (run_ready),
    .run_data       (run_data),
    .config_ready   (config_ready),
    .loop_idle      (loop_idle),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_has_run   (word_has_run),
    .word_start     (word_start),
    .word_end       (word_end),
    .word_eol       (word_eol),
    .word_flush     (word_flush),
    .word_line      (word_line),
    .stat_malformed (stat_malformed),
    .stat_rejected  (stat_rejected_run),
    .stat_line      (stat_line)
  );

  // ===========================================================================
  // Labeling and line memory
  // ===========================================================================

  logic        stat_rejected_label;
  logic        line_p0_en;
  logic        line_p0_we;
  logic [8:0]  line_p0_addr;
  logic [31:0] line_p0_wdata;
  logic [31:0] line_p0_rdata;
  logic        line_p0_take;
  logic        line_p1_en;
  logic [8:0]  line_p1_addr;
  logic [31:0] line_p1_rdata;
  logic        line_p1_take;

  logic        event_valid;
  logic        event_ready;
  logic [1:0]  event_kind;
  logic [5:0]  event_slot;
  logic [5:0]  event_absorbed;
  logic        event_open;
  logic [11:0] event_start;
  logic [11:0] event_end;
  logic [13:0] event_perimeter;
  logic [15:0] event_line;
  logic        event_flush;
  logic        line_done;

  logic        close_valid;
  logic [63:0] close_certain;
  logic [63:0] close_spec;
  logic        close_flush;
  logic        resolve_valid;
  logic [63:0] resolve_closed;

  logic        merge_release;
  logic [5:0]  merge_release_slot;
  logic        lane_release;
  logic [5:0]  lane_release_slot;

  shp_label u_label (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_has_run       (word_has_run),
    .word_start         (word_start),
    .word_end           (word_end),
    .word_eol           (word_eol),
    .word_flush         (word_flush),
    .word_line          (word_line),
    .stat_rejected      (stat_rejected_label),
    .line_p0_en         (line_p0_en),
    .line_p0_we         (line_p0_we),
    .line_p0_addr       (line_p0_addr),
    .line_p0_wdata      (line_p0_wdata),
    .line_p0_rdata      (line_p0_rdata),
    .line_p0_take       (line_p0_take),
    .line_p1_en         (line_p1_en),
    .line_p1_addr       (line_p1_addr),
    .line_p1_rdata      (line_p1_rdata),
    .line_p1_take       (line_p1_take),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_kind         (event_kind),
    .event_slot         (event_slot),
    .event_absorbed     (event_absorbed),
    .event_open         (event_open),
    .event_start        (event_start),
    .event_end          (event_end),
    .event_perimeter    (event_perimeter),
    .event_line         (event_line),
    .event_flush        (event_flush),
    .line_done          (line_done),
    .close_valid        (close_valid),
    .close_certain      (close_certain),
    .close_spec         (close_spec),
    .close_flush        (close_flush),
    .resolve_valid      (resolve_valid),
    .resolve_closed     (resolve_closed),
    .loop_idle          (loop_idle),
    .merge_release      (merge_release),
    .merge_release_slot (merge_release_slot),
    .lane_release       (lane_release),
    .lane_release_slot  (lane_release_slot)
  );

  shp_sram_512x32 u_line_mem (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .p0_en       (line_p0_en),
    .p0_we       (line_p0_we),
    .p0_addr     (line_p0_addr),
    .p0_wdata    (line_p0_wdata),
    .p0_rdata    (line_p0_rdata),
    .p0_take     (line_p0_take),
    .p1_en       (line_p1_en),
    .p1_addr     (line_p1_addr),
    .p1_rdata    (line_p1_rdata),
    .p1_take     (line_p1_take)
  );

  // ===========================================================================
  // Boundary unit
  // ===========================================================================

  logic [3:0]   edge_en;
  logic [3:0]   edge_we;
  logic [39:0]  edge_addr;
  logic [63:0]  edge_wdata;
  logic [63:0]  edge_rdata;
  logic         edge_take;
  logic         record_en;
  logic         record_we;
  logic [7:0]   record_addr;
  logic [31:0]  record_wdata;

  logic         hull_valid;
  logic [1:0]   hull_ready;
  logic         hull_kind;
  logic [5:0]   hull_slot;
  logic [5:0]   hull_absorbed;
  logic [5:0]   hull_y;
  logic [7:0]   hull_left;
  logic [7:0]   hull_right;
  logic [8:0]   hull_shift_x;
  logic [5:0]   hull_shift_y;
  logic [1:0]   hull_idle;

  logic [383:0] slot_first_row;
  logic [447:0] slot_height;
  logic [63:0]  slot_oversize;
  logic         merge_clock_enable;
  logic         merge_clk;

  shp_boundary u_boundary (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_kind         (event_kind),
    .event_slot         (event_slot),
    .event_absorbed     (event_absorbed),
    .event_open         (event_open),
    .event_start        (event_start),
    .event_end          (event_end),
    .event_perimeter    (event_perimeter),
    .event_line         (event_line),
    .event_flush        (event_flush),
    .line_done          (line_done),
    .edge_en            (edge_en),
    .edge_we            (edge_we),
    .edge_addr          (edge_addr),
    .edge_wdata         (edge_wdata),
    .edge_rdata         (edge_rdata),
    .edge_take          (edge_take),
    .record_en          (record_en),
    .record_we          (record_we),
    .record_addr        (record_addr),
    .record_wdata       (record_wdata),
    .hull_valid         (hull_valid),
    .hull_ready         (hull_ready),
    .hull_kind          (hull_kind),
    .hull_slot          (hull_slot),
    .hull_absorbed      (hull_absorbed),
    .hull_y             (hull_y),
    .hull_left          (hull_left),
    .hull_right         (hull_right),
    .hull_shift_x       (hull_shift_x),
    .hull_shift_y       (hull_shift_y),
    .hull_idle          (hull_idle),
    .merge_release      (merge_release),
    .merge_release_slot (merge_release_slot),
    .slot_first_row     (slot_first_row),
    .slot_height        (slot_height),
    .slot_oversize      (slot_oversize),
    .merge_clock_enable (merge_clock_enable),
    .merge_clk          (merge_clk)
  );

  shp_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_clock_enable || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // ===========================================================================
  // Hull engines
  // ===========================================================================

  logic [1:0]   hull_clock_enable;
  logic [1:0]   hull_clk;
  logic [1:0]   hull_mem_en;
  logic [1:0]   hull_mem_we;
  logic [9:0]   hull_mem_addr  [2];
  logic [15:0]  hull_mem_wdata [2];
  logic [15:0]  hull_mem_rdata [2];
  logic [1:0]   hull_mem_take;
  logic [255:0] slot_count     [2];
  logic [63:0]  slot_half      [2];

  for (genvar side = 0; side < 2; side++) begin : g_hull
    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (hull_clock_enable[side] || core_in_reset),
      .test_enable (scan_en),
      .gated_clk   (hull_clk[side])
    );

    shp_hull #(
      .SIDE (side)
    ) u_hull (
      .clk           (hull_clk[side]),
      .rst_n         (core_rst_n),
      .hull_valid    (hull_valid),
      .hull_ready    (hull_ready[side]),
      .hull_kind     (hull_kind),
      .hull_slot     (hull_slot),
      .hull_absorbed (hull_absorbed),
      .hull_y        (hull_y),
      .hull_left     (hull_left),
      .hull_right    (hull_right),
      .hull_shift_x  (hull_shift_x),
      .hull_shift_y  (hull_shift_y),
      .hull_idle     (hull_idle[side]),
      .mem_en        (hull_mem_en[side]),
      .mem_we        (hull_mem_we[side]),
      .mem_addr      (hull_mem_addr[side]),
      .mem_wdata     (hull_mem_wdata[side]),
      .mem_rdata     (hull_mem_rdata[side]),
      .mem_take      (hull_mem_take[side]),
      .slot_count    (slot_count[side]),
      .slot_half     (slot_half[side]),
      .clock_enable  (hull_clock_enable[side])
    );
  end

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  logic [LANES-1:0]   lane_start;
  logic [5:0]         start_slot;
  logic [7:0]         start_sequence;
  logic               start_flush;
  logic               start_speculative;
  logic [5:0]         start_first_row;
  logic [6:0]         start_height;
  logic               start_oversize;
  logic [3:0]         start_count_left;
  logic [3:0]         start_count_right;
  logic               start_half_left;
  logic               start_half_right;
  logic [LANES-1:0]   lane_free;
  logic [LANES-1:0]   lane_confirm;
  logic [LANES-1:0]   lane_cancel;
  logic [LANES-1:0]   lane_read_done;
  logic [LANES*6-1:0] lane_read_done_slot;

  shp_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .close_valid         (close_valid),
    .close_certain       (close_certain),
    .close_spec          (close_spec),
    .close_flush         (close_flush),
    .resolve_valid       (resolve_valid),
    .resolve_closed      (resolve_closed),
    .lane_release        (lane_release),
    .lane_release_slot   (lane_release_slot),
    .slot_first_row      (slot_first_row),
    .slot_height         (slot_height),
    .slot_oversize       (slot_oversize),
    .slot_count_left     (slot_count[0]),
    .slot_count_right    (slot_count[1]),
    .slot_half_left      (slot_half[0]),
    .slot_half_right     (slot_half[1]),
    .lane_start          (lane_start),
    .start_slot          (start_slot),
    .start_sequence      (start_sequence),
    .start_flush         (start_flush),
    .start_speculative   (start_speculative),
    .start_first_row     (start_first_row),
    .start_height        (start_height),
    .start_oversize      (start_oversize),
    .start_count_left    (start_count_left),
    .start_count_right   (start_count_right),
    .start_half_left     (start_half_left),
    .start_half_right    (start_half_right),
    .lane_free           (lane_free),
    .lane_confirm        (lane_confirm),
    .lane_cancel         (lane_cancel),
    .lane_read_done      (lane_read_done),
    .lane_read_done_slot (lane_read_done_slot)
  );

  // ===========================================================================
  // Measurement lanes
  // ===========================================================================

  logic [2:0]           read_phase;
  logic [LANES-1:0]     lane_record_en;
  logic [LANES*8-1:0]   lane_record_addr;
  logic [LANES-1:0]     lane_hull_en;
  logic [LANES*10-1:0]  lane_hull_left_addr;
  logic [LANES*10-1:0]  lane_hull_right_addr;
  logic [LANES-1:0]     lane_edge_en;
  logic [LANES*10-1:0]  lane_edge_addr;
  logic [LANES-1:0]     lane_record_take;
  logic [LANES-1:0]     lane_hull_take;
  logic [LANES-1:0]     lane_edge_take;
  logic [31:0]          read_record;
  logic [15:0]          read_hull_left;
  logic [15:0]          read_hull_right;
  logic [63:0]          read_edge;

  logic [LANES-1:0]     result_valid;
  logic [LANES*8-1:0]   result_sequence;
  logic [LANES*128-1:0] result_descriptor;
  logic [LANES-1:0]     result_ready;

  logic [LANES-1:0]     lane_clock_enable;
  logic [LANES-1:0]     lane_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_clock_enable[lane] || core_in_reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    shp_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk               (lane_clk[lane]),
      .free_clk          (clk),
      .rst_n             (core_rst_n),
      .core_in_reset     (core_in_reset),
      .test_enable       (scan_en),
      .clock_enable      (lane_clock_enable[lane]),
      .start             (lane_start[lane]),
      .start_slot        (start_slot),
      .start_sequence    (start_sequence),
      .start_flush       (start_flush),
      .start_speculative (start_speculative),
      .start_first_row   (start_first_row),
      .start_height      (start_height),
      .start_oversize    (start_oversize),
      .start_count_left  (start_count_left),
      .start_count_right (start_count_right),
      .start_half_left   (start_half_left),
      .start_half_right  (start_half_right),
      .confirm           (lane_confirm[lane]),
      .cancel            (lane_cancel[lane]),
      .free              (lane_free[lane]),
      .read_phase        (read_phase),
      .record_en         (lane_record_en[lane]),
      .record_addr       (lane_record_addr[lane * 8 +: 8]),
      .hull_en           (lane_hull_en[lane]),
      .hull_left_addr    (lane_hull_left_addr[lane * 10 +: 10]),
      .hull_right_addr   (lane_hull_right_addr[lane * 10 +: 10]),
      .edge_en           (lane_edge_en[lane]),
      .edge_addr         (lane_edge_addr[lane * 10 +: 10]),
      .record_take       (lane_record_take[lane]),
      .hull_take         (lane_hull_take[lane]),
      .edge_take         (lane_edge_take[lane]),
      .read_record       (read_record),
      .read_hull_left    (read_hull_left),
      .read_hull_right   (read_hull_right),
      .read_edge         (read_edge),
      .read_done         (lane_read_done[lane]),
      .read_done_slot    (lane_read_done_slot[lane * 6 +: 6]),
      .result_valid      (result_valid[lane]),
      .result_sequence   (result_sequence[lane * 8 +: 8]),
      .result_descriptor (result_descriptor[lane * 128 +: 128]),
      .result_ready      (result_ready[lane])
    );
  end

  // ===========================================================================
  // Read fabric
  // ===========================================================================

  logic        record_p1_en;
  logic [7:0]  record_p1_addr;
  logic [31:0] record_p1_rdata;
  logic [3:0]  hull_p1_en;
  logic [39:0] hull_p1_addr;
  logic [31:0] hull_p1_rdata;
  logic [7:0]  edge_p1_en;
  logic [79:0] edge_p1_addr;
  logic [63:0] edge_p1_rdata;

  shp_read_fabric #(
    .LANES (LANES)
  ) u_read_fabric (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .read_phase           (read_phase),
    .lane_record_en       (lane_record_en),
    .lane_record_addr     (lane_record_addr),
    .lane_hull_en         (lane_hull_en),
    .lane_hull_left_addr  (lane_hull_left_addr),
    .lane_hull_right_addr (lane_hull_right_addr),
    .lane_edge_en         (lane_edge_en),
    .lane_edge_addr       (lane_edge_addr),
    .record_p1_en         (record_p1_en),
    .record_p1_addr       (record_p1_addr),
    .record_p1_rdata      (record_p1_rdata),
    .hull_p1_en           (hull_p1_en),
    .hull_p1_addr         (hull_p1_addr),
    .hull_p1_rdata        (hull_p1_rdata),
    .edge_p1_en           (edge_p1_en),
    .edge_p1_addr         (edge_p1_addr),
    .edge_p1_rdata        (edge_p1_rdata),
    .read_record          (read_record),
    .read_hull_left       (read_hull_left),
    .read_hull_right      (read_hull_right),
    .read_edge            (read_edge)
  );

  // ===========================================================================
  // Record, hull and edge memories
  // ===========================================================================

  // Port 0 of the record memory only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] record_p0_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // The lanes share the read ports in rotation, so a port's data is taken
  // for whichever lane has a read in its capture cycle
  logic record_p1_take;
  logic hull_p1_take;
  logic edge_p1_take;

  assign record_p1_take = |lane_record_take;
  assign hull_p1_take   = |lane_hull_take;
  assign edge_p1_take   = |lane_edge_take;

  // Port 0 of the record memory only writes, so its data is never taken
  shp_sram_256x32 u_record_mem (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .p0_en       (record_en),
    .p0_we       (record_we),
    .p0_addr     (record_addr),
    .p0_wdata    (record_wdata),
    .p0_rdata    (record_p0_rdata),
    .p0_take     (1'b0),
    .p1_en       (record_p1_en),
    .p1_addr     (record_p1_addr),
    .p1_rdata    (record_p1_rdata),
    .p1_take     (record_p1_take)
  );

  // H0 and H1 hold the left chains, H2 and H3 the right, low byte first
  for (genvar macro = 0; macro < 4; macro++) begin : g_hull_mem
    shp_sram_1024x8 u_hull_mem (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .p0_en       (hull_mem_en[macro / 2]),
      .p0_we       (hull_mem_we[macro / 2]),
      .p0_addr     (hull_mem_addr[macro / 2]),
      .p0_wdata    (hull_mem_wdata[macro / 2][(macro % 2) * 8 +: 8]),
      .p0_rdata    (hull_mem_rdata[macro / 2][(macro % 2) * 8 +: 8]),
      .p0_take     (hull_mem_take[macro / 2]),
      .p1_en       (hull_p1_en[macro]),
      .p1_addr     (hull_p1_addr[macro * 10 +: 10]),
      .p1_rdata    (hull_p1_rdata[macro * 8 +: 8]),
      .p1_take     (hull_p1_take)
    );
  end

  // Bank b is E[b] for the left edge and E[b+4] for the right edge
  for (genvar macro = 0; macro < 8; macro++) begin : g_edge_mem
    shp_sram_1024x8 u_edge_mem (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .p0_en       (edge_en[macro % 4]),
      .p0_we       (edge_we[macro % 4]),
      .p0_addr     (edge_addr[(macro % 4) * 10 +: 10]),
      .p0_wdata    (edge_wdata[(macro % 4) * 16 + (macro / 4) * 8 +: 8]),
      .p0_rdata    (edge_rdata[(macro % 4) * 16 + (macro / 4) * 8 +: 8]),
      .p0_take     (edge_take),
      .p1_en       (edge_p1_en[macro]),
      .p1_addr     (edge_p1_addr[macro * 10 +: 10]),
      .p1_rdata    (edge_p1_rdata[macro * 8 +: 8]),
      .p1_take     (edge_p1_take)
    );
  end

  // ===========================================================================
  // Descriptor output
  // ===========================================================================

  logic [15:0] min_area;
  logic [6:0]  min_height;
  logic        stat_suppressed;
  logic        stat_sent;

  shp_desc_out #(
    .LANES (LANES)
  ) u_desc_out (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .result_valid      (result_valid),
    .result_sequence   (result_sequence),
    .result_descriptor (result_descriptor),
    .result_ready      (result_ready),
    .min_area          (min_area),
    .min_height        (min_height),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .stat_suppressed   (stat_suppressed),
    .stat_sent         (stat_sent)
  );

  // ===========================================================================
  // APB registers and crossings
  // ===========================================================================

  logic        register_clock_enable;
  logic        register_clk;
  logic [22:0] threshold;
  logic        threshold_write;
  logic        config_pending;
  logic [15:0] count_malformed;
  logic [15:0] count_rejected;
  logic [15:0] count_suppressed;
  logic [15:0] count_descriptors;
  logic [15:0] count_lines;

  shp_clock_gate u_register_gate (
    .clk         (pclk),
    .enable      (register_clock_enable || apb_in_reset),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  shp_apb u_apb (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .register_clk      (register_clk),
    .clock_enable      (register_clock_enable),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .threshold         (threshold),
    .threshold_write   (threshold_write),
    .config_pending    (config_pending),
    .count_malformed   (count_malformed),
    .count_rejected    (count_rejected),
    .count_suppressed  (count_suppressed),
    .count_descriptors (count_descriptors),
    .count_lines       (count_lines)
  );

  shp_cdc u_cdc (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .clk_handshake_rst_n  (clk_handshake_rst_n),
    .pclk                 (pclk),
    .presetn              (apb_rst_n),
    .pclk_handshake_rst_n (pclk_handshake_rst_n),
    .threshold            (threshold),
    .threshold_write      (threshold_write),
    .config_pending       (config_pending),
    .count_malformed      (count_malformed),
    .count_rejected       (count_rejected),
    .count_suppressed     (count_suppressed),
    .count_descriptors    (count_descriptors),
    .count_lines          (count_lines),
    .config_ready         (config_ready),
    .min_area             (min_area),
    .min_height           (min_height),
    .stat_malformed       (stat_malformed),
    .stat_rejected_run    (stat_rejected_run),
    .stat_rejected_label  (stat_rejected_label),
    .stat_suppressed      (stat_suppressed),
    .stat_descriptor      (stat_sent),
    .stat_line            (stat_line)
  );

endmodule
