// ============================================================================
// link_rx.sv : ingress link, deframer, speed bridge and credit sender
// ============================================================================

module link_rx #(
  parameter int LANES           = 10,
  parameter int CLOCK_TIMEOUT   = 64,     // core cycles without a forwarded clock edge
  parameter int TRAIN_TIMEOUT   = 5000,   // core cycles in ALIGNING before a retry
  parameter int HOLD_DOWN       = 1000,   // core cycles in DOWN after a loss (20 us)
  parameter int CREDIT_BIT      = 8,
  parameter int TRAIN_BEATS     = 64,
  parameter int DESKEW_TIMEOUT  = 1023
) (
  input  logic             rx_eclk,
  input  logic             rx_sclk,
  input  logic             rst_rx_n,
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic [LANES-1:0] rx_data,
  output logic             rx_credit,

  // LLR input of the subsystem
  output logic             in_valid,
  input  logic             in_ready,
  output logic [127:0]     in_llr,
  output logic [4:0]       in_count,
  output logic             in_sos,
  output logic [7:0]       in_slot,
  output logic             in_eosym,
  output logic             in_abort,

  // Shell registers
  input  logic             retrain,
  output logic [1:0]       link_state,
  output logic             clock_active,
  output logic [31:0]      losses,
  output logic [31:0]      frame_errors
);

  import link_pkg::*;

  // ==========================================================================
  // rx_sclk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic                lane_restart;
  logic                restart_next;
  logic                unit_restart;
  logic [LANES-1:0]    char_valid;
  logic [9*LANES-1:0]  char_data;
  logic [LANES-1:0]    lane_locked;

  // Training framing bits: TOGGLE and PARITY toggle, KIND is 3, the rest 0
  // The restart reaches the lanes, the deskew and the decoder a cycle after
  // the sequencer's register, through a copy of its own in each lane,
  // because the lanes spread over the height of the bank. The sequencer
  // therefore sees their flags respond a cycle later, which only lengthens
  // a restart. The replica attribute keeps synthesis from merging the
  // copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int MODE = (lane == 0 || lane == 9) ? 2 : (lane == 1 || lane == 2) ? 1 : 0;
    (* replica *) logic restart_copy;

    always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
      if (!rst_rx_n) restart_copy <= 1'b1;
      else           restart_copy <= lane_restart;
    end

    link_rx_lane #(.FRAME_MODE(MODE)) u_lane (
      .rx_eclk    (rx_eclk),
      .rx_sclk    (rx_sclk),
      .rst_n      (rst_rx_n),
      .pad        (rx_data[lane]),
      .restart    (restart_copy),
      .char_valid (char_valid[lane]),
      .char_data  (char_data[9*lane +: 9]),
      .locked     (lane_locked[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Deskew and decode
  // --------------------------------------------------------------------------
  logic        deskew_enable;
  logic        beat_valid;
  logic [89:0] beat_data;
  logic        deskewed;
  logic        deskew_overflow;
  logic        decode_run;
  logic        trained;
  logic        decode_retry;
  logic        frame_error_rx;
  logic        out_valid;
  logic [79:0] out_llr;
  logic        out_first;
  logic [7:0]  out_slot;
  logic        open_valid;
  logic [7:0]  open_slot;
  logic        out_boundary;
  logic [3:0]  out_offset;
  logic        out_slot_end;

  link_rx_deskew #(.LANES(LANES)) u_deskew (
    .rx_sclk    (rx_sclk),
    .rst_n      (rst_rx_n),
    .restart    (unit_restart),
    .enable     (deskew_enable),
    .char_valid (char_valid),
    .char_data  (char_data),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .aligned    (deskewed),
    .overflow   (deskew_overflow)
  );

  link_rx_decode #(.TRAIN_BEATS(TRAIN_BEATS)) u_decode (
    .rx_sclk      (rx_sclk),
    .rst_n        (rst_rx_n),
    .restart      (unit_restart),
    .run          (decode_run),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .trained      (trained),
    .retry        (decode_retry),
    .frame_error  (frame_error_rx),
    .out_valid    (out_valid),
    .out_llr      (out_llr),
    .open_valid   (open_valid),
    .open_slot    (open_slot),
    .out_first    (out_first),
    .out_slot     (out_slot),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_type     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_boundary (out_boundary),
    .out_offset   (out_offset),
    .out_slot_end (out_slot_end)
  );

  // --------------------------------------------------------------------------
  // Training sequencer
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RX_HALT, RX_FLUSH, RX_TRAIN, RX_UP
  } rx_state_t;

  rx_state_t   rx_state;
  logic        rx_enable;
  logic        rx_flush;
  logic        rx_overflow;
  logic        rx_error;
  logic        rx_restarted;
  logic [9:0]  deskew_timer;

  assign decode_run = (rx_state == RX_UP);

  // The deskew enable reaches every lane FIFO, so it leaves a register. The
  // lanes' lock flags are gathered into a register first, because the lanes
  // spread over the bank.
  logic all_locked;

  always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      all_locked    <= 1'b0;
      deskew_enable <= 1'b0;
    end else begin
      all_locked    <= &lane_locked;
      deskew_enable <= (rx_state == RX_TRAIN || rx_state == RX_UP) && all_locked;
    end
  end

  // Lanes restart in HALT and FLUSH, and in TRAIN on a deskew overflow, a
  // decode retry or the deskew timeout
  assign restart_next = (rx_state == RX_HALT) || (rx_state == RX_FLUSH) ||
                        ((rx_state == RX_TRAIN) && !rx_flush &&
                         (deskew_overflow || decode_retry ||
                          (all_locked && !deskewed && deskew_timer == DESKEW_TIMEOUT[9:0])));

  always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
    if (!rst_rx_n) unit_restart <= 1'b1;
    else           unit_restart <= lane_restart;
  end

  // A restart request follows every rx reset, so the core sees the reset even
  // when it is shorter than a core cycle.
  always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_state     <= RX_HALT;
      lane_restart <= 1'b1;
      rx_error     <= 1'b0;
      rx_restarted <= 1'b0;
      deskew_timer <= '0;
    end else begin
      lane_restart <= restart_next;
      rx_error     <= 1'b0;
      if (!rx_restarted) begin
        rx_restarted <= 1'b1;
        rx_error     <= 1'b1;
      end
      case (rx_state)
        RX_HALT: begin
          if (rx_flush) rx_state <= RX_FLUSH;
        end
        RX_FLUSH: begin
          if (!rx_flush && rx_enable) rx_state <= RX_TRAIN;
        end
        RX_TRAIN: begin
          if (rx_flush) begin
            rx_state <= RX_FLUSH;
          end else if (deskew_overflow || decode_retry) begin
            deskew_timer <= '0;
          end else if (all_locked && !deskewed) begin
            deskew_timer <= deskew_timer + 10'd1;
            if (deskew_timer == DESKEW_TIMEOUT[9:0]) deskew_timer <= '0;
          end else if (trained) begin
            rx_state <= RX_UP;
          end
        end
        default: begin
          if (rx_flush) begin
            rx_state <= RX_FLUSH;
          end else if (frame_error_rx || rx_overflow || deskew_overflow || !all_locked) begin
            rx_error <= 1'b1;
            rx_state <= RX_HALT;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Heartbeat for the clock-activity monitor
  // --------------------------------------------------------------------------
  // Every level that crosses to the core leaves a register of its own
  logic [3:0] heartbeat;
  logic       rx_alive;
  logic       rx_up;

  always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      heartbeat <= '0;
      rx_alive  <= 1'b0;
      rx_up     <= 1'b0;
    end else begin
      heartbeat <= heartbeat + 4'd1;
      rx_alive  <= 1'b1;
      rx_up     <= (rx_state == RX_UP);
    end
  end

  // ==========================================================================
  // Speed bridge
  // ==========================================================================
  logic        loss;
  logic        link_up;
  logic        aligning;
  logic        rx_in_reset;
  logic        flush_busy;
  logic [23:0] consumed;

  speed_bridge u_bridge (
    .rx_sclk       (rx_sclk),
    .rst_rx_n      (rst_rx_n),
    .beat_valid    (out_valid && decode_run),
    .beat_llr      (out_llr),
    .beat_first    (out_first),
    .beat_slot     (out_slot),
    .beat_boundary (out_boundary),
    .beat_offset   (out_offset),
    .beat_slot_end (out_slot_end),
    .open_valid    (open_valid),
    .open_slot     (open_slot),
    .rx_flush      (rx_flush),
    .rx_overflow   (rx_overflow),
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .loss          (loss),
    .link_up       (link_up),
    .rx_in_reset   (rx_in_reset),
    .flush_busy    (flush_busy),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_llr        (in_llr),
    .in_count      (in_count),
    .in_sos        (in_sos),
    .in_slot       (in_slot),
    .in_eosym      (in_eosym),
    .in_abort      (in_abort),
    .consumed      (consumed)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Crossings into core
  // --------------------------------------------------------------------------
  logic rx_alive_core;
  logic rx_up_core;
  logic rx_error_core;
  logic frame_error_core;
  logic heartbeat_core;

  link_sync u_rx_alive (.clk(clk), .rst_n(rst_core_n), .d(rx_alive), .q(rx_alive_core));
  link_sync u_rx_up    (.clk(clk), .rst_n(rst_core_n), .d(rx_up), .q(rx_up_core));
  link_sync u_beat     (.clk(clk), .rst_n(rst_core_n), .d(heartbeat[3]), .q(heartbeat_core));
  link_sync u_enable   (.clk(rx_sclk), .rst_n(rst_rx_n), .d(aligning), .q(rx_enable));

  link_pulse_sync u_rx_error (
    .src_clk(rx_sclk), .src_rst_n(rst_rx_n), .src_pulse(rx_error),
    .dst_clk(clk), .dst_rst_n(rst_core_n), .dst_pulse(rx_error_core));

  link_pulse_sync u_frame_error (
    .src_clk(rx_sclk), .src_rst_n(rst_rx_n), .src_pulse(frame_error_rx || rx_overflow),
    .dst_clk(clk), .dst_rst_n(rst_core_n), .dst_pulse(frame_error_core));

  assign rx_in_reset = !rx_alive_core;

  // --------------------------------------------------------------------------
  // Clock-activity monitor
  // --------------------------------------------------------------------------
  // heartbeat[3] toggles every 8 rx_sclk cycles (53 ns), slow enough for the
  // core clock to see every edge.
  logic       heartbeat_last;
  logic [6:0] quiet_cycles;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      heartbeat_last <= 1'b0;
      quiet_cycles   <= '0;
      clock_active   <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_core;
      if (heartbeat_core != heartbeat_last) begin
        quiet_cycles <= '0;
        clock_active <= 1'b1;
      end else if (quiet_cycles == CLOCK_TIMEOUT[6:0] - 7'd1) begin
        clock_active <= 1'b0;
      end else begin
        quiet_cycles <= quiet_cycles + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    CORE_DOWN, CORE_ALIGN, CORE_UP
  } core_state_t;

  core_state_t core_state;
  logic        loss_event;
  logic [12:0] state_timer;

  always_comb begin
    loss_event = 1'b0;
    if (core_state != CORE_DOWN) begin
      if (!clock_active || rx_in_reset || rx_error_core || retrain) loss_event = 1'b1;
      if (core_state == CORE_UP && !rx_up_core)                     loss_event = 1'b1;
      if (core_state == CORE_ALIGN && state_timer == TRAIN_TIMEOUT[12:0]) loss_event = 1'b1;
    end
  end

  // An rx reset or restart during DOWN still needs a flush, because the rx
  // side waits for one before it trains again
  assign loss     = loss_event || (core_state == CORE_DOWN && (rx_error_core || rx_in_reset) &&
                                   !flush_busy);
  assign link_up  = (core_state == CORE_ALIGN) && !loss_event && rx_up_core;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) aligning <= 1'b0;
    else             aligning <= (core_state != CORE_DOWN);
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state   <= CORE_DOWN;
      state_timer  <= '0;
      losses       <= '0;
      frame_errors <= '0;
    end else begin
      if (frame_error_core) frame_errors <= frame_errors + 32'd1;
      if (state_timer != '1) state_timer <= state_timer + 13'd1;

      // The hold-down outlasts two credit messages, so an UP message sent
      // before the loss finds this receiver still DOWN.
      case (core_state)
        CORE_DOWN: begin
          if (state_timer >= HOLD_DOWN[12:0] && !flush_busy && !rx_in_reset) begin
            core_state  <= CORE_ALIGN;
            state_timer <= '0;
          end
        end
        CORE_ALIGN: begin
          if (loss_event) begin
            core_state  <= CORE_DOWN;
            state_timer <= '0;
          end else if (link_up) begin
            core_state <= CORE_UP;
          end
        end
        default: begin
          if (loss_event) begin
            core_state  <= CORE_DOWN;
            state_timer <= '0;
            losses      <= losses + 32'd1;
          end
        end
      endcase
    end
  end

  always_comb begin
    case (core_state)
      CORE_UP:    link_state = STATE_UP;
      CORE_ALIGN: link_state = STATE_ALIGNING;
      default:    link_state = STATE_DOWN;
    endcase
  end

  // --------------------------------------------------------------------------
  // Credit sender
  // --------------------------------------------------------------------------
  /* verilator lint_off PINCONNECTEMPTY */
  credit_tx #(.BIT_CYCLES(CREDIT_BIT)) u_credit (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .state         (link_state),
    .consumed      (consumed),
    .line          (rx_credit),
    .message_done  (),
    .message_state ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
