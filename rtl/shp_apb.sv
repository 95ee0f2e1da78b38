// ===========================================================================
// shp_apb.sv : APB slave and register map
// ===========================================================================

module shp_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        register_clk,
  output logic        clock_enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [22:0] threshold,
  output logic        threshold_write,
  input  logic        config_pending,
  input  logic [15:0] count_malformed,
  input  logic [15:0] count_rejected,
  input  logic [15:0] count_suppressed,
  input  logic [15:0] count_descriptors,
  input  logic [15:0] count_lines
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_THRESHOLD   = 12'h004;
  localparam logic [11:0] ADDRESS_STATE       = 12'h008;
  localparam logic [11:0] ADDRESS_MALFORMED   = 12'h010;
  localparam logic [11:0] ADDRESS_REJECTED    = 12'h014;
  localparam logic [11:0] ADDRESS_SUPPRESSED  = 12'h018;
  localparam logic [11:0] ADDRESS_DESCRIPTORS = 12'h01C;
  localparam logic [11:0] ADDRESS_LINES       = 12'h020;

  localparam logic [31:0] BLOCK_ID = 32'h5348_0100;

  logic [31:0] read_value;
  logic        mapped;
  logic        writable;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (apb_paddr)
      ADDRESS_ID:          read_value = BLOCK_ID;
      ADDRESS_THRESHOLD: begin
        read_value = {9'd0, threshold};
        writable   = 1'b1;
      end
      ADDRESS_STATE:       read_value = {31'd0, config_pending};
      ADDRESS_MALFORMED:   read_value = {16'd0, count_malformed};
      ADDRESS_REJECTED:    read_value = {16'd0, count_rejected};
      ADDRESS_SUPPRESSED:  read_value = {16'd0, count_suppressed};
      ADDRESS_DESCRIPTORS: read_value = {16'd0, count_descriptors};
      ADDRESS_LINES:       read_value = {16'd0, count_lines};
      default:             mapped     = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------------------

  logic setup_phase;
  logic access_phase;

  assign setup_phase  = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable;

  // The response is prepared in the setup phase so that the outputs come from
  // registers. These registers have no reset because the first transfer after
  // presetn can have its setup phase while the synchronized reset still holds.
  always_ff @(posedge pclk) begin
    if (setup_phase) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= !mapped || (apb_pwrite && !writable);
    end else if (!apb_psel) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  // The slave answers every access phase at once outside reset. The ready
  // flag is a register cleared by the reset, so no timed path runs from the
  // reset pin to apb_pready, also in test mode where the reset bypasses its
  // synchronizer.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      apb_pready <= 1'b0;
    else
      apb_pready <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Threshold register
  // ---------------------------------------------------------------------------

  // Write data is held from the setup phase, so the register behind the gate
  // never samples a pin in the cycle that the master changes it
  logic [22:0] write_data;

  always_ff @(posedge pclk) begin
    if (setup_phase)
      write_data <= apb_pwdata[22:0];
  end

  assign threshold_write = access_phase && apb_pready && apb_pwrite && (apb_paddr == ADDRESS_THRESHOLD);
  assign clock_enable    = threshold_write;

  always_ff @(posedge register_clk or negedge presetn) begin
    if (!presetn)
      threshold <= '0;
    else
      threshold <= write_data;
  end

endmodule
