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
  logic       delay_limit;
  logic [3:0] nibble;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (TAP_START)
  ) u_delay (
    .A         (pad),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (delayed),
    .CFLAG     (delay_limit)
  );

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
  logic [3:0]  filled;
  logic        slip;
  logic [11:0] shift_next;
  logic [3:0]  fill_left;

  // A slip takes effect two cycles after the bad character, well inside the
  // wait that follows it. The bits held after this cycle's shift are kept
  // in a register of their own, so the character select leaves a register.
  logic slip_q;

  assign shift_next = {shift[7:0], nibble_q};
  assign fill_left  = (filled >= 4'd9) ? filled - 4'd9 : filled;

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_q   <= '0;
      slip_q     <= 1'b0;
      shift      <= '0;
      filled     <= 4'd4;
      char_valid <= 1'b0;
      char_data  <= '0;
    end else begin
      nibble_q   <= nibble;
      slip_q     <= slip;
      shift      <= shift_next[7:0];
      filled     <= fill_left + 4'd4 - {3'd0, slip_q};
      char_valid <= filled >= 4'd9;
      case (filled)
        4'd9:    char_data <= shift_next[8:0];
        4'd10:   char_data <= shift_next[9:1];
        4'd11:   char_data <= shift_next[10:2];
        4'd12:   char_data <= shift_next[11:3];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Training character check
  // --------------------------------------------------------------------------
  // The expected byte is the last byte plus one, added as it is stored, so
  // the check is a plain compare.
  logic       last_frame;
  logic [7:0] expected_byte;
  logic       char_good;
  logic       frame_good;

  always_comb begin
    case (FRAME_MODE)
      0:       frame_good = !char_data[8];
      1:       frame_good = char_data[8];
      default: frame_good = char_data[8] != last_frame;
    endcase
    char_good = frame_good && (char_data[7:0] == expected_byte);
  end

  // The sequencer sees each judged character one cycle late, which keeps
  // the character compare off its decision logic
  logic judge_valid;
  logic judge_good;

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      last_frame    <= 1'b0;
      expected_byte <= 8'd1;
      judge_valid   <= 1'b0;
      judge_good    <= 1'b0;
    end else begin
      if (char_valid) begin
        last_frame    <= char_data[8];
        expected_byte <= char_data[7:0] + 8'd1;
      end
      judge_valid   <= char_valid;
      judge_good    <= char_good;
    end
  end

  // --------------------------------------------------------------------------
  // Trim sequencer
  // --------------------------------------------------------------------------
  // The eye is swept up from the tap where the lane aligned until a tap
  // fails, then down while the passing taps are counted, and the lane is
  // parked in the middle. A sweep never passes more than one failing tap, so
  // the bit alignment holds through it. CFLAG stops a sweep at either end.
  typedef enum logic [2:0] {
    LOAD, ALIGN, SHIFT, JUDGE, LOCKED
  } step_t;

  typedef enum logic [1:0] {
    PHASE_ALIGN, PHASE_UP, PHASE_DOWN, PHASE_CENTRE
  } phase_t;

  localparam int SLIPS_PER_TAP = 18;

  step_t      step;
  phase_t     phase;
  logic [7:0] taps_left;
  logic [6:0] width;
  logic [4:0] chars;
  logic [4:0] slips;
  logic       failed;
  logic       align_down;
  logic [4:0] wait_left;
  logic       waited;
  logic       reloading;
  logic       moved;
  logic       passed;
  logic       align_done;
  logic       judge_done;
  logic       slips_done;

  // The wait and tap counters hold one less than the cycles or taps still
  // to go, so their sign bits end the count. The step decision then reads
  // single bits instead of zero tests of whole counters.
  assign waited = wait_left[4];
  assign moved  = taps_left[7];

  // A character is judged in one cycle and acted on in the next, so the
  // sequencer reads only registered flags. Characters come at least two
  // cycles apart, so every act ends before the next judgement, and the
  // counters are current when a character is judged. The flags that end a
  // count are judged with the character and carry the act in them. The
  // slip leaves the judging cycle for the gearbox. The lock flag is
  // registered too, because the ten lanes meet in the training sequencer.
  logic judge_now;
  logic act;
  logic act_good;

  assign judge_now = judge_valid && waited && (step == ALIGN || step == JUDGE);
  assign slip      = judge_now && (step == ALIGN) && !judge_good;

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      act        <= 1'b0;
      act_good   <= 1'b0;
      locked     <= 1'b0;
      align_done <= 1'b0;
      judge_done <= 1'b0;
      slips_done <= 1'b0;
    end else begin
      act        <= judge_now && !restart;
      locked     <= (step == LOCKED) && !restart;
      act_good   <= judge_good;
      align_done <= judge_now && !restart && judge_good && (chars == 5'(ALIGN_CHARS - 1));
      judge_done <= judge_now && !restart && (chars == 5'(CHECK_CHARS - 1));
      slips_done <= judge_now && !restart && !judge_good && (slips == 5'(SLIPS_PER_TAP - 1));
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge rx_sclk) begin
    if (act && judge_valid)
      $error("%m: a character was judged in the cycle that acts on the one before");
  end
`endif

  assign delay_direction = (phase == PHASE_DOWN) || (phase == PHASE_ALIGN && align_down);
  assign passed          = !failed && act_good;

  // Centre offsets from the eye width, a cycle behind it. The width moves
  // only on an act, and the next act is at least two cycles later.
  logic [7:0] centre_passed;
  logic [7:0] centre_failed;

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      centre_passed <= '1;
      centre_failed <= '1;
    end else begin
      centre_passed <= {2'd0, width[6:1]} - 8'd1;
      centre_failed <= {1'b0, (width + 7'd1) >> 1} - 8'd1;
    end
  end

`ifndef SYNTHESIS
  logic [6:0] width_last;

  always_ff @(posedge rx_sclk) begin
    width_last <= width;
    if (act && width != width_last)
      $error("%m: the eye width moved in the cycle before an act");
  end
`endif

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= LOAD;
      phase        <= PHASE_ALIGN;
      taps_left    <= '1;
      width        <= '0;
      chars        <= '0;
      slips        <= '0;
      failed       <= 1'b0;
      align_down   <= 1'b0;
      wait_left    <= '1;
      reloading    <= 1'b0;
      delay_loadn  <= 1'b0;
      delay_move   <= 1'b0;
    end else if (restart) begin
      step        <= LOAD;
      phase       <= PHASE_ALIGN;
      align_down  <= 1'b0;
      wait_left   <= '1;
      reloading   <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
    end else begin
      delay_move <= 1'b0;
      if (!waited) wait_left <= wait_left - 5'd1;

      case (step)

        // Reload the start tap
        LOAD: begin
          delay_loadn <= 1'b0;
          if (waited && !reloading) begin
            wait_left <= 5'd2;
            reloading <= 1'b1;
          end
          if (waited && reloading) begin
            reloading   <= 1'b0;
            delay_loadn <= 1'b1;
            wait_left   <= 5'd5;
            chars       <= '0;
            slips       <= '0;
            step        <= ALIGN;
          end
        end

        // Slip one bit per bad character until the counter runs
        ALIGN: begin
          if (act && act_good) chars <= chars + 5'd1;
          if (act && !act_good) begin
            chars     <= '0;
            wait_left <= 5'd5;
            slips     <= slips + 5'd1;
          end
          if (align_done) begin
            phase     <= PHASE_UP;
            taps_left <= 8'd0;
            wait_left <= 5'd0;
            step      <= SHIFT;
          end
          if (slips_done) begin
            // This tap sits on a transition, so try half a bit away
            slips     <= '0;
            phase     <= PHASE_ALIGN;
            taps_left <= 8'd31;
            wait_left <= 5'd0;
            step      <= SHIFT;
          end
        end

        // One tap per two cycles
        SHIFT: begin
          if (waited) begin
            if (!moved) begin
              delay_move <= 1'b1;
              taps_left  <= taps_left - 8'd1;
              wait_left  <= 5'd0;
            end else begin
              wait_left <= 5'(SETTLE - 1);
              chars     <= '0;
              failed    <= 1'b0;
              case (phase)
                PHASE_ALIGN: begin
                  align_down <= !align_down;
                  step       <= ALIGN;
                end
                PHASE_CENTRE: step <= LOCKED;
                default:      step <= JUDGE;
              endcase
            end
          end
        end

        // Judge a tap over a fixed number of characters
        JUDGE: begin
          if (act) begin
            chars <= chars + 5'd1;
            if (!act_good) failed <= 1'b1;
          end
          if (judge_done) begin
            wait_left <= 5'd0;
            step      <= SHIFT;
            if (phase == PHASE_UP) begin
              taps_left <= 8'd0;
              if (!(passed && !delay_limit)) begin
                phase <= PHASE_DOWN;
                width <= passed ? 7'd1 : 7'd0;
              end
            end else if (passed && !delay_limit) begin
              width     <= width + 7'd1;
              taps_left <= 8'd0;
            end else begin
              phase     <= PHASE_CENTRE;
              taps_left <= passed ? centre_passed : centre_failed;
            end
          end
        end

        default: ;
      endcase
    end
  end

endmodule
