// ============================================================================
// link_rx_lane.sv : ingress lane, delay trim and character alignment
// ============================================================================

module link_rx_lane #(
  parameter int FRAME_MODE   = 0,    // training framing bit: 0 low, 1 high, 2 toggling
  parameter int TAP_START    = 64,   // DELAYF tap loaded by LOADN
  parameter int ALIGN_CHARS  = 16,   // good characters that declare alignment
  parameter int CHECK_CHARS  = 16,   // characters judged at each scan tap
  parameter int SETTLE       = 8     // cycles after a tap move before judging
) (
  input  logic       rx_eclk,
  input  logic       rx_sclk,
  input  logic       rst_n,
  input  logic       pad,
  input  logic       restart,
  output logic       char_valid,
  output logic [8:0] char_data,
  output logic       locked
);

  // --------------------------------------------------------------------------
  // Delay and deserializer
  // --------------------------------------------------------------------------
  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;
  logic       delayed;
  logic [3:0] nibble;

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (TAP_START)
  ) u_delay (
    .A         (pad),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (delayed),
    .CFLAG     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX2F u_iddr (
    .D       (delayed),
    .SCLK    (rx_sclk),
    .ECLK    (rx_eclk),
    .RST     (~rst_n),
    .ALIGNWD (1'b0),
    .Q0      (nibble[3]),
    .Q1      (nibble[2]),
    .Q2      (nibble[1]),
    .Q3      (nibble[0])
  );

  // --------------------------------------------------------------------------
  // 4:9 gearbox
  // --------------------------------------------------------------------------
  // Q0 is the earliest bit, so it lands highest and a character is read out
  // most significant bit first.
  logic [3:0]  nibble_q;
  logic [7:0]  shift;
  logic [3:0]  fill;
  logic        slip;
  logic [11:0] shift_next;
  logic [3:0]  fill_added;

  assign shift_next = {shift[7:0], nibble_q};
  assign fill_added = fill + 4'd4 - {3'd0, slip};

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_q   <= '0;
      shift      <= '0;
      fill       <= '0;
      char_valid <= 1'b0;
      char_data  <= '0;
    end else begin
      nibble_q   <= nibble;
      shift      <= shift_next[7:0];
      char_valid <= 1'b0;
      if (fill_added >= 4'd9) begin
        fill       <= fill_added - 4'd9;
        char_valid <= 1'b1;
        case (fill_added)
          4'd9:    char_data <= shift_next[8:0];
          4'd10:   char_data <= shift_next[9:1];
          4'd11:   char_data <= shift_next[10:2];
          default: char_data <= shift_next[11:3];
        endcase
      end else begin
        fill <= fill_added;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Training character check
  // --------------------------------------------------------------------------
  logic [8:0] last_char;
  logic       char_good;
  logic       frame_good;

  always_comb begin
    case (FRAME_MODE)
      0:       frame_good = !char_data[8];
      1:       frame_good = char_data[8];
      default: frame_good = char_data[8] != last_char[8];
    endcase
    char_good = frame_good && (char_data[7:0] == last_char[7:0] + 8'd1);
  end

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n)          last_char <= '0;
    else if (char_valid) last_char <= char_data;
  end

  // --------------------------------------------------------------------------
  // Trim sequencer
  // --------------------------------------------------------------------------
  // The eye is scanned up and then down from the tap where the lane aligned,
  // and the lane is parked in the middle. A scan never leaves the eye by more
  // than one failing tap, so the bit alignment holds through it.
  typedef enum logic [2:0] {
    LOAD, ALIGN, MOVE, JUDGE, PARK, LOCKED
  } step_t;

  typedef enum logic [1:0] {
    PHASE_ALIGN, PHASE_UP, PHASE_DOWN, PHASE_CENTRE
  } phase_t;

  localparam int SLIPS_PER_TAP = 18;

  step_t      step;
  phase_t     phase;
  logic [6:0] tap;
  logic [6:0] target;
  logic [6:0] origin;
  logic [6:0] low_edge;
  logic [6:0] high_edge;
  logic [4:0] good_count;
  logic [4:0] slip_count;
  logic [4:0] judged;
  logic       judge_failed;
  logic [3:0] wait_count;
  logic [6:0] centre;

  assign centre = 7'(({1'b0, low_edge} + {1'b0, high_edge}) >> 1);
  assign slip   = (step == ALIGN) && char_valid && !char_good && (wait_count == 0);
  assign locked = (step == LOCKED);

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= LOAD;
      phase           <= PHASE_ALIGN;
      tap             <= TAP_START[6:0];
      target          <= TAP_START[6:0];
      origin          <= TAP_START[6:0];
      low_edge        <= TAP_START[6:0];
      high_edge       <= TAP_START[6:0];
      good_count      <= '0;
      slip_count      <= '0;
      judged          <= '0;
      judge_failed    <= 1'b0;
      wait_count      <= '0;
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else if (restart) begin
      step        <= LOAD;
      phase       <= PHASE_ALIGN;
      wait_count  <= '0;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
    end else begin
      delay_move <= 1'b0;
      case (step)

        // Reload the start tap
        LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= TAP_START[6:0];
          wait_count  <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            delay_loadn <= 1'b1;
            wait_count  <= SETTLE[3:0];
            good_count  <= '0;
            slip_count  <= '0;
            phase       <= PHASE_ALIGN;
            step        <= ALIGN;
          end
        end

        // Slip one bit per bad character until the counter runs
        ALIGN: begin
          if (wait_count != 0) begin
            wait_count <= wait_count - 4'd1;
          end else if (char_valid) begin
            if (char_good) begin
              good_count <= good_count + 5'd1;
              if (good_count == ALIGN_CHARS[4:0] - 5'd1) begin
                origin    <= tap;
                low_edge  <= tap;
                high_edge <= tap;
                phase     <= PHASE_UP;
                if (tap == 7'd127) begin
                  phase  <= PHASE_DOWN;
                  target <= tap - 7'd1;
                end else begin
                  target <= tap + 7'd1;
                end
                step <= MOVE;
              end
            end else begin
              good_count <= '0;
              wait_count <= 4'd6;
              slip_count <= slip_count + 5'd1;
              if (slip_count == SLIPS_PER_TAP[4:0] - 5'd1) begin
                // No alignment at this tap: it sits on a transition, so
                // try half a bit time further on.
                slip_count <= '0;
                target     <= tap + 7'd32;
                step       <= MOVE;
              end
            end
          end
        end

        // One tap per two cycles towards the target
        MOVE: begin
          if (wait_count != 0) begin
            wait_count <= wait_count - 4'd1;
          end else if (tap != target) begin
            delay_move      <= 1'b1;
            delay_direction <= (target < tap);
            tap             <= (target < tap) ? tap - 7'd1 : tap + 7'd1;
            wait_count      <= 4'd1;
          end else begin
            wait_count   <= SETTLE[3:0];
            judged       <= '0;
            judge_failed <= 1'b0;
            case (phase)
              PHASE_ALIGN:  step <= ALIGN;
              PHASE_CENTRE: step <= LOCKED;
              default:      step <= JUDGE;
            endcase
          end
        end

        // Count failures over a fixed number of characters
        JUDGE: begin
          if (wait_count != 0) begin
            wait_count <= wait_count - 4'd1;
          end else if (char_valid) begin
            judged <= judged + 5'd1;
            if (!char_good) judge_failed <= 1'b1;
            if (judged == CHECK_CHARS[4:0] - 5'd1) begin
              if (phase == PHASE_UP) begin
                if (!judge_failed && char_good) high_edge <= tap;
                if (!judge_failed && char_good && tap != 7'd127) begin
                  target <= tap + 7'd1;
                  step   <= MOVE;
                end else if (origin == 7'd0) begin
                  step <= PARK;
                end else begin
                  phase  <= PHASE_DOWN;
                  target <= origin - 7'd1;
                  step   <= MOVE;
                end
              end else begin
                if (!judge_failed && char_good) low_edge <= tap;
                if (!judge_failed && char_good && tap != 7'd0) begin
                  target <= tap - 7'd1;
                  step   <= MOVE;
                end else begin
                  step <= PARK;
                end
              end
            end
          end
        end

        // Park in the middle of the passing window
        PARK: begin
          phase  <= PHASE_CENTRE;
          target <= centre;
          step   <= MOVE;
        end

        default: ;
      endcase
    end
  end

endmodule
