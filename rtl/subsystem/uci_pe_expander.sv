// ============================================================================
// uci_pe_expander.sv : RE classes to per-LLR tags and descrambled LLRs
// ============================================================================

module uci_pe_expander
  import uci_pkg::*;
  import uci_pe_pkg::*;
#(
  parameter int PAYLOAD = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [4:0]            in_count,
  input  logic [4:0]            in_phase,      // LLRs of the open RE before lane 0
  input  logic [2:0]            in_re_shift,
  input  logic [1:0]            in_re_triple,
  input  logic [2:0]            in_qm_code,
  input  logic [2:0][2:0]       in_codes,      // ACK, CSI1, CSI2 code_t
  input  logic [15:0][1:0]      in_re_dest,
  input  logic [15:0]           in_re_punct,
  input  logic [15:0]           in_re_punct_csi2,
  input  logic [WORD_BITS-1:0]  in_llr,
  input  logic [15:0]           in_bits,
  input  logic [15:0]           in_bits_before,
  input  logic [PAYLOAD-1:0]    in_payload,

  output logic                  out_valid,
  output logic [4:0]            out_count,
  output logic [WORD_BITS-1:0]  out_llr,
  output logic [31:0]           out_dest,
  output logic [15:0]           out_punct,
  output logic [31:0]           out_punct_dest,
  output logic [31:0]           out_ph,
  output logic [PAYLOAD-1:0]    out_payload
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                  valid;
  logic [4:0]            count, phase;
  logic [2:0]            re_shift;
  logic [1:0]            re_triple;
  logic [2:0]            qm_code;
  logic [2:0][2:0]       codes;
  logic [15:0][3:0]      re_class;   // {punct_csi2, punct, dest}
  logic [WORD_BITS-1:0]  llr;
  logic [15:0]           bits, bits_before;
  logic [PAYLOAD-1:0]    payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      count       <= '0;
      phase       <= '0;
      re_shift    <= '0;
      re_triple   <= '0;
      qm_code     <= '0;
      codes       <= '0;
      re_class    <= '0;
      llr         <= '0;
      bits        <= '0;
      bits_before <= '0;
      payload     <= '0;
    end else begin
      valid       <= in_valid;
      count       <= in_count;
      phase       <= in_phase;
      re_shift    <= in_re_shift;
      re_triple   <= in_re_triple;
      qm_code     <= in_qm_code;
      codes       <= in_codes;
      for (int position = 0; position < 16; position++)
        re_class[position] <= {in_re_punct_csi2[position], in_re_punct[position],
                               in_re_dest[position]};
      llr         <= in_llr;
      bits        <= in_bits;
      bits_before <= in_bits_before;
      payload     <= in_payload;
    end
  end

  // --------------------------------------------------------------------------
  // Lane tags
  // --------------------------------------------------------------------------
  // An RE that started in the previous word keeps its class in carry_class.
  logic [3:0]            carry_class;
  logic [15:0][3:0]      lane_class;
  logic [15:0][1:0]      lane_ph;
  logic [15:0][7:0]      lane_llr;

  always_comb begin
    logic [5:0] position, re_index;
    logic [2:0] within_qm;
    logic [2:0] code;
    logic       flip;
    for (int lane = 0; lane < 16; lane++) begin
      position = 6'(phase) + 6'(lane);
      re_index = re_div(position, re_shift, re_triple);
      if (phase != '0 && re_index == '0) lane_class[lane] = carry_class;
      else if (phase != '0)              lane_class[lane] = re_class[4'(re_index - 6'd1)];
      else                               lane_class[lane] = re_class[4'(re_index)];

      case (lane_class[lane][1:0])
        DEST_ACK:  code = codes[0];
        DEST_CSI1: code = codes[1];
        DEST_CSI2: code = codes[2];
        default:   code = CODE_NONE;
      endcase
      within_qm = qm_mod(position, qm_code);
      if (code == CODE_ONE)
        lane_ph[lane] = (within_qm == 3'd0) ? PH_NONE : (within_qm == 3'd1) ? PH_Y : PH_X;
      else if (code == CODE_TWO)
        lane_ph[lane] = (within_qm < 3'd2) ? PH_NONE : PH_X;
      else
        lane_ph[lane] = PH_NONE;

      // x placeholders are flipped like coded bits and dropped later by the fold
      flip = (lane_ph[lane] == PH_Y) ? bits_before[lane] : bits[lane];
      lane_llr[lane] = flip ? negate_sat(llr[lane * 8 +: 8]) : llr[lane * 8 +: 8];

      if (!valid || lane >= int'(count)) begin
        lane_class[lane] = '0;
        lane_ph[lane]    = PH_NONE;
        lane_llr[lane]   = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_class    <= '0;
      out_valid      <= 1'b0;
      out_count      <= '0;
      out_llr        <= '0;
      out_dest       <= '0;
      out_punct      <= '0;
      out_punct_dest <= '0;
      out_ph         <= '0;
      out_payload    <= '0;
    end else begin
      if (valid) carry_class <= lane_class[4'(count - 5'd1)];
      out_valid   <= valid;
      out_count   <= valid ? count : '0;
      out_payload <= payload;
      for (int lane = 0; lane < 16; lane++) begin
        out_llr[lane * 8 +: 8]        <= lane_llr[lane];
        out_dest[lane * 2 +: 2]       <= lane_class[lane][1:0];
        out_punct[lane]               <= lane_class[lane][2];
        out_punct_dest[lane * 2 +: 2] <= !lane_class[lane][2] ? DEST_DATA
                                       : lane_class[lane][3] ? DEST_CSI2 : DEST_DATA;
        out_ph[lane * 2 +: 2]         <= lane_ph[lane];
      end
    end
  end

endmodule
