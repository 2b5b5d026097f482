// ============================================================================
// field_race_monitor.sv : field buffer claim counters and covers
// ============================================================================

module field_race_monitor
  import uci_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Engine admission
  input  logic                 sos_offered,
  input  logic                 plan_usable,
  input  logic [2:0]           plan_polar,
  input  logic [SLOT_BITS-1:0] offered_slot,
  input  logic [2:0]           field_claim,
  input  logic [2:0]           field_room,

  // Buffer side
  input  logic [2:0]           buffer_room,
  input  logic [2:0]           claim_arrived,
  input  logic [SLOT_BITS-1:0] arrived_slot,
  input  logic [2:0][1:0]      half_free,
  input  logic [2:0][1:0]      half_draining
);

  localparam string FIELD_NAME [3] = '{"ACK", "CSI1", "CSI2"};

  // ==========================================================================
  // Counters
  // ==========================================================================
  longint cycle;
  int     claims          [3];
  int     one_free        [3];
  int     other_draining  [3];
  int     held_full_slots [3];
  int     held_full_cycles[3];
  int     held_claim      [3];
  int     latency_min     [3];
  int     latency_max     [3];
  int     closest         [3];
  int     errors;
  longint claim_cycle     [3];
  logic   outstanding     [3];
  logic   holding_full    [3];

  initial begin
    cycle  = 0;
    errors = 0;
    for (int field = 0; field < 3; field++) begin
      claims[field]           = 0;
      one_free[field]         = 0;
      other_draining[field]   = 0;
      held_full_slots[field]  = 0;
      held_full_cycles[field] = 0;
      held_claim[field]       = 0;
      latency_min[field]      = 1 << 30;
      latency_max[field]      = 0;
      closest[field]          = 1 << 30;
      claim_cycle[field]      = -1;
      outstanding[field]      = 1'b0;
      holding_full[field]     = 1'b0;
    end
  end

  // ==========================================================================
  // Per-cycle bookkeeping
  // ==========================================================================
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n) begin
      for (int field = 0; field < 3; field++) begin

        // Closest ready slot behind the last claim
        if (sos_offered && plan_usable && plan_polar[field] && claim_cycle[field] >= 0 &&
            int'(cycle - claim_cycle[field]) < closest[field])
          closest[field] = int'(cycle - claim_cycle[field]);

        // Admission against one free half
        if (field_claim[field]) begin
          claims[field]++;
          if (^half_free[field]) one_free[field]++;
          if (^half_free[field] && |(half_draining[field] & ~half_free[field]))
            other_draining[field]++;
          if (outstanding[field]) begin
            $display("field_race: ERROR %s slot %02h admitted while a claim is in flight",
                     FIELD_NAME[field], offered_slot);
            errors++;
          end
          $display("field_race: %0d %s claim by slot %02h, free halves %b",
                   cycle, FIELD_NAME[field], offered_slot, half_free[field]);
          outstanding[field] = 1'b1;
          claim_cycle[field] = cycle;
        end

        // Arrival at the buffer
        if (claim_arrived[field]) begin
          if (!outstanding[field]) begin
            $display("field_race: ERROR %s claim of slot %02h arrived with none in flight",
                     FIELD_NAME[field], arrived_slot);
            errors++;
          end else begin
            int latency;
            latency = int'(cycle - claim_cycle[field]);
            if (latency < latency_min[field]) latency_min[field] = latency;
            if (latency > latency_max[field]) latency_max[field] = latency;
          end
          outstanding[field] = 1'b0;
        end

        // Ready slot held for this field
        if (sos_offered && plan_usable && plan_polar[field] && !field_room[field]) begin
          if (!buffer_room[field]) begin
            held_full_cycles[field]++;
            if (!holding_full[field]) begin
              held_full_slots[field]++;
              $display("field_race: %0d %s slot %02h held, no free half",
                       cycle, FIELD_NAME[field], offered_slot);
            end
            holding_full[field] = 1'b1;
          end else begin
            held_claim[field]++;
            $display("field_race: %0d %s slot %02h held, claim in flight",
                     cycle, FIELD_NAME[field], offered_slot);
          end
        end else begin
          holding_full[field] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  final begin
    for (int field = 0; field < 3; field++) begin
      if (outstanding[field]) begin
        $display("field_race: ERROR %s claim still in flight at the end", FIELD_NAME[field]);
        errors++;
      end
      $display("field_race: %-4s claims %0d, one free half at %0d (other half draining at %0d), held on no free half %0d slots (%0d cycles), held by a claim in flight %0d cycles, claim latency %0d to %0d, closest ready slot %0d cycles after a claim",
               FIELD_NAME[field], claims[field], one_free[field], other_draining[field],
               held_full_slots[field],
               held_full_cycles[field], held_claim[field],
               claims[field] ? latency_min[field] : 0, latency_max[field],
               closest[field] == (1 << 30) ? -1 : closest[field]);
    end

    // Covers
    for (int field = 0; field < 3; field++) begin
      if (other_draining[field] == 0)
        $display("field_race: cover missed, no %s claim met one free half beside a draining one",
                 FIELD_NAME[field]);
      if (held_full_slots[field] == 0)
        $display("field_race: cover missed, no %s slot was held on a buffer with no free half",
                 FIELD_NAME[field]);
    end
    if (held_claim[0] + held_claim[1] + held_claim[2] == 0)
      $display("field_race: window not reached, no ready slot was held by a claim in flight");
    $display("field_race: %0d monitor errors", errors);
  end

endmodule

// The bind reads enum codes directly: START_SLOT is 3 in the engine's
// start_t, and bit 1 of a half state is set in FULL and READ only.
bind uci_subsystem field_race_monitor field_race_monitor (
  .clk           (clk),
  .rst_n         (rst_core_n),
  .sos_offered   (position_engine.in_valid && position_engine.in_sos && !position_engine.open
                  && !position_engine.pend_abort),
  .plan_usable   (position_engine.start_kind == 2'd3 && position_engine.admit
                  && !position_engine.store_busy[position_engine.alloc_gen]),
  .plan_polar    (position_engine.plan.polar),
  .offered_slot  (position_engine.in_slot),
  .field_claim   (field_claim),
  .field_room    (field_room),
  .buffer_room   (buffer_room),
  .claim_arrived (claim_arrived),
  .arrived_slot  (xb_params.slot),
  .half_free     ({g_field[2].field_unit.buffer.half_state[1] == 2'd0,
                   g_field[2].field_unit.buffer.half_state[0] == 2'd0,
                   g_field[1].field_unit.buffer.half_state[1] == 2'd0,
                   g_field[1].field_unit.buffer.half_state[0] == 2'd0,
                   g_field[0].field_unit.buffer.half_state[1] == 2'd0,
                   g_field[0].field_unit.buffer.half_state[0] == 2'd0}),
  .half_draining ({g_field[2].field_unit.buffer.half_state[1][1],
                   g_field[2].field_unit.buffer.half_state[0][1],
                   g_field[1].field_unit.buffer.half_state[1][1],
                   g_field[1].field_unit.buffer.half_state[0][1],
                   g_field[0].field_unit.buffer.half_state[1][1],
                   g_field[0].field_unit.buffer.half_state[0][1]})
);
