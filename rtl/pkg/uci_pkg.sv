// ============================================================================
// uci_pkg.sv : shared constants and types of the UCI subsystem
// ============================================================================

package uci_pkg;

  // --------------------------------------------------------------------------
  // Datapath sizes
  // --------------------------------------------------------------------------
  localparam int LANES          = 16;
  localparam int LLR_BITS       = 8;
  localparam int WORD_BITS      = LANES * LLR_BITS;
  localparam int SLOT_BITS      = 8;
  localparam int DESC_ENTRIES   = 16;
  localparam int DESC_WORDS     = 64;
  localparam int MAX_SYMBOLS    = 14;
  localparam int DATA_SEGMENT   = 1024;   // LLRs per data record at most
  localparam int POLAR_MAX_E    = 8192;   // per code block
  localparam int SMALL_ACC_BITS = 27;
  localparam int POLAR_ACC_BITS = 16;

  // --------------------------------------------------------------------------
  // Per-LLR destination class (engine to crossbar)
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    DEST_DATA = 2'd0,
    DEST_ACK  = 2'd1,
    DEST_CSI1 = 2'd2,
    DEST_CSI2 = 2'd3
  } dest_t;

  // Placeholder type of a small-block field LLR
  typedef enum logic [1:0] {
    PH_NONE = 2'd0,
    PH_X    = 2'd1,
    PH_Y    = 2'd2
  } placeholder_t;

  // --------------------------------------------------------------------------
  // Field coding
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    CODE_NONE  = 3'd0,
    CODE_ONE   = 3'd1,   // 1-bit repetition
    CODE_TWO   = 3'd2,   // 2-bit simplex
    CODE_RM    = 3'd3,   // Reed-Muller, 3 to 11 bits
    CODE_POLAR = 3'd4
  } code_t;

  typedef enum logic [1:0] {
    RM_REPEAT  = 2'd0,
    RM_PUNCT   = 2'd1,
    RM_SHORTEN = 2'd2
  } polar_mode_t;

  typedef enum logic [1:0] {
    ACK_NONE     = 2'd0,
    ACK_RESERVED = 2'd1,  // 1 or 2 bits on reserved REs
    ACK_NORMAL   = 2'd2
  } ack_mode_t;

  // --------------------------------------------------------------------------
  // Record output types
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    REC_HEADER = 3'd0,
    REC_DATA   = 3'd1,
    REC_ACK    = 3'd2,
    REC_CSI1   = 3'd3,
    REC_CSI2   = 3'd4,
    REC_ABORT  = 3'd5,
    REC_SPARE  = 3'd6     // kept for the configured-grant field
  } record_t;

  // Abort causes, byte 0 of an aborted record
  typedef enum logic [7:0] {
    ABORT_LINK   = 8'd1,  // slot abort on the LLR input
    ABORT_NODESC = 8'd2,  // no valid descriptor for the slot number
    ABORT_BADDESC = 8'd3, // descriptor outside the supported range
    ABORT_LENGTH = 8'd4,  // symbol end or slot start out of place
    ABORT_TABLES = 8'd5,  // divided-domain reset with the slot in flight
    ABORT_FLUSH  = 8'd6   // core flush
  } abort_cause_t;

  // --------------------------------------------------------------------------
  // Per-field decode parameters, latched at slot start
  // --------------------------------------------------------------------------
  typedef struct packed {
    code_t       code;
    logic        two_blocks;
    polar_mode_t mode;
    logic [3:0]  log2_n;       // 5 to 10 for polar
    logic [20:0] e_total;      // LLRs of the field in the slot
    logic [13:0] e_block;      // LLRs per code block (polar)
    logic [2:0]  qm_code;      // for the placeholder pattern
  } field_params_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [3:0]           entry;
    logic [23:0]          data_count;
    logic [23:0]          total_llrs;   // RE counts x Qm x layers
    logic [20:0]          trace_quota;  // floor(total_llrs / 10)
    field_params_t        ack;
    field_params_t        csi1;
    field_params_t        csi2;
  } slot_params_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [3:0] qm_bits(input logic [2:0] qm_code);
    case (qm_code)
      3'd0:    return 4'd1;
      3'd1:    return 4'd2;
      3'd2:    return 4'd4;
      3'd3:    return 4'd6;
      default: return 4'd8;
    endcase
  endfunction

  function automatic logic signed [7:0] sat8(input logic signed [31:0] value);
    if (value > 127)       return 8'sd127;
    else if (value < -128) return -8'sd128;
    else                   return value[7:0];
  endfunction

  function automatic logic signed [7:0] negate_sat(input logic signed [7:0] value);
    return (value == -8'sd128) ? 8'sd127 : -value;
  endfunction

endpackage
