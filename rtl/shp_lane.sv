// ===========================================================================
// shp_lane.sv : measurement lane for one closed object
// ===========================================================================

module shp_lane #(
  parameter int LANES = 6,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         core_in_reset,
  input  logic         test_enable,
  output logic         clock_enable,

  input  logic         start,
  input  logic [5:0]   start_slot,
  input  logic [7:0]   start_sequence,
  input  logic         start_flush,
  input  logic         start_speculative,
  input  logic [5:0]   start_first_row,
  input  logic [6:0]   start_height,
  input  logic         start_oversize,
  input  logic [3:0]   start_count_left,
  input  logic [3:0]   start_count_right,
  input  logic         start_half_left,
  input  logic         start_half_right,
  input  logic         confirm,
  input  logic         cancel,
  output logic         free,

  input  logic [2:0]   read_phase,
  output logic         record_en,
  output logic [7:0]   record_addr,
  output logic         hull_en,
  output logic [9:0]   hull_left_addr,
  output logic [9:0]   hull_right_addr,
  output logic         edge_en,
  output logic [9:0]   edge_addr,
  output logic         record_take,
  output logic         hull_take,
  output logic         edge_take,
  input  logic [31:0]  read_record,
  input  logic [15:0]  read_hull_left,
  input  logic [15:0]  read_hull_right,
  input  logic [63:0]  read_edge,
  output logic         read_done,
  output logic [5:0]   read_done_slot,

  output logic         result_valid,
  output logic [7:0]   result_sequence,
  output logic [127:0] result_descriptor,
  input  logic         result_ready
);

  localparam int         LANE_CYCLES  = 156;
  localparam int         READ_LATENCY = 4;
  localparam int         EDGE_SLOTS   = 8;
  localparam logic [2:0] OWN_PHASE    = 3'(INDEX);
  localparam logic [2:0] PREV_PHASE   = 3'((INDEX + LANES - 1) % LANES);

  // ===========================================================================
  // Object fields and life cycle
  // ===========================================================================

  logic       busy;
  logic       finished;
  logic [7:0] age;
  logic       resolved;
  logic [5:0] slot;
  logic       speculative;
  logic [3:0] first_group;
  logic [6:0] height;
  logic       shape_on;
  logic       slot_oversize;
  logic [3:0] count_left;
  logic [3:0] count_right;
  logic       half_left;
  logic       half_right;
  logic [4:0] group_count;

  wire begin_object = start & ~busy;
  wire compose      = busy & ~finished & (age == 8'(LANE_CYCLES - 1));
  wire handover     = result_valid & result_ready;

  // A cancel stops the lane's clock once the read_done pulse has passed, so
  // every flag and request of the cancelled object is cleared at the cancel
  wire drop         = cancel & busy;
  wire clear_work   = begin_object | drop;

  // An object whose fields cannot fit the frame gets zero shape fields
  wire start_shape = ~start_oversize & (start_height != 7'd0) & (start_height <= 7'd64)
                   & (start_count_left != 4'd0) & (start_count_left <= 4'd8)
                   & (start_count_right != 4'd0) & (start_count_right <= 4'd8);
  wire [7:0] start_last_position = {6'd0, start_first_row[1:0]} + {1'b0, start_height} - 8'd1;
  wire [4:0] start_groups = start_shape ? start_last_position[6:2] + 5'd1 : 5'd0;

  assign free         = ~busy;
  // read_done needs the clock in the cycle after a cancel, to fall again
  assign clock_enable = begin_object | (busy & ~finished) | confirm | cancel | read_done | result_ready;

  // A cancel stops the lane at once: it is free in the next cycle and hands
  // over nothing. The decision comes before the result is composed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      finished     <= 1'b0;
      age          <= 8'd0;
      resolved     <= 1'b0;
      result_valid <= 1'b0;
    end else if (begin_object) begin
      busy         <= 1'b1;
      finished     <= 1'b0;
      age          <= 8'd1;
      resolved     <= 1'b0;
      result_valid <= 1'b0;
    end else if (busy) begin
      if (!finished)
        age <= age + 8'd1;
      if (compose)
        finished <= 1'b1;
      if (confirm)
        resolved <= 1'b1;
      if (cancel) begin
        busy         <= 1'b0;
        result_valid <= 1'b0;
      end else if (handover) begin
        busy         <= 1'b0;
        result_valid <= 1'b0;
      end else if ((compose | finished) & (~speculative | resolved | confirm)) begin
        result_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_object) begin
      slot            <= start_slot;
      result_sequence <= start_sequence;
      speculative     <= start_speculative;
      first_group     <= start_first_row[5:2];
      height          <= start_height;
      shape_on        <= start_shape;
      slot_oversize   <= start_oversize;
      count_left      <= start_count_left;
      count_right     <= start_count_right;
      half_left       <= start_half_left;
      half_right      <= start_half_right;
      group_count     <= start_groups;
    end
  end

  // ===========================================================================
  // Read requests
  // ===========================================================================

  logic [3:0] read_count;
  logic [4:0] edge_count;
  logic [4:0] edge_arrived;
  logic [6:0] row_position;
  logic       read_done_sent;

  wire       prepare     = (begin_object | busy) & (read_phase == PREV_PHASE);
  wire       own_slot    = busy & (read_phase == OWN_PHASE);
  wire [3:0] next_read   = begin_object ? 4'd0 : read_count;
  wire [4:0] next_group  = begin_object ? 5'd0 : edge_count;
  wire [4:0] group_limit = begin_object ? start_groups : group_count;
  wire [4:0] groups_used = begin_object ? 5'd0 : row_position[6:2];
  wire [5:0] slot_now    = begin_object ? start_slot : slot;
  wire       shape_now   = begin_object ? start_shape : shape_on;
  wire       left_half   = begin_object ? start_half_left : half_left;
  wire       right_half  = begin_object ? start_half_right : half_right;
  wire [3:0] base_group  = begin_object ? start_first_row[5:2] : first_group;

  // Edge groups wait for a free buffer slot, counted from rows already used
  wire group_room = {1'b0, next_group} < {1'b0, groups_used} + 6'(EDGE_SLOTS);

  logic record_request;
  logic hull_request;
  logic edge_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_request <= 1'b0;
      hull_request   <= 1'b0;
      edge_request   <= 1'b0;
    end else if (drop) begin
      record_request <= 1'b0;
      hull_request   <= 1'b0;
      edge_request   <= 1'b0;
    end else if (prepare) begin
      record_request <= next_read < 4'd4;
      hull_request   <= shape_now & (next_read < 4'd8);
      edge_request   <= (next_group < group_limit) & group_room;
    end
  end

  // A cancelled lane presents no read in the cycle of its cancel
  assign record_en = record_request & ~cancel;
  assign hull_en   = hull_request & ~cancel;
  assign edge_en   = edge_request & ~cancel;

  always_ff @(posedge clk) begin
    if (prepare) begin
      record_addr     <= {slot_now, next_read[1:0]};
      hull_left_addr  <= {slot_now, left_half, next_read[2:0]};
      hull_right_addr <= {slot_now, right_half, next_read[2:0]};
      edge_addr       <= {slot_now, base_group + next_group[3:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 4'd0;
      edge_count <= 5'd0;
    end else if (clear_work) begin
      read_count <= 4'd0;
      edge_count <= 5'd0;
    end else if (own_slot) begin
      if (read_count != 4'd8)
        read_count <= read_count + 4'd1;
      if (edge_en)
        edge_count <= edge_count + 5'd1;
    end
  end

  // Tags of reads in flight {record, hull, edge, index, buffer slot}
  logic [8:0] read_tag [1:READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= READ_LATENCY; stage++)
        read_tag[stage] <= 9'd0;
    end else begin
      // a cancel drops the reads in flight, so nothing arriving later is captured
      read_tag[1] <= own_slot & ~cancel ? {record_en, hull_en, edge_en, read_count[2:0], edge_count[2:0]} : 9'd0;
      for (int stage = 2; stage <= READ_LATENCY; stage++)
        read_tag[stage] <= cancel ? 9'd0 : read_tag[stage - 1];
    end
  end

  // The read fabric captures the macros' data at the end of the cycle of
  // stage 2, so that stage marks the capture for the memory wrappers' checks
  assign record_take = read_tag[2][8];
  assign hull_take   = read_tag[2][7];
  assign edge_take   = read_tag[2][6];

  wire [8:0] arriving        = read_tag[READ_LATENCY];
  wire       arriving_record = arriving[8];
  wire       arriving_hull   = arriving[7];
  wire       arriving_edge   = arriving[6];
  wire [2:0] arriving_index  = arriving[5:3];
  wire [2:0] arriving_slot   = arriving[2:0];

  logic reads_in_flight;
  always_comb begin
    reads_in_flight = 1'b0;
    for (int stage = 1; stage <= READ_LATENCY; stage++)
      reads_in_flight = reads_in_flight | (|read_tag[stage][8:6]);
  end

  wire reads_presented = (read_count == 4'd8) & (edge_count == group_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done      <= 1'b0;
      read_done_sent <= 1'b0;
    end else if (begin_object) begin
      read_done      <= 1'b0;
      read_done_sent <= 1'b0;
    end else begin
      // once for each start: when the last read has returned, or at a cancel
      read_done <= busy & ((reads_presented & ~reads_in_flight) | cancel) & ~read_done_sent;
      if (busy & ((reads_presented & ~reads_in_flight) | cancel))
        read_done_sent <= 1'b1;
    end
  end

  assign read_done_slot = slot;

  // ===========================================================================
  // Read capture
  // ===========================================================================

  logic [7:0][13:0] left_vertex;
  logic [7:0][13:0] right_vertex;
  logic [EDGE_SLOTS-1:0][63:0] edge_buffer;
  logic        hull_complete;

  // Each vertex pair and each buffer slot is clocked only by its own arrival
  logic [7:0]            vertex_write;
  logic [7:0]            vertex_clk;
  logic [EDGE_SLOTS-1:0] buffer_write;
  logic [EDGE_SLOTS-1:0] buffer_clk;

  // These gates take the free clock and join the lane gate's enable to their
  // own, which is the same clocking as a gate behind the lane gate but keeps
  // every register one gate from the clock tree.
  logic lane_open;

  assign lane_open    = clock_enable | core_in_reset;
  assign vertex_write = {8{arriving_hull & lane_open}} & (8'd1 << arriving_index);
  assign buffer_write = {EDGE_SLOTS{arriving_edge & lane_open}} & (EDGE_SLOTS'(1) << arriving_slot);

  for (genvar index = 0; index < 8; index++) begin : vertex_store
    shp_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (vertex_write[index]),
      .test_enable (test_enable),
      .gated_clk   (vertex_clk[index])
    );

    always_ff @(posedge vertex_clk[index]) begin
      left_vertex[index]  <= read_hull_left[13:0];
      right_vertex[index] <= read_hull_right[13:0];
    end
  end

  for (genvar index = 0; index < EDGE_SLOTS; index++) begin : buffer_store
    shp_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (buffer_write[index]),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk[index])
    );

    always_ff @(posedge buffer_clk[index])
      edge_buffer[index] <= read_edge;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_arrived  <= 5'd0;
      hull_complete <= 1'b0;
    end else if (clear_work) begin
      edge_arrived  <= 5'd0;
      hull_complete <= 1'b0;
    end else begin
      if (arriving_edge)
        edge_arrived <= edge_arrived + 5'd1;
      if (arriving_hull & (arriving_index == 3'd7))
        hull_complete <= 1'b1;
    end
  end

  // ===========================================================================
  // Row walk for defect depth and curvature
  // ===========================================================================

  logic        rows_ready;
  logic        rows_finished;
  logic [5:0]  row_y;
  logic [2:0]  segment_left;
  logic [2:0]  segment_right;
  logic [13:0] left_segment  [3];
  logic [13:0] right_segment [3];

  wire left_chain  = count_left >= 4'd2;
  wire right_chain = count_right >= 4'd2;
  wire row_go      = rows_ready & ~rows_finished & (edge_arrived > row_position[6:2]);

  wire [63:0] row_group = edge_buffer[row_position[4:2]];
  wire [15:0] row_edges = row_group[{row_position[1:0], 4'd0} +: 16];

  wire advance_left  = ({1'b0, segment_left} + 4'd2 < count_left)
                     & (left_segment[1][13:8] <= row_y);
  wire advance_right = ({1'b0, segment_right} + 4'd2 < count_right)
                     & (right_segment[1][13:8] <= row_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_ready    <= 1'b0;
      rows_finished <= 1'b0;
    end else if (clear_work) begin
      rows_ready    <= 1'b0;
      rows_finished <= 1'b0;
    end else begin
      if (hull_complete & shape_on)
        rows_ready <= 1'b1;
      if (row_go & ({1'b0, row_y} == height - 7'd1))
        rows_finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_object) begin
      row_y        <= 6'd0;
      row_position <= {5'd0, start_first_row[1:0]};
    end else if (hull_complete & ~rows_ready) begin
      segment_left  <= 3'd0;
      segment_right <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        left_segment[i]  <= left_vertex[i];
        right_segment[i] <= right_vertex[i];
      end
    end else if (row_go) begin
      row_y        <= row_y + 6'd1;
      row_position <= row_position + 7'd1;
      if (advance_left) begin
        segment_left    <= segment_left + 3'd1;
        left_segment[0] <= left_segment[1];
        left_segment[1] <= left_segment[2];
        left_segment[2] <= left_vertex[segment_left + 3'd3];
      end
      if (advance_right) begin
        segment_right    <= segment_right + 3'd1;
        right_segment[0] <= right_segment[1];
        right_segment[1] <= right_segment[2];
        right_segment[2] <= right_vertex[segment_right + 3'd3];
      end
    end
  end

  // Row edges and segment ends
  logic        row1_valid;
  logic [5:0]  row1_y;
  logic [7:0]  row1_left;
  logic [7:0]  row1_right;
  logic [13:0] row1_left_from;
  logic [13:0] row1_left_to;
  logic [13:0] row1_right_from;
  logic [13:0] row1_right_to;

  always_ff @(posedge clk) begin
    row1_y          <= row_y;
    row1_left       <= row_edges[7:0];
    row1_right      <= row_edges[15:8];
    row1_left_from  <= advance_left ? left_segment[1] : left_segment[0];
    row1_left_to    <= advance_left ? left_segment[2] : left_segment[1];
    row1_right_from <= advance_right ? right_segment[1] : right_segment[0];
    row1_right_to   <= advance_right ? right_segment[2] : right_segment[1];
  end

  // Offsets from the segment start
  logic               row2_valid;
  logic signed [8:0]  row2_left_offset;
  logic signed [8:0]  row2_left_run;
  logic        [5:0]  row2_left_rise;
  logic        [5:0]  row2_left_drop;
  logic signed [8:0]  row2_right_offset;
  logic signed [8:0]  row2_right_run;
  logic        [5:0]  row2_right_rise;
  logic        [5:0]  row2_right_drop;

  always_ff @(posedge clk) begin
    row2_left_offset  <= $signed({1'b0, row1_left}) - $signed({1'b0, row1_left_from[7:0]});
    row2_left_run     <= $signed({1'b0, row1_left_to[7:0]}) - $signed({1'b0, row1_left_from[7:0]});
    row2_left_rise    <= row1_left_to[13:8] - row1_left_from[13:8];
    row2_left_drop    <= row1_y - row1_left_from[13:8];
    row2_right_offset <= $signed({1'b0, row1_right}) - $signed({1'b0, row1_right_from[7:0]});
    row2_right_run    <= $signed({1'b0, row1_right_to[7:0]}) - $signed({1'b0, row1_right_from[7:0]});
    row2_right_rise   <= row1_right_to[13:8] - row1_right_from[13:8];
    row2_right_drop   <= row1_y - row1_right_from[13:8];
  end

  // Depth products
  logic               row3_valid;
  logic signed [15:0] row3_left_edge;
  logic signed [15:0] row3_left_chord;
  logic signed [15:0] row3_right_edge;
  logic signed [15:0] row3_right_chord;
  logic        [5:0]  row3_left_rise;
  logic        [5:0]  row3_right_rise;

  always_ff @(posedge clk) begin
    row3_left_edge   <= 16'(row2_left_offset * $signed({1'b0, row2_left_rise}));
    row3_left_chord  <= 16'(row2_left_run * $signed({1'b0, row2_left_drop}));
    row3_right_edge  <= 16'(row2_right_offset * $signed({1'b0, row2_right_rise}));
    row3_right_chord <= 16'(row2_right_run * $signed({1'b0, row2_right_drop}));
    row3_left_rise   <= row2_left_rise;
    row3_right_rise  <= row2_right_rise;
  end

  // Depth numerators
  logic               row4_valid;
  logic signed [16:0] row4_left_depth;
  logic signed [16:0] row4_right_depth;
  logic        [5:0]  row4_left_rise;
  logic        [5:0]  row4_right_rise;

  always_ff @(posedge clk) begin
    row4_left_depth  <= 17'(row3_left_edge) - 17'(row3_left_chord);
    row4_right_depth <= 17'(row3_right_chord) - 17'(row3_right_edge);
    row4_left_rise   <= row3_left_rise;
    row4_right_rise  <= row3_right_rise;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row1_valid <= 1'b0;
      row2_valid <= 1'b0;
      row3_valid <= 1'b0;
      row4_valid <= 1'b0;
    end else if (clear_work) begin
      row1_valid <= 1'b0;
      row2_valid <= 1'b0;
      row3_valid <= 1'b0;
      row4_valid <= 1'b0;
    end else begin
      row1_valid <= row_go;
      row2_valid <= row1_valid;
      row3_valid <= row2_valid;
      row4_valid <= row3_valid;
    end
  end

  // Depth quotients saturating at 63
  function automatic logic [12:0] divide_step(input logic [11:0] rest, input logic [5:0] divisor,
                                              input int shift);
    logic [12:0] trial;
    trial = {1'b0, rest} - (13'(divisor) << shift);
    return trial[12] ? {1'b0, rest} : {1'b1, trial[11:0]};
  endfunction

  logic [5:0] left_quotient;
  logic [5:0] right_quotient;
  logic       quotient_valid;

  for (genvar chain = 0; chain < 2; chain++) begin : depth_divider
    logic        [11:0] stage_rest  [2];
    logic        [5:0]  stage_rise  [2];
    logic        [5:0]  stage_bits  [3];
    logic        [1:0]  stage_full;
    logic        [1:0]  stage_zero;

    wire signed [16:0] depth   = chain == 0 ? row4_left_depth : row4_right_depth;
    wire        [5:0]  rise    = chain == 0 ? row4_left_rise : row4_right_rise;
    wire               counted = chain == 0 ? left_chain : right_chain;
    wire               zero_in = depth[16] | (depth == 17'sd0) | (rise == 6'd0) | ~counted;
    wire               full_in = {1'b0, depth[15:0]} >= {5'd0, rise, 6'd0};

    logic [12:0] step_a;
    logic [12:0] step_b;
    logic [12:0] step_c;
    logic [12:0] step_d;
    logic [12:0] step_e;
    logic [12:0] step_f;

    always_comb begin
      step_a = divide_step(depth[11:0], rise, 5);
      step_b = divide_step(step_a[11:0], rise, 4);
      step_c = divide_step(stage_rest[0], stage_rise[0], 3);
      step_d = divide_step(step_c[11:0], stage_rise[0], 2);
      step_e = divide_step(stage_rest[1], stage_rise[1], 1);
      step_f = divide_step(step_e[11:0], stage_rise[1], 0);
    end

    always_ff @(posedge clk) begin
      stage_rest[0] <= step_b[11:0];
      stage_rise[0] <= rise;
      stage_bits[0] <= {step_a[12], step_b[12], 4'd0};
      stage_full[0] <= full_in;
      stage_zero[0] <= zero_in;
      stage_rest[1] <= step_d[11:0];
      stage_rise[1] <= stage_rise[0];
      stage_bits[1] <= {stage_bits[0][5:4], step_c[12], step_d[12], 2'd0};
      stage_full[1] <= stage_full[0];
      stage_zero[1] <= stage_zero[0];
      stage_bits[2] <= stage_zero[1] ? 6'd0
                     : stage_full[1] ? 6'd63
                     : {stage_bits[1][5:2], step_e[12], step_f[12]};
    end

    if (chain == 0) begin : left_result
      assign left_quotient = stage_bits[2];
    end else begin : right_result
      assign right_quotient = stage_bits[2];
    end
  end

  logic [2:0] depth_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      depth_valid <= 3'd0;
    else if (clear_work)
      depth_valid <= 3'd0;
    else
      depth_valid <= {depth_valid[1:0], row4_valid};
  end

  assign quotient_valid = depth_valid[2];

  wire [5:0] row_deepest = left_quotient > right_quotient ? left_quotient : right_quotient;


  // Curvature bins
  logic              curve_valid;
  logic        [7:0] left_history  [2];
  logic        [7:0] right_history [2];
  logic signed [9:0] curve_left;
  logic signed [9:0] curve_right;
  logic              bin_valid;
  logic        [2:0] bin_left;
  logic        [2:0] bin_right;

  function automatic logic [2:0] curve_bin(input logic signed [9:0] value);
    logic signed [9:0] shifted;
    shifted = value + 10'sd4;
    if (value < -10'sd4)
      return 3'd0;
    else if (value > 10'sd3)
      return 3'd7;
    else
      return shifted[2:0];
  endfunction

  always_ff @(posedge clk) begin
    if (row1_valid) begin
      left_history[0]  <= row1_left;
      left_history[1]  <= left_history[0];
      right_history[0] <= row1_right;
      right_history[1] <= right_history[0];
    end
    curve_left  <= $signed({2'b0, row1_left}) - $signed({1'b0, left_history[0], 1'b0})
                 + $signed({2'b0, left_history[1]});
    curve_right <= $signed({1'b0, right_history[0], 1'b0}) - $signed({2'b0, row1_right})
                 - $signed({2'b0, right_history[1]});
    bin_left    <= curve_bin(curve_left);
    bin_right   <= curve_bin(curve_right);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curve_valid <= 1'b0;
      bin_valid   <= 1'b0;
    end else if (clear_work) begin
      curve_valid <= 1'b0;
      bin_valid   <= 1'b0;
    end else begin
      curve_valid <= row1_valid & (row1_y >= 6'd2);
      bin_valid   <= curve_valid;
    end
  end

  logic [23:0] curvature_next;
  wire  [2:0]  curvature [8];

  for (genvar bin = 0; bin < 8; bin++) begin : curvature_field
    assign curvature[bin] = result_descriptor[102 + 3 * bin +: 3];
  end

  always_comb begin
    for (int bin = 0; bin < 8; bin++) begin
      logic [3:0] count;
      count = {1'b0, curvature[bin]} + 4'(bin_left == 3'(bin)) + 4'(bin_right == 3'(bin));
      curvature_next[3 * bin +: 3] = count > 4'd7 ? 3'd7 : count[2:0];
    end
  end

  // ===========================================================================
  // Rotating calipers over the hull polygon
  // ===========================================================================

  // The polygon runs through L[0..nL-1] and then R[nR-1..0]. Vertex slot s
  // holds L[s] below 8 and R[s-8] from 8. One edge is served every four
  // cycles, and the edge set up in period e has its vertex batches in period
  // e+1.

  logic       caliper_run;
  logic [6:0] caliper_step;

  wire [4:0] polygon_size = {1'b0, count_left} + {1'b0, count_right};
  wire [1:0] caliper_phase = caliper_step[1:0];
  wire [4:0] setup_edge = caliper_step[6:2];

  function automatic logic [3:0] polygon_slot(input logic [4:0] position, input logic [3:0] left_count,
                                              input logic [4:0] size);
    logic [4:0] back;
    back = size - 5'd1 - position;
    return position < {1'b0, left_count} ? {1'b0, position[2:0]} : {1'b1, back[2:0]};
  endfunction

  logic [13:0] vertex_table [16];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      vertex_table[index]     = left_vertex[index];
      vertex_table[index + 8] = right_vertex[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      caliper_run  <= 1'b0;
      caliper_step <= 7'd0;
    end else if (clear_work) begin
      caliper_run  <= 1'b0;
      caliper_step <= 7'd0;
    end else if (own_slot & hull_en & (read_count == 4'd7)) begin
      caliper_run  <= 1'b1;
      caliper_step <= 7'd0;
    end else if (caliper_run) begin
      caliper_step <= caliper_step + 7'd1;
      if (caliper_step == 7'd67)
        caliper_run <= 1'b0;
    end
  end

  // Edge setup
  logic [3:0]        setup_from;
  logic [3:0]        setup_to;
  logic              setup_valid;
  logic [13:0]       setup_from_vertex;
  logic [13:0]       setup_to_vertex;
  logic signed [8:0] setup_dx;
  logic signed [6:0] setup_dy;
  logic [3:0]        edge_from;
  logic              edge_valid;
  logic signed [8:0] edge_dx;
  logic signed [6:0] edge_dy;

  wire [4:0] setup_next = setup_edge + 5'd1 == polygon_size ? 5'd0 : setup_edge + 5'd1;

  always_ff @(posedge clk) begin
    if (caliper_run) begin
      case (caliper_phase)
        2'd0: begin
          setup_from  <= polygon_slot(setup_edge, count_left, polygon_size);
          setup_to    <= polygon_slot(setup_next, count_left, polygon_size);
          setup_valid <= setup_edge < polygon_size;
        end
        2'd1: begin
          setup_from_vertex <= vertex_table[setup_from];
          setup_to_vertex   <= vertex_table[setup_to];
        end
        2'd2: begin
          setup_dx <= $signed({1'b0, setup_to_vertex[7:0]}) - $signed({1'b0, setup_from_vertex[7:0]});
          setup_dy <= $signed({1'b0, setup_to_vertex[13:8]}) - $signed({1'b0, setup_from_vertex[13:8]});
        end
        default: begin
          edge_dx    <= setup_dx;
          edge_dy    <= setup_dy;
          edge_from  <= setup_from;
          edge_valid <= setup_valid;
        end
      endcase
    end
  end

  // Four vertices of the batch
  // Slots past the chain ends repeat L[0], which leaves every extreme as it is.
  logic              batch1_valid;
  logic              batch1_first;
  logic              batch1_last;
  logic              batch1_edge;
  logic signed [8:0] batch1_dx;
  logic signed [6:0] batch1_dy;
  logic [7:0]        batch1_x [4];
  logic [5:0]        batch1_y [4];
  logic [3:0]        batch1_from;

  wire batch_go = caliper_run & (caliper_step >= 7'd4);

  logic batch2_valid;
  logic batch3_valid;
  logic batch4_valid;

  always_ff @(posedge clk) begin
    batch1_first <= caliper_phase == 2'd0;
    batch1_last  <= caliper_phase == 2'd3;
    batch1_edge  <= edge_valid;
    batch1_dx    <= edge_dx;
    batch1_dy    <= edge_dy;
    for (int tap = 0; tap < 4; tap++) begin
      logic [3:0]  index;
      logic        present;
      logic [13:0] vertex;
      index   = {caliper_phase[0], caliper_phase[1], 2'(tap)};
      present = index[3] ? {1'b0, index[2:0]} < count_right : {1'b0, index[2:0]} < count_left;
      vertex  = present ? vertex_table[index] : left_vertex[0];
      batch1_x[tap]    <= vertex[7:0];
      batch1_y[tap]    <= vertex[13:8];
      batch1_from[tap] <= present & (index == edge_from);
    end
  end

  // Coordinate products
  logic               batch2_first;
  logic               batch2_last;
  logic               batch2_edge;
  logic signed [16:0] batch2_xx [4];
  logic signed [12:0] batch2_yy [4];
  logic signed [14:0] batch2_xy [4];
  logic signed [14:0] batch2_yx [4];
  logic        [16:2] batch2_dxx;
  logic        [11:2] batch2_dyy;
  logic               batch2_dx_odd;
  logic               batch2_dy_odd;
  logic        [3:0]  batch2_from;

  // The square of an integer never has bit 1 set, so that bit is not stored
  wire [16:0] dx_square = 17'(batch1_dx * batch1_dx);
  wire [11:0] dy_square = 12'(batch1_dy * batch1_dy);

  always_ff @(posedge clk) begin
    batch2_first <= batch1_first;
    batch2_last  <= batch1_last;
    batch2_edge  <= batch1_edge;
    batch2_from  <= batch1_from;
    batch2_dxx    <= dx_square[16:2];
    batch2_dyy    <= dy_square[11:2];
    batch2_dx_odd <= batch1_dx[0];
    batch2_dy_odd <= batch1_dy[0];
    for (int tap = 0; tap < 4; tap++) begin
      batch2_xx[tap] <= 17'(batch1_dx * $signed({1'b0, batch1_x[tap]}));
      batch2_yy[tap] <= 13'(batch1_dy * $signed({1'b0, batch1_y[tap]}));
      batch2_xy[tap] <= 15'(batch1_dx * $signed({1'b0, batch1_y[tap]}));
      batch2_yx[tap] <= 15'(batch1_dy * $signed({1'b0, batch1_x[tap]}));
    end
  end

  // Cross and dot terms
  logic               batch3_first;
  logic               batch3_last;
  logic               batch3_edge;
  logic signed [16:0] batch3_cross [4];
  logic signed [17:0] batch3_dot   [4];
  logic        [16:0] batch3_length;
  logic        [3:0]  batch3_from;

  always_ff @(posedge clk) begin
    batch3_first  <= batch2_first;
    batch3_last   <= batch2_last;
    batch3_edge   <= batch2_edge;
    batch3_from   <= batch2_from;
    batch3_length <= {batch2_dxx + 15'(batch2_dyy), 2'b00} + 17'(batch2_dx_odd) + 17'(batch2_dy_odd);
    for (int tap = 0; tap < 4; tap++) begin
      batch3_cross[tap] <= 17'(batch2_xy[tap]) - 17'(batch2_yx[tap]);
      batch3_dot[tap]   <= 18'(batch2_xx[tap]) + 18'(batch2_yy[tap]);
    end
  end

  // Extremes of the batch
  logic               batch4_first;
  logic               batch4_last;
  logic               batch4_edge;
  logic signed [16:0] batch4_cross_high;
  logic signed [16:0] batch4_cross_low;
  logic signed [17:0] batch4_dot_high;
  logic signed [17:0] batch4_dot_low;
  logic signed [16:0] batch4_cross_from;
  logic               batch4_has_from;
  logic        [16:0] batch4_length;

  always_ff @(posedge clk) begin
    logic signed [16:0] cross_high [2];
    logic signed [16:0] cross_low  [2];
    logic signed [17:0] dot_high   [2];
    logic signed [17:0] dot_low    [2];
    logic signed [16:0] cross_from;
    for (int pair = 0; pair < 2; pair++) begin
      logic signed [16:0] cross_a;
      logic signed [16:0] cross_b;
      logic signed [17:0] dot_a;
      logic signed [17:0] dot_b;
      cross_a = batch3_cross[2 * pair];
      cross_b = batch3_cross[2 * pair + 1];
      dot_a   = batch3_dot[2 * pair];
      dot_b   = batch3_dot[2 * pair + 1];
      cross_high[pair] = cross_a > cross_b ? cross_a : cross_b;
      cross_low[pair]  = cross_a < cross_b ? cross_a : cross_b;
      dot_high[pair]   = dot_a > dot_b ? dot_a : dot_b;
      dot_low[pair]    = dot_a < dot_b ? dot_a : dot_b;
    end
    cross_from = 17'sd0;
    for (int tap = 0; tap < 4; tap++)
      cross_from = cross_from | (batch3_from[tap] ? batch3_cross[tap] : 17'sd0);
    batch4_cross_high <= cross_high[0] > cross_high[1] ? cross_high[0] : cross_high[1];
    batch4_cross_low  <= cross_low[0] < cross_low[1] ? cross_low[0] : cross_low[1];
    batch4_dot_high   <= dot_high[0] > dot_high[1] ? dot_high[0] : dot_high[1];
    batch4_dot_low    <= dot_low[0] < dot_low[1] ? dot_low[0] : dot_low[1];
    batch4_cross_from <= cross_from;
    batch4_has_from   <= |batch3_from;
    batch4_first      <= batch3_first;
    batch4_last       <= batch3_last;
    batch4_edge       <= batch3_edge;
    batch4_length     <= batch3_length;
  end

  // Extremes of the edge
  logic               edge5_done;
  logic               edge5_edge;
  logic signed [16:0] edge5_cross_high;
  logic signed [16:0] edge5_cross_low;
  logic signed [17:0] edge5_dot_high;
  logic signed [17:0] edge5_dot_low;
  logic signed [16:0] edge5_cross_from;
  logic        [16:0] edge5_length;

  always_ff @(posedge clk) begin
    if (batch4_first) begin
      edge5_cross_high <= batch4_cross_high;
      edge5_cross_low  <= batch4_cross_low;
      edge5_dot_high   <= batch4_dot_high;
      edge5_dot_low    <= batch4_dot_low;
      edge5_cross_from <= batch4_cross_from;
    end else begin
      if (batch4_cross_high > edge5_cross_high)
        edge5_cross_high <= batch4_cross_high;
      if (batch4_cross_low < edge5_cross_low)
        edge5_cross_low <= batch4_cross_low;
      if (batch4_dot_high > edge5_dot_high)
        edge5_dot_high <= batch4_dot_high;
      if (batch4_dot_low < edge5_dot_low)
        edge5_dot_low <= batch4_dot_low;
      if (batch4_has_from)
        edge5_cross_from <= batch4_cross_from;
    end
    edge5_edge   <= batch4_edge;
    edge5_length <= batch4_length;
  end

  // Edge height and caliper span
  logic        edge6_done;
  logic        edge6_valid;
  logic [14:0] edge6_height;
  logic [17:0] edge6_span;
  logic [16:0] edge6_length;

  always_ff @(posedge clk) begin
    logic signed [17:0] above;
    logic signed [17:0] below;
    logic signed [18:0] span;
    above = 18'(edge5_cross_high) - 18'(edge5_cross_from);
    below = 18'(edge5_cross_from) - 18'(edge5_cross_low);
    span  = 19'(edge5_dot_high) - 19'(edge5_dot_low);
    edge6_height <= above > below ? above[14:0] : below[14:0];
    edge6_span   <= span[17:0];
    edge6_length <= edge5_length;
    edge6_valid  <= edge5_edge & (edge5_length != 17'd0);
  end

  // Partial products of the squares
  logic        edge7_done;
  logic        edge7_valid;
  logic [21:0] edge7_square_high;
  logic [22:2] edge7_square_low;
  logic        edge7_square_odd;
  logic [24:0] edge7_area_high;
  logic [25:0] edge7_area_low;
  logic [16:0] edge7_length;

  wire [22:0] square_low = 23'(edge6_height) * 23'(edge6_height[7:0]);

  always_ff @(posedge clk) begin
    edge7_square_high <= 22'(edge6_height) * 22'(edge6_height[14:8]);
    edge7_square_low  <= square_low[22:2];
    edge7_square_odd  <= square_low[0];
    edge7_area_high   <= 25'(edge6_span) * 25'(edge6_height[14:8]);
    edge7_area_low    <= 26'(edge6_span) * 26'(edge6_height[7:0]);
    edge7_length      <= edge6_length;
    edge7_valid       <= edge6_valid;
  end

  // Squares for the dividers
  logic        edge8_done;
  logic        edge8_valid;
  logic [29:2] edge8_square;
  logic        edge8_square_odd;
  logic [32:0] edge8_area;
  logic [16:0] edge8_length;

  always_ff @(posedge clk) begin
    edge8_square     <= {edge7_square_high[21:0], 6'd0} + 28'(edge7_square_low);
    edge8_square_odd <= edge7_square_odd;
    edge8_area   <= {edge7_area_high[24:0], 8'd0} + 33'(edge7_area_low);
    edge8_length <= edge7_length;
    edge8_valid  <= edge7_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch1_valid <= 1'b0;
      edge5_done   <= 1'b0;
      edge6_done   <= 1'b0;
      edge7_done   <= 1'b0;
      edge8_done   <= 1'b0;
    end else if (clear_work) begin
      batch1_valid <= 1'b0;
      edge5_done   <= 1'b0;
      edge6_done   <= 1'b0;
      edge7_done   <= 1'b0;
      edge8_done   <= 1'b0;
    end else begin
      batch1_valid <= batch_go;
      edge5_done   <= batch4_last & batch4_valid;
      edge6_done   <= edge5_done;
      edge7_done   <= edge6_done;
      edge8_done   <= edge7_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch2_valid <= 1'b0;
      batch3_valid <= 1'b0;
      batch4_valid <= 1'b0;
    end else if (clear_work) begin
      batch2_valid <= 1'b0;
      batch3_valid <= 1'b0;
      batch4_valid <= 1'b0;
    end else begin
      batch2_valid <= batch1_valid;
      batch3_valid <= batch2_valid;
      batch4_valid <= batch3_valid;
    end
  end

  // ===========================================================================
  // Width and rectangle dividers
  // ===========================================================================

  // The least floor equals the floor of the least ratio, so each edge is
  // divided on its own and only the floors are compared.

  logic       divider_turn;
  logic       width_found;
  logic       rect_found;
  logic [1:0] width_ready;
  logic [1:0] rect_ready;
  logic [1:0] divider_keep;
  logic [11:0] width_quotient [2];
  logic [13:0] rect_quotient  [2];

  always_ff @(posedge clk) begin
    if (begin_object)
      divider_turn <= 1'b0;
    else if (edge8_done)
      divider_turn <= ~divider_turn;
  end

  for (genvar unit = 0; unit < 2; unit++) begin : divider
    logic        active;
    logic [2:0]  steps;
    logic [16:0] width_rest;
    logic [11:0] width_bits;
    logic        width_full;
    logic [16:0] rect_rest;
    logic [13:0] rect_bits;
    logic        rect_full;
    logic [16:0] divisor;

    wire load = edge8_done & (divider_turn == 1'(unit));

    // Two restoring steps a cycle
    logic [18:0] width_first;
    logic [16:0] width_middle;
    logic [18:0] width_second;
    logic [18:0] rect_first;
    logic [16:0] rect_middle;
    logic [18:0] rect_second;

    always_comb begin
      width_first  = {1'b0, width_rest, width_bits[11]} - {2'b0, divisor};
      width_middle = width_first[18] ? {width_rest[15:0], width_bits[11]} : width_first[16:0];
      width_second = {1'b0, width_middle, width_bits[10]} - {2'b0, divisor};
      rect_first   = {1'b0, rect_rest, rect_bits[13]} - {2'b0, divisor};
      rect_middle  = rect_first[18] ? {rect_rest[15:0], rect_bits[13]} : rect_first[16:0];
      rect_second  = {1'b0, rect_middle, rect_bits[12]} - {2'b0, divisor};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active             <= 1'b0;
        width_ready[unit]  <= 1'b0;
        rect_ready[unit]   <= 1'b0;
      end else if (clear_work) begin
        active             <= 1'b0;
        width_ready[unit]  <= 1'b0;
        rect_ready[unit]   <= 1'b0;
      end else begin
        if (load)
          active <= 1'b1;
        else if (steps == 3'd6)
          active <= 1'b0;
        width_ready[unit] <= active & (steps == 3'd5);
        rect_ready[unit]  <= active & (steps == 3'd6);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        divisor            <= edge8_length;
        divider_keep[unit] <= edge8_valid;
        width_full         <= edge8_square[29:12] >= {1'b0, edge8_length};
        width_rest         <= edge8_square[28:12];
        width_bits         <= {edge8_square[11:2], 1'b0, edge8_square_odd};
        rect_full          <= edge8_area[32:14] >= {2'b0, edge8_length};
        rect_rest          <= edge8_area[30:14];
        rect_bits          <= edge8_area[13:0];
        steps              <= 3'd0;
      end else if (active) begin
        steps <= steps + 3'd1;
        if (steps != 3'd6) begin
          width_rest <= width_second[18] ? {width_middle[15:0], width_bits[10]} : width_second[16:0];
          width_bits <= {width_bits[9:0], ~width_first[18], ~width_second[18]};
        end
        rect_rest <= rect_second[18] ? {rect_middle[15:0], rect_bits[12]} : rect_second[16:0];
        rect_bits <= {rect_bits[11:0], ~rect_first[18], ~rect_second[18]};
      end
    end

    assign width_quotient[unit] = width_full ? 12'd4095 : width_bits;
    assign rect_quotient[unit]  = rect_full ? 14'd16383 : rect_bits;
  end

  logic [11:0] width_candidate;
  logic [13:0] rect_candidate;
  logic        width_arrives;
  logic        rect_arrives;

  always_comb begin
    width_candidate = 12'd0;
    rect_candidate  = 14'd0;
    width_arrives   = 1'b0;
    rect_arrives    = 1'b0;
    for (int unit = 0; unit < 2; unit++) begin
      if (width_ready[unit] & divider_keep[unit]) begin
        width_candidate = width_candidate | width_quotient[unit];
        width_arrives   = 1'b1;
      end
      if (rect_ready[unit] & divider_keep[unit]) begin
        rect_candidate = rect_candidate | rect_quotient[unit];
        rect_arrives   = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Descriptor
  // ===========================================================================

  // Record words and running results are kept in the result register itself
  wire [5:0]  defect_best     = result_descriptor[101:96];
  wire [11:0] width_best      = result_descriptor[81:70];
  wire [13:0] rect_best       = result_descriptor[95:82];
  wire        record_oversize = result_descriptor[126];
  wire        shape_kept      = shape_on & ~record_oversize;

  always_ff @(posedge clk) begin
    if (begin_object) begin
      result_descriptor[125:70] <= 56'd0;
      result_descriptor[127]    <= start_flush;
    end else begin
      if (arriving_record) begin
        case (arriving_index[1:0])
          2'd0: result_descriptor[23:0] <= read_record[23:0];
          2'd1: begin
            result_descriptor[41:24] <= read_record[17:0];
            result_descriptor[126]   <= read_record[18];
          end
          2'd2: result_descriptor[69:42] <= read_record[27:0];
          default: ;
        endcase
      end
      if (width_arrives & (~width_found | (width_candidate < width_best)))
        result_descriptor[81:70] <= width_candidate;
      if (rect_arrives & (~rect_found | (rect_candidate < rect_best)))
        result_descriptor[95:82] <= rect_candidate;
      if (quotient_valid & (row_deepest > defect_best))
        result_descriptor[101:96] <= row_deepest;
      if (bin_valid)
        result_descriptor[125:102] <= curvature_next;
      if (compose) begin
        if (!shape_kept)
          result_descriptor[125:70] <= 56'd0;
        result_descriptor[126] <= record_oversize | slot_oversize;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_object) begin
      width_found <= 1'b0;
      rect_found  <= 1'b0;
    end else begin
      if (width_arrives)
        width_found <= 1'b1;
      if (rect_arrives)
        rect_found <= 1'b1;
    end
  end

endmodule
