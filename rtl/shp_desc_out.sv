// ===========================================================================
// shp_desc_out.sv : in-order collection, thresholds and descriptor port
// ===========================================================================

module shp_desc_out #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [LANES-1:0]     result_valid,
  input  logic [LANES*8-1:0]   result_sequence,
  input  logic [LANES*128-1:0] result_descriptor,
  output logic [LANES-1:0]     result_ready,

  input  logic [15:0]          min_area,
  input  logic [6:0]           min_height,

  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [127:0]         desc_data,
  output logic                 stat_suppressed,
  output logic                 stat_sent
);

  localparam int DEPTH = 3;

  // ===========================================================================
  // Selection of the next sequence number
  // ===========================================================================

  logic [7:0]       next_sequence;
  logic [1:0]       fill;
  logic [LANES-1:0] match;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      match[lane] = result_valid[lane] & ~result_ready[lane]
                  & (result_sequence[lane * 8 +: 8] == next_sequence);
  end

  // A selection is counted against the buffer while its data is on the way
  wire room = {1'b0, fill} + {2'b0, |result_ready} < 3'(DEPTH);
  wire take = room & (|match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready  <= '0;
      next_sequence <= 8'd0;
    end else begin
      result_ready <= take ? match & (~match + LANES'(1)) : '0;
      if (take)
        next_sequence <= next_sequence + 8'd1;
    end
  end

  // ===========================================================================
  // Collection buffer
  // ===========================================================================

  logic [DEPTH-1:0][128:0] entry;
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [127:0] arriving;

  always_comb begin
    arriving = 128'd0;
    for (int lane = 0; lane < LANES; lane++)
      if (result_ready[lane])
        arriving = arriving | result_descriptor[lane * 128 +: 128];
  end

  // Thresholds are applied as a result enters the buffer
  wire         push           = |result_ready;
  wire         arriving_small = (arriving[57:42] < min_area) | (arriving[41:35] < min_height);
  wire [128:0] head           = read_index[1] ? entry[2] : read_index[0] ? entry[1] : entry[0];
  wire         head_valid     = fill != 2'd0;
  wire         head_small     = head[128];
  wire         port_free      = ~desc_valid | desc_ready;
  wire         pop            = head_valid & (head_small | port_free);

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return index == 2'(DEPTH - 1) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill        <= 2'd0;
      write_index <= 2'd0;
      read_index  <= 2'd0;
    end else begin
      fill <= fill + 2'(push) - 2'(pop);
      if (push)
        write_index <= next_index(write_index);
      if (pop)
        read_index <= next_index(read_index);
    end
  end

  // Each entry is clocked only when a result is written into it
  logic [DEPTH-1:0] entry_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : entry_store
    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 2'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index])
      entry[index] <= {arriving_small, arriving};
  end

  // ===========================================================================
  // Descriptor port and counts
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid      <= 1'b0;
      stat_suppressed <= 1'b0;
      stat_sent       <= 1'b0;
    end else begin
      if (pop & ~head_small)
        desc_valid <= 1'b1;
      else if (desc_ready)
        desc_valid <= 1'b0;
      stat_suppressed <= pop & head_small;
      stat_sent       <= desc_valid & desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & ~head_small)
      desc_data <= head[127:0];
  end

endmodule
