// ===========================================================================
// shp_cdc.sv : configuration copy and status crossing
// ===========================================================================

module shp_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_handshake_rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        pclk_handshake_rst_n,
  input  logic [22:0] threshold,
  input  logic        threshold_write,
  output logic        config_pending,
  output logic [15:0] count_malformed,
  output logic [15:0] count_rejected,
  output logic [15:0] count_suppressed,
  output logic [15:0] count_descriptors,
  output logic [15:0] count_lines,
  output logic        config_ready,
  output logic [15:0] min_area,
  output logic [6:0]  min_height,
  input  logic        stat_malformed,
  input  logic        stat_rejected_run,
  input  logic        stat_rejected_label,
  input  logic        stat_suppressed,
  input  logic        stat_descriptor,
  input  logic        stat_line
);

  // Both directions use a four-phase handshake. Either reset clears the
  // handshake flops of both domains at once, so neither side can act on a
  // request or an acknowledge that the other side has already forgotten.

  // ===========================================================================
  // Configuration copy, pclk to clk
  // ===========================================================================

  logic        config_request;
  logic        config_acknowledge_sync;
  logic        core_ready_sync;
  logic        pending;
  logic        config_busy;
  logic        config_start;
  logic [22:0] config_snapshot;

  logic        config_request_sync;
  logic        config_acknowledge;
  logic        config_load;

  // Sender
  shp_sync #(
    .WIDTH (2)
  ) u_config_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (pclk_handshake_rst_n),
    .data_in  ({config_ready, config_acknowledge}),
    .data_out ({core_ready_sync, config_acknowledge_sync})
  );

  assign config_busy  = config_request || config_acknowledge_sync;
  assign config_start = !config_busy && (pending || !core_ready_sync);

  // A write in the cycle of the snapshot load keeps the flag set
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      pending <= 1'b1;
    else
      pending <= threshold_write || (pending && !config_start);
  end

  always_ff @(posedge pclk or negedge pclk_handshake_rst_n) begin
    if (!pclk_handshake_rst_n)
      config_request <= 1'b0;
    else if (config_start)
      config_request <= 1'b1;
    else if (config_acknowledge_sync)
      config_request <= 1'b0;
  end

  // The snapshot has no reset, since the other side may be sampling it when
  // a reset arrives
  always_ff @(posedge pclk) begin
    if (config_start)
      config_snapshot <= threshold;
  end

  assign config_pending = pending || config_busy || !core_ready_sync;

  // Receiver
  shp_sync #(
    .WIDTH (1)
  ) u_config_request_sync (
    .clk      (clk),
    .rst_n    (clk_handshake_rst_n),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  assign config_load = config_request_sync && !config_acknowledge;

  always_ff @(posedge clk or negedge clk_handshake_rst_n) begin
    if (!clk_handshake_rst_n)
      config_acknowledge <= 1'b0;
    else
      config_acknowledge <= config_request_sync;
  end

  // Shadow registers, kept through presetn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ready <= 1'b0;
      min_area     <= '0;
      min_height   <= '0;
    end else if (config_load) begin
      config_ready <= 1'b1;
      min_area     <= config_snapshot[15:0];
      min_height   <= config_snapshot[22:16];
    end
  end

  // ===========================================================================
  // Status counters, clk
  // ===========================================================================

  logic [15:0] core_malformed;
  logic [15:0] core_rejected;
  logic [15:0] core_suppressed;
  logic [15:0] core_descriptors;
  logic [15:0] core_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_malformed   <= '0;
      core_rejected    <= '0;
      core_suppressed  <= '0;
      core_descriptors <= '0;
      core_lines       <= '0;
    end else begin
      core_malformed   <= core_malformed + {15'd0, stat_malformed};
      core_rejected    <= core_rejected + {15'd0, stat_rejected_run} + {15'd0, stat_rejected_label};
      core_suppressed  <= core_suppressed + {15'd0, stat_suppressed};
      core_descriptors <= core_descriptors + {15'd0, stat_descriptor};
      core_lines       <= core_lines + {15'd0, stat_line};
    end
  end

  // ===========================================================================
  // Status crossing, clk to pclk
  // ===========================================================================

  logic        status_request;
  logic        status_acknowledge_sync;
  logic        status_start;
  logic [79:0] status_snapshot;

  logic        status_request_sync;
  logic        status_acknowledge;
  logic        status_load;

  // Sender
  shp_sync #(
    .WIDTH (1)
  ) u_status_acknowledge_sync (
    .clk      (clk),
    .rst_n    (clk_handshake_rst_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  assign status_start = !status_request && !status_acknowledge_sync;

  always_ff @(posedge clk or negedge clk_handshake_rst_n) begin
    if (!clk_handshake_rst_n)
      status_request <= 1'b0;
    else if (status_start)
      status_request <= 1'b1;
    else if (status_acknowledge_sync)
      status_request <= 1'b0;
  end

  // Not reset, for the same reason as the configuration snapshot
  always_ff @(posedge clk) begin
    if (status_start)
      status_snapshot <= {core_lines, core_descriptors, core_suppressed, core_rejected, core_malformed};
  end

  // Receiver
  shp_sync #(
    .WIDTH (1)
  ) u_status_request_sync (
    .clk      (pclk),
    .rst_n    (pclk_handshake_rst_n),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  assign status_load = status_request_sync && !status_acknowledge;

  always_ff @(posedge pclk or negedge pclk_handshake_rst_n) begin
    if (!pclk_handshake_rst_n)
      status_acknowledge <= 1'b0;
    else
      status_acknowledge <= status_request_sync;
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      count_malformed   <= '0;
      count_rejected    <= '0;
      count_suppressed  <= '0;
      count_descriptors <= '0;
      count_lines       <= '0;
    end else if (status_load) begin
      {count_lines, count_descriptors, count_suppressed, count_rejected, count_malformed} <= status_snapshot;
    end
  end

endmodule
