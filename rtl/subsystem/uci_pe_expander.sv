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
  output logic [31:0]           out_punct_ph,
  output logic [PAYLOAD-1:0]    out_payload
);

  // --------------------------------------------------------------------------
  // RE starts and position within Qm, as lane masks
  // --------------------------------------------------------------------------
  function automatic logic [15:0] period_mask(input int period);
    logic [15:0] mask;
    for (int lane = 0; lane < 16; lane++) mask[lane] = (lane % period) == 0;
    return mask;
  endfunction

  logic [5:0]  re_llrs;
  logic [5:0]  first_start;
  logic [15:0] re_period;
  logic [15:0] starts_now;
  logic [3:0]  qm_value;
  logic [2:0]  phase_in_qm;
  logic [3:0]  first_zero;
  logic [15:0] qm_period;
  logic [15:0] zero_now, one_now;

  always_comb begin
    case (in_re_triple)
      2'd0:    re_llrs = 6'd1 << in_re_shift;
      2'd1:    re_llrs = 6'd3 << in_re_shift;
      default: re_llrs = 6'd9 << in_re_shift;
    endcase
    case (re_llrs)
      6'd1:    re_period = period_mask(1);
      6'd2:    re_period = period_mask(2);
      6'd3:    re_period = period_mask(3);
      6'd4:    re_period = period_mask(4);
      6'd6:    re_period = period_mask(6);
      6'd8:    re_period = period_mask(8);
      6'd12:   re_period = period_mask(12);
      default: re_period = 16'h0001;
    endcase
    first_start = (in_phase == '0) ? 6'd0 : re_llrs - 6'(in_phase);
    starts_now  = (first_start < 6'd16) ? re_period << first_start[3:0] : '0;

    qm_value    = qm_bits(in_qm_code);
    phase_in_qm = qm_mod(6'(in_phase), in_qm_code);
    first_zero  = (phase_in_qm == '0) ? 4'd0 : qm_value - 4'(phase_in_qm);
    case (qm_value)
      4'd1:    qm_period = period_mask(1);
      4'd2:    qm_period = period_mask(2);
      4'd4:    qm_period = period_mask(4);
      4'd6:    qm_period = period_mask(6);
      default: qm_period = period_mask(8);
    endcase
    zero_now = qm_period << first_zero;
    one_now  = (qm_value == 4'd1) ? '0 : {zero_now[14:0], phase_in_qm == 3'd1};
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // A class takes three bits. Only HARQ-ACK on reserved REs punctures, so a
  // punctured RE always goes to HARQ-ACK and its dest bits carry punct_csi2.
`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    for (int position = 0; position < 16; position++) begin
      if (rst_n && in_valid && in_re_punct[position] && in_re_dest[position] != DEST_ACK)
        $error("%m: punctured RE %0d outside HARQ-ACK", position);
    end
  end
`endif

  logic                  valid;
  logic [4:0]            count;
  logic [15:0]           starts, zero, one;
  logic [2:0][2:0]       codes;
  logic [15:0][2:0]      re_class;   // {punct, dest}, or {punct, 0, punct_csi2}
  logic [WORD_BITS-1:0]  llr;
  logic [15:0]           bits, bits_before;
  logic [PAYLOAD-1:0]    payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      count       <= '0;
      starts      <= '0;
      zero        <= '0;
      one         <= '0;
      codes       <= '0;
      re_class    <= '0;
      llr         <= '0;
      bits        <= '0;
      bits_before <= '0;
      payload     <= '0;
    end else begin
      valid       <= in_valid;
      count       <= in_count;
      starts      <= starts_now;
      zero        <= zero_now;
      one         <= one_now;
      codes       <= in_codes;
      for (int position = 0; position < 16; position++)
        re_class[position] <= in_re_punct[position] ? {2'b10, in_re_punct_csi2[position]}
                                                    : {1'b0, in_re_dest[position]};
      llr         <= in_llr;
      bits        <= in_bits;
      bits_before <= in_bits_before;
      payload     <= in_payload;
    end
  end

  // --------------------------------------------------------------------------
  // RE of each lane
  // --------------------------------------------------------------------------
  // Lanes before the first RE start belong to the RE carried from the
  // previous word.
  logic [15:0][4:0]      start_count;

  always_comb begin
    logic [16:0][4:0] prefix;
    prefix = prefix_count(starts);
    for (int lane = 0; lane < 16; lane++) start_count[lane] = prefix[lane + 1];
  end

  logic                  m_valid;
  logic [4:0]            m_count;
  logic [15:0][4:0]      m_start_count;
  logic [15:0]           m_zero, m_one;
  logic [2:0][2:0]       m_codes;
  logic [15:0][2:0]      m_re_class;
  logic [WORD_BITS-1:0]  m_llr;
  logic [15:0]           m_bits, m_bits_before;
  logic [PAYLOAD-1:0]    m_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid       <= 1'b0;
      m_count       <= '0;
      m_start_count <= '0;
      m_zero        <= '0;
      m_one         <= '0;
      m_codes       <= '0;
      m_re_class    <= '0;
      m_llr         <= '0;
      m_bits        <= '0;
      m_bits_before <= '0;
      m_payload     <= '0;
    end else begin
      m_valid       <= valid;
      m_count       <= count;
      m_start_count <= start_count;
      m_zero        <= zero;
      m_one         <= one;
      m_codes       <= codes;
      m_re_class    <= re_class;
      m_llr         <= llr;
      m_bits        <= bits;
      m_bits_before <= bits_before;
      m_payload     <= payload;
    end
  end

  // --------------------------------------------------------------------------
  // Lane tags
  // --------------------------------------------------------------------------
  // Conditional negation with saturation, written as gates so that each lane
  // stays out of a carry chain
  function automatic logic [7:0] flip_llr(input logic [7:0] value, input logic flip);
    logic [7:0] result;
    logic       lower;
    lower = 1'b0;
    for (int index = 0; index < 8; index++) begin
      result[index] = value[index] ^ (flip && lower);
      lower         = lower | value[index];
    end
    if (flip && value == 8'h80) result = 8'h7F;
    return result;
  endfunction

  function automatic logic [31:0][15:0] build_lane_table();
    logic [31:0][15:0] table_out;
    for (int lanes = 0; lanes < 32; lanes++) begin
      for (int lane = 0; lane < 16; lane++) table_out[lanes][lane] = lane < lanes;
    end
    return table_out;
  endfunction

  localparam logic [31:0][15:0] LANE_TABLE = build_lane_table();

  logic [2:0]            carry_class;
  logic [15:0][2:0]      lane_class;
  logic [15:0][1:0]      lane_dest;
  logic [15:0][1:0]      lane_ph;
  logic [15:0][1:0]      lane_punct_ph;
  logic [15:0][7:0]      lane_llr;
  logic [15:0]           lane_on;

  // A lane counts at most its own index plus one RE start, so each lane
  // selects among the carried class and the classes of REs up to its own.
  for (genvar lane = 0; lane < 16; lane++) begin : g_class
    localparam int SELECT_BITS = $clog2(lane + 2);
    logic [lane+1:0][2:0]   reachable;
    logic [SELECT_BITS-1:0] select;

    always_comb begin
      reachable[0] = carry_class;
      for (int index = 0; index <= lane; index++) reachable[index + 1] = m_re_class[index];
    end
    assign select = SELECT_BITS'(m_start_count[lane]);
    assign lane_class[lane] = lane_on[lane] ? reachable[select] : '0;
    assign lane_dest[lane]  = {lane_class[lane][1], lane_class[lane][0] | lane_class[lane][2]};
  end

  assign lane_on = m_valid ? LANE_TABLE[m_count] : '0;

  function automatic logic [1:0] placeholder(input logic [2:0] code, input logic first,
                                             input logic second);
    if (code == CODE_ONE)
      return first ? PH_NONE : second ? PH_Y : PH_X;
    else if (code == CODE_TWO)
      return (first || second) ? PH_NONE : PH_X;
    else
      return PH_NONE;
  endfunction

  // The zero that a punctured lane sends to CSI part 2 takes the placeholder
  // type of CSI part 2 at that position, not the one of the HARQ-ACK LLR.
  always_comb begin
    logic [2:0] code;
    logic [2:0] punct_code;
    for (int lane = 0; lane < 16; lane++) begin
      case (lane_dest[lane])
        DEST_ACK:  code = m_codes[0];
        DEST_CSI1: code = m_codes[1];
        DEST_CSI2: code = m_codes[2];
        default:   code = CODE_NONE;
      endcase
      punct_code = (lane_class[lane][2] && lane_class[lane][0]) ? m_codes[2] : CODE_NONE;
      lane_ph[lane]       = lane_on[lane] ? placeholder(code, m_zero[lane], m_one[lane])
                                          : PH_NONE;
      lane_punct_ph[lane] = lane_on[lane] ? placeholder(punct_code, m_zero[lane], m_one[lane])
                                          : PH_NONE;

      // x placeholders are flipped like coded bits and dropped later by the fold
      lane_llr[lane] = lane_on[lane] ? flip_llr(m_llr[lane * 8 +: 8],
                                                (lane_ph[lane] == PH_Y) ? m_bits_before[lane]
                                                                        : m_bits[lane])
                                     : '0;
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
      out_punct_ph   <= '0;
      out_payload    <= '0;
    end else begin
      if (m_valid) carry_class <= lane_class[4'(m_count - 5'd1)];
      out_valid   <= m_valid;
      out_count   <= m_valid ? m_count : '0;
      out_payload <= m_payload;
      for (int lane = 0; lane < 16; lane++) begin
        out_llr[lane * 8 +: 8]        <= lane_llr[lane];
        out_dest[lane * 2 +: 2]       <= lane_dest[lane];
        out_punct[lane]               <= lane_class[lane][2];
        out_punct_dest[lane * 2 +: 2] <= (lane_class[lane][2] && lane_class[lane][0]) ? DEST_CSI2
                                                                                  : DEST_DATA;
        out_ph[lane * 2 +: 2]         <= lane_ph[lane];
        out_punct_ph[lane * 2 +: 2]   <= lane_punct_ph[lane];
      end
    end
  end

endmodule
