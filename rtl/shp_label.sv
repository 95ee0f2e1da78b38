// ===========================================================================
// shp_label.sv : run labeling, slot life cycle and closure
// ===========================================================================

module shp_label (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic        word_has_run,
  input  logic [11:0] word_start,
  input  logic [11:0] word_end,
  input  logic        word_eol,
  input  logic        word_flush,
  input  logic [15:0] word_line,
  output logic        stat_rejected,

  output logic        line_p0_en,
  output logic        line_p0_we,
  output logic [8:0]  line_p0_addr,
  output logic [31:0] line_p0_wdata,
  input  logic [31:0] line_p0_rdata,
  output logic        line_p0_take,
  output logic        line_p1_en,
  output logic [8:0]  line_p1_addr,
  input  logic [31:0] line_p1_rdata,
  output logic        line_p1_take,

  output logic        event_valid,
  input  logic        event_ready,
  output logic [1:0]  event_kind,
  output logic [5:0]  event_slot,
  output logic [5:0]  event_absorbed,
  output logic        event_open,
  output logic [11:0] event_start,
  output logic [11:0] event_end,
  output logic [13:0] event_perimeter,
  output logic [15:0] event_line,
  output logic        event_flush,
  input  logic        line_done,

  output logic        close_valid,
  output logic [63:0] close_certain,
  output logic [63:0] close_spec,
  output logic        close_flush,
  output logic        resolve_valid,
  output logic [63:0] resolve_closed,
  output logic        loop_idle,

  input  logic        merge_release,
  input  logic [5:0]  merge_release_slot,
  input  logic        lane_release,
  input  logic [5:0]  lane_release_slot
);

  // ===========================================================================
  // Types and sizes
  // ===========================================================================

  localparam int EventDepth = 5;
  localparam int FetchDepth = 5;

  localparam logic [1:0] KindRun     = 2'd0;
  localparam logic [1:0] KindMerge   = 2'd1;
  localparam logic [1:0] KindLineEnd = 2'd2;

  typedef enum logic [3:0] {
    LoopRun,
    LoopMergeFirst,
    LoopMergeSecond,
    LoopMergeOrder,
    LoopMergeCommit,
    LoopClose,
    LoopResolveStart,
    LoopScan,
    LoopLineEnd
  } loop_state_t;

  typedef struct packed {
    logic        has_run;
    logic        eol;
    logic        flush;
    logic [15:0] line;
    logic [11:0] end_col;
    logic [11:0] start_col;
  } word_t;

  // stored run: {label, end, start}
  typedef struct packed {
    logic [6:0]  label;
    logic [11:0] end_col;
    logic [11:0] start_col;
  } stored_run_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  slot;
    logic [5:0]  absorbed;
    logic        opens;
    logic [11:0] start_col;
    logic [11:0] end_col;
    logic [13:0] perimeter;
    logic [15:0] line;
    logic        flush;
  } event_t;

  // ===========================================================================
  // Declarations
  // ===========================================================================

  // word buffer
  word_t       word_in;
  word_t       buffer_word [2];
  logic [12:0] buffer_low  [2];
  logic [12:0] buffer_high [2];
  logic [1:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;

  // loop
  loop_state_t loop_state;
  loop_state_t loop_state_next;
  logic        current_valid;
  word_t       current;
  logic [12:0] current_low;
  logic [12:0] current_high;
  logic        current_has_slot;
  logic [5:0]  current_slot;
  logic        current_finish;

  // per-slot state
  logic [63:0] slot_open;
  logic [63:0] slot_touched;
  logic [63:0] slot_merge_hold;
  logic [63:0] slot_used;
  logic [63:0] slot_generation;
  logic [63:0] slot_free;
  logic [2:0]  slot_lane_holds [64];
  logic [63:0][15:0] slot_open_line;
  logic [63:0][5:0]  slot_open_order;
  logic [63:0][11:0] slot_min;
  logic [63:0][11:0] slot_max;
  logic [5:0]  free_slot;
  logic        free_any;
  logic [7:0]  free_group_any;
  logic [2:0]  free_group_low [8];
  logic [2:0]  free_group;
  logic        allocate_block;

  // label tables
  logic [5:0]  table_current  [64];
  logic [5:0]  table_previous [128];
  logic [5:0]  open_order;

  // line memory bookkeeping
  logic [8:0]  write_index;
  logic [8:0]  prev_count;
  logic        prev_half;
  logic [8:0]  consumed;

  // previous-line fetch on port 1
  logic [8:0]  fetch_ptr;
  logic [2:0]  fetch_pending;
  logic [2:0]  fetch_stage;
  logic [30:0] fetch_capture;
  stored_run_t fetch_queue [FetchDepth];
  logic [2:0]  fetch_count;
  logic        fetch_scan;
  logic [8:0]  fetch_left;
  logic [8:0]  fetch_left_less_one;
  logic [8:0]  fetch_left_less_two;
  logic        fetch_issue;
  logic        fetch_kill;
  logic [8:0]  fetch_restart;
  logic [8:0]  fetch_restart_left;
  logic        fetch_pop;

  // head of the previous line
  logic        p0_valid;
  logic [11:0] p0_start;
  logic [11:0] p0_end;
  logic [5:0]  p0_slot;
  logic        p0_consume;
  logic        p0_load;

  // back scan on port 0
  logic [7:0]  back_ptr;
  logic [2:0]  back_stage;
  logic        back_lookup_valid;
  logic [30:0] back_capture;
  logic [5:0]  back_slot;
  logic        back_touch;
  logic        back_issue;
  logic [63:0] scan_touched;
  logic        scan_done;

  // loop decisions
  logic        p0_start_in;
  logic        p0_end_reaches;
  logic        p0_end_beyond;
  logic        touch;
  logic        advance;
  logic        previous_exhausted;
  logic        run_done_here;
  logic        run_cycle;
  logic        finish_cycle;
  logic        merge_start;
  logic        done_with_slot;
  logic        done_new_wanted;
  logic        all_open;
  logic        reject;
  logic        allocate;
  logic        retire;
  logic        current_release;
  logic        current_load;
  logic [5:0]  retire_slot;

  // merge pipeline
  logic [5:0]  merge_first;
  logic [5:0]  merge_second;
  logic [15:0] first_line;
  logic [5:0]  first_order;
  logic        first_touched;
  logic [11:0] first_min;
  logic [15:0] second_line;
  logic [5:0]  second_order;
  logic        second_touched;
  logic [11:0] second_min;
  logic [5:0]  merge_survivor;
  logic [5:0]  merge_absorbed;
  logic        merge_touched;
  logic [11:0] merge_min;
  logic        merge_commit;
  logic [5:0]  fetch_slot;
  logic [15:0] line_difference;
  logic        first_older;

  // overlap sum for the perimeter term
  logic        overlap_valid;
  logic [12:0] overlap_sum;
  logic [12:0] overlap_total;
  logic [11:0] overlap_low;
  logic [11:0] overlap_high;

  // retire stages
  logic        r1_valid;
  logic        r1_new;
  logic [5:0]  r1_slot;
  logic [11:0] r1_start;
  logic [11:0] r1_end;
  logic [15:0] r1_line;
  logic [6:0]  r1_label;
  logic        r2_valid;
  logic        r2_new;
  logic [5:0]  r2_slot;
  logic [11:0] r2_start;
  logic [11:0] r2_end;
  logic [15:0] r2_line;
  logic        r2_generation;
  logic [12:0] r2_width;
  logic [12:0] r2_overlap;
  logic        r3_valid;
  logic        r3_new;
  logic [5:0]  r3_slot;
  logic [11:0] r3_start;
  logic [11:0] r3_end;
  logic [15:0] r3_line;
  logic [12:0] r3_half_perimeter;

  // closure
  logic        close_fire;
  logic [63:0] close_candidates;
  logic [63:0] close_certain_next;
  logic [63:0] close_spec_next;
  logic        resolve_fire;
  logic [63:0] resolve_closed_next;
  logic        line_end_commit;

  // closure classes
  word_t       class_word;
  logic [12:0] class_low;
  logic [12:0] class_high;
  logic [63:0] class_miss_next;
  logic [63:0] class_contain_next;
  logic        class_multi_next;
  logic [63:0] class_miss;
  logic [63:0] class_contain;
  logic        class_multi;
  logic        class_fresh;
  logic [2:0]  search_step;
  logic [63:0] search_alive;
  logic [63:0] search_next;
  logic        classes_ready;

  // events
  event_t      event_queue [EventDepth];
  logic [2:0]  event_count;
  logic [2:0]  event_used;
  logic        event_space;
  logic        event_push;
  event_t      event_push_data;
  logic        event_pop;
  logic        event_reserve;
  logic        eol_event_pending;
  logic        eol_event_taken;

  // ===========================================================================
  // Word buffer
  // ===========================================================================

  assign word_in = '{has_run:   word_has_run,
                     eol:       word_eol,
                     flush:     word_flush,
                     line:      word_line,
                     end_col:   word_end,
                     start_col: word_start};

  assign word_ready  = buffer_count != 2'd2;
  assign buffer_push = word_valid && word_ready;
  assign buffer_pop  = current_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  // Each buffered word keeps the reach of its run, [start - 1, end + 1]
  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      if (buffer_count == 2'd2) begin
        buffer_word[0] <= buffer_word[1];
        buffer_low[0]  <= buffer_low[1];
        buffer_high[0] <= buffer_high[1];
      end else if (buffer_push) begin
        buffer_word[0] <= word_in;
        buffer_low[0]  <= {1'b0, word_start} - 13'd1;
        buffer_high[0] <= {1'b0, word_end} + 13'd1;
      end
    end else if (buffer_push && buffer_count == 2'd0) begin
      buffer_word[0] <= word_in;
      buffer_low[0]  <= {1'b0, word_start} - 13'd1;
      buffer_high[0] <= {1'b0, word_end} + 13'd1;
    end

    if (buffer_push && buffer_count == 2'd1 && !buffer_pop) begin
      buffer_word[1] <= word_in;
      buffer_low[1]  <= {1'b0, word_start} - 13'd1;
      buffer_high[1] <= {1'b0, word_end} + 13'd1;
    end
  end

  // ===========================================================================
  // Loop decisions
  // ===========================================================================

  // previous run against the widened current run
  assign p0_start_in    = {1'b0, p0_start} <= current_high;
  assign p0_end_reaches = $signed({1'b0, p0_end}) >= $signed(current_low);
  assign p0_end_beyond  = {1'b0, p0_end} >= current_high;

  assign touch              = p0_valid && p0_start_in && p0_end_reaches;
  assign advance            = p0_valid && (!p0_end_reaches || (p0_start_in && !p0_end_beyond));
  assign previous_exhausted = !p0_valid && consumed == prev_count;
  assign run_done_here      = p0_valid ? (!p0_start_in || (touch && p0_end_beyond))
                                       : previous_exhausted;

  assign event_space = event_used < 3'(EventDepth);
  assign all_open    = &slot_open;

  assign run_cycle    = loop_state == LoopRun && current_valid && current.has_run && !current_finish
                        && event_space && (p0_valid || previous_exhausted);
  assign finish_cycle = loop_state == LoopRun && current_valid && current_finish && event_space;

  assign merge_start     = run_cycle && touch && current_has_slot && p0_slot != current_slot;
  assign done_with_slot  = finish_cycle
                           || (run_cycle && run_done_here && !merge_start && (current_has_slot || touch));
  assign done_new_wanted = run_cycle && run_done_here && !current_has_slot && !touch;
  assign reject          = done_new_wanted && all_open;
  assign allocate        = done_new_wanted && !all_open && free_any && !allocate_block;
  assign retire          = done_with_slot || allocate;
  assign current_release = ((retire || reject) && !current.eol) || line_end_commit;
  assign current_load    = (!current_valid || current_release) && buffer_count != 2'd0
                           && (loop_state == LoopRun || line_end_commit);

  always_comb begin
    if (current_has_slot) begin
      retire_slot = current_slot;
    end else if (allocate) begin
      retire_slot = free_slot;
    end else begin
      retire_slot = p0_slot;
    end
  end

  assign merge_commit = loop_state == LoopMergeCommit;

  // ===========================================================================
  // Loop state
  // ===========================================================================

  always_comb begin
    loop_state_next = loop_state;
    case (loop_state)
      LoopRun: begin
        if (merge_start) begin
          loop_state_next = LoopMergeFirst;
        end else if ((retire || reject) && current.eol) begin
          loop_state_next = LoopLineEnd;
        end
      end
      LoopMergeFirst:  loop_state_next = LoopMergeSecond;
      LoopMergeSecond: loop_state_next = LoopMergeOrder;
      LoopMergeOrder:  loop_state_next = LoopMergeCommit;
      LoopMergeCommit: loop_state_next = LoopRun;
      LoopClose: begin
        if (close_fire) begin
          loop_state_next = LoopResolveStart;
        end
      end
      LoopResolveStart: begin
        if (!current.has_run) begin
          loop_state_next = LoopLineEnd;
        end else if (close_spec == '0) begin
          loop_state_next = LoopRun;
        end else begin
          loop_state_next = LoopScan;
        end
      end
      LoopScan: begin
        if (scan_done) begin
          loop_state_next = LoopRun;
        end
      end
      LoopLineEnd: begin
        if (line_end_commit) begin
          loop_state_next = LoopRun;
        end
      end
      default: loop_state_next = LoopRun;
    endcase

    if (current_load) begin
      loop_state_next = buffer_word[0].eol ? LoopClose : LoopRun;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_state       <= LoopRun;
      current_valid    <= 1'b0;
      current_has_slot <= 1'b0;
      current_finish   <= 1'b0;
      allocate_block   <= 1'b0;
      stat_rejected    <= 1'b0;
    end else begin
      loop_state     <= loop_state_next;
      allocate_block <= allocate;
      stat_rejected  <= reject;

      if (current_load) begin
        current_valid    <= 1'b1;
        current_has_slot <= 1'b0;
        current_finish   <= 1'b0;
      end else begin
        if (current_release) begin
          current_valid <= 1'b0;
        end
        if (run_cycle && touch && !current_has_slot) begin
          current_has_slot <= 1'b1;
        end
        if (merge_start) begin
          current_finish <= run_done_here;
        end
        if (finish_cycle) begin
          current_finish <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_load) begin
      current       <= buffer_word[0];
      current_low   <= buffer_low[0];
      current_high  <= buffer_high[0];
    end

    if (run_cycle && touch && !current_has_slot) begin
      current_slot <= p0_slot;
    end else if (merge_commit) begin
      current_slot <= merge_survivor;
    end
  end

  // ===========================================================================
  // Merge pipeline
  // ===========================================================================

  // The loop stands still for four cycles per merge: fetch each slot's
  // opening run through one multiplexer, order the two, then redirect every
  // table entry at once. Opening lines are ordered by their 16-bit difference,
  // which holds while the two lines lie within 32,768 lines of each other.

  assign fetch_slot      = loop_state == LoopMergeFirst ? merge_first : merge_second;
  assign line_difference = first_line - second_line;
  assign first_older     = line_difference[15]
                           || (line_difference == 16'd0 && first_order < second_order);

  always_ff @(posedge clk) begin
    if (merge_start) begin
      merge_first  <= current_slot;
      merge_second <= p0_slot;
    end

    if (loop_state == LoopMergeFirst) begin
      first_line    <= slot_open_line[fetch_slot];
      first_order   <= slot_open_order[fetch_slot];
      first_touched <= slot_touched[fetch_slot];
      first_min     <= slot_min[fetch_slot];
    end

    if (loop_state == LoopMergeSecond) begin
      second_line    <= slot_open_line[fetch_slot];
      second_order   <= slot_open_order[fetch_slot];
      second_touched <= slot_touched[fetch_slot];
      second_min     <= slot_min[fetch_slot];
    end

    if (loop_state == LoopMergeOrder) begin
      merge_survivor <= first_older ? merge_first : merge_second;
      merge_absorbed <= first_older ? merge_second : merge_first;
      merge_touched  <= first_touched || second_touched;
      if (first_touched && (!second_touched || first_min < second_min)) begin
        merge_min <= first_min;
      end else begin
        merge_min <= second_min;
      end
    end
  end

  // ===========================================================================
  // Previous-line fetch
  // ===========================================================================

  // fetch_left counts the reads still to issue: up to the end of the line
  // above, or during the scan between the front and back pointers.

  assign fetch_scan = loop_state == LoopScan;

  always_comb begin
    fetch_kill         = 1'b0;
    fetch_restart      = consumed;
    fetch_restart_left = prev_count - consumed;
    if (loop_state == LoopResolveStart && current.has_run && close_spec != '0) begin
      fetch_kill = 1'b1;
    end
    if (scan_done) begin
      fetch_kill = 1'b1;
    end
    if (line_end_commit) begin
      fetch_kill         = 1'b1;
      fetch_restart      = 9'd0;
      fetch_restart_left = write_index;
    end
  end

  assign p0_consume  = (run_cycle && advance) || (fetch_scan && p0_valid);
  assign p0_load     = fetch_count != 3'd0 && (!p0_valid || p0_consume) && !merge_commit && !fetch_kill;
  assign fetch_pop   = p0_load;
  assign fetch_left_less_one = fetch_left - 9'd1;
  assign fetch_left_less_two = fetch_left - 9'd2;
  assign fetch_issue = !fetch_kill && fetch_left != 9'd0 && fetch_pending < 3'(FetchDepth);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr     <= 9'd0;
      fetch_left    <= 9'd0;
      fetch_pending <= 3'd0;
      fetch_stage   <= 3'd0;
      fetch_count   <= 3'd0;
      p0_valid      <= 1'b0;
      consumed      <= 9'd0;
      line_p1_en    <= 1'b0;
    end else begin
      line_p1_en <= fetch_issue;
      if (fetch_kill) begin
        fetch_ptr     <= fetch_restart;
        fetch_left    <= fetch_restart_left;
        fetch_pending <= 3'd0;
        fetch_stage   <= 3'd0;
        fetch_count   <= 3'd0;
        p0_valid      <= 1'b0;
      end else begin
        fetch_ptr     <= fetch_ptr + {8'd0, fetch_issue};
        if (fetch_issue && back_issue) begin
          fetch_left <= fetch_left_less_two;
        end else if (fetch_issue || back_issue) begin
          fetch_left <= fetch_left_less_one;
        end
        fetch_pending <= fetch_pending + {2'd0, fetch_issue} - {2'd0, fetch_pop};
        fetch_stage   <= {fetch_stage[1:0], fetch_issue};
        fetch_count   <= fetch_count + {2'd0, fetch_stage[2]} - {2'd0, fetch_pop};
        if (p0_load) begin
          p0_valid <= 1'b1;
        end else if (p0_consume) begin
          p0_valid <= 1'b0;
        end
      end

      if (line_end_commit) begin
        consumed <= 9'd0;
      end else if (run_cycle && advance) begin
        consumed <= consumed + 9'd1;
      end
    end
  end

  // Read data is captured straight from the macro in every cycle.
  always_ff @(posedge clk) begin
    fetch_capture <= line_p1_rdata[30:0];
    back_capture  <= line_p0_rdata[30:0];
  end

  // Capture cycles of the reads that are used, for the memory wrapper's checks
  assign line_p1_take = fetch_stage[1];
  assign line_p0_take = back_stage[1];

  always_ff @(posedge clk) begin
    line_p1_addr <= {prev_half, fetch_ptr[7:0]};

    for (int i = 0; i < FetchDepth; i++) begin
      if (fetch_pop && i < FetchDepth - 1) begin
        fetch_queue[i] <= fetch_queue[i + 1];
      end
      if (fetch_stage[2] && 3'(i) == fetch_count - {2'd0, fetch_pop}) begin
        fetch_queue[i] <= fetch_capture;
      end
    end

    if (p0_load) begin
      p0_start <= fetch_queue[0].start_col;
      p0_end   <= fetch_queue[0].end_col;
      p0_slot  <= table_previous[fetch_queue[0].label];
    end else if (merge_commit && p0_slot == merge_absorbed) begin
      p0_slot <= merge_survivor;
    end
  end

  // ===========================================================================
  // Back scan
  // ===========================================================================

  assign back_issue = fetch_scan && (fetch_left > 9'd1 || (fetch_left == 9'd1 && !fetch_issue));
  assign scan_done  = fetch_scan && fetch_left == 9'd0 && fetch_stage == 3'd0 && fetch_count == 3'd0
                      && !p0_valid && back_stage == 3'd0 && !back_lookup_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_stage        <= 3'd0;
      back_lookup_valid <= 1'b0;
    end else begin
      back_stage        <= {back_stage[1:0], back_issue};
      back_lookup_valid <= back_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (loop_state == LoopResolveStart) begin
      back_ptr     <= prev_count[7:0] - 8'd1;
      scan_touched <= '0;
    end else begin
      if (back_issue) begin
        back_ptr <= back_ptr - 8'd1;
      end
      for (int s = 0; s < 64; s++) begin
        if ((fetch_scan && touch && p0_slot == 6'(s)) || (back_lookup_valid && back_touch && back_slot == 6'(s))) begin
          scan_touched[s] <= 1'b1;
        end
      end
    end

    back_slot  <= table_previous[back_capture[30:24]];
    back_touch <= {1'b0, back_capture[11:0]} <= current_high
                  && $signed({1'b0, back_capture[23:12]}) >= $signed(current_low);
  end

  // ===========================================================================
  // Line memory port 0
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_p0_en <= 1'b0;
      line_p0_we <= 1'b0;
    end else begin
      line_p0_en <= r1_valid || back_issue;
      line_p0_we <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      line_p0_addr  <= {r1_line[0], write_index[7:0]};
      line_p0_wdata <= {1'b0, r1_label, r1_end, r1_start};
    end else begin
      line_p0_addr  <= {prev_half, back_ptr};
      line_p0_wdata <= '0;
    end
  end

  // ===========================================================================
  // Overlap sum
  // ===========================================================================

  assign overlap_total = overlap_valid ? overlap_sum + {1'b0, overlap_high} - {1'b0, overlap_low} + 13'd1
                                       : overlap_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap_valid <= 1'b0;
      overlap_sum   <= 13'd0;
    end else begin
      overlap_valid <= run_cycle && touch;
      overlap_sum   <= r1_valid ? 13'd0 : overlap_total;
    end
  end

  always_ff @(posedge clk) begin
    overlap_low  <= p0_start > current.start_col ? p0_start : current.start_col;
    overlap_high <= p0_end < current.end_col ? p0_end : current.end_col;
  end

  // ===========================================================================
  // Retire stages
  // ===========================================================================

  // A label is the slot with a generation bit. A slot that was absorbed
  // earlier in the line and opens again takes generation 1, so its new runs
  // never share a table entry with the redirected ones.
  assign r1_label = {r1_new ? slot_used[r1_slot] : slot_generation[r1_slot], r1_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid    <= 1'b0;
      r2_valid    <= 1'b0;
      r3_valid    <= 1'b0;
      open_order  <= 6'd0;
      write_index <= 9'd0;
      prev_count  <= 9'd0;
      prev_half   <= 1'b1;
    end else begin
      r1_valid <= retire;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;

      if (line_end_commit) begin
        open_order  <= 6'd0;
        write_index <= 9'd0;
        prev_count  <= write_index;
        prev_half   <= current.line[0];
      end else if (r1_valid) begin
        open_order  <= open_order + {5'd0, r1_new};
        write_index <= write_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      r1_new   <= allocate;
      r1_slot  <= retire_slot;
      r1_start <= current.start_col;
      r1_end   <= current.end_col;
      r1_line  <= current.line;
    end

    if (r1_valid) begin
      r2_new       <= r1_new;
      r2_slot      <= r1_slot;
      r2_start     <= r1_start;
      r2_end       <= r1_end;
      r2_line      <= r1_line;
      r2_generation <= r1_label[6];
      r2_width     <= {1'b0, r1_end} - {1'b0, r1_start} + 13'd2;
      r2_overlap   <= overlap_total;
    end

    if (r2_valid) begin
      r3_new            <= r2_new;
      r3_slot           <= r2_slot;
      r3_start          <= r2_start;
      r3_end            <= r2_end;
      r3_line           <= r2_line;
      r3_half_perimeter <= r2_width - r2_overlap;
    end
  end

  // ===========================================================================
  // Label tables
  // ===========================================================================

  // Only generation 0 needs entries in the current line. A generation 1 run
  // belongs to an object opened in this line, which no run of the line can
  // join, so its entry is the slot itself until the next line.

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (line_end_commit) begin
        table_previous[i] <= i < 64 ? table_current[i % 64] : 6'(i % 64);
      end else if (merge_commit && table_previous[i] == merge_absorbed) begin
        table_previous[i] <= merge_survivor;
      end
    end

    for (int i = 0; i < 64; i++) begin
      if (r2_valid && !r2_generation && r2_slot == 6'(i)) begin
        table_current[i] <= r2_slot;
      end else if (merge_commit && table_current[i] == merge_absorbed) begin
        table_current[i] <= merge_survivor;
      end
    end
  end

  // ===========================================================================
  // Slot state
  // ===========================================================================

  // lowest free slot, in groups of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      free_group_any[g] = |slot_free[8*g +: 8];
      free_group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (slot_free[8*g + b]) begin
          free_group_low[g] = 3'(b);
        end
      end
    end
    free_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (free_group_any[g]) begin
        free_group = 3'(g);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slot <= 6'd0;
      free_any  <= 1'b0;
    end else begin
      free_any  <= |free_group_any;
      free_slot <= {free_group, free_group_low[free_group]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open        <= '0;
      slot_touched     <= '0;
      slot_merge_hold  <= '0;
      slot_used        <= '0;
      slot_generation  <= '0;
      slot_free        <= '1;
      for (int s = 0; s < 64; s++) begin
        slot_lane_holds[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < 64; s++) begin
        logic       open_next;
        logic       hold_next;
        logic [2:0] holds_next;

        // open
        open_next = slot_open[s];
        if (allocate && free_slot == 6'(s)) begin
          open_next = 1'b1;
        end else if (merge_commit && merge_absorbed == 6'(s)) begin
          open_next = 1'b0;
        end else if (line_end_commit && (close_certain[s] || resolve_closed[s])) begin
          open_next = 1'b0;
        end
        slot_open[s] <= open_next;

        // touched
        if (line_end_commit) begin
          slot_touched[s] <= 1'b0;
        end else if (r1_valid && r1_slot == 6'(s)) begin
          slot_touched[s] <= 1'b1;
        end else if (merge_commit && merge_absorbed == 6'(s)) begin
          slot_touched[s] <= 1'b0;
        end else if (merge_commit && merge_survivor == 6'(s)) begin
          slot_touched[s] <= merge_touched;
        end

        // label generation
        if (line_end_commit) begin
          slot_used[s]       <= 1'b0;
          slot_generation[s] <= 1'b0;
        end else if (r1_valid && r1_slot == 6'(s)) begin
          slot_used[s] <= 1'b1;
          if (r1_new) begin
            slot_generation[s] <= slot_used[s];
          end
        end else if (merge_commit && merge_absorbed == 6'(s)) begin
          slot_used[s] <= 1'b1;
        end

        // holds
        hold_next = slot_merge_hold[s];
        if (merge_commit && merge_absorbed == 6'(s)) begin
          hold_next = 1'b1;
        end else if (merge_release && merge_release_slot == 6'(s)) begin
          hold_next = 1'b0;
        end
        slot_merge_hold[s] <= hold_next;

        holds_next = slot_lane_holds[s]
                     + {2'd0, close_fire && (close_certain_next[s] || close_spec_next[s])}
                     - {2'd0, lane_release && lane_release_slot == 6'(s)};
        slot_lane_holds[s] <= holds_next;

        slot_free[s] <= !open_next && !hold_next && holds_next == 3'd0;
      end
    end
  end

  // Slot extents and opening fields, each word on a clock that runs only
  // in the cycle that writes it
  logic [63:0] run_hit;
  logic [63:0] survivor_hit;
  logic [63:0] min_write;
  logic [63:0] min_clk;
  logic [63:0] max_clk;
  logic [63:0] opening_clk;

  assign run_hit      = {64{r1_valid}} & (64'd1 << r1_slot);
  assign survivor_hit = {64{merge_commit}} & (64'd1 << merge_survivor);
  assign min_write    = (run_hit & ({64{r1_new}} | ~slot_touched)) | (~run_hit & survivor_hit);

  for (genvar s = 0; s < 64; s++) begin : g_slot
    shp_clock_gate u_min_gate (
      .clk         (clk),
      .enable      (min_write[s]),
      .test_enable (test_enable),
      .gated_clk   (min_clk[s])
    );

    shp_clock_gate u_max_gate (
      .clk         (clk),
      .enable      (run_hit[s]),
      .test_enable (test_enable),
      .gated_clk   (max_clk[s])
    );

    shp_clock_gate u_opening_gate (
      .clk         (clk),
      .enable      (run_hit[s] && r1_new),
      .test_enable (test_enable),
      .gated_clk   (opening_clk[s])
    );

    always_ff @(posedge min_clk[s])
      slot_min[s] <= run_hit[s] ? r1_start : merge_min;

    always_ff @(posedge max_clk[s])
      slot_max[s] <= r1_end;

    always_ff @(posedge opening_clk[s]) begin
      slot_open_line[s]  <= r1_line;
      slot_open_order[s] <= open_order;
    end
  end

  // ===========================================================================
  // Closure
  // ===========================================================================

  // The end word may close only after the boundary unit has finished the
  // previous line, so it waits for line_done and for the previous end-of-line
  // event to have left, with one cycle of margin after it left. It also waits
  // for registered closure classes that hold for the slot state of this cycle.
  assign close_fire = loop_state == LoopClose && !r1_valid && line_done
                      && !eol_event_pending && !eol_event_taken && classes_ready;

  assign close_candidates = slot_open & ~slot_touched;

  // ---------------------------------------------------------------------------
  // Closure classes (specification, section 3.3)
  // ---------------------------------------------------------------------------

  // Each untouched slot still holds the extent [a, b] of its runs in the line
  // above. Against the reach [s-1, e+1] of the last run it is a Miss (closes
  // for certain), End inside (the last run touches it: not closed) or
  // Contains (only the innermost, the highest a, is speculative). The classes
  // are computed from the word that enters the loop in this cycle, or from
  // the loop word while it waits, and registered. They hold in the next cycle
  // only when no slot changes in this one. Outside the closure state they are
  // computed from the head of the word buffer, which is the word that the
  // loop loads whenever the closure state comes next; the state register
  // alone chooses, so the choice is early in the cycle.

  assign class_word = loop_state == LoopClose ? current : buffer_word[0];
  assign class_low  = loop_state == LoopClose ? current_low : buffer_low[0];
  assign class_high = loop_state == LoopClose ? current_high : buffer_high[0];

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic a_left;
      logic a_right;
      logic b_left;
      logic b_right;
      a_left  = $signed({1'b0, slot_min[s]}) < $signed(class_low);
      a_right = {1'b0, slot_min[s]} > class_high;
      b_left  = $signed({1'b0, slot_max[s]}) < $signed(class_low);
      b_right = {1'b0, slot_max[s]} > class_high;
      class_miss_next[s]    = close_candidates[s] && (b_left || a_right);
      class_contain_next[s] = close_candidates[s] && class_word.has_run && a_left && b_right;
    end
  end

  // at least two Contains candidates, as a tree of (any, two) pairs
  always_comb begin
    logic [63:0] any_level;
    logic [63:0] two_level;
    any_level = class_contain_next;
    two_level = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two_level[i] = two_level[2*i] || two_level[2*i+1] || (any_level[2*i] && any_level[2*i+1]);
        any_level[i] = any_level[2*i] || any_level[2*i+1];
      end
    end
    class_multi_next = two_level[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_fresh <= 1'b0;
    end else begin
      class_fresh <= !r1_valid && !allocate && !merge_commit && !line_end_commit;
    end
  end

  always_ff @(posedge clk) begin
    class_miss    <= class_miss_next;
    class_contain <= class_contain_next;
    class_multi   <= class_multi_next;
  end

  // Innermost of two or more Contains candidates, the one with the highest a.
  // The search keeps a set of slots that may still be it, starting from every
  // Contains candidate, and looks at two bits of a a cycle from the top: of
  // the slots left, only those with the highest value of the two bits stay.
  // After six steps one slot is left, since two candidates never share a
  // (their runs on line N-1 are distinct). Each slot needs only its own low
  // end and three bits that every slot shares, so the search adds little
  // wiring across the unit.
  always_comb begin
    logic [63:0] digit_three;
    logic [63:0] digit_two;
    logic [63:0] digit_one;
    logic [63:0] digit_zero;
    for (int s = 0; s < 64; s++) begin
      logic [1:0] digit;
      case (search_step)
        3'd1:    digit = slot_min[s][11:10];
        3'd2:    digit = slot_min[s][9:8];
        3'd3:    digit = slot_min[s][7:6];
        3'd4:    digit = slot_min[s][5:4];
        3'd5:    digit = slot_min[s][3:2];
        default: digit = slot_min[s][1:0];
      endcase
      digit_three[s] = search_alive[s] && digit == 2'd3;
      digit_two[s]   = search_alive[s] && digit == 2'd2;
      digit_one[s]   = search_alive[s] && digit == 2'd1;
      digit_zero[s]  = search_alive[s] && digit == 2'd0;
    end
    if (|digit_three) begin
      search_next = digit_three;
    end else if (|digit_two) begin
      search_next = digit_two;
    end else if (|digit_one) begin
      search_next = digit_one;
    end else begin
      search_next = digit_zero;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_step <= 3'd0;
    end else if (loop_state == LoopClose && class_fresh && class_multi && !close_fire) begin
      search_step <= search_step == 3'd7 ? 3'd7 : search_step + 3'd1;
    end else begin
      search_step <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_step == 3'd0) begin
      search_alive <= class_contain;
    end else if (search_step != 3'd7) begin
      search_alive <= search_next;
    end
  end

  // One Contains candidate or none needs no search; two or more need the
  // load and six steps, 7 cycles after the classes are first fresh.
  assign classes_ready = class_fresh && (!class_multi || search_step == 3'd7);

  always_comb begin
    logic [63:0] inner;
    inner = class_multi ? search_alive : class_contain;
    if (current.has_run) begin
      close_certain_next = class_miss | (class_contain & ~inner);
      close_spec_next    = class_contain & inner;
    end else begin
      close_certain_next = close_candidates;
      close_spec_next    = '0;
    end
  end

  // The loop could take an end word at once: it holds no word, none waits in
  // the word buffer, no run is retiring, and the line before is finished.
  assign loop_idle = loop_state == LoopRun && !current_valid && buffer_count == 2'd0 && !r1_valid
                     && line_done && !eol_event_pending && !eol_event_taken;

  assign resolve_fire = (loop_state == LoopResolveStart && (!current.has_run || close_spec == '0))
                        || scan_done;
  assign resolve_closed_next = scan_done ? close_spec & ~scan_touched : '0;

  assign line_end_commit = loop_state == LoopLineEnd && !r1_valid && !r2_valid && !r3_valid && event_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid    <= 1'b0;
      close_certain  <= '0;
      close_spec     <= '0;
      close_flush    <= 1'b0;
      resolve_valid  <= 1'b0;
      resolve_closed <= '0;
    end else begin
      close_valid   <= close_fire;
      resolve_valid <= resolve_fire;
      if (close_fire) begin
        close_certain  <= close_certain_next;
        close_spec     <= close_spec_next;
        close_flush    <= current.flush;
        resolve_closed <= '0;
      end
      if (resolve_fire) begin
        resolve_closed <= resolve_closed_next;
      end
    end
  end

  // ===========================================================================
  // Events
  // ===========================================================================

  assign event_pop     = event_valid && event_ready;
  assign event_reserve = retire || merge_start || line_end_commit;

  always_comb begin
    event_push      = 1'b0;
    event_push_data = '0;
    event_push_data.line = current.line;
    if (merge_commit) begin
      event_push               = 1'b1;
      event_push_data.kind     = KindMerge;
      event_push_data.slot     = merge_survivor;
      event_push_data.absorbed = merge_absorbed;
    end else if (r3_valid) begin
      event_push                = 1'b1;
      event_push_data.kind      = KindRun;
      event_push_data.slot      = r3_slot;
      event_push_data.opens     = r3_new;
      event_push_data.start_col = r3_start;
      event_push_data.end_col   = r3_end;
      event_push_data.perimeter = {r3_half_perimeter, 1'b0};
      event_push_data.line      = r3_line;
    end else if (line_end_commit) begin
      event_push            = 1'b1;
      event_push_data.kind  = KindLineEnd;
      event_push_data.flush = current.flush;
    end
  end

  always_comb begin
    eol_event_pending = 1'b0;
    for (int i = 0; i < EventDepth; i++) begin
      if (3'(i) < event_count && event_queue[i].kind == KindLineEnd) begin
        eol_event_pending = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count     <= 3'd0;
      event_used      <= 3'd0;
      eol_event_taken <= 1'b0;
    end else begin
      event_count     <= event_count + {2'd0, event_push} - {2'd0, event_pop};
      event_used      <= event_used + {2'd0, event_reserve} - {2'd0, event_pop};
      eol_event_taken <= event_pop && event_queue[0].kind == KindLineEnd;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EventDepth; i++) begin
      if (event_pop && i < EventDepth - 1) begin
        event_queue[i] <= event_queue[i + 1];
      end
      if (event_push && 3'(i) == event_count - {2'd0, event_pop}) begin
        event_queue[i] <= event_push_data;
      end
    end
  end

  assign event_valid     = event_count != 3'd0;
  assign event_kind      = event_queue[0].kind;
  assign event_slot      = event_queue[0].slot;
  assign event_absorbed  = event_queue[0].absorbed;
  assign event_open      = event_queue[0].opens;
  assign event_start     = event_queue[0].start_col;
  assign event_end       = event_queue[0].end_col;
  assign event_perimeter = event_queue[0].perimeter;
  assign event_line      = event_queue[0].line;
  assign event_flush     = event_queue[0].flush;

endmodule
