// ============================================================================
// sdram_model_pkg.sv : error kinds of the SDRAM model
// ============================================================================

package sdram_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Error kinds
  // --------------------------------------------------------------------------
  localparam int POWER_UP       = 0;
  localparam int INIT_PRECHARGE = 1;
  localparam int INIT_REFRESH   = 2;
  localparam int INIT_MODE      = 3;
  localparam int NO_ROW         = 4;
  localparam int TRCD           = 5;
  localparam int ACTIVE_OPEN    = 6;
  localparam int TRP            = 7;
  localparam int TRC            = 8;
  localparam int TRRD           = 9;
  localparam int TRAS           = 10;
  localparam int TWR            = 11;
  localparam int TRAS_MAX       = 12;
  localparam int REFRESH_OPEN   = 13;
  localparam int TRFC           = 14;
  localparam int TMRD           = 15;
  localparam int REFRESH_LATE   = 16;
  localparam int BUS_CONFLICT   = 17;
  localparam int UNKNOWN_PIN    = 18;
  localparam int UNWRITTEN      = 19;
  localparam int UNSUPPORTED    = 20;
  localparam int MODE_OPEN      = 21;
  localparam int UNKNOWN_DATA   = 22;
  localparam int ERROR_KINDS    = 23;

  function automatic string error_name(input int kind);
    case (kind)
      POWER_UP:       return "power-up";
      INIT_PRECHARGE: return "init-precharge";
      INIT_REFRESH:   return "init-refresh";
      INIT_MODE:      return "init-mode";
      NO_ROW:         return "no-row";
      TRCD:           return "tRCD";
      ACTIVE_OPEN:    return "active-open";
      TRP:            return "tRP";
      TRC:            return "tRC";
      TRRD:           return "tRRD";
      TRAS:           return "tRAS";
      TWR:            return "tWR";
      TRAS_MAX:       return "tRAS-max";
      REFRESH_OPEN:   return "refresh-open";
      TRFC:           return "tRFC";
      TMRD:           return "tMRD";
      REFRESH_LATE:   return "refresh-late";
      BUS_CONFLICT:   return "bus-conflict";
      UNKNOWN_PIN:    return "unknown-pin";
      UNWRITTEN:      return "unwritten";
      UNSUPPORTED:    return "unsupported";
      MODE_OPEN:      return "mode-open";
      UNKNOWN_DATA:   return "unknown-data";
      default:        return "undefined";
    endcase
  endfunction

endpackage
