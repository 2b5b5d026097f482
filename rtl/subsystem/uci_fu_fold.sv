// ============================================================================
// uci_fu_fold.sv : polar fold accumulators, eight banks
// ============================================================================

module uci_fu_fold
  import uci_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Fold of one row segment
  input  logic                      fold_valid,
  input  logic                      fold_set,
  input  logic [9:0]                fold_position,
  input  logic [3:0]                fold_count,
  input  logic [3:0]                fold_log2_n,
  input  logic [8*LLR_BITS-1:0]     fold_llr,

  // Output read, cleared behind the read
  input  logic                      out_read,
  input  logic                      out_set,
  input  logic [6:0]                out_row,
  input  logic [7:0]                out_banks,
  output logic [8*POLAR_ACC_BITS-1:0] out_data,

  // Clear of one row in every bank
  input  logic                      clear,
  input  logic [7:0]                clear_row,

  output logic                      busy
);

  localparam int BANKS    = 8;
  localparam int ACC_BITS = POLAR_ACC_BITS;

  typedef logic signed [ACC_BITS-1:0] acc_t;

  // --------------------------------------------------------------------------
  // Lane to bank rotation
  // --------------------------------------------------------------------------
  logic [6:0] row_mask;
  logic [6:0] base_row;
  logic [2:0] base_bank;

  assign row_mask  = 7'(((11'd1 << fold_log2_n) - 11'd1) >> 3);
  assign base_row  = fold_position[9:3];
  assign base_bank = fold_position[2:0];

  logic [BANKS-1:0]    a_valid;
  logic [7:0]          a_row  [BANKS];
  logic [LLR_BITS-1:0] a_llr  [BANKS];
  logic [2:0]          lane   [BANKS];

  always_comb
    for (int bank = 0; bank < BANKS; bank++)
      lane[bank] = 3'(bank) - base_bank;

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
      a_row[bank] <= {fold_set, (base_row + 7'(3'(bank) < base_bank)) & row_mask};
      a_llr[bank] <= fold_llr[lane[bank]*LLR_BITS +: LLR_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write per bank
  // --------------------------------------------------------------------------
  // Stage B writes its sum in the cycle that stage A would read the same row,
  // so A skips that read and takes the sum from the forward register.
  logic [BANKS-1:0]    b_valid;
  logic [BANKS-1:0]    b_forward;
  logic [7:0]          b_row     [BANKS];
  logic [LLR_BITS-1:0] b_llr     [BANKS];
  acc_t                forward   [BANKS];
  acc_t                sum       [BANKS];
  logic [ACC_BITS-1:0] read_data [BANKS];
  logic [BANKS-1:0]    hazard;

  logic                clear_after;
  logic [7:0]          clear_after_row;
  logic [BANKS-1:0]    clear_after_banks;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      hazard[bank] = a_valid[bank] && b_valid[bank] && a_row[bank] == b_row[bank];
      sum[bank]    = (b_forward[bank] ? forward[bank] : acc_t'(read_data[bank])) +
                     acc_t'(signed'(b_llr[bank]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid     <= '0;
      b_forward   <= '0;
      clear_after <= 1'b0;
    end else begin
      b_valid     <= a_valid;
      b_forward   <= hazard;
      clear_after <= out_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      b_row[bank]   <= a_row[bank];
      b_llr[bank]   <= a_llr[bank];
      forward[bank] <= sum[bank];
    end
    clear_after_row   <= {out_set, out_row};
    clear_after_banks <= out_banks;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                write_enable;
    logic [7:0]          write_row;
    logic [ACC_BITS-1:0] write_data;
    logic                read_enable;
    logic [7:0]          read_row;

    always_comb begin
      write_enable = 1'b1;
      write_row    = b_row[bank];
      write_data   = sum[bank];
      if (b_valid[bank]) begin
        write_enable = 1'b1;
      end else if (clear) begin
        write_row  = clear_row;
        write_data = '0;
      end else if (clear_after && clear_after_banks[bank]) begin
        write_row  = clear_after_row;
        write_data = '0;
      end else begin
        write_enable = 1'b0;
      end

      read_enable = (a_valid[bank] && !hazard[bank]) || (out_read && out_banks[bank]);
      read_row    = out_read ? {out_set, out_row} : a_row[bank];
    end

    uci_sram_1r1w #(
      .DEPTH (256),
      .WIDTH (ACC_BITS)
    ) sram (
      .wr_clk  (clk),
      .wr_en   (write_enable),
      .wr_addr (write_row),
      .wr_data (write_data),
      .rd_clk  (clk),
      .rd_en   (read_enable),
      .rd_addr (read_row),
      .rd_data (read_data[bank])
    );

    assign out_data[bank*ACC_BITS +: ACC_BITS] = read_data[bank];
  end

  assign busy = |a_valid || |b_valid || clear_after;

endmodule
