// ============================================================================
// sdram_idle.sv : SDRAM pins held in a safe idle state
// ============================================================================

module sdram_idle (
  input  logic        clk_sdram_ext,
  input  logic        rst_sdram_n,

  inout  wire  [31:0] sdram_dq,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n
);

  // Clock forwarded through the output DDR cell, so the pin keeps the same
  // structure once the controller is built.
  ODDRX1F u_clock_out (
    .SCLK  (clk_sdram_ext),
    .RST   (~rst_sdram_n),
    .D0    (1'b1),
    .D1    (1'b0),
    .Q     (sdram_clk)
  );

  // Deselected with CKE low, data bus released
  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dq    = 'z;

endmodule
