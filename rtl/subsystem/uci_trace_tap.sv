// ============================================================================
// uci_trace_tap.sv : position records and field input taps
// ============================================================================

module uci_trace_tap
  import uci_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Engine stream
  input  logic                      pe_valid,
  input  logic [4:0]                pe_count,
  input  logic [2*LANES-1:0]        pe_dest,
  input  logic [LANES-1:0]          pe_punct,
  input  logic [3:0]                pe_symbol,
  input  logic                      pe_eosym,
  input  logic                      pe_sos,
  input  logic                      pe_eos,
  input  logic                      pe_abort,
  input  logic [SLOT_BITS-1:0]      pe_slot,

  // Crossbar field streams, 0 ACK, 1 CSI1, 2 CSI2
  input  logic [2:0][4:0]           xb_count,
  input  logic [2:0][WORD_BITS-1:0] xb_llr,
  input  logic                      xb_sos,
  input  logic                      xb_eos,
  input  logic                      xb_abort,
  input  logic [SLOT_BITS-1:0]      xb_slot,
  input  logic [20:0]               xb_quota,

  input  logic                      ecc_failed,

  // Trace tap
  output logic                      trace_pos_valid,
  output logic [127:0]              trace_pos,
  output logic [14:0]               trace_in_count,
  output logic [383:0]              trace_in_llr,
  output logic                      trace_in_sos,
  output logic                      trace_in_eos,
  output logic                      trace_in_abort,
  output logic [SLOT_BITS-1:0]      trace_in_slot,
  output logic [20:0]               trace_in_quota,
  output logic                      trace_ecc_failed
);

  localparam int CLOSE_LANES = 512;

  // ==========================================================================
  // Field input streams
  // ==========================================================================
  for (genvar field = 0; field < 3; field++) begin : g_field
    assign trace_in_count[5*field +: 5]   = xb_count[field];
    assign trace_in_llr[128*field +: 128] = xb_llr[field];
  end

  assign trace_in_sos   = xb_sos;
  assign trace_in_eos   = xb_eos;
  assign trace_in_abort = xb_abort;
  assign trace_in_slot  = xb_slot;
  assign trace_in_quota = xb_quota;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) trace_ecc_failed <= 1'b0;
    else        trace_ecc_failed <= ecc_failed;
  end

  // ==========================================================================
  // Lane counts of one engine word
  // ==========================================================================
  typedef enum int {
    COUNT_DATA, COUNT_ACK, COUNT_CSI1, COUNT_CSI2, COUNT_RESERVED, COUNTS
  } count_t;

  logic [COUNTS-1:0][4:0]       lane_count;
  logic [COUNTS-1:0][LANES-1:0] lane_hit;

  // Lanes are matched per class and counted by adder trees, because a count
  // indexed by each lane's destination chains sixteen adders through
  // multiplexers.
  function automatic logic [4:0] count_lanes(input logic [LANES-1:0] hit);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int index = 0; index < 8; index++)
      pairs[index] = 2'(hit[2*index]) + 2'(hit[2*index+1]);
    for (int index = 0; index < 4; index++)
      quads[index] = 3'(pairs[2*index]) + 3'(pairs[2*index+1]);
    for (int index = 0; index < 2; index++)
      octets[index] = 4'(quads[2*index]) + 4'(quads[2*index+1]);
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic taken;
      taken = pe_valid && 5'(lane) < pe_count;
      for (int index = 0; index < COUNT_RESERVED; index++)
        lane_hit[index][lane] = taken && pe_dest[2*lane +: 2] == 2'(index);
      lane_hit[COUNT_RESERVED][lane] = taken && pe_punct[lane];
    end
    for (int index = 0; index < COUNTS; index++)
      lane_count[index] = count_lanes(lane_hit[index]);
  end

  logic                   word_valid;
  logic                   word_sos;
  logic                   word_eosym;
  logic                   word_end;
  logic                   word_abort;
  logic [4:0]             word_lanes;
  logic [3:0]             word_symbol;
  logic [SLOT_BITS-1:0]   word_slot;
  logic [COUNTS-1:0][4:0] word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sos   <= 1'b0;
      word_end   <= 1'b0;
      word_abort <= 1'b0;
    end else begin
      word_valid <= pe_valid;
      word_sos   <= pe_sos;
      word_end   <= pe_eos;
      word_abort <= pe_abort;
    end
  end

  always_ff @(posedge clk) begin
    word_eosym  <= pe_eosym;
    word_lanes  <= pe_valid ? pe_count : 5'd0;
    word_symbol <= pe_symbol;
    word_slot   <= pe_slot;
    word_count  <= lane_count;
  end

  // ==========================================================================
  // Position record
  // ==========================================================================
  // A record closes at a symbol end once it holds CLOSE_LANES lanes, and
  // always at the end or abort of its slot.
  logic [COUNTS-1:0][19:0] total;
  logic [9:0]              lanes;
  logic                    has_word;
  logic [3:0]              first_symbol;
  logic [3:0]              last_symbol;

  logic [COUNTS-1:0][19:0] next_total;
  logic [9:0]              next_lanes;
  logic                    next_has_word;
  logic [3:0]              next_first;
  logic [3:0]              next_last;
  logic                    close;

  always_comb begin
    for (int index = 0; index < COUNTS; index++)
      next_total[index] = (word_sos ? 20'd0 : total[index]) + 20'(word_count[index]);
    next_lanes    = (word_sos ? 10'd0 : lanes) + 10'(word_lanes);
    next_has_word = (!word_sos && has_word) || word_valid;
    next_first    = (!word_sos && has_word) ? first_symbol : word_symbol;
    next_last     = word_valid ? word_symbol : last_symbol;
    if (!next_has_word) begin
      next_first = '0;
      next_last  = '0;
    end
    close = word_end || word_abort ||
            (word_valid && word_eosym && next_lanes >= 10'(CLOSE_LANES));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total           <= '0;
      lanes           <= '0;
      has_word        <= 1'b0;
      first_symbol    <= '0;
      last_symbol     <= '0;
      trace_pos_valid <= 1'b0;
    end else begin
      trace_pos_valid <= close;
      if (close) begin
        total    <= '0;
        lanes    <= '0;
        has_word <= 1'b0;
      end else if (word_valid || word_sos) begin
        total        <= next_total;
        lanes        <= next_lanes >= 10'(CLOSE_LANES) ? 10'(CLOSE_LANES) : next_lanes;
        has_word     <= next_has_word;
        first_symbol <= next_first;
        last_symbol  <= next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close)
      trace_pos <= {10'd0, word_abort, word_end || word_abort,
                    next_total[COUNT_RESERVED], next_total[COUNT_CSI2],
                    next_total[COUNT_CSI1], next_total[COUNT_ACK], next_total[COUNT_DATA],
                    next_last, next_first, word_slot};
  end

endmodule
