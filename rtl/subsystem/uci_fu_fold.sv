// ============================================================================
// uci_fu_fold.sv : polar fold accumulators, eight banks
// ============================================================================

module uci_fu_fold
  import uci_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Fold of one row segment
  input  logic                         fold_valid,
  input  logic                         fold_set,
  input  logic [9:0]                   fold_position,
  input  logic [3:0]                   fold_count,
  input  logic [3:0]                   fold_log2_n,
  input  logic [8*LLR_BITS-1:0]        fold_llr,
  input  logic [2:0]                   fold_skew,

  // Output read of one row, sixteen positions
  input  logic                         out_read,
  input  logic                         out_set,
  input  logic [5:0]                   out_row,
  input  logic [7:0]                   out_banks,
  output logic [16*POLAR_ACC_BITS-1:0] out_data,

  // Clear of one row in every bank
  input  logic                         clear,
  input  logic [6:0]                   clear_row,

  output logic                         busy
);

  localparam int BANKS    = 8;
  localparam int ACC_BITS = POLAR_ACC_BITS;

  typedef logic signed [ACC_BITS-1:0] acc_t;

  // --------------------------------------------------------------------------
  // Lane to bank rotation
  // --------------------------------------------------------------------------
  // A bank word holds positions p and p + 8 of a run of sixteen, so that one
  // output read gives sixteen positions. The LLRs arrive as the transposer
  // memories hold them, lane c of the row in memory (c + fold_skew) mod 8, so
  // one rotation takes them straight to their banks.
  logic [6:0] octet_mask;
  logic [6:0] base_octet;
  logic [2:0] base_bank;

  assign octet_mask = 7'(((11'd1 << fold_log2_n) - 11'd1) >> 3);
  assign base_octet = fold_position[9:3];
  assign base_bank  = fold_position[2:0];

  logic [BANKS-1:0]    a_valid;
  logic [6:0]          a_row  [BANKS];
  logic [BANKS-1:0]    a_high;
  logic [LLR_BITS-1:0] a_llr  [BANKS];
  logic [2:0]          lane   [BANKS];
  logic [6:0]          octet  [BANKS];
  logic [6:0]          next_octet;

  assign next_octet = base_octet + 7'd1;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lane[bank]  = 3'(bank) - base_bank;
      octet[bank] = (3'(bank) < base_bank ? next_octet : base_octet) & octet_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++)
        a_valid[bank] <= fold_valid && {1'b0, lane[bank]} < fold_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] memory;
      memory       = lane[bank] + fold_skew;
      a_row[bank]  <= {fold_set, octet[bank][6:1]};
      a_high[bank] <= octet[bank][0];
      a_llr[bank]  <= fold_llr[memory*LLR_BITS +: LLR_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write per bank
  // --------------------------------------------------------------------------
  // Stage B writes its sum in the cycle that stage A would read the same row,
  // so A skips that read and takes the word from the forward register. The
  // LLR enters stage B as two addends, one per half of the word and the other
  // one held at zero, so both halves pass through an adder and no half is
  // selected. The addends are zero outside a fold, and the word is gated
  // with them, so a clear writes zero through the same adders.
  logic [BANKS-1:0]      b_valid;
  logic [BANKS-1:0]      b_forward;
  logic [6:0]            b_row      [BANKS];
  acc_t                  b_low_llr  [BANKS];
  acc_t                  b_high_llr [BANKS];
  logic [2*ACC_BITS-1:0] forward    [BANKS];
  logic [2*ACC_BITS-1:0] read_data  [BANKS];
  logic [2*ACC_BITS-1:0] write_data [BANKS];
  logic [BANKS-1:0]      hazard;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2*ACC_BITS-1:0] word;
      hazard[bank]     = a_valid[bank] && b_valid[bank] && a_row[bank] == b_row[bank];
      word             = b_valid[bank] ? (b_forward[bank] ? forward[bank] : read_data[bank]) : '0;
      write_data[bank] = {acc_t'(word[ACC_BITS +: ACC_BITS]) + b_high_llr[bank],
                          acc_t'(word[0 +: ACC_BITS]) + b_low_llr[bank]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid   <= '0;
      b_forward <= '0;
    end else begin
      b_valid   <= a_valid;
      b_forward <= hazard;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      b_row[bank]      <= a_row[bank];
      b_low_llr[bank]  <= (a_valid[bank] && !a_high[bank]) ? acc_t'(signed'(a_llr[bank])) : '0;
      b_high_llr[bank] <= (a_valid[bank] && a_high[bank]) ? acc_t'(signed'(a_llr[bank])) : '0;
      forward[bank]    <= write_data[bank];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                  write_enable;
    logic [6:0]            write_row;
    logic                  read_enable;
    logic [6:0]            read_row;

    assign write_enable = b_valid[bank] || clear;
    assign write_row    = b_valid[bank] ? b_row[bank] : clear_row;
    assign read_enable  = (a_valid[bank] && !hazard[bank]) || (out_read && out_banks[bank]);
    assign read_row     = out_read ? {out_set, out_row} : a_row[bank];

    uci_sram_1r1w #(
      .DEPTH (128),
      .WIDTH (2 * ACC_BITS)
    ) sram (
      .wr_clk  (clk),
      .wr_en   (write_enable),
      .wr_addr (write_row),
      .wr_data (write_data[bank]),
      .rd_clk  (clk),
      .rd_en   (read_enable),
      .rd_addr (read_row),
      .rd_data (read_data[bank])
    );

    assign out_data[bank*ACC_BITS +: ACC_BITS]           = read_data[bank][0 +: ACC_BITS];
    assign out_data[(bank+8)*ACC_BITS +: ACC_BITS]       = read_data[bank][ACC_BITS +: ACC_BITS];
  end

  assign busy = |a_valid || |b_valid;

endmodule
