// ============================================================================
// tb_top_pkg.sv : shared state and helpers of the top-level bench
// ============================================================================

package tb_top_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int KIND_IDLE     = 0;
  localparam int KIND_PAYLOAD  = 1;
  localparam int KIND_CONTROL  = 2;
  localparam int KIND_TRAINING = 3;

  localparam int STATE_DOWN     = 0;
  localparam int STATE_ALIGNING = 1;
  localparam int STATE_UP       = 2;

  localparam int REC_HEADER = 0;
  localparam int REC_DATA   = 1;
  localparam int REC_ACK    = 2;
  localparam int REC_CSI1   = 3;
  localparam int REC_CSI2   = 4;
  localparam int REC_ABORT  = 5;

  localparam real CORE_PS   = 20000.0;
  localparam int  SLOTS     = 256;

  // --------------------------------------------------------------------------
  // Error count and messages
  // --------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f us: %s", $realtime / 1.0e6, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f us: %s", $realtime / 1.0e6, message);
  endfunction

  // --------------------------------------------------------------------------
  // Slot bookkeeping, indexed by slot number
  // --------------------------------------------------------------------------
  // Times are those of the last bit of a beat at the pins.
  bit  slot_sent      [SLOTS];
  bit  slot_cut       [SLOTS];
  real slot_last_llr  [SLOTS];
  bit  slot_header    [SLOTS];
  int  slot_fields    [SLOTS];   // UCI records announced by the HEADER
  int  slot_uci_seen  [SLOTS];
  real slot_last_uci  [SLOTS];
  bit  slot_aborted   [SLOTS];
  int  slot_data_length [SLOTS];
  int  slot_data_seen   [SLOTS];
  int  records_received = 0;
  real last_record_time = 0.0;

  // Decoder board stalls as closed intervals in ps
  real stall_start [$];
  real stall_stop  [$];

  function automatic real stalled_within(input real from_time, input real to_time);
    real total;
    real low;
    real high;
    total = 0.0;
    for (int i = 0; i < stall_start.size(); i++) begin
      low  = (stall_start[i] > from_time) ? stall_start[i] : from_time;
      high = (stall_stop[i] < to_time) ? stall_stop[i] : to_time;
      if (high > low) total += high - low;
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // CRCs, most significant bit first
  // --------------------------------------------------------------------------
  function automatic logic [15:0] crc16_ccitt(input logic [7:0] data [], input int length);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < length; i++) begin
      crc ^= {data[i], 8'h00};
      for (int b = 0; b < 8; b++)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_07(input logic [7:0] data [], input int length);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < length; i++) begin
      crc ^= data[i];
      for (int b = 0; b < 8; b++)
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Strict text parsing
  // --------------------------------------------------------------------------
  function automatic bit is_hex_digit(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  // Splits a line on single spaces. Returns 0 on an empty field or a field
  // that is not hexadecimal, when hex_only is set.
  function automatic bit split_fields(input string line, input bit hex_only,
                                      output string fields [$]);
    string current;
    fields = {};
    current = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " ") begin
        if (current.len() == 0) return 0;
        fields.push_back(current);
        current = "";
      end else begin
        if (hex_only && !is_hex_digit(line[i])) return 0;
        current = {current, string'(line[i])};
      end
    end
    if (current.len() == 0) return 0;
    fields.push_back(current);
    return 1;
  endfunction

  function automatic string strip_newline(input string line);
    int length;
    length = line.len();
    while (length > 0 && (line[length - 1] == 8'h0A || line[length - 1] == 8'h0D))
      length--;
    return (length == 0) ? "" : line.substr(0, length - 1);
  endfunction

  function automatic logic [127:0] hex_value(input string text);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      logic [3:0] digit;
      character = text[i];
      if (character >= "0" && character <= "9")      digit = 4'(character - "0");
      else if (character >= "a" && character <= "f") digit = 4'(character - "a" + 10);
      else                                            digit = 4'(character - "A" + 10);
      value = {value[123:0], digit};
    end
    return value;
  endfunction

endpackage
