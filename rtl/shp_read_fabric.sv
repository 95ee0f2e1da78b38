// ===========================================================================
// shp_read_fabric.sv : read rotation, macro capture and lane broadcast
// ===========================================================================

module shp_read_fabric #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [2:0]           read_phase,

  input  logic [LANES-1:0]     lane_record_en,
  input  logic [LANES*8-1:0]   lane_record_addr,
  input  logic [LANES-1:0]     lane_hull_en,
  input  logic [LANES*10-1:0]  lane_hull_left_addr,
  input  logic [LANES*10-1:0]  lane_hull_right_addr,
  input  logic [LANES-1:0]     lane_edge_en,
  input  logic [LANES*10-1:0]  lane_edge_addr,

  output logic                 record_p1_en,
  output logic [7:0]           record_p1_addr,
  input  logic [31:0]          record_p1_rdata,
  output logic [3:0]           hull_p1_en,
  output logic [39:0]          hull_p1_addr,
  input  logic [31:0]          hull_p1_rdata,
  output logic [7:0]           edge_p1_en,
  output logic [79:0]          edge_p1_addr,
  input  logic [63:0]          edge_p1_rdata,

  output logic [31:0]          read_record,
  output logic [15:0]          read_hull_left,
  output logic [15:0]          read_hull_right,
  output logic [63:0]          read_edge
);

  // ===========================================================================
  // Rotation
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_phase <= 3'd0;
    else if (read_phase == 3'(LANES - 1))
      read_phase <= 3'd0;
    else
      read_phase <= read_phase + 3'd1;
  end

  // ===========================================================================
  // Request of the lane in phase, one register copy per macro
  // ===========================================================================

  logic       take_record_en;
  logic [7:0] take_record_addr;
  logic       take_hull_en;
  logic [9:0] take_hull_left_addr;
  logic [9:0] take_hull_right_addr;
  logic       take_edge_en;
  logic [9:0] take_edge_addr;

  always_comb begin
    take_record_en       = 1'b0;
    take_record_addr     = 8'd0;
    take_hull_en         = 1'b0;
    take_hull_left_addr  = 10'd0;
    take_hull_right_addr = 10'd0;
    take_edge_en         = 1'b0;
    take_edge_addr       = 10'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_phase == 3'(lane)) begin
        take_record_en       = lane_record_en[lane];
        take_record_addr     = lane_record_addr[lane * 8 +: 8];
        take_hull_en         = lane_hull_en[lane];
        take_hull_left_addr  = lane_hull_left_addr[lane * 10 +: 10];
        take_hull_right_addr = lane_hull_right_addr[lane * 10 +: 10];
        take_edge_en         = lane_edge_en[lane];
        take_edge_addr       = lane_edge_addr[lane * 10 +: 10];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_p1_en <= 1'b0;
      hull_p1_en   <= 4'd0;
      edge_p1_en   <= 8'd0;
    end else begin
      record_p1_en <= take_record_en;
      hull_p1_en   <= {4{take_hull_en}};
      edge_p1_en   <= {8{take_edge_en}};
    end
  end

  always_ff @(posedge clk) begin
    record_p1_addr <= take_record_addr;
    for (int macro = 0; macro < 4; macro++)
      hull_p1_addr[macro * 10 +: 10] <= macro < 2 ? take_hull_left_addr : take_hull_right_addr;
    for (int macro = 0; macro < 8; macro++)
      edge_p1_addr[macro * 10 +: 10] <= take_edge_addr;
  end

  // ===========================================================================
  // Capture beside each macro
  // ===========================================================================

  // These registers take the macro outputs with no logic in front, because
  // the half-cycle read leaves under a nanosecond at the aged corner.

  logic [31:0] capture_record;
  logic [7:0]  capture_hull [4];
  logic [7:0]  capture_edge [8];

  always_ff @(posedge clk) begin
    capture_record <= record_p1_rdata;
    for (int macro = 0; macro < 4; macro++)
      capture_hull[macro] <= hull_p1_rdata[macro * 8 +: 8];
    for (int macro = 0; macro < 8; macro++)
      capture_edge[macro] <= edge_p1_rdata[macro * 8 +: 8];
  end

  // ===========================================================================
  // Broadcast to the lanes
  // ===========================================================================

  always_ff @(posedge clk) begin
    read_record     <= capture_record;
    read_hull_left  <= {capture_hull[1], capture_hull[0]};
    read_hull_right <= {capture_hull[3], capture_hull[2]};
    for (int bank = 0; bank < 4; bank++)
      read_edge[bank * 16 +: 16] <= {capture_edge[bank + 4], capture_edge[bank]};
  end

endmodule
