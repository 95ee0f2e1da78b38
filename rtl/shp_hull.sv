// ===========================================================================
// shp_hull.sv : hull chain engine for one side
// ===========================================================================

module shp_hull #(
  parameter int SIDE = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hull_valid,
  output logic          hull_ready,
  input  logic          hull_kind,
  input  logic [5:0]    hull_slot,
  input  logic [5:0]    hull_absorbed,
  input  logic [5:0]    hull_y,
  input  logic [7:0]    hull_left,
  input  logic [7:0]    hull_right,
  input  logic [8:0]    hull_shift_x,
  input  logic [5:0]    hull_shift_y,
  output logic          hull_idle,
  output logic          mem_en,
  output logic          mem_we,
  output logic [9:0]    mem_addr,
  output logic [15:0]   mem_wdata,
  input  logic [15:0]   mem_rdata,
  output logic          mem_take,
  output logic [255:0]  slot_count,
  output logic [63:0]   slot_half,
  output logic          clock_enable
);

  localparam logic [3:0] ST_IDLE       = 4'd0;
  localparam logic [3:0] ST_POINT      = 4'd1;
  localparam logic [3:0] ST_PRODUCT    = 4'd2;
  localparam logic [3:0] ST_DECIDE     = 4'd3;
  localparam logic [3:0] ST_GROW_WRITE = 4'd4;
  localparam logic [3:0] ST_JOIN       = 4'd5;
  localparam logic [3:0] ST_JOIN_READ  = 4'd6;
  localparam logic [3:0] ST_PICK       = 4'd7;
  localparam logic [3:0] ST_JOIN_WRITE = 4'd8;

  localparam logic [1:0] DEST_CHAIN    = 2'd0;
  localparam logic [1:0] DEST_SURVIVOR = 2'd1;
  localparam logic [1:0] DEST_ABSORBED = 2'd2;

  logic [3:0]  state;

  // ---------------------------------------------------------------------------
  // Slot counts and live halves
  // ---------------------------------------------------------------------------

  logic [3:0]  count [64];
  logic [63:0] half;

  for (genvar s = 0; s < 64; s++) begin : g_export
    assign slot_count[4*s +: 4] = count[s];
  end

  assign slot_half = half;

  // ---------------------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------------------

  logic        accept;
  logic        cmd_join;
  logic [5:0]  cmd_slot;
  logic [5:0]  cmd_absorbed;
  logic [7:0]  cmd_shift_x;
  logic [5:0]  cmd_shift_y;
  logic        cmd_half;
  logic        absorbed_half;
  logic [3:0]  start_count;
  logic        start_half;
  logic        start_read;

  assign accept      = state == ST_IDLE && hull_valid;
  assign start_count = count[hull_slot];
  assign start_half  = half[hull_slot];
  assign start_read  = !hull_kind && hull_y != 6'd0 && start_count >= 4'd2;

  // ---------------------------------------------------------------------------
  // Chain and point lists
  // ---------------------------------------------------------------------------

  logic [7:0]  chain_x [8];
  logic [5:0]  chain_y [8];
  logic [3:0]  chain_n;
  logic [3:0]  chain_n_next;
  logic [7:0]  top_select;
  logic [7:0]  second_select;
  logic [7:0]  third_select;
  logic [3:0]  loaded_low;
  logic [3:0]  unread;
  logic [7:0]  point_x;
  logic [5:0]  point_y;
  logic [2:0]  written;

  logic [7:0]  survivor_x [8];
  logic [5:0]  survivor_y [8];
  logic [7:0]  absorbed_x [8];
  logic [5:0]  absorbed_y [8];
  logic [3:0]  survivor_n;
  logic [3:0]  absorbed_n;
  logic [3:0]  survivor_next;
  logic [3:0]  absorbed_next;
  logic [3:0]  read_survivor;
  logic [3:0]  read_absorbed;

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------

  // Tag 0 goes with the request on the port, tag 1 with the macro output and
  // tag 2 with the capture register.

  logic        tag_valid [3];
  logic [1:0]  tag_dest [3];
  logic [2:0]  tag_index [3];
  logic [15:0] capture;
  logic        tags_empty;

  assign tags_empty = !tag_valid[0] && !tag_valid[1] && !tag_valid[2];

  // ---------------------------------------------------------------------------
  // Turn test
  // ---------------------------------------------------------------------------

  // cross(a, b, p) takes two cycles: partial products of the registered
  // differences, split at bit 3 of the row difference, then the sign of their
  // sum. Rows rise along a chain, so both row differences are positive.

  logic signed [8:0]  edge_dx;
  logic        [5:0]  edge_dy;
  logic signed [8:0]  point_dx;
  logic        [5:0]  point_dy;
  logic signed [11:0] edge_low;
  logic signed [11:0] edge_high;
  logic signed [11:0] point_low;
  logic signed [11:0] point_high;
  logic signed [16:0] turn;
  logic        pop;

  assign turn = 17'(edge_low) + (17'(edge_high) <<< 3) - 17'(point_low) - (17'(point_high) <<< 3);

  if (SIDE == 0) begin : g_left
    assign pop = !turn[16];
  end else begin : g_right
    assign pop = turn[16] || (turn == 17'd0);
  end

  function automatic logic ready_for(input logic [3:0] length, input logic [3:0] low);
    return length >= 4'd2 && low + 4'd2 <= length;
  endfunction

  // ---------------------------------------------------------------------------
  // Join order
  // ---------------------------------------------------------------------------

  logic        survivor_left;
  logic        absorbed_left;
  logic        take_survivor;
  logic        take_absorbed;
  logic        survivor_outer;
  logic [7:0]  survivor_head_x;
  logic [5:0]  survivor_head_y;
  logic [7:0]  absorbed_head_x;
  logic [5:0]  absorbed_head_y;
  logic [7:0]  next_x;
  logic [5:0]  next_y;

  assign survivor_left   = survivor_next < survivor_n;
  assign absorbed_left   = absorbed_next < absorbed_n;
  assign survivor_head_x = survivor_x[survivor_next[2:0]];
  assign survivor_head_y = survivor_y[survivor_next[2:0]];
  assign absorbed_head_x = absorbed_x[absorbed_next[2:0]];
  assign absorbed_head_y = absorbed_y[absorbed_next[2:0]];

  if (SIDE == 0) begin : g_outer_left
    assign survivor_outer = survivor_head_x <= absorbed_head_x;
  end else begin : g_outer_right
    assign survivor_outer = survivor_head_x >= absorbed_head_x;
  end

  // Of two vertices on one row only the outer one is kept, and both lists
  // move on.
  always_comb begin
    take_survivor = 1'b0;
    take_absorbed = 1'b0;
    if (survivor_left && absorbed_left) begin
      if (survivor_head_y < absorbed_head_y) begin
        take_survivor = 1'b1;
      end else if (absorbed_head_y < survivor_head_y) begin
        take_absorbed = 1'b1;
      end else begin
        take_survivor = 1'b1;
        take_absorbed = 1'b1;
      end
    end else begin
      take_survivor = survivor_left;
      take_absorbed = absorbed_left;
    end
  end

  // The choice is registered and used in the next cycle, once the list
  // positions have stood still for a cycle.
  logic        pick_fresh;
  logic        pick_any;
  logic        pick_survivor;
  logic        pick_absorbed;

  always_ff @(posedge clk) begin
    pick_any      <= take_survivor || take_absorbed;
    pick_survivor <= take_survivor;
    pick_absorbed <= take_absorbed;
    next_x        <= (take_survivor && (!take_absorbed || survivor_outer)) ? survivor_head_x : absorbed_head_x;
    next_y        <= take_survivor ? survivor_head_y : absorbed_head_y;
  end

  // The top three vertices are chosen by one-hot selects registered with
  // the chain length, to keep the length decode off the turn-test paths.
  function automatic logic [7:0] select_x(input logic [7:0] select);
    logic [7:0] x;
    x = 8'd0;
    for (int k = 0; k < 8; k++)
      x |= chain_x[k] & {8{select[k]}};
    return x;
  endfunction

  function automatic logic [5:0] select_y(input logic [7:0] select);
    logic [5:0] y;
    y = 6'd0;
    for (int k = 0; k < 8; k++)
      y |= chain_y[k] & {6{select[k]}};
    return y;
  endfunction

  // The three ways to the next test are formed side by side, and the turn
  // only selects one: the top two vertices (start), the pair below them
  // (after a pop) and the vertex below the new point (after an append).
  function automatic logic [29:0] differences(input logic [7:0] a_x, input logic [5:0] a_y,
                                              input logic [7:0] b_x, input logic [5:0] b_y,
                                              input logic [7:0] p_x, input logic [5:0] p_y);
    return {9'(b_x) - 9'(a_x), b_y - a_y, 9'(p_x) - 9'(a_x), p_y - a_y};
  endfunction

  logic [29:0] differences_new;
  logic [29:0] differences_pop;
  logic [29:0] differences_keep;
  logic [7:0]  new_point_x;
  logic [5:0]  new_point_y;

  assign new_point_x = (state == ST_PICK) ? next_x : point_x;
  assign new_point_y = (state == ST_PICK) ? next_y : point_y;

  // The lower vertex of the first pair a grow tests may still be in the
  // capture register, and is taken from there.
  logic        lower_arriving;
  logic        start_ready;
  logic [7:0]  lower_x;
  logic [5:0]  lower_y;

  assign lower_arriving = tag_valid[2] && tag_dest[2] == DEST_CHAIN &&
                          4'(tag_index[2]) + 4'd2 == chain_n && loaded_low + 4'd1 == chain_n;
  assign start_ready    = ready_for(chain_n, loaded_low) || (chain_n >= 4'd2 && lower_arriving);
  assign lower_x        = lower_arriving ? capture[7:0] : select_x(second_select);
  assign lower_y        = lower_arriving ? capture[13:8] : select_y(second_select);

  assign differences_new  = differences(lower_x, lower_y,
                                        select_x(top_select), select_y(top_select),
                                        new_point_x, new_point_y);
  assign differences_pop  = differences(select_x(third_select), select_y(third_select),
                                        select_x(second_select), select_y(second_select),
                                        point_x, point_y);
  assign differences_keep = differences(select_x(chain_n == 4'd8 ? second_select : top_select),
                                        select_y(chain_n == 4'd8 ? second_select : top_select),
                                        point_x, point_y, next_x, next_y);

  // ---------------------------------------------------------------------------
  // Step control
  // ---------------------------------------------------------------------------

  logic        append;
  logic [3:0]  append_base;
  logic [7:0]  append_x;
  logic [5:0]  append_y;
  logic        shorten;
  logic        advance;
  logic [3:0]  popped_n;
  logic [3:0]  next_state;

  assign popped_n = chain_n - 4'd1;

  always_comb begin
    append           = 1'b0;
    append_base      = chain_n;
    append_x         = point_x;
    append_y         = point_y;
    shorten          = 1'b0;
    advance          = 1'b0;
    next_state       = state;

    case (state)
      ST_IDLE:
        if (hull_valid)
          next_state = hull_kind ? ST_JOIN : ST_POINT;

      ST_POINT:
        if (chain_n < 4'd2) begin
          append     = 1'b1;
          next_state = tags_empty ? ST_IDLE : ST_GROW_WRITE;
        end else if (start_ready) begin
          next_state       = ST_PRODUCT;
        end

      ST_PRODUCT:
        next_state = ST_DECIDE;

      ST_DECIDE:
        if (pop && popped_n < 4'd2) begin
          append      = 1'b1;
          append_base = popped_n;
          next_state  = cmd_join ? ST_PICK : ST_GROW_WRITE;
        end else if (pop) begin
          shorten     = 1'b1;
          if (ready_for(popped_n, loaded_low)) begin
            next_state       = ST_PRODUCT;
          end else begin
            next_state = ST_POINT;
          end
        end else begin
          // The next point of a join is tested against the chain with this
          // point already on it.
          append = 1'b1;
          if (!cmd_join) begin
            next_state = tags_empty ? ST_IDLE : ST_GROW_WRITE;
          end else if (pick_any) begin
            advance          = 1'b1;
            next_state       = ST_PRODUCT;
          end else begin
            next_state = ST_JOIN_WRITE;
          end
        end

      ST_GROW_WRITE:
        if (tags_empty)
          next_state = ST_IDLE;

      ST_JOIN:
        next_state = ST_JOIN_READ;

      ST_JOIN_READ:
        if (read_survivor >= survivor_n && read_absorbed >= absorbed_n && tags_empty)
          next_state = ST_PICK;

      ST_PICK:
        if (!pick_fresh) begin
          next_state = ST_PICK;
        end else if (!pick_any) begin
          next_state = ST_JOIN_WRITE;
        end else begin
          advance     = 1'b1;
          if (chain_n < 4'd2) begin
            append   = 1'b1;
            append_x = next_x;
            append_y = next_y;
          end else begin
            next_state       = ST_PRODUCT;
          end
        end

      ST_JOIN_WRITE:
        if (4'(written) + 4'd1 >= chain_n)
          next_state = ST_IDLE;

      default:
        next_state = ST_IDLE;
    endcase
  end

  always_comb begin
    chain_n_next = chain_n;
    if (accept)
      chain_n_next = (hull_y == 6'd0) ? 4'd0 : start_count;
    if (state == ST_JOIN)
      chain_n_next = 4'd0;
    if (shorten)
      chain_n_next = popped_n;
    if (append)
      chain_n_next = (append_base == 4'd8) ? 4'd8 : append_base + 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Memory requests
  // ---------------------------------------------------------------------------

  // A grow reads its chain from the top down, three vertices ahead of the
  // vertex under test, so a pop seldom waits for the macro.

  logic        request_read;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [15:0] request_data;
  logic [1:0]  request_dest;
  logic [2:0]  request_index;

  always_comb begin
    request_read  = 1'b0;
    request_write = 1'b0;
    request_addr  = {cmd_slot, cmd_half, 3'd0};
    request_data  = {2'b0, point_y, point_x};
    request_dest  = DEST_CHAIN;
    request_index = 3'd0;
    case (state)
      ST_IDLE: begin
        if (hull_valid && start_read) begin
          request_read  = 1'b1;
          request_index = 3'(start_count - 4'd1);
          request_addr  = {hull_slot, start_half, request_index};
        end
      end
      ST_POINT, ST_PRODUCT, ST_DECIDE: begin
        // A grow that ends with its reads drained writes its point at once.
        if (!cmd_join && append && next_state == ST_IDLE) begin
          request_write = 1'b1;
          request_addr  = {cmd_slot, cmd_half, (append_base == 4'd8) ? 3'd7 : 3'(append_base)};
        end else if (!cmd_join && unread != 4'd0 && unread + 4'd2 >= chain_n) begin
          request_read  = 1'b1;
          request_index = 3'(unread - 4'd1);
          request_addr  = {cmd_slot, cmd_half, request_index};
        end
      end
      ST_GROW_WRITE: begin
        if (tags_empty) begin
          request_write = 1'b1;
          request_addr  = {cmd_slot, cmd_half, written};
        end
      end
      ST_JOIN_READ: begin
        if (read_survivor < survivor_n) begin
          request_read  = 1'b1;
          request_dest  = DEST_SURVIVOR;
          request_index = read_survivor[2:0];
          request_addr  = {cmd_slot, cmd_half, request_index};
        end else if (read_absorbed < absorbed_n) begin
          request_read  = 1'b1;
          request_dest  = DEST_ABSORBED;
          request_index = read_absorbed[2:0];
          request_addr  = {cmd_absorbed, absorbed_half, request_index};
        end
      end
      ST_JOIN_WRITE: begin
        request_write = 1'b1;
        request_addr  = {cmd_slot, !cmd_half, written};
        request_data  = {2'b0, chain_y[written], chain_x[written]};
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      for (int s = 0; s < 64; s++)
        count[s] <= 4'd0;
      half   <= 64'd0;
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      for (int k = 0; k < 3; k++)
        tag_valid[k] <= 1'b0;
    end else begin
      state        <= next_state;
      mem_en       <= request_read || request_write;
      mem_we       <= request_write;
      tag_valid[0] <= request_read;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
      if (state == ST_GROW_WRITE && tags_empty)
        count[cmd_slot] <= chain_n;
      if (!cmd_join && append && next_state == ST_IDLE)
        count[cmd_slot] <= (append_base == 4'd8) ? 4'd8 : append_base + 4'd1;
      if (state == ST_JOIN_WRITE && next_state == ST_IDLE) begin
        count[cmd_slot] <= chain_n;
        half[cmd_slot]  <= !cmd_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    mem_addr     <= request_addr;
    mem_wdata    <= request_data;
    tag_dest[0]  <= request_dest;
    tag_index[0] <= request_index;
    for (int k = 1; k < 3; k++) begin
      tag_dest[k]  <= tag_dest[k-1];
      tag_index[k] <= tag_index[k-1];
    end

    // The capture register takes the macro output with no logic in front.
    capture <= mem_rdata;

    if (tag_valid[2]) begin
      case (tag_dest[2])
        DEST_CHAIN: begin
          chain_x[tag_index[2]] <= capture[7:0];
          chain_y[tag_index[2]] <= capture[13:8];
          loaded_low <= 4'(tag_index[2]);
        end
        DEST_SURVIVOR: begin
          survivor_x[tag_index[2]] <= capture[7:0];
          survivor_y[tag_index[2]] <= capture[13:8];
        end
        default: begin
          absorbed_x[tag_index[2]] <= capture[7:0] + cmd_shift_x;
          absorbed_y[tag_index[2]] <= capture[13:8] + cmd_shift_y;
        end
      endcase
    end

    // Command
    if (accept) begin
      cmd_join     <= hull_kind;
      cmd_slot     <= hull_slot;
      cmd_absorbed <= hull_absorbed;
      cmd_shift_x  <= hull_shift_x[7:0];
      cmd_shift_y  <= hull_shift_y;
      cmd_half     <= start_half;
      point_y      <= hull_y;
      point_x      <= (SIDE == 0) ? hull_left : hull_right;
      loaded_low   <= start_count;
      unread       <= start_read ? start_count - 4'd1 : 4'd0;
    end else if (state != ST_IDLE && request_read && request_dest == DEST_CHAIN) begin
      unread <= unread - 4'd1;
    end

    if (state == ST_JOIN) begin
      absorbed_half <= half[cmd_absorbed];
      survivor_n    <= count[cmd_slot];
      absorbed_n    <= count[cmd_absorbed];
      read_survivor <= 4'd0;
      read_absorbed <= 4'd0;
      survivor_next <= 4'd0;
      absorbed_next <= 4'd0;
      loaded_low    <= 4'd0;
    end
    if (request_read && request_dest == DEST_SURVIVOR)
      read_survivor <= read_survivor + 4'd1;
    if (request_read && request_dest == DEST_ABSORBED)
      read_absorbed <= read_absorbed + 4'd1;

    // Join order
    pick_fresh <= !advance;
    if (advance) begin
      point_x <= next_x;
      point_y <= next_y;
      if (pick_survivor)
        survivor_next <= survivor_next + 4'd1;
      if (pick_absorbed)
        absorbed_next <= absorbed_next + 4'd1;
    end

    // Turn test
    if (state == ST_DECIDE)
      {edge_dx, edge_dy, point_dx, point_dy} <= pop ? differences_pop : differences_keep;
    else if (state == ST_POINT || state == ST_PICK)
      {edge_dx, edge_dy, point_dx, point_dy} <= differences_new;
    edge_low   <= 12'(edge_dx) * 12'($signed({1'b0, point_dy[2:0]}));
    edge_high  <= 12'(edge_dx) * 12'($signed({1'b0, point_dy[5:3]}));
    point_low  <= 12'(point_dx) * 12'($signed({1'b0, edge_dy[2:0]}));
    point_high <= 12'(point_dx) * 12'($signed({1'b0, edge_dy[5:3]}));

    // Chain. A full chain replaces its last vertex.
    chain_n       <= chain_n_next;
    top_select    <= 8'd1 << 3'(chain_n_next - 4'd1);
    second_select <= 8'd1 << 3'(chain_n_next - 4'd2);
    third_select  <= 8'd1 << 3'(chain_n_next - 4'd3);
    if (append) begin
      if (append_base == 4'd8) begin
        chain_x[7] <= append_x;
        chain_y[7] <= append_y;
        written    <= 3'd7;
      end else begin
        chain_x[3'(append_base)] <= append_x;
        chain_y[3'(append_base)] <= append_y;
        written <= 3'(append_base);
      end
    end
    if (next_state == ST_JOIN_WRITE && state != ST_JOIN_WRITE)
      written <= 3'd0;
    else if (state == ST_JOIN_WRITE)
      written <= written + 3'd1;
  end

  // Capture cycle of a read, for the memory wrappers' checks
  assign mem_take = tag_valid[1];

  assign hull_ready   = state == ST_IDLE;
  assign hull_idle    = state == ST_IDLE;
  assign clock_enable = hull_valid || state != ST_IDLE || mem_en ||
                        tag_valid[0] || tag_valid[1] || tag_valid[2];

endmodule
