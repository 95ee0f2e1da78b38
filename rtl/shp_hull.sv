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
  output logic [255:0]  slot_count,
  output logic [63:0]   slot_half,
  output logic          clock_enable
);

  localparam logic [3:0] ST_IDLE       = 4'd0;
  localparam logic [3:0] ST_GROW       = 4'd1;
  localparam logic [3:0] ST_POINT      = 4'd2;
  localparam logic [3:0] ST_PRODUCT    = 4'd3;
  localparam logic [3:0] ST_DECIDE     = 4'd4;
  localparam logic [3:0] ST_GROW_WRITE = 4'd5;
  localparam logic [3:0] ST_JOIN       = 4'd6;
  localparam logic [3:0] ST_JOIN_READ  = 4'd7;
  localparam logic [3:0] ST_PICK       = 4'd8;
  localparam logic [3:0] ST_JOIN_WRITE = 4'd9;

  localparam logic [1:0] DEST_CHAIN     = 2'd0;
  localparam logic [1:0] DEST_SURVIVOR  = 2'd1;
  localparam logic [1:0] DEST_ABSORBED  = 2'd2;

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

  logic        cmd_join;
  logic [5:0]  cmd_slot;
  logic [5:0]  cmd_absorbed;
  logic        cmd_restart;
  logic [8:0]  cmd_shift_x;
  logic [5:0]  cmd_shift_y;
  logic        cmd_half;
  logic        absorbed_half;

  // ---------------------------------------------------------------------------
  // Chain and point lists
  // ---------------------------------------------------------------------------

  logic [7:0]  chain_x [8];
  logic [5:0]  chain_y [8];
  logic [3:0]  chain_n;
  logic [3:0]  loaded_low;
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
  logic [3:0]  reads_left;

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

  logic [7:0]  moved_x;
  logic [5:0]  moved_y;

  assign moved_x = capture[7:0] + cmd_shift_x[7:0];
  assign moved_y = capture[13:8] + cmd_shift_y;

  // ---------------------------------------------------------------------------
  // Turn test
  // ---------------------------------------------------------------------------

  // cross(a, b, p) is split over three cycles: differences, products and the
  // sign of their difference.

  logic [7:0]  a_x;
  logic [5:0]  a_y;
  logic [7:0]  b_x;
  logic [5:0]  b_y;
  logic signed [8:0]  edge_dx;
  logic signed [6:0]  edge_dy;
  logic signed [8:0]  point_dx;
  logic signed [6:0]  point_dy;
  logic signed [15:0] product_edge;
  logic signed [15:0] product_point;
  logic signed [16:0] turn;
  logic        pop;
  logic        operands_ready;

  assign a_x = chain_x[3'(chain_n - 4'd2)];
  assign a_y = chain_y[3'(chain_n - 4'd2)];
  assign b_x = chain_x[3'(chain_n - 4'd1)];
  assign b_y = chain_y[3'(chain_n - 4'd1)];
  assign operands_ready = loaded_low + 4'd2 <= chain_n;

  assign turn = 17'(product_edge) - 17'(product_point);

  if (SIDE == 0) begin : g_left
    assign pop = !turn[16];
  end else begin : g_right
    assign pop = turn[16] || (turn == 17'd0);
  end

  // ---------------------------------------------------------------------------
  // Join order
  // ---------------------------------------------------------------------------

  logic        survivor_left;
  logic        absorbed_left;
  logic        take_survivor;
  logic        take_absorbed;
  logic [7:0]  survivor_head_x;
  logic [5:0]  survivor_head_y;
  logic [7:0]  absorbed_head_x;
  logic [5:0]  absorbed_head_y;
  logic        survivor_outer;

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

  always_comb begin
    take_survivor = 1'b0;
    take_absorbed = 1'b0;
    if (survivor_left && absorbed_left) begin
      if (survivor_head_y < absorbed_head_y) begin
        take_survivor = 1'b1;
      end else if (absorbed_head_y < survivor_head_y) begin
        take_absorbed = 1'b1;
      end else begin
        take_survivor = survivor_outer;
        take_absorbed = !survivor_outer;
      end
    end else if (survivor_left) begin
      take_survivor = 1'b1;
    end else if (absorbed_left) begin
      take_absorbed = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic        request_read;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [15:0] request_data;
  logic [1:0]  request_dest;
  logic [2:0]  request_index;
  logic [3:0]  slot_n;

  assign slot_n = count[cmd_slot];

  always_comb begin
    request_read  = 1'b0;
    request_write = 1'b0;
    request_addr  = {cmd_slot, cmd_half, 3'd0};
    request_data  = {2'b0, point_y, point_x};
    request_dest  = DEST_CHAIN;
    request_index = 3'd0;
    case (state)
      ST_POINT, ST_PRODUCT, ST_DECIDE: begin
        if (!cmd_join && reads_left != 4'd0) begin
          request_read  = 1'b1;
          request_index = 3'(reads_left - 4'd1);
          request_addr  = {cmd_slot, cmd_half, request_index};
        end
      end
      ST_GROW_WRITE: begin
        if (reads_left == 4'd0 && tags_empty) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      for (int s = 0; s < 64; s++)
        count[s] <= 4'd0;
      half <= 64'd0;
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      for (int k = 0; k < 3; k++)
        tag_valid[k] <= 1'b0;
    end else begin
      mem_en       <= request_read || request_write;
      mem_we       <= request_write;
      tag_valid[0] <= request_read;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];

      case (state)
        ST_IDLE:
          if (hull_valid)
            state <= hull_kind ? ST_JOIN : ST_GROW;
        ST_GROW:
          state <= ST_POINT;
        ST_POINT:
          if (chain_n < 4'd2)
            state <= cmd_join ? ST_PICK : ST_GROW_WRITE;
          else if (operands_ready)
            state <= ST_PRODUCT;
        ST_PRODUCT:
          state <= ST_DECIDE;
        ST_DECIDE:
          if (pop)
            state <= ST_POINT;
          else
            state <= cmd_join ? ST_PICK : ST_GROW_WRITE;
        ST_GROW_WRITE:
          if (request_write) begin
            count[cmd_slot] <= chain_n;
            state <= ST_IDLE;
          end
        ST_JOIN:
          state <= ST_JOIN_READ;
        ST_JOIN_READ:
          if (!request_read && tags_empty)
            state <= ST_PICK;
        ST_PICK:
          if (!take_survivor && !take_absorbed)
            state <= ST_JOIN_WRITE;
          else
            state <= ST_POINT;
        ST_JOIN_WRITE:
          if (4'(written) + 4'd1 >= chain_n) begin
            count[cmd_slot] <= chain_n;
            half[cmd_slot]  <= !cmd_half;
            state <= ST_IDLE;
          end
        default:
          state <= ST_IDLE;
      endcase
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
          absorbed_x[tag_index[2]] <= moved_x;
          absorbed_y[tag_index[2]] <= moved_y;
        end
      endcase
    end

    if (request_read && !cmd_join)
      reads_left <= reads_left - 4'd1;
    if (request_read && request_dest == DEST_SURVIVOR)
      read_survivor <= read_survivor + 4'd1;
    if (request_read && request_dest == DEST_ABSORBED)
      read_absorbed <= read_absorbed + 4'd1;

    case (state)
      ST_IDLE: begin
        cmd_join     <= hull_kind;
        cmd_slot     <= hull_slot;
        cmd_absorbed <= hull_absorbed;
        cmd_restart  <= hull_y == 6'd0;
        cmd_shift_x  <= hull_shift_x;
        cmd_shift_y  <= hull_shift_y;
        point_y      <= hull_y;
        point_x      <= (SIDE == 0) ? hull_left : hull_right;
        written      <= 3'd0;
      end

      ST_GROW: begin
        cmd_half <= half[cmd_slot];
        if (cmd_restart) begin
          chain_n    <= 4'd0;
          reads_left <= 4'd0;
        end else begin
          chain_n    <= slot_n;
          reads_left <= (slot_n >= 4'd2) ? slot_n : 4'd0;
        end
        loaded_low <= slot_n;
      end

      ST_POINT: begin
        edge_dx  <= 9'(b_x) - 9'(a_x);
        edge_dy  <= 7'(b_y) - 7'(a_y);
        point_dx <= 9'(point_x) - 9'(a_x);
        point_dy <= 7'(point_y) - 7'(a_y);
      end

      ST_PRODUCT: begin
        product_edge  <= 16'(edge_dx) * 16'(point_dy);
        product_point <= 16'(edge_dy) * 16'(point_dx);
      end

      ST_JOIN: begin
        cmd_half      <= half[cmd_slot];
        absorbed_half <= half[cmd_absorbed];
        survivor_n    <= count[cmd_slot];
        absorbed_n    <= count[cmd_absorbed];
        read_survivor <= 4'd0;
        read_absorbed <= 4'd0;
        survivor_next <= 4'd0;
        absorbed_next <= 4'd0;
        chain_n       <= 4'd0;
        loaded_low    <= 4'd0;
      end

      ST_PICK: begin
        if (take_survivor) begin
          point_x       <= survivor_head_x;
          point_y       <= survivor_head_y;
          survivor_next <= survivor_next + 4'd1;
        end else begin
          point_x <= absorbed_head_x;
          point_y <= absorbed_head_y;
        end
        if (take_absorbed)
          absorbed_next <= absorbed_next + 4'd1;
        if (!take_survivor && !take_absorbed)
          written <= 3'd0;
        if (survivor_left && absorbed_left && survivor_head_y == absorbed_head_y) begin
          survivor_next <= survivor_next + 4'd1;
          absorbed_next <= absorbed_next + 4'd1;
        end
      end

      ST_JOIN_WRITE:
        written <= written + 3'd1;

      default: ;
    endcase

    // Append once no more vertices are popped. A full chain replaces its
    // last vertex.
    if ((state == ST_POINT && chain_n < 4'd2) || (state == ST_DECIDE && !pop)) begin
      if (chain_n == 4'd8) begin
        chain_x[7] <= point_x;
        chain_y[7] <= point_y;
        written    <= 3'd7;
      end else begin
        chain_x[3'(chain_n)] <= point_x;
        chain_y[3'(chain_n)] <= point_y;
        written <= 3'(chain_n);
        chain_n <= chain_n + 4'd1;
      end
    end else if (state == ST_DECIDE && pop) begin
      chain_n <= chain_n - 4'd1;
    end
  end

  assign hull_ready   = state == ST_IDLE;
  assign hull_idle    = state == ST_IDLE;
  assign clock_enable = hull_valid || state != ST_IDLE || mem_en ||
                        tag_valid[0] || tag_valid[1] || tag_valid[2];

endmodule
