// ============================================================================
// tb_crc_terms.sv : decoder CRC term masks against crc16_byte
// ============================================================================

module tb_crc_terms;

  import link_pkg::*;

  // Decoder with its inputs tied off, only its mask constant is read
  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic [89:0] beat_data = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  link_rx_decode u_dut (
    .rx_sclk      (clk),
    .rst_n        (rst_n),
    .restart      (1'b0),
    .run          (1'b0),
    .beat_valid   (1'b0),
    .beat_data    (beat_data),
    .trained      (),
    .retry        (),
    .frame_error  (),
    .out_valid    (),
    .out_llr      (),
    .open_valid   (),
    .open_slot    (),
    .out_first    (),
    .out_slot     (),
    .out_type     (),
    .out_boundary (),
    .out_offset   (),
    .out_slot_end ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Every value of every byte pair
  // --------------------------------------------------------------------------
  // +plant_mask flips one mask bit, which must make the check fail.
  logic [1023:0] masks;
  logic [15:0]   data;
  logic [15:0]   expected;
  logic [15:0]   term;
  int            pair;
  int            differ;

  initial begin
    masks = u_dut.CRC_TERM_MASKS;
    if ($test$plusargs("plant_mask")) masks[16*(16*2 + 5) + 3] ^= 1'b1;

    differ = 0;
    for (int index = 0; index < 4 * 65536; index++) begin
      pair     = index >> 16;
      data     = 16'(index);
      expected = crc16_zeros(crc16_byte(crc16_byte(16'h0000, data[7:0]), data[15:8]), 6 - 2*pair);
      for (int crc_bit = 0; crc_bit < 16; crc_bit++)
        term[crc_bit] = ^(data & masks[16*(16*pair + crc_bit) +: 16]);
      if (term != expected) differ++;
    end

    if (differ == 0) $display("PASS tb_crc_terms: 4 x 65,536 byte pairs match crc16_byte");
    else             $display("FAIL tb_crc_terms: %0d of 262,144 byte pairs differ", differ);
    $finish;
  end

endmodule
