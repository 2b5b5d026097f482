// ============================================================================
// uci_secded.sv : extended Hamming (72,64) encoder and decoder
// ============================================================================
//
// Data bit j takes the j-th Hamming position from 3 to 71 that is not a power
// of two. check[6:0] hold positions 1, 2, 4 to 64 and check[7] is the even
// parity of the other 71 bits.

/* verilator lint_off DECLFILENAME */

// ----------------------------------------------------------------------------
// Encoder
// ----------------------------------------------------------------------------
module uci_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  function automatic int data_position(input int index);
    int count = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) return position;
        count++;
      end
    end
    return 0;
  endfunction

  logic [6:0] hamming;

  always_comb begin
    hamming = '0;
    for (int j = 0; j < 64; j++)
      if (data[j]) hamming ^= 7'(data_position(j));
  end

  assign check = {^{data, hamming}, hamming};

endmodule

// ----------------------------------------------------------------------------
// Decoder
// ----------------------------------------------------------------------------
module uci_secded_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        failed
);

  // Syndrome and overall parity
  logic [7:0] expected;
  logic [6:0] syndrome;
  logic       parity_error;

  uci_secded_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome     = expected[6:0] ^ check[6:0];
  assign parity_error = expected[7] ^ check[7] ^ (^syndrome);

  // The syndrome is decoded in two groups, so a data bit flips on one AND of
  // a line from each group instead of a seven-bit compare of its own.
  logic [7:0]  syndrome_high;
  logic [15:0] syndrome_low;

  always_comb begin
    for (int value = 0; value < 8; value++)
      syndrome_high[value] = parity_error && syndrome[6:4] == 3'(value);
    for (int value = 0; value < 16; value++)
      syndrome_low[value] = syndrome[3:0] == 4'(value);
  end

  always_comb begin
    int j;
    data_out = data;
    j        = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (syndrome_high[position / 16] && syndrome_low[position % 16]) data_out[j] = ~data[j];
        j++;
      end
    end
  end

  // A syndrome above 71 with odd parity points outside the word, so it is
  // counted as uncorrectable rather than silently ignored.
  logic in_word;

  assign in_word   = !syndrome[6] || syndrome[5:3] == '0;
  assign corrected = parity_error && in_word;
  assign failed    = (!parity_error && syndrome != '0) || (parity_error && !in_word);

endmodule

/* verilator lint_on DECLFILENAME */
