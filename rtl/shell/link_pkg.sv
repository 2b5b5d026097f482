// ============================================================================
// link_pkg.sv : link character, beat and credit constants
// ============================================================================

package link_pkg;

  // --------------------------------------------------------------------------
  // Beat header
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_IDLE     = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD  = 2'd1;
  localparam logic [1:0] KIND_CONTROL  = 2'd2;
  localparam logic [1:0] KIND_TRAINING = 2'd3;

  // --------------------------------------------------------------------------
  // Credit channel
  // --------------------------------------------------------------------------
  localparam logic [1:0] STATE_DOWN     = 2'd0;
  localparam logic [1:0] STATE_ALIGNING = 2'd1;
  localparam logic [1:0] STATE_UP       = 2'd2;

  localparam logic [7:0] CREDIT_SYNC = 8'hA5;

  // --------------------------------------------------------------------------
  // CRCs, MSB first, no reflection
  // --------------------------------------------------------------------------
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      value = value[15] ? ({value[14:0], 1'b0} ^ 16'h1021) : {value[14:0], 1'b0};
    return value;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++)
      value = value[7] ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
    return value;
  endfunction

  // CRC-16 continued over four bytes, byte 0 in bits 7:0
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] bytes);
    logic [15:0] value;
    value = crc;
    for (int i = 0; i < 4; i++)
      value = crc16_byte(value, bytes[8*i +: 8]);
    return value;
  endfunction

  // CRC-16 register carried over a number of zero bytes
  function automatic logic [15:0] crc16_zeros(input logic [15:0] crc, input int bytes);
    logic [15:0] value;
    value = crc;
    for (int i = 0; i < bytes; i++)
      value = crc16_byte(value, 8'h00);
    return value;
  endfunction

  // CRC-16 of control word bytes 0 to 7, initial 0xFFFF
  function automatic logic [15:0] control_crc(input logic [63:0] bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 8; i++)
      crc = crc16_byte(crc, bytes[8*i +: 8]);
    return crc;
  endfunction

  // CRC-8 of credit message bytes 0 to 4, initial 0x00
  function automatic logic [7:0] credit_crc(input logic [39:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < 5; i++)
      crc = crc8_byte(crc, bytes[8*i +: 8]);
    return crc;
  endfunction

endpackage
