// ===========================================================================
// shp_dispatch.sv : closure queue, lane starts and slot releases
// ===========================================================================

module shp_dispatch #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 close_valid,
  input  logic [63:0]          close_certain,
  input  logic [63:0]          close_spec,
  input  logic                 close_flush,
  input  logic                 resolve_valid,
  input  logic [63:0]          resolve_closed,
  output logic                 lane_release,
  output logic [5:0]           lane_release_slot,

  input  logic [383:0]         slot_first_row,
  input  logic [447:0]         slot_height,
  input  logic [63:0]          slot_oversize,
  input  logic [255:0]         slot_count_left,
  input  logic [255:0]         slot_count_right,
  input  logic [63:0]          slot_half_left,
  input  logic [63:0]          slot_half_right,

  output logic [LANES-1:0]     lane_start,
  output logic [5:0]           start_slot,
  output logic [7:0]           start_sequence,
  output logic                 start_flush,
  output logic                 start_speculative,
  output logic [5:0]           start_first_row,
  output logic [6:0]           start_height,
  output logic                 start_oversize,
  output logic [3:0]           start_count_left,
  output logic [3:0]           start_count_right,
  output logic                 start_half_left,
  output logic                 start_half_right,
  input  logic [LANES-1:0]     lane_free,
  output logic [LANES-1:0]     lane_confirm,
  output logic [LANES-1:0]     lane_cancel,
  input  logic [LANES-1:0]     lane_read_done,
  input  logic [LANES*6-1:0]   lane_read_done_slot
);

  // ===========================================================================
  // Closure queue
  // ===========================================================================

  // Every closed slot waits in its own entry, tagged with the closure group
  // (one close pulse) it came with. Groups leave in the order they arrived.
  // Within a group the certain closures go first, so that speculative
  // candidates never hold every lane while a certain closure waits. Up to 64
  // groups are live, so a 7-bit tag never wraps onto a live group.

  logic [63:0] queued;
  logic [63:0] speculative;
  logic [63:0] flushed;
  logic [6:0]  group_tag [64];
  logic [6:0]  head_group;
  logic [6:0]  next_group;

  logic        pick_valid;
  logic [5:0]  pick_slot;
  logic        pick_speculative;
  logic        pick_flush;

  logic [63:0] in_head;
  logic [63:0] head_members;
  logic [63:0] head_certain;
  logic [63:0] head_choice;
  logic [63:0] head_lowest;
  logic [5:0]  head_slot;

  always_comb begin
    head_members = queued & in_head;
    head_certain = head_members & ~speculative;
    head_choice  = |head_certain ? head_certain : head_members;
    head_lowest  = head_choice & (~head_choice + 64'd1);
    head_slot    = 6'd0;
    for (int s = 0; s < 64; s++)
      if (head_lowest[s])
        head_slot = head_slot | 6'(s);
  end

  // Lane choice
  logic [LANES-1:0] lanes_open;
  logic [LANES-1:0] lane_choice;

  always_comb begin
    lanes_open  = lane_free & ~lane_start;
    lane_choice = lanes_open & (~lanes_open + LANES'(1));
  end

  // A speculative slot is neither picked nor started in a resolve cycle, so
  // that it sees the outcome wherever it is held
  wire launch     = pick_valid & ~(resolve_valid & pick_speculative) & (|lane_choice);
  wire pick_taken = (~pick_valid | launch) & ~(resolve_valid & ~(|head_certain))
                  & (|head_members);
  wire head_empty = ~(|head_members) & (head_group != next_group);

  wire [63:0] closing     = close_certain | close_spec;
  wire        new_group   = close_valid & (|closing);
  wire [63:0] cancelled   = resolve_valid ? queued & speculative & ~resolve_closed : 64'd0;
  wire [63:0] confirmed   = resolve_valid ? speculative & resolve_closed : 64'd0;
  wire [63:0] picked      = pick_taken ? head_lowest : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= 64'd0;
      speculative <= 64'd0;
      head_group  <= 7'd0;
      next_group  <= 7'd0;
    end else begin
      queued      <= (queued & ~cancelled & ~picked) | (close_valid ? closing : 64'd0);
      speculative <= (speculative & ~confirmed & ~cancelled & ~picked)
                   | (close_valid ? close_spec : 64'd0);
      if (new_group)
        next_group <= next_group + 7'd1;
      if (head_empty & ~pick_taken)
        head_group <= head_group + 7'd1;
    end
  end

  // Head membership is kept registered, one bit a slot, off the pick path
  wire [6:0] head_next = head_empty & ~pick_taken ? head_group + 7'd1 : head_group;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (close_valid & closing[s]) begin
        group_tag[s] <= next_group;
        flushed[s]   <= close_flush;
        in_head[s]   <= next_group == head_next;
      end else begin
        in_head[s]   <= group_tag[s] == head_next;
      end
    end
  end

  // Picked slot, one cycle ahead of its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (resolve_valid & pick_valid & pick_speculative & ~resolve_closed[pick_slot]) begin
      pick_valid <= 1'b0;
    end else if (pick_taken) begin
      pick_valid <= 1'b1;
    end else if (launch) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_taken) begin
      pick_slot        <= head_slot;
      pick_speculative <= |(speculative & head_lowest);
      pick_flush       <= |(flushed & head_lowest);
    end else if (resolve_valid & pick_valid & resolve_closed[pick_slot]) begin
      pick_speculative <= 1'b0;
    end
  end

  // ===========================================================================
  // Lane start
  // ===========================================================================

  logic [7:0]       sequence_count;
  logic [LANES-1:0] lane_holds_speculative;
  logic [5:0]       lane_slot [LANES];

  // A cancelled lane gives its sequence number back (specification, section
  // 3.5). It held the highest number given out: a speculative candidate is the
  // last closure of its line, and the next line's closures are queued only
  // after the resolve pulse, so no start falls between its start and the
  // cancel one cycle after that pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start     <= '0;
      sequence_count <= 8'd0;
    end else begin
      lane_start     <= launch ? lane_choice : '0;
      sequence_count <= sequence_count + {7'd0, launch} - {7'd0, |lane_cancel};
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      start_slot        <= pick_slot;
      start_sequence    <= sequence_count;
      start_flush       <= pick_flush;
      start_speculative <= pick_speculative;
      start_first_row   <= slot_first_row[pick_slot * 6 +: 6];
      start_height      <= slot_height[pick_slot * 7 +: 7];
      start_oversize    <= slot_oversize[pick_slot];
      start_count_left  <= slot_count_left[pick_slot * 4 +: 4];
      start_count_right <= slot_count_right[pick_slot * 4 +: 4];
      start_half_left   <= slot_half_left[pick_slot];
      start_half_right  <= slot_half_right[pick_slot];
    end
  end

  // ===========================================================================
  // Speculative outcome for started lanes
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_holds_speculative <= '0;
      lane_confirm           <= '0;
      lane_cancel            <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_confirm[lane] <= resolve_valid & lane_holds_speculative[lane]
                            & resolve_closed[lane_slot[lane]];
        lane_cancel[lane]  <= resolve_valid & lane_holds_speculative[lane]
                            & ~resolve_closed[lane_slot[lane]];
        if (resolve_valid)
          lane_holds_speculative[lane] <= 1'b0;
        else if (launch & lane_choice[lane])
          lane_holds_speculative[lane] <= pick_speculative;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (launch & lane_choice[lane])
        lane_slot[lane] <= pick_slot;
  end

  // ===========================================================================
  // Slot releases to the labeling unit
  // ===========================================================================

  logic [63:0] release_pending;
  logic [63:0] release_arrivals;
  logic [63:0] release_lowest;
  logic [5:0]  release_slot;

  always_comb begin
    release_arrivals = cancelled;
    if (resolve_valid & pick_valid & pick_speculative & ~resolve_closed[pick_slot])
      release_arrivals[pick_slot] = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_read_done[lane])
        release_arrivals[lane_read_done_slot[lane * 6 +: 6]] = 1'b1;
    release_lowest = release_pending & (~release_pending + 64'd1);
    release_slot   = 6'd0;
    for (int s = 0; s < 64; s++)
      if (release_lowest[s])
        release_slot = release_slot | 6'(s);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 64'd0;
      lane_release    <= 1'b0;
    end else begin
      release_pending <= (release_pending & ~release_lowest) | release_arrivals;
      lane_release    <= |release_pending;
    end
  end

  always_ff @(posedge clk) begin
    lane_release_slot <= release_slot;
  end

endmodule
