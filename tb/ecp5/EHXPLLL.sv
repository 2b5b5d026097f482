// ============================================================================
// EHXPLLL.sv : simulation model of the ECP5 PLL
// ============================================================================

module EHXPLLL #(
  /* verilator lint_off UNUSEDPARAM */
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  timeunit 1ns;
  timeprecision 1ps;

  // Behavioural model with string parameters and timed processes
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off WAITCONST */
  /* verilator lint_off ZERODLY */

  // The feedback divider is assumed to close the loop, so CLKFB is not
  // watched, and dynamic phase shift, standby and trims are not modelled.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_inputs = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP,
                         PHASELOADREG, STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS,
                         ENCLKOS2, ENCLKOS3};
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Loop settings
  // --------------------------------------------------------------------------
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP")   ? CLKOP_DIV  :
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")   ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : 0;

  // Lock after this many reference periods within 1% of each other
  localparam integer LOCK_PERIODS = 32;

  // A CPHASE of DIV-1 with FPHASE 0 is zero phase. Every CPHASE step is one
  // VCO period and every FPHASE step one eighth of it.
  function automatic real phase_steps(input integer div, input integer cphase,
                                      input integer fphase);
    phase_steps = (cphase - (div - 1)) + fphase / 8.0;
  endfunction

  initial begin
    if (FEEDBACK_DIV == 0)
      $fatal(1, "EHXPLLL model: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Reference measurement and lock
  // --------------------------------------------------------------------------
  real    last_edge_ns;
  real    period_ns;
  real    vco_ns;
  real    base_ns;
  integer stable_count;
  reg     locked;
  reg     running;

  initial begin
    last_edge_ns = -1.0;
    period_ns    = 0.0;
    vco_ns       = 0.0;
    base_ns      = 0.0;
    stable_count = 0;
    locked       = 1'b0;
    running      = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin : reference
    real measured;
    if (RST) begin
      locked       = 1'b0;
      running      = 1'b0;
      stable_count = 0;
      last_edge_ns = -1.0;
    end else begin
      measured = $realtime - last_edge_ns;
      if (last_edge_ns < 0.0) begin
        stable_count = 0;
      end else if (period_ns > 0.0 && measured > 0.99 * period_ns
                   && measured < 1.01 * period_ns) begin
        // Track slow drift of the reference
        period_ns    = period_ns + (measured - period_ns) / 16.0;
        stable_count = stable_count + 1;
      end else begin
        period_ns    = measured;
        stable_count = 0;
        locked       = 1'b0;
        running      = 1'b0;
      end
      last_edge_ns = $realtime;
      vco_ns = period_ns * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      if (!running && stable_count >= LOCK_PERIODS) begin
        if (vco_ns < 1.25 || vco_ns > 2.5)
          $error("EHXPLLL model: VCO at %0.1f MHz is outside 400 to 800 MHz",
                 1000.0 / vco_ns);
        base_ns = $realtime;
        running = 1'b1;
        locked  = 1'b1;
      end
    end
  end

  // A reference that stops for more than two periods drops the lock.
  always begin : watchdog
    wait (running);
    #(3.0 * period_ns);
    if (running && $realtime - last_edge_ns > 2.0 * period_ns) begin
      running = 1'b0;
      locked  = 1'b0;
    end
  end

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // --------------------------------------------------------------------------
  // Output dividers
  // --------------------------------------------------------------------------
  // Every output counts its edges from the same base time in real
  // arithmetic, so rounding to the time precision never accumulates and the
  // outputs keep their phase to each other. The feedback output is aligned
  // to CLKI.
  localparam real FEEDBACK_STEPS =
    (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP")
      ? phase_steps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE) :
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      ? phase_steps(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      ? phase_steps(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) :
        phase_steps(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

  function automatic real first_edge(input integer div, input real steps);
    real offset;
    offset = (steps - FEEDBACK_STEPS) * vco_ns;
    while (offset < 0.0)
      offset = offset + div * vco_ns;
    first_edge = base_ns + offset;
  endfunction

  always begin : output_op
    real next_ns;
    CLKOP = 1'b0;
    wait (running && CLKOP_ENABLE == "ENABLED");
    next_ns = first_edge(CLKOP_DIV, phase_steps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    while (running) begin
      #(next_ns - $realtime);
      if (running)
        CLKOP = ~CLKOP;
      next_ns = next_ns + vco_ns * CLKOP_DIV / 2.0;
    end
  end

  always begin : output_os
    real next_ns;
    CLKOS = 1'b0;
    wait (running && CLKOS_ENABLE == "ENABLED");
    next_ns = first_edge(CLKOS_DIV, phase_steps(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    while (running) begin
      #(next_ns - $realtime);
      if (running)
        CLKOS = ~CLKOS;
      next_ns = next_ns + vco_ns * CLKOS_DIV / 2.0;
    end
  end

  always begin : output_os2
    real next_ns;
    CLKOS2 = 1'b0;
    wait (running && CLKOS2_ENABLE == "ENABLED");
    next_ns = first_edge(CLKOS2_DIV, phase_steps(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    while (running) begin
      #(next_ns - $realtime);
      if (running)
        CLKOS2 = ~CLKOS2;
      next_ns = next_ns + vco_ns * CLKOS2_DIV / 2.0;
    end
  end

  always begin : output_os3
    real next_ns;
    CLKOS3 = 1'b0;
    wait (running && CLKOS3_ENABLE == "ENABLED");
    next_ns = first_edge(CLKOS3_DIV, phase_steps(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
    while (running) begin
      #(next_ns - $realtime);
      if (running)
        CLKOS3 = ~CLKOS3;
      next_ns = next_ns + vco_ns * CLKOS3_DIV / 2.0;
    end
  end

  /* verilator lint_on ZERODLY */
  /* verilator lint_on WAITCONST */
  /* verilator lint_on WIDTHEXPAND */
  /* verilator lint_on BLKSEQ */

endmodule
