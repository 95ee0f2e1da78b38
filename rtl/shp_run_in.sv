// ===========================================================================
// shp_run_in.sv : run port skid buffer, word checks, line counter
// ===========================================================================

module shp_run_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_valid,
  output logic        run_ready,
  input  logic [31:0] run_data,
  input  logic        config_ready,
  input  logic        loop_idle,
  output logic        word_valid,
  input  logic        word_ready,
  output logic        word_has_run,
  output logic [11:0] word_start,
  output logic [11:0] word_end,
  output logic        word_eol,
  output logic        word_flush,
  output logic [15:0] word_line,
  output logic        stat_malformed,
  output logic        stat_rejected,
  output logic        stat_line
);

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic        head_valid;
  logic        spare_valid;
  logic [31:0] head_word;
  logic [31:0] spare_word;
  logic        push;
  logic        pop;
  logic        spare_valid_next;
  logic        ready_q;
  logic        gate_open_q;
  logic        end_offered;

  // End-word gate (Cavelo-SHP Interfaces, section 2.3): an end word is taken
  // only while the labeling loop is idle and no earlier word is on its way,
  // so that it reaches the loop with nothing ahead of it. This is the block's
  // one combinational arc from an input to an output.
  assign end_offered = run_valid && (run_data[24] || run_data[25]);
  assign run_ready   = ready_q && (gate_open_q || !end_offered);
  assign push        = run_valid && run_ready;

  always_comb begin
    spare_valid_next = spare_valid;
    if (pop)
      spare_valid_next = 1'b0;
    else if (push && head_valid)
      spare_valid_next = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
      gate_open_q <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      if (pop)
        head_valid <= spare_valid || push;
      else if (push)
        head_valid <= 1'b1;
      ready_q     <= config_ready && !spare_valid_next;
      gate_open_q <= loop_idle && !head_valid && !spare_valid && !word_valid && !push;
    end
  end

  // Word registers
  always_ff @(posedge clk) begin
    if (pop) begin
      if (spare_valid)
        head_word <= spare_word;
      else if (push)
        head_word <= run_data;
    end else if (push && !head_valid) begin
      head_word <= run_data;
    end
    if (push && head_valid && !pop)
      spare_word <= run_data;
  end

  // ---------------------------------------------------------------------------
  // Word checks
  // ---------------------------------------------------------------------------

  logic [11:0] run_start;
  logic [11:0] run_end;
  logic        reserved_set;
  logic        empty_line;
  logic        flush_bit;
  logic        last_bit;
  logic        order_error;
  logic        overlap_error;
  logic        passes_checks;
  logic        line_full;
  logic        keep_run;
  logic        reject_run;
  logic        malformed;
  logic        line_end;
  logic        pass_on;

  logic        have_previous;
  logic [11:0] previous_end;
  logic [8:0]  run_count;
  logic [15:0] line_number;

  assign run_start    = head_word[11:0];
  assign run_end      = head_word[23:12];
  assign last_bit     = head_word[24];
  assign empty_line   = head_word[25];
  assign flush_bit    = head_word[26];
  assign reserved_set = |head_word[31:27];

  assign order_error   = run_start > run_end;
  assign overlap_error = have_previous && ({1'b0, run_start} <= {1'b0, previous_end} + 13'd1);
  assign line_full     = run_count[8];

  always_comb begin
    passes_checks = 1'b0;
    keep_run      = 1'b0;
    reject_run    = 1'b0;
    malformed     = 1'b0;
    line_end      = 1'b0;
    if (reserved_set) begin
      malformed = 1'b1;
    end else if (empty_line) begin
      line_end = 1'b1;
    end else begin
      passes_checks = !order_error && !overlap_error;
      keep_run      = passes_checks && !line_full;
      reject_run    = passes_checks && line_full;
      malformed     = flush_bit || order_error || overlap_error;
      line_end      = last_bit;
    end
  end

  assign pass_on = keep_run || line_end;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic take;

  assign take = !word_valid || word_ready;
  assign pop  = head_valid && (!pass_on || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (take)
      word_valid <= head_valid && pass_on;
  end

  always_ff @(posedge clk) begin
    if (take && head_valid && pass_on) begin
      word_has_run <= keep_run;
      word_start   <= run_start;
      word_end     <= run_end;
      word_eol     <= line_end;
      word_flush   <= empty_line && flush_bit;
      word_line    <= line_number;
    end
  end

  // ---------------------------------------------------------------------------
  // Line state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous <= 1'b0;
      previous_end  <= '0;
      run_count     <= '0;
      line_number   <= '0;
    end else if (pop) begin
      if (line_end) begin
        have_previous <= 1'b0;
        run_count     <= '0;
        line_number   <= (empty_line && flush_bit) ? 16'd0 : line_number + 16'd1;
      end else if (passes_checks) begin
        have_previous <= 1'b1;
        previous_end  <= run_end;
        run_count     <= run_count + {8'd0, keep_run};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_malformed <= 1'b0;
      stat_rejected  <= 1'b0;
      stat_line      <= 1'b0;
    end else begin
      stat_malformed <= pop && malformed;
      stat_rejected  <= pop && reject_run;
      stat_line      <= pop && line_end;
    end
  end

endmodule
