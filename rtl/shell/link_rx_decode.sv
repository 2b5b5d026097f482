// ============================================================================
// link_rx_decode.sv : ingress beat decoder and framing checks
// ============================================================================

module link_rx_decode #(
  parameter int LANES       = 10,    // 11 decodes the egress format
  parameter int TRAIN_BEATS = 64,    // consecutive good training beats for UP
  parameter int RETRY_BEATS = 1024   // beats without success before a retry
) (
  input  logic        rx_sclk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        run,            // decode traffic, else verify training
  input  logic        beat_valid,
  input  logic [9*LANES-1:0] beat_data,
  output logic        trained,
  output logic        retry,
  output logic        frame_error,
  output logic        out_valid,
  output logic [8*LANES-1:0] out_llr,
  output logic        open_valid,
  output logic [7:0]  open_slot,
  output logic        out_first,
  output logic [7:0]  out_slot,
  output logic [7:0]  out_type,
  output logic        out_boundary,
  output logic [3:0]  out_offset,
  output logic        out_slot_end
);

  import link_pkg::*;

  localparam bit         EGRESS       = (LANES == 11);
  localparam logic [7:0] CONTROL_BYTE = EGRESS ? 8'hC6 : 8'hC5;
  localparam int         PAYLOAD_BITS = 8 * LANES;

  // --------------------------------------------------------------------------
  // Header and control word, three register stages
  // --------------------------------------------------------------------------
  // The CRC is linear, so each pair of control word bytes adds its own
  // term, carried over the zero bytes that follow it. The terms are taken
  // in the first stage, summed in the second and compared in the third.
  // Beats come at most every other cycle, so the depth costs only latency.
  logic                    valid_a;
  logic [LANES-1:0]        header_a;
  logic [PAYLOAD_BITS-1:0] bytes_a;
  logic [15:0]             crc_terms_a [4];
  logic                    valid_h;
  logic [LANES-1:0]        header_h;
  logic [PAYLOAD_BITS-1:0] bytes_h;
  logic [15:0]             crc_h;
  logic [LANES-1:0]        repeated_h;
  logic                    repeated_b;
  logic                    valid_b;
  logic [LANES-1:0]        header_b;
  logic [PAYLOAD_BITS-1:0] bytes_b;
  logic [15:0]             crc_b;
  logic                    valid_q;
  logic [8:0]              header;
  logic [PAYLOAD_BITS-1:0] bytes;
  logic                    control_good;
  logic                    frame_good;
  logic                    shape_good;
  logic                    training_good;
  logic                    control_q;
  logic                    payload_q;
  logic                    record_end_q;
  logic                    symbol_check_q;
  logic [4:0]              beat_llrs_q;
  logic [4:0]              beat_minus_q;
  logic [7:0]              next_count;
  logic                    toggle_last;

  logic [LANES-1:0]        beat_header;
  logic [PAYLOAD_BITS-1:0] beat_bytes;

  // Each bit of a term is the parity of a fixed set of bits of its byte
  // pair. The sets are worked out here, because synthesis kept the bit-serial
  // form of crc16_byte as a chain of about 15 LUTs on the first stage.
  function automatic logic [1023:0] crc_term_masks();
    logic [1023:0] masks;
    logic [15:0]   unit;
    logic [15:0]   term;
    masks = '0;
    for (int pair = 0; pair < 4; pair++) begin
      for (int data_bit = 0; data_bit < 16; data_bit++) begin
        unit = 16'd1 << data_bit;
        term = crc16_zeros(crc16_byte(crc16_byte(16'h0000, unit[7:0]), unit[15:8]), 6 - 2*pair);
        for (int crc_bit = 0; crc_bit < 16; crc_bit++)
          masks[16*(16*pair + crc_bit) + data_bit] = term[crc_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [1023:0] CRC_TERM_MASKS = crc_term_masks();

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_header[lane]       = beat_data[9*lane + 8];
      beat_bytes[8*lane +: 8] = beat_data[9*lane +: 8];
    end
  end

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a    <= 1'b0;
      header_a   <= '0;
      bytes_a    <= '0;
      for (int pair = 0; pair < 4; pair++) crc_terms_a[pair] <= '0;
      valid_h    <= 1'b0;
      header_h   <= '0;
      bytes_h    <= '0;
      crc_h      <= '0;
      repeated_h <= '0;
      repeated_b <= 1'b0;
      valid_b    <= 1'b0;
      header_b   <= '0;
      bytes_b    <= '0;
      crc_b      <= '0;
      valid_q        <= 1'b0;
      header         <= '0;
      bytes          <= '0;
      control_good   <= 1'b0;
      frame_good     <= 1'b0;
      shape_good     <= 1'b0;
      training_good  <= 1'b0;
      control_q      <= 1'b0;
      payload_q      <= 1'b0;
      record_end_q   <= 1'b0;
      symbol_check_q <= 1'b0;
      beat_llrs_q    <= '0;
      beat_minus_q   <= '0;
    end else begin
      valid_a <= beat_valid && !restart;
      header_a   <= beat_header;
      bytes_a    <= beat_bytes;
      for (int pair = 0; pair < 4; pair++)
        for (int crc_bit = 0; crc_bit < 16; crc_bit++)
          crc_terms_a[pair][crc_bit] <= ^(beat_bytes[16*pair +: 16] &
                                          CRC_TERM_MASKS[16*(16*pair + crc_bit) +: 16]);
      valid_h    <= valid_a && !restart;
      header_h   <= header_a;
      bytes_h    <= bytes_a;
      crc_h      <= crc16_zeros(16'hFFFF, 8) ^ crc_terms_a[0] ^ crc_terms_a[1] ^
                    crc_terms_a[2] ^ crc_terms_a[3];
      for (int lane = 0; lane < LANES; lane++)
        repeated_h[lane] <= (bytes_a[8*lane +: 8] == bytes_a[7:0]);
      valid_b    <= valid_h && !restart;
      header_b   <= header_h;
      bytes_b    <= bytes_h;
      crc_b      <= crc_h;
      repeated_b <= &repeated_h;
      valid_q      <= valid_b && !restart;
      header       <= header_b[8:0];
      bytes        <= bytes_b;
      control_good <= (crc_b == bytes_b[79:64]) && (bytes_b[7:0] == CONTROL_BYTE);

      // Header checks are settled here. The previous beat left the decode
      // stage at least one cycle ago, so its toggle and count are in place.
      frame_good    <= (^header_b) && (header_b[0] != toggle_last) &&
                       (!EGRESS || header_b[9:8] == 2'b00);
      shape_good    <= !(header_b[3] && header_b[7:4] > 4'(LANES - 1)) &&
                       !(header_b[8] && !header_b[3]);
      training_good <= (^header_b) && (header_b[0] != toggle_last) &&
                       (header_b[2:1] == KIND_TRAINING) && (header_b[9:3] == '0 || !EGRESS) &&
                       (header_b[8:3] == '0) &&
                       repeated_b && (bytes_b[7:0] == next_count);

      // Beat kind and length decoded ahead of the judgement
      control_q      <= (header_b[2:1] == KIND_CONTROL);
      payload_q      <= (header_b[2:1] == KIND_PAYLOAD);
      record_end_q   <= EGRESS ? header_b[3] : header_b[8];
      symbol_check_q <= !EGRESS && header_b[3];
      beat_llrs_q    <= (EGRESS ? header_b[3] : header_b[8]) ? ({1'b0, header_b[7:4]} + 5'd1)
                                                              : 5'(LANES);
      beat_minus_q   <= (EGRESS ? header_b[3] : header_b[8]) ? {1'b1, ~header_b[7:4]}
                                                              : 5'(-LANES);
    end
  end

  logic       toggle;
  logic [1:0] kind;
  logic       boundary;
  logic [3:0] offset;
  logic       slot_end;
  logic       record_end;

  assign toggle   = header[0];
  assign kind     = header[2:1];
  assign boundary = header[3];
  assign offset   = header[7:4];
  assign slot_end = header[8];

  // Every egress boundary ends a record
  assign record_end = EGRESS ? boundary : slot_end;

  // --------------------------------------------------------------------------
  // Training check
  // --------------------------------------------------------------------------
  logic [6:0]  good_beats;
  logic [10:0] tried_beats;

  // --------------------------------------------------------------------------
  // Slot tracking
  // --------------------------------------------------------------------------
  logic        slot_open;
  logic        first_pending;
  logic [7:0]  slot;
  logic [7:0]  record_type;
  logic [23:0] remaining;
  logic [7:0]  symbols_left;
  logic        halted;
  logic        error;
  logic        remaining_short;
  logic        remaining_fits;
  logic        symbols_done;
  logic        length_error;

  assign open_slot = slot;

  // The slot counters keep registered flags beside them, so the judgement
  // below reads no wide compare of a counter the previous beat just moved.
  assign length_error = record_end_q ? !(remaining_short && remaining[4:0] == beat_llrs_q)
                                     : remaining_fits;

  always_comb begin
    error = 1'b0;
    if (valid_q && run && !halted) begin
      if (!frame_good)                                error = 1'b1;
      if (control_q && (!control_good || slot_open)) error = 1'b1;
      if (payload_q && (!slot_open || !shape_good || length_error ||
                        (symbol_check_q && symbols_done))) error = 1'b1;
    end
  end

  // A beat is judged in one cycle and acted on in the next. Beats come at
  // most every other cycle, so the slot state is current at each judgement.
  logic                    act;
  logic                    act_error;
  logic                    act_open;
  logic [23:0]             act_remaining;
  logic [7:0]              act_symbols;
  logic [1:0]              act_kind;
  logic                    act_boundary;
  logic [3:0]              act_offset;
  logic                    act_end;
  logic [PAYLOAD_BITS-1:0] act_bytes;

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      act           <= 1'b0;
      act_error     <= 1'b0;
      act_open      <= 1'b0;
      act_remaining <= '0;
      act_symbols   <= '0;
      act_kind      <= '0;
      act_boundary  <= 1'b0;
      act_offset    <= '0;
      act_end       <= 1'b0;
      act_bytes     <= '0;
    end else begin
      act          <= valid_q && run && !halted && !restart;
      act_error    <= error;
      act_open     <= control_q && (bytes[39:16] != 24'd0);
      act_kind     <= kind;
      act_boundary <= boundary;
      act_offset   <= offset;
      act_end      <= record_end;
      act_bytes    <= bytes;

      // Counter values after this beat
      // The beat length is added as a negative from a register of its own,
      // because synthesis takes the length compare above from the carry
      // chain of a subtraction with the same operands.
      act_remaining <= control_q ? bytes[39:16] : remaining + {{19{1'b1}}, beat_minus_q};
      act_symbols   <= control_q ? bytes[47:40] : symbols_left - 8'd1;
    end
  end

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last     <= 1'b0;
      next_count      <= 8'd1;
      good_beats      <= '0;
      tried_beats     <= '0;
      trained         <= 1'b0;
      retry           <= 1'b0;
      frame_error     <= 1'b0;
      slot_open       <= 1'b0;
      first_pending   <= 1'b0;
      slot            <= '0;
      record_type     <= '0;
      remaining       <= '0;
      remaining_short <= 1'b1;
      remaining_fits  <= 1'b1;
      symbols_left    <= '0;
      symbols_done    <= 1'b1;
      halted          <= 1'b0;
      out_valid       <= 1'b0;
      out_llr         <= '0;
      open_valid      <= 1'b0;
      out_first       <= 1'b0;
      out_slot        <= '0;
      out_type        <= '0;
      out_boundary    <= 1'b0;
      out_offset      <= '0;
      out_slot_end    <= 1'b0;
    end else if (restart) begin
      good_beats    <= '0;
      tried_beats   <= '0;
      trained       <= 1'b0;
      retry         <= 1'b0;
      frame_error   <= 1'b0;
      slot_open     <= 1'b0;
      first_pending <= 1'b0;
      halted        <= 1'b0;
      out_valid     <= 1'b0;
      open_valid    <= 1'b0;
    end else begin
      retry       <= 1'b0;
      frame_error <= 1'b0;
      out_valid   <= 1'b0;
      open_valid  <= 1'b0;

      if (valid_q) begin
        toggle_last <= toggle;
        next_count  <= bytes[7:0] + 8'd1;
      end

      // Training verification
      if (valid_q && !run) begin
        tried_beats <= tried_beats + 11'd1;
        if (training_good) begin
          if (good_beats == TRAIN_BEATS[6:0] - 7'd1) trained <= 1'b1;
          else                                       good_beats <= good_beats + 7'd1;
        end else begin
          good_beats <= '0;
          trained    <= 1'b0;
        end
        if (!trained && tried_beats == RETRY_BEATS[10:0] - 11'd1) begin
          retry       <= 1'b1;
          tried_beats <= '0;
        end
      end

      // Traffic
      if (act) begin
        if (act_error) begin
          frame_error <= 1'b1;
          halted      <= 1'b1;
          slot_open   <= 1'b0;
        end else begin
          if (act_open) begin
            slot_open     <= 1'b1;
            open_valid    <= 1'b1;
            first_pending <= 1'b1;
            slot          <= act_bytes[15:8];
            record_type   <= act_bytes[47:40];
          end
          if (act_open || act_kind == KIND_PAYLOAD) begin
            remaining       <= act_remaining;
            remaining_short <= (act_remaining[23:5] == '0);
            remaining_fits  <= (act_remaining[23:4] == '0) && (act_remaining[3:0] <= 4'(LANES));
          end
          if (act_open || (act_kind == KIND_PAYLOAD && act_boundary)) begin
            symbols_left <= act_symbols;
            symbols_done <= (act_symbols == 8'd0);
          end
          if (act_kind == KIND_PAYLOAD) begin
            out_valid     <= 1'b1;
            out_llr       <= act_bytes;
            out_first     <= first_pending;
            out_slot      <= slot;
            out_type      <= record_type;
            out_boundary  <= act_boundary;
            out_offset    <= act_offset;
            out_slot_end  <= act_end;
            first_pending <= 1'b0;
            if (act_end) slot_open <= 1'b0;
          end
        end
      end
    end
  end

endmodule
