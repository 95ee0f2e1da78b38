// ===========================================================================
// shp_boundary.sv : object records, edge rows and merge walk
// ===========================================================================

module shp_boundary (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          event_valid,
  output logic          event_ready,
  input  logic [1:0]    event_kind,
  input  logic [5:0]    event_slot,
  input  logic [5:0]    event_absorbed,
  input  logic          event_open,
  input  logic [11:0]   event_start,
  input  logic [11:0]   event_end,
  input  logic [13:0]   event_perimeter,
  input  logic [15:0]   event_line,
  input  logic          event_flush,
  output logic          line_done,
  output logic [3:0]    edge_en,
  output logic [3:0]    edge_we,
  output logic [39:0]   edge_addr,
  output logic [63:0]   edge_wdata,
  input  logic [63:0]   edge_rdata,
  output logic          edge_take,
  output logic          record_en,
  output logic          record_we,
  output logic [7:0]    record_addr,
  output logic [31:0]   record_wdata,
  output logic          hull_valid,
  input  logic [1:0]    hull_ready,
  output logic          hull_kind,
  output logic [5:0]    hull_slot,
  output logic [5:0]    hull_absorbed,
  output logic [5:0]    hull_y,
  output logic [7:0]    hull_left,
  output logic [7:0]    hull_right,
  output logic [8:0]    hull_shift_x,
  output logic [5:0]    hull_shift_y,
  input  logic [1:0]    hull_idle,
  output logic          merge_release,
  output logic [5:0]    merge_release_slot,
  output logic [383:0]  slot_first_row,
  output logic [447:0]  slot_height,
  output logic [63:0]   slot_oversize,
  output logic          merge_clock_enable,
  input  logic          merge_clk
);

  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_EOL   = 2'd2;

  localparam logic [1:0] OP_RUN   = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_EOL   = 2'd2;

  // Lowest set bit of a slot vector, found by a tree of 4-way priority steps
  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [15:0] any4;
    logic [1:0]  index4 [16];
    logic [3:0]  any16;
    logic [3:0]  index16 [4];
    logic [5:0]  index;
    for (int g = 0; g < 16; g++) begin
      any4[g]   = bits[4*g +: 4] != 4'd0;
      index4[g] = bits[4*g] ? 2'd0 : bits[4*g + 1] ? 2'd1 : bits[4*g + 2] ? 2'd2 : 2'd3;
    end
    for (int h = 0; h < 4; h++) begin
      logic [1:0] pick;
      any16[h] = any4[4*h +: 4] != 4'd0;
      pick = any4[4*h] ? 2'd0 : any4[4*h + 1] ? 2'd1 : any4[4*h + 2] ? 2'd2 : 2'd3;
      index16[h] = {pick, index4[{h[1:0], pick}]};
    end
    if (any16[0])
      index = {2'd0, index16[0]};
    else if (any16[1])
      index = {2'd1, index16[1]};
    else if (any16[2])
      index = {2'd2, index16[2]};
    else
      index = {2'd3, index16[3]};
    return {any16 != 4'd0, index};
  endfunction

  // ---------------------------------------------------------------------------
  // Slot records
  // ---------------------------------------------------------------------------

  logic [63:0][11:0] slot_xmin;
  logic [63:0][11:0] slot_xmax;
  logic [63:0][15:0] slot_area;
  logic [63:0][11:0] slot_perim;
  logic [63:0][12:0] slot_anchor;
  logic [63:0][7:0]  slot_left;
  logic [63:0][7:0]  slot_right;
  logic [63:0][10:0] slot_first;
  logic [63:0][6:0]  slot_hgt;
  logic [63:0] slot_over;
  logic [63:0] slot_touched;

  // ---------------------------------------------------------------------------
  // Event register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [1:0]  in_kind;
  logic [5:0]  in_slot;
  logic [5:0]  in_absorbed;
  logic        in_open;
  logic [11:0] in_start;
  logic [11:0] in_end;
  logic [12:0] in_length;
  logic [13:0] in_perim;
  logic [15:0] in_line;
  logic        in_take;
  logic        eol_take;

  assign event_ready = !in_valid || in_take || eol_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else if (event_valid && event_ready)
      in_valid <= 1'b1;
    else if (in_take || eol_take)
      in_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (event_valid && event_ready) begin
      in_kind     <= event_kind;
      in_slot     <= event_slot;
      in_absorbed <= event_absorbed;
      in_open     <= event_open;
      in_start    <= event_start;
      in_end      <= event_end;
      in_length   <= {1'b0, event_end} - {1'b0, event_start} + 13'd1;
      in_perim    <= event_perimeter;
      in_line     <= event_line;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot stage
  // ---------------------------------------------------------------------------

  // One slot is held here per operation. A run leaves after one cycle, a
  // merge after six and an end-of-line slot after four.

  logic        op_valid;
  logic [1:0]  op_kind;
  logic [2:0]  op_phase;
  logic [5:0]  op_slot;
  logic [5:0]  op_absorbed;
  logic        op_open;
  logic [11:0] op_start;
  logic [11:0] op_end;
  logic [12:0] op_length;
  logic [13:0] op_perim;
  logic [15:0] op_line;
  logic        op_done;
  logic        op_free;
  logic        op_go;

  // survivor or current slot
  logic [11:0] cur_xmin;
  logic [11:0] cur_xmax;
  logic [15:0] cur_area;
  logic [11:0] cur_perim;
  logic [12:0] cur_anchor;
  logic [7:0]  cur_left;
  logic [7:0]  cur_right;
  logic [10:0] cur_first;
  logic [6:0]  cur_hgt;
  logic        cur_over;
  logic        cur_touched;

  // absorbed slot
  logic [11:0] abs_xmin;
  logic [11:0] abs_xmax;
  logic [15:0] abs_area;
  logic [11:0] abs_perim;
  logic [12:0] abs_anchor;
  logic [7:0]  abs_left;
  logic [7:0]  abs_right;
  logic [10:0] abs_first;
  logic [6:0]  abs_hgt;
  logic        abs_over;
  logic        abs_touched;

  // joined record
  logic [11:0] join_xmin;
  logic [11:0] join_xmax;
  logic [15:0] join_area;
  logic [11:0] join_perim;
  logic [7:0]  join_left;
  logic [7:0]  join_right;
  logic        join_over;
  logic        join_touched;
  logic [8:0]  join_shift_x;
  logic [5:0]  join_shift_y;

  // new values of the slot written when the operation leaves
  logic [11:0] new_xmin;
  logic [11:0] new_xmax;
  logic [15:0] new_area;
  logic [11:0] new_perim;
  logic [12:0] new_anchor;
  logic [7:0]  new_left;
  logic [7:0]  new_right;
  logic [10:0] new_first;
  logic [6:0]  new_hgt;
  logic        new_over;
  logic        new_touched;

  // Slot read select
  logic [5:0]  read_slot;
  logic        eol_pick;
  logic [5:0]  pick_slot;
  logic [1:0]  eol_state;

  localparam logic [1:0] EOL_IDLE  = 2'd0;
  localparam logic [1:0] EOL_DRAIN = 2'd1;
  localparam logic [1:0] EOL_SCAN  = 2'd2;
  localparam logic [1:0] EOL_HULL  = 2'd3;

  // The slot to read is registered one cycle ahead: the end-of-line choice
  // while scanning, the absorbed slot in the first cycle of a merge, and
  // otherwise the slot of the event register.
  logic [1:0]  eol_next;
  logic [6:0]  pick_next;

  always_ff @(posedge clk) begin
    if ((eol_state == EOL_DRAIN && walk_idle) || eol_state == EOL_SCAN)
      read_slot <= pick_next[5:0];
    else if (load_run && in_kind == KIND_MERGE)
      read_slot <= in_absorbed;
    else if (event_valid && event_ready)
      read_slot <= event_slot;
    else
      read_slot <= in_slot;
  end

  logic [11:0] read_xmin;
  logic [11:0] read_xmax;
  logic [15:0] read_area;
  logic [11:0] read_perim;
  logic [12:0] read_anchor;
  logic [7:0]  read_left;
  logic [7:0]  read_right;
  logic [10:0] read_first;
  logic [6:0]  read_hgt;
  logic        read_over;
  logic        read_touched;

  assign read_xmin    = slot_xmin[read_slot];
  assign read_xmax    = slot_xmax[read_slot];
  assign read_area    = slot_area[read_slot];
  assign read_perim   = slot_perim[read_slot];
  assign read_anchor  = slot_anchor[read_slot];
  assign read_left    = slot_left[read_slot];
  assign read_right   = slot_right[read_slot];
  assign read_first   = slot_first[read_slot];
  assign read_hgt     = slot_hgt[read_slot];
  assign read_over    = slot_over[read_slot];
  assign read_touched = slot_touched[read_slot];

  // Stage control
  logic        walk_queue_valid;
  logic        hull_cmd_valid;
  logic        load_run;

  assign op_done = op_valid && ((op_kind == OP_RUN) ||
                                (op_kind == OP_MERGE && op_phase == 3'd5) ||
                                (op_kind == OP_EOL && op_phase == 3'd3));
  assign op_free = !op_valid || op_done;
  // An event for the slot that is written in this cycle waits one cycle, so
  // the slot is read back from its registers instead of through a bypass.
  assign in_take = in_valid && in_kind != KIND_EOL && op_free && eol_state == EOL_IDLE &&
                   !(op_done && op_slot == in_slot);
  assign load_run = in_take;

  // End-of-line slot outcome
  logic        eol_over;
  logic [6:0]  eol_hgt;

  assign eol_over = cur_over || (cur_hgt >= 7'd64);
  assign eol_hgt  = (cur_hgt == 7'd127) ? 7'd127 : cur_hgt + 7'd1;

  always_comb begin
    op_go = 1'b1;
    if (op_kind == OP_MERGE && op_phase == 3'd2)
      op_go = join_over || (!walk_queue_valid && !hull_cmd_valid);
    else if (op_kind == OP_EOL && op_phase == 3'd0)
      op_go = eol_over || !hull_cmd_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_phase <= 3'd0;
    end else if (load_run || eol_pick) begin
      op_valid <= 1'b1;
      op_phase <= 3'd0;
    end else if (op_done) begin
      op_valid <= 1'b0;
    end else if (op_valid && op_go) begin
      op_phase <= op_phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_run) begin
      op_kind     <= (in_kind == KIND_MERGE) ? OP_MERGE : OP_RUN;
      op_slot     <= in_slot;
      op_absorbed <= in_absorbed;
      op_open     <= in_open;
      op_start    <= in_start;
      op_end      <= in_end;
      op_length   <= in_length;
      op_perim    <= in_perim;
      op_line     <= in_line;
    end else if (eol_pick) begin
      op_kind     <= OP_EOL;
      op_slot     <= pick_slot;
      op_line     <= in_line;
    end

    if (load_run || eol_pick) begin
      cur_xmin    <= read_xmin;
      cur_xmax    <= read_xmax;
      cur_area    <= read_area;
      cur_perim   <= read_perim;
      cur_anchor  <= read_anchor;
      cur_left    <= read_left;
      cur_right   <= read_right;
      cur_first   <= read_first;
      cur_hgt     <= read_hgt;
      cur_over    <= read_over;
      cur_touched <= read_touched;
    end

    if (op_valid && op_kind == OP_MERGE && op_phase == 3'd0) begin
      abs_xmin    <= read_xmin;
      abs_xmax    <= read_xmax;
      abs_area    <= read_area;
      abs_perim   <= read_perim;
      abs_anchor  <= read_anchor;
      abs_left    <= read_left;
      abs_right   <= read_right;
      abs_first   <= read_first;
      abs_hgt     <= read_hgt;
      abs_over    <= read_over;
      abs_touched <= read_touched;
    end
  end

  // ---------------------------------------------------------------------------
  // Run update
  // ---------------------------------------------------------------------------

  logic [13:0] run_left_frame;
  logic [13:0] run_right_frame;
  logic        run_outside;
  logic [16:0] run_area_sum;
  logic [14:0] run_perim_sum;
  logic [11:0] run_xmin;
  logic [11:0] run_xmax;
  logic [15:0] run_area;
  logic [11:0] run_perim;
  logic [12:0] run_anchor;
  logic [7:0]  run_left;
  logic [7:0]  run_right;
  logic [10:0] run_first;
  logic [6:0]  run_hgt;
  logic        run_over;

  assign run_left_frame  = {2'b0, op_start} - {cur_anchor[12], cur_anchor};
  assign run_right_frame = {2'b0, op_end} - {cur_anchor[12], cur_anchor};
  assign run_outside     = run_left_frame[13] || (run_right_frame[13:8] != 6'd0);
  assign run_area_sum    = {1'b0, cur_area} + {4'b0, op_length};
  assign run_perim_sum   = {3'b0, cur_perim} + {1'b0, op_perim};

  always_comb begin
    if (op_open) begin
      run_xmin   = op_start;
      run_xmax   = op_end;
      run_area   = {3'b0, op_length};
      run_perim  = (op_perim > 14'd4095) ? 12'hfff : op_perim[11:0];
      run_anchor = {1'b0, op_start} - 13'd128;
      run_left   = 8'd128;
      run_right  = op_end[7:0] - op_start[7:0] + 8'd128;
      run_first  = op_line[10:0];
      run_hgt    = 7'd0;
      run_over   = op_length > 13'd128;
    end else begin
      run_xmin   = (op_start < cur_xmin) ? op_start : cur_xmin;
      run_xmax   = (op_end > cur_xmax) ? op_end : cur_xmax;
      run_area   = run_area_sum[16] ? 16'hffff : run_area_sum[15:0];
      run_perim  = (run_perim_sum[14:12] != 3'd0) ? 12'hfff : run_perim_sum[11:0];
      run_anchor = cur_anchor;
      run_first  = cur_first;
      run_hgt    = cur_hgt;
      run_over   = cur_over || run_outside;
      if (cur_touched && cur_left < run_left_frame[7:0])
        run_left = cur_left;
      else
        run_left = run_left_frame[7:0];
      if (cur_touched && cur_right > run_right_frame[7:0])
        run_right = cur_right;
      else
        run_right = run_right_frame[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Merge update
  // ---------------------------------------------------------------------------

  // The joined object keeps the survivor's frame. The absorbed object fits
  // the frame exactly when its bounding box does, so no row needs a check.

  logic [16:0] merge_area_sum;
  logic [12:0] merge_perim_sum;
  logic [13:0] merge_low;
  logic [13:0] merge_high;
  logic [12:0] merge_shift;
  logic [7:0]  merge_left;
  logic [7:0]  merge_right;

  assign merge_area_sum  = {1'b0, cur_area} + {1'b0, abs_area};
  assign merge_perim_sum = {1'b0, cur_perim} + {1'b0, abs_perim};
  assign merge_low       = {2'b0, abs_xmin} - {cur_anchor[12], cur_anchor};
  assign merge_high      = {2'b0, abs_xmax} - {cur_anchor[12], cur_anchor};
  assign merge_shift     = abs_anchor - cur_anchor;
  assign merge_left      = abs_left + join_shift_x[7:0];
  assign merge_right     = abs_right + join_shift_x[7:0];

  always_ff @(posedge clk) begin
    if (op_valid && op_kind == OP_MERGE && op_phase == 3'd1) begin
      join_xmin    <= (abs_xmin < cur_xmin) ? abs_xmin : cur_xmin;
      join_xmax    <= (abs_xmax > cur_xmax) ? abs_xmax : cur_xmax;
      join_area    <= merge_area_sum[16] ? 16'hffff : merge_area_sum[15:0];
      join_perim   <= merge_perim_sum[12] ? 12'hfff : merge_perim_sum[11:0];
      join_over    <= cur_over || abs_over || merge_low[13] ||
                      (merge_high[13:8] != 6'd0) || (cur_hgt >= 7'd64);
      join_touched <= cur_touched || abs_touched;
      join_shift_x <= merge_shift[8:0];
      join_shift_y <= abs_first[5:0] - cur_first[5:0];
    end

    // The current rows join one cycle later, after the shift is registered.
    if (op_valid && op_kind == OP_MERGE && op_phase == 3'd2) begin
      if (!abs_touched || (cur_touched && cur_left < merge_left))
        join_left <= cur_left;
      else
        join_left <= merge_left;
      if (!abs_touched || (cur_touched && cur_right > merge_right))
        join_right <= cur_right;
      else
        join_right <= merge_right;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot write
  // ---------------------------------------------------------------------------

  always_comb begin
    new_xmin    = cur_xmin;
    new_xmax    = cur_xmax;
    new_area    = cur_area;
    new_perim   = cur_perim;
    new_anchor  = cur_anchor;
    new_left    = cur_left;
    new_right   = cur_right;
    new_first   = cur_first;
    new_hgt     = cur_hgt;
    new_over    = cur_over;
    new_touched = cur_touched;
    case (op_kind)
      OP_RUN: begin
        new_xmin    = run_xmin;
        new_xmax    = run_xmax;
        new_area    = run_area;
        new_perim   = run_perim;
        new_anchor  = run_anchor;
        new_left    = run_left;
        new_right   = run_right;
        new_first   = run_first;
        new_hgt     = run_hgt;
        new_over    = run_over;
        new_touched = 1'b1;
      end
      OP_MERGE: begin
        new_xmin    = join_xmin;
        new_xmax    = join_xmax;
        new_area    = join_area;
        new_perim   = join_perim;
        new_left    = join_left;
        new_right   = join_right;
        new_over    = join_over;
        new_touched = join_touched;
      end
      default: begin
        new_hgt     = eol_hgt;
        new_over    = eol_over;
        new_touched = 1'b0;
      end
    endcase
  end

  // Each slot's record is clocked only when the slot is written. The
  // fields with a reset have a gate of their own that also opens in reset.
  logic [63:0] slot_write;
  logic [63:0] slot_clk;
  logic [63:0] slot_reset_clk;

  assign slot_write = {64{op_done}} & (64'd1 << op_slot);

  for (genvar s = 0; s < 64; s++) begin : g_slot
    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[s])
    );

    shp_clock_gate u_reset_gate (
      .clk         (clk),
      .enable      (slot_write[s] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_reset_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot_xmin[s]   <= new_xmin;
      slot_xmax[s]   <= new_xmax;
      slot_area[s]   <= new_area;
      slot_perim[s]  <= new_perim;
      slot_anchor[s] <= new_anchor;
      slot_left[s]   <= new_left;
      slot_right[s]  <= new_right;
    end

    always_ff @(posedge slot_reset_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        slot_first[s] <= 11'd0;
        slot_hgt[s]   <= 7'd0;
      end else begin
        slot_first[s] <= new_first;
        slot_hgt[s]   <= new_hgt;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_over    <= 64'd0;
      slot_touched <= 64'd0;
    end else begin
      if (op_done)
        slot_over[op_slot] <= new_over;
      if (op_done && op_kind == OP_MERGE)
        slot_touched[op_absorbed] <= 1'b0;
      if (op_done && op_kind != OP_EOL)
        slot_touched[op_slot] <= new_touched;
      if (eol_pick)
        slot_touched[pick_slot] <= 1'b0;
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_export
    assign slot_first_row[6*s +: 6] = slot_first[s][5:0];
    assign slot_height[7*s +: 7]    = slot_hgt[s];
  end

  assign slot_oversize = slot_over;

  // ---------------------------------------------------------------------------
  // Record words
  // ---------------------------------------------------------------------------

  logic        record_go;
  logic [1:0]  record_word;
  logic [31:0] record_data;

  always_comb begin
    record_go   = 1'b0;
    record_word = 2'd0;
    if (op_valid && op_kind == OP_MERGE && op_phase >= 3'd2) begin
      record_go   = op_go;
      record_word = 2'(op_phase - 3'd2);
    end else if (op_valid && op_kind == OP_EOL) begin
      record_go   = op_go;
      record_word = op_phase[1:0];
    end
  end

  always_comb begin
    record_data = 32'd0;
    if (op_kind == OP_MERGE) begin
      case (record_word)
        2'd0: record_data = {8'd0, join_xmax, join_xmin};
        2'd1: record_data = {13'd0, join_over, cur_hgt, cur_first};
        2'd2: record_data = {4'd0, join_perim, join_area};
        default: record_data = {19'd0, cur_anchor};
      endcase
    end else begin
      case (record_word)
        2'd0: record_data = {8'd0, cur_xmax, cur_xmin};
        2'd1: record_data = {13'd0, eol_over, eol_hgt, cur_first};
        2'd2: record_data = {4'd0, cur_perim, cur_area};
        default: record_data = {19'd0, cur_anchor};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_en <= 1'b0;
      record_we <= 1'b0;
    end else begin
      record_en <= record_go;
      record_we <= record_go;
    end
  end

  always_ff @(posedge clk) begin
    if (record_go) begin
      record_addr  <= {op_slot, record_word};
      record_wdata <= record_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Hull commands
  // ---------------------------------------------------------------------------

  // Both engines take a command in the same cycle, so valid is shown only
  // while both are ready.

  logic hull_load_grow;
  logic hull_load_join;
  logic merge_launch;

  assign merge_launch   = op_valid && op_kind == OP_MERGE && op_phase == 3'd2 && op_go;
  assign hull_load_join = merge_launch && !join_over;
  assign hull_load_grow = op_valid && op_kind == OP_EOL && op_phase == 3'd0 && op_go && !eol_over;
  assign hull_valid     = hull_cmd_valid && hull_ready[0] && hull_ready[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hull_cmd_valid <= 1'b0;
    else if (hull_load_grow || hull_load_join)
      hull_cmd_valid <= 1'b1;
    else if (hull_valid)
      hull_cmd_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hull_load_join) begin
      hull_kind     <= 1'b1;
      hull_slot     <= op_slot;
      hull_absorbed <= op_absorbed;
      hull_shift_x  <= join_shift_x;
      hull_shift_y  <= join_shift_y;
    end else if (hull_load_grow) begin
      hull_kind     <= 1'b0;
      hull_slot     <= op_slot;
      hull_y        <= cur_hgt[5:0];
      hull_left     <= cur_left;
      hull_right    <= cur_right;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge walk
  // ---------------------------------------------------------------------------

  // The survivor's 64 rows are read into the buffer once, every absorbed
  // slot is folded in with its own 16 reads, and the rows are written back
  // only when another survivor or an end of line needs the banks.

  localparam logic [1:0] WALK_NONE      = 2'd0;
  localparam logic [1:0] WALK_SURVIVOR  = 2'd1;
  localparam logic [1:0] WALK_ABSORBED  = 2'd2;
  localparam logic [1:0] WALK_WRITEBACK = 2'd3;

  logic [1:0]  walk_phase;
  logic [3:0]  walk_index;
  logic        walk_holding;
  logic [5:0]  walk_survivor;
  logic [5:0]  walk_absorbed;
  logic [8:0]  walk_shift;
  logic [5:0]  walk_first;
  logic [6:0]  walk_hgt;
  logic        walk_flush;
  logic        walk_idle;
  logic        walk_last;
  logic        walk_free;
  logic        walk_holding_after;
  logic [1:0]  walk_next;

  logic [5:0]  queue_survivor;
  logic [5:0]  queue_absorbed;
  logic [8:0]  queue_shift;
  logic [5:0]  queue_first;
  logic [6:0]  queue_hgt;

  // Read tags, one a stage from the request to the capture register
  logic        tag_valid [3];
  logic        tag_absorbed [3];
  logic [3:0]  tag_index [3];
  logic [8:0]  tag_shift [3];
  logic [5:0]  tag_first [3];
  logic [6:0]  tag_hgt [3];

  logic [63:0] capture;
  logic [63:0] buffer [16];

  assign walk_last = walk_phase != WALK_NONE && walk_index == 4'd15;
  assign walk_free = walk_phase == WALK_NONE || walk_last;
  assign walk_holding_after = walk_holding && !(walk_phase == WALK_WRITEBACK && walk_last);
  assign walk_idle = walk_phase == WALK_NONE && !walk_holding && !walk_queue_valid &&
                     !tag_valid[0] && !tag_valid[1] && !tag_valid[2];

  always_comb begin
    walk_next = WALK_NONE;
    if (walk_queue_valid && walk_holding_after && walk_survivor == queue_survivor)
      walk_next = WALK_ABSORBED;
    else if (walk_queue_valid && walk_holding_after)
      walk_next = WALK_WRITEBACK;
    else if (walk_queue_valid)
      walk_next = WALK_SURVIVOR;
    else if (walk_flush && walk_holding_after)
      walk_next = WALK_WRITEBACK;
  end

  logic [63:0] walk_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_phase       <= WALK_NONE;
      walk_index       <= 4'd0;
      walk_holding     <= 1'b0;
      walk_queue_valid <= 1'b0;
    end else begin
      if (merge_launch && !join_over)
        walk_queue_valid <= 1'b1;
      else if (walk_free && walk_next == WALK_ABSORBED)
        walk_queue_valid <= 1'b0;

      if (walk_free) begin
        walk_phase <= walk_next;
        walk_index <= 4'd0;
      end else begin
        walk_index <= walk_index + 4'd1;
      end

      if (walk_free && walk_next == WALK_SURVIVOR)
        walk_holding <= 1'b1;
      else
        walk_holding <= walk_holding_after;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_launch && !join_over) begin
      queue_survivor <= op_slot;
      queue_absorbed <= op_absorbed;
      queue_shift    <= join_shift_x;
      queue_first    <= abs_first[5:0];
      queue_hgt      <= abs_hgt;
    end
    if (walk_free && walk_next == WALK_SURVIVOR)
      walk_survivor <= queue_survivor;
    if (walk_free && walk_next == WALK_ABSORBED) begin
      walk_absorbed <= queue_absorbed;
      walk_shift    <= queue_shift;
      walk_first    <= queue_first;
      walk_hgt      <= queue_hgt;
    end
  end

  always_comb begin
    walk_release = 64'd0;
    if (walk_phase == WALK_ABSORBED && walk_last)
      walk_release[walk_absorbed] = 1'b1;
  end

  // Row fold
  logic [63:0] fold_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [5:0] row;
      logic [5:0] age;
      logic [7:0] left;
      logic [7:0] right;
      row   = {tag_index[2], 2'(b)};
      age   = row - tag_first[2];
      left  = capture[16*b +: 8] + tag_shift[2][7:0];
      right = capture[16*b + 8 +: 8] + tag_shift[2][7:0];
      fold_row[16*b +: 16] = buffer[tag_index[2]][16*b +: 16];
      if ({1'b0, age} < tag_hgt[2]) begin
        if (left < buffer[tag_index[2]][16*b +: 8])
          fold_row[16*b +: 8] = left;
        if (right > buffer[tag_index[2]][16*b + 8 +: 8])
          fold_row[16*b + 8 +: 8] = right;
      end
    end
  end

  // The capture register takes the macro output with no logic in front.
  always_ff @(posedge clk)
    capture <= edge_rdata;

  // Capture cycle of a walk read, for the memory wrappers' checks
  assign edge_take = tag_valid[1];

  always_ff @(posedge merge_clk) begin
    if (tag_valid[2])
      buffer[tag_index[2]] <= tag_absorbed[2] ? fold_row : capture;
  end

  assign merge_clock_enable = tag_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++)
        tag_valid[k] <= 1'b0;
    end else begin
      tag_valid[0] <= walk_phase == WALK_SURVIVOR || walk_phase == WALK_ABSORBED;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_absorbed[0] <= walk_phase == WALK_ABSORBED;
    tag_index[0]    <= walk_index;
    tag_shift[0]    <= walk_shift;
    tag_first[0]    <= walk_first;
    tag_hgt[0]      <= walk_hgt;
    for (int k = 1; k < 3; k++) begin
      tag_absorbed[k] <= tag_absorbed[k-1];
      tag_index[k]    <= tag_index[k-1];
      tag_shift[k]    <= tag_shift[k-1];
      tag_first[k]    <= tag_first[k-1];
      tag_hgt[k]      <= tag_hgt[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Edge ports
  // ---------------------------------------------------------------------------

  logic        row_write;
  logic [5:0]  walk_slot;

  assign row_write = op_valid && op_kind == OP_EOL && op_phase == 3'd0 && op_go && !eol_over;
  assign walk_slot = (walk_phase == WALK_ABSORBED) ? walk_absorbed : walk_survivor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_en <= 4'd0;
      edge_we <= 4'd0;
    end else if (walk_phase != WALK_NONE) begin
      edge_en <= 4'hf;
      edge_we <= {4{walk_phase == WALK_WRITEBACK}};
    end else if (row_write) begin
      edge_en <= 4'd1 << op_line[1:0];
      edge_we <= 4'd1 << op_line[1:0];
    end else begin
      edge_en <= 4'd0;
      edge_we <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_phase != WALK_NONE) begin
      edge_addr  <= {4{walk_slot, walk_index}};
      edge_wdata <= buffer[walk_index];
    end else if (row_write) begin
      edge_addr  <= {4{op_slot, op_line[5:2]}};
      edge_wdata <= {4{cur_right, cur_left}};
    end
  end

  // ---------------------------------------------------------------------------
  // Merge release
  // ---------------------------------------------------------------------------

  // An absorbed slot is released once its rows are folded in and the hull
  // engines have been seen idle with no command waiting after its join.

  logic [63:0] release_wanted;
  logic [63:0] release_walk;
  logic [63:0] release_hull;
  logic [63:0] release_ready;
  logic        release_any;
  logic [5:0]  release_slot;

  assign release_ready = release_wanted & ~release_walk & ~release_hull;

  // The choice is registered. A slot once ready stays ready until it is
  // released, so only the slot released in this cycle is masked.
  logic [6:0]  release_next;

  assign release_next = lowest_set(release_ready & ~({63'd0, release_any} << release_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      {release_any, release_slot} <= 7'd0;
    else
      {release_any, release_slot} <= release_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wanted     <= 64'd0;
      release_walk       <= 64'd0;
      release_hull       <= 64'd0;
      merge_release      <= 1'b0;
      merge_release_slot <= 6'd0;
    end else begin
      logic [63:0] wanted;
      logic [63:0] walk;
      logic [63:0] hull;
      wanted = release_wanted;
      walk   = release_walk & ~walk_release;
      hull   = (hull_idle == 2'b11 && !hull_cmd_valid) ? 64'd0 : release_hull;
      if (release_any)
        wanted[release_slot] = 1'b0;
      if (merge_launch) begin
        wanted[op_absorbed] = 1'b1;
        walk[op_absorbed]   = !join_over;
        hull[op_absorbed]   = !join_over;
      end
      release_wanted     <= wanted;
      release_walk       <= walk;
      release_hull       <= hull;
      merge_release      <= release_any;
      merge_release_slot <= release_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // End of line
  // ---------------------------------------------------------------------------

  // The event waits in the input register until every touched slot has its
  // row, grow and record words out and the hull engines are idle again.

  // The choice is registered. A slot stays at least four cycles in the slot
  // stage, so the choice is always fresh when it is used.
  logic pick_any;

  assign pick_next = lowest_set(slot_touched & ~({63'd0, eol_pick} << pick_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      {pick_any, pick_slot} <= 7'd0;
    else
      {pick_any, pick_slot} <= pick_next;
  end

  assign eol_pick   = eol_state == EOL_SCAN && pick_any && op_free;
  assign walk_flush = eol_state == EOL_DRAIN;
  assign eol_take   = eol_state == EOL_HULL && !hull_cmd_valid && hull_idle == 2'b11 &&
                      release_wanted == 64'd0;

  always_comb begin
    eol_next = eol_state;
    case (eol_state)
      EOL_IDLE:
        if (in_valid && in_kind == KIND_EOL && !op_valid)
          eol_next = EOL_DRAIN;
      EOL_DRAIN:
        if (walk_idle)
          eol_next = EOL_SCAN;
      EOL_SCAN:
        if (slot_touched == 64'd0 && op_free && !eol_pick)
          eol_next = EOL_HULL;
      default:
        if (eol_take)
          eol_next = EOL_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eol_state <= EOL_IDLE;
      line_done <= 1'b1;
    end else begin
      eol_state <= eol_next;
      if (event_valid && event_ready && event_kind == KIND_EOL)
        line_done <= 1'b0;
      else if (eol_take)
        line_done <= 1'b1;
    end
  end

endmodule
