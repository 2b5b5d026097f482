// ============================================================================
// trace_capture.sv : trace entries from the tap into two SDRAM FIFOs
// ============================================================================

module trace_capture #(
  parameter int INPUT_BANKS      = 3,    // 6,144 entries in 48 EBRs
  parameter int BANK_ADDR_BITS   = 11,   // 2,048 entries a bank
  parameter int OUTPUT_ADDR_BITS = 9,    // 512 entries in 4 EBRs
  parameter int STAGE_DEPTH      = 4     // staging entries per source
) (
  // Core side
  input  logic           clk_core,
  input  logic           rst_core_n,

  input  logic           trace_pos_valid,
  input  logic [127:0]   trace_pos,
  input  logic [14:0]    trace_in_count,
  input  logic [383:0]   trace_in_llr,
  input  logic           trace_in_sos,
  input  logic           trace_in_eos,
  input  logic           trace_in_abort,
  input  logic [7:0]     trace_in_slot,
  input  logic [20:0]    trace_in_quota,

  input  logic           out_valid,
  input  logic           out_ready,
  input  logic [2:0]     out_type,
  input  logic [7:0]     out_slot,
  input  logic [4:0]     out_count,
  input  logic           out_last,
  input  logic [127:0]   out_llr,

  input  logic           enable,
  output logic [31:0]    drop_last,
  output logic [7:0][31:0] dropped,
  output logic [31:0]    overflow,

  // SDRAM side
  input  logic           clk_sdram,
  input  logic           rst_sdram_n,
  input  logic           sdram_ready,
  output logic           ent_valid,
  input  logic           ent_ready,
  output logic [15:0]    ent_tag,
  output logic [127:0]   ent_data,
  output logic           fifo_idle,
  output logic           fifo_urgent
);

  localparam logic [2:0] STREAM_POS  = 3'd0;
  localparam logic [2:0] STREAM_MARK = 3'd7;
  localparam int         FIELDS      = 3;
  localparam int         SOURCES     = 5;      // POS, three field inputs, MARK
  localparam int         ENTRY_BITS  = 144;
  localparam int         DEEP_LEVEL  = 64;     // input FIFO first above this, per bank

  typedef struct packed {
    logic       present;
    logic [2:0] stream;
    logic [3:0] count_m1;
    logic [7:0] slot;
  } tag_t;

  typedef struct packed {
    tag_t         tag;
    logic [127:0] llr;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] stream;
    logic       full;       // 0 quota, 1 full FIFO or SDRAM reset
    logic [7:0] slot;
    logic [5:0] count;
  } loss_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  slot;
    logic [31:0] count;
  } mark_t;

  function automatic tag_t make_tag(input logic [2:0] stream, input logic [4:0] count,
                                    input logic [7:0] slot);
    return '{present: 1'b1, stream: stream, count_m1: 4'(count - 5'd1), slot: slot};
  endfunction

  function automatic logic [127:0] lane_mask(input logic [4:0] count);
    logic [127:0] mask;
    for (int lane = 0; lane < 16; lane++)
      mask[8*lane +: 8] = (5'(lane) < count) ? 8'hFF : 8'h00;
    return mask;
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic                     pos_valid_q;
  logic [127:0]             pos_q;
  logic [FIELDS-1:0][4:0]   in_count_q;
  logic [FIELDS-1:0][127:0] in_llr_q;
  logic                     in_sos_q;
  logic                     in_end_q;
  logic [7:0]               in_slot_q;
  logic [20:0]              in_quota_q;
  logic [5:0]               in_room_q;
  logic                     rec_fire_q;
  logic [2:0]               rec_type_q;
  logic [7:0]               rec_slot_q;
  logic [4:0]               rec_count_q;
  logic                     rec_last_q;
  logic [127:0]             rec_llr_q;
  logic                     enable_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pos_valid_q <= 1'b0;
      in_count_q  <= '0;
      in_sos_q    <= 1'b0;
      in_end_q    <= 1'b0;
      rec_fire_q  <= 1'b0;
      enable_q    <= 1'b0;
    end else begin
      pos_valid_q <= trace_pos_valid;
      in_count_q  <= trace_in_count;
      in_sos_q    <= trace_in_sos;
      in_end_q    <= trace_in_eos || trace_in_abort;
      rec_fire_q  <= out_valid && out_ready;
      enable_q    <= enable;
    end
  end

  always_ff @(posedge clk_core) begin
    pos_q       <= trace_pos;
    in_llr_q    <= trace_in_llr;
    in_slot_q   <= trace_in_slot;
    in_quota_q  <= trace_in_quota;
    in_room_q   <= (trace_in_quota > 21'd48) ? 6'd48 : 6'(trace_in_quota);
    rec_type_q  <= out_type;
    rec_slot_q  <= out_slot;
    rec_count_q <= out_count;
    rec_last_q  <= out_last;
    rec_llr_q   <= out_llr;
  end

  // SDRAM readiness as the core sees it
  logic       sdram_ready_q;
  logic [1:0] ready_sync;
  logic       ready_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) ready_sync <= '0;
    else             ready_sync <= {ready_sync[0], sdram_ready_q};
  end

  assign ready_core = ready_sync[1];

  // ==========================================================================
  // Quota cut
  // ==========================================================================
  // Counted in tap order, ACK first, on a saturated copy of the LLRs left so
  // that the three cuts of one cycle chain through six-bit arithmetic. At
  // most 48 LLRs are kept a cycle, so the copy stays at 48 while 96 or more
  // are left.
  logic                     field_on;
  logic [7:0]               field_slot;
  logic [20:0]              quota_left;
  logic [5:0]               quota_room;
  logic [FIELDS-1:0][20:0]  quota_lost;

  logic                     cut_on;
  logic [7:0]               cut_slot;
  logic [20:0]              cut_left;
  logic [5:0]               cut_room;
  logic [FIELDS-1:0][4:0]   kept;
  logic [FIELDS-1:0][4:0]   lost;

  always_comb begin
    logic [5:0] room;
    cut_on   = in_sos_q ? enable_q : field_on;
    cut_slot = in_sos_q ? in_slot_q : field_slot;
    cut_left = in_sos_q ? in_quota_q : quota_left;
    cut_room = in_sos_q ? in_room_q : quota_room;
    room     = cut_room;
    for (int field = 0; field < FIELDS; field++) begin
      if (!cut_on)                            kept[field] = 5'd0;
      else if (6'(in_count_q[field]) <= room) kept[field] = in_count_q[field];
      else                                    kept[field] = 5'(room);
      lost[field] = cut_on ? in_count_q[field] - kept[field] : 5'd0;
      room        = room - 6'(kept[field]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      field_on   <= 1'b0;
      field_slot <= '0;
      quota_left <= '0;
      quota_room <= '0;
    end else begin
      logic [6:0] room_after;
      room_after = 7'(cut_left) - 7'(kept[0]) - 7'(kept[1]) - 7'(kept[2]);
      if (cut_left >= 21'd96) quota_room <= 6'd48;
      else                    quota_room <= (room_after > 7'd48) ? 6'd48 : 6'(room_after);
      field_on   <= cut_on;
      field_slot <= cut_slot;
      quota_left <= cut_left - 21'(kept[0]) - 21'(kept[1]) - 21'(kept[2]);
    end
  end

  // Cut LLRs per slot, a cycle behind the cut, so that the 21-bit sums and
  // the mark queue are not on the path of the quota arithmetic
  logic                     mark_sos;
  logic                     mark_end;
  logic [7:0]               mark_slot;
  logic [FIELDS-1:0][4:0]   mark_lost;
  logic [FIELDS-1:0][20:0]  lost_in_slot;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mark_sos  <= 1'b0;
      mark_end  <= 1'b0;
      mark_lost <= '0;
    end else begin
      mark_sos  <= in_sos_q;
      mark_end  <= in_end_q;
      mark_lost <= lost;
    end
  end

  always_ff @(posedge clk_core) begin
    mark_slot <= cut_slot;
  end

  always_comb begin
    for (int field = 0; field < FIELDS; field++)
      lost_in_slot[field] = (mark_sos ? 21'd0 : quota_lost[field]) + 21'(mark_lost[field]);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      quota_lost <= '0;
    end else begin
      for (int field = 0; field < FIELDS; field++)
        quota_lost[field] <= mark_end ? 21'd0 : lost_in_slot[field];
    end
  end

  // Packer inputs
  logic                     pack_end;
  logic [7:0]               pack_slot;
  logic [FIELDS-1:0][4:0]   pack_count;
  logic [FIELDS-1:0][127:0] pack_llr;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pack_end   <= 1'b0;
      pack_count <= '0;
    end else begin
      pack_end   <= in_end_q;
      pack_count <= kept;
    end
  end

  always_ff @(posedge clk_core) begin
    pack_slot <= cut_slot;
    pack_llr  <= in_llr_q;
  end

  // ==========================================================================
  // Field input packers
  // ==========================================================================
  // New LLRs are rotated up by the fill, so lanes at and above the fill
  // complete the open entry and the lanes that wrap start the next one. The
  // first push carries the full entry, or the tail when no entry fills up,
  // and the second push carries the tail behind a full entry. The two pushes
  // go to neighbouring staging places, so each word is built for the place
  // parity that it is written to.
  logic [FIELDS-1:0]        full_push;
  logic [FIELDS-1:0]        tail_push;
  logic [FIELDS-1:0]        first_odd;
  tag_t [FIELDS-1:0]        tail_tag;
  entry_t [FIELDS-1:0][1:0] parity_entry;

  for (genvar field = 0; field < FIELDS; field++) begin : g_pack
    logic [15:0][7:0] open_llr;
    logic [3:0]       fill;
    logic [15:0][7:0] rotated;
    logic [4:0]       total;
    logic [3:0]       rest;
    logic [15:0]      open_lane;
    logic [15:0]      first_keep;
    logic [15:0]      tail_keep;

    // Rotate in four levels
    always_comb begin
      logic [15:0][7:0] level_in;
      rotated = pack_llr[field];
      for (int level = 0; level < 4; level++) begin
        level_in = rotated;
        if (fill[level])
          for (int lane = 0; lane < 16; lane++)
            rotated[lane] = level_in[4'(lane - (1 << level))];
      end
    end

    // Lane selects
    always_comb begin
      total = 5'(fill) + pack_count[field];
      rest  = total[3:0];
      for (int lane = 0; lane < 16; lane++) begin
        open_lane[lane]  = 4'(lane) < fill;
        first_keep[lane] = total[4] || 5'(lane) < total;
        tail_keep[lane]  = 4'(lane) < rest;
      end
    end

    always_comb begin
      tag_t first_tag;
      full_push[field] = total[4];
      tail_push[field] = pack_end && rest != 4'd0;
      first_tag        = make_tag(3'(field + 1), total[4] ? 5'd16 : 5'(rest), pack_slot);
      tail_tag[field]  = make_tag(3'(field + 1), 5'(rest), pack_slot);
      for (int parity = 0; parity < 2; parity++) begin
        logic first;
        first = first_odd[field] == 1'(parity);
        parity_entry[field][parity].tag = first ? first_tag : tail_tag[field];
        for (int lane = 0; lane < 16; lane++)
          parity_entry[field][parity].llr[8*lane +: 8] =
            (first && open_lane[lane]) ? open_llr[lane] :
            rotated[lane] & {8{first ? first_keep[lane] : tail_keep[lane]}};
      end
    end

    // Lanes below the fill keep the open LLRs unless an entry fills up
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) fill <= '0;
      else             fill <= pack_end ? 4'd0 : rest;
    end

    always_ff @(posedge clk_core) begin
      for (int lane = 0; lane < 16; lane++)
        if (total[4] || !open_lane[lane]) open_llr[lane] <= rotated[lane];
    end

`ifndef SYNTHESIS
    // The five-bit sum needs the lane count of the interface
    always_ff @(posedge clk_core) begin
      if (pack_count[field] > 5'd16)
        $error("%m: %0d LLRs in one cycle, more than 16 lanes", pack_count[field]);
    end
`endif
  end

  // ==========================================================================
  // Staging
  // ==========================================================================
  logic [SOURCES-1:0]       head_valid;
  entry_t [SOURCES-1:0]     head_entry;
  logic [SOURCES-1:0]       head_pop;
  logic [FIELDS-1:0]        field_valid;
  entry_t [FIELDS-1:0]      field_head;
  logic                     pos_request;
  entry_t                   pos_entry;
  logic                     mark_request;
  entry_t                   mark_entry;

  assign head_valid = {mark_request, field_valid, pos_request};
  assign head_entry = {mark_entry, field_head, pos_entry};

  // Field inputs, two pushes a cycle
  logic [FIELDS-1:0]        stage_lost_first;
  logic [FIELDS-1:0]        stage_lost_tail;
  logic [FIELDS-1:0][5:0]   tail_count;
  logic [FIELDS-1:0][5:0]   first_count;

  // A tail that comes alone takes the first push
  for (genvar field = 0; field < FIELDS; field++) begin : g_count
    assign tail_count[field]  = 6'(tail_tag[field].count_m1) + 6'd1;
    assign first_count[field] = full_push[field] ? 6'd16 : tail_count[field];
  end

  for (genvar field = 0; field < FIELDS; field++) begin : g_stage
    trace_stage #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (STAGE_DEPTH)
    ) stage (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .push_a     (full_push[field] || tail_push[field]),
      .push_b     (full_push[field] && tail_push[field]),
      .data_even  (parity_entry[field][0]),
      .data_odd   (parity_entry[field][1]),
      .odd_a      (first_odd[field]),
      .lost_a     (stage_lost_first[field]),
      .lost_b     (stage_lost_tail[field]),
      .pop        (head_pop[field + 1]),
      .head_valid (field_valid[field]),
      .head_data  (field_head[field])
    );
  end

  // ==========================================================================
  // Position records
  // ==========================================================================
  // ENABLE is sampled at trace_in_sos, which can come a few cycles after the
  // first position records of its slot. Each record therefore carries the
  // sequence number of its slot, and its staging entry takes the decision
  // at that slot start. The decision is kept in the entry because a record
  // can wait behind a full input FIFO for more slot starts than the
  // sequence numbers span.
  logic [3:0]  sos_seq;
  logic [15:0] decision;
  logic [3:0]  arrive_seq;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sos_seq    <= '0;
      decision   <= '0;
      arrive_seq <= '0;
    end else begin
      if (in_sos_q) begin
        sos_seq            <= sos_seq + 4'd1;
        decision[sos_seq]  <= enable_q;
      end
      if (pos_valid_q && pos_q[116]) arrive_seq <= arrive_seq + 4'd1;
    end
  end

  // Known while the slot's start is one to twelve starts behind sos_seq
  logic [3:0]   arrive_wait;
  logic         arrive_known;
  logic         arrive_start;
  logic         arrive_on;
  logic         pos_push;
  logic         pos_head_valid;
  logic [127:0] pos_head;
  logic         pos_head_known;
  logic         pos_head_on;
  logic         pos_pop;
  logic         pos_lost;

  assign arrive_wait  = sos_seq - arrive_seq;
  assign arrive_known = arrive_wait != 4'd0 && arrive_wait <= 4'd12;
  assign arrive_start = in_sos_q && arrive_seq == sos_seq;
  assign arrive_on    = arrive_known ? decision[arrive_seq] : enable_q;
  assign pos_push     = pos_valid_q && !((arrive_known || arrive_start) && !arrive_on);

  trace_decide_stage #(
    .WIDTH (128),
    .DEPTH (STAGE_DEPTH)
  ) pos_stage (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .push       (pos_push),
    .push_data  (pos_q),
    .push_seq   (arrive_seq),
    .push_known (arrive_known || arrive_start),
    .push_on    (arrive_on),
    .start      (in_sos_q),
    .start_seq  (sos_seq),
    .start_on   (enable_q),
    .lost       (pos_lost),
    .pop        (pos_pop),
    .head_valid (pos_head_valid),
    .head_data  (pos_head),
    .head_known (pos_head_known),
    .head_on    (pos_head_on)
  );

  // A record lost at the staging counts only if its slot is traced. When its
  // slot start has not been seen yet, the loss waits for that start in the
  // place of its sequence number. The four places cover the numbers that
  // arrive_known leaves open (sos_seq to sos_seq + 3), so two waiting slots
  // never share a place.
  logic            pos_lost_now;
  logic [1:0]      wait_place;
  logic [1:0]      due_place;
  logic [3:0]      lost_wait;
  logic [3:0][7:0] place_slot;
  logic [3:0][5:0] place_count;
  logic [7:0]      lost_wait_slot;
  logic [5:0]      lost_wait_count;
  logic            lost_wait_due;
  logic            lost_wait_count_it;

  assign pos_lost_now       = pos_lost && (arrive_known || arrive_start);
  assign wait_place         = arrive_seq[1:0];
  assign due_place          = sos_seq[1:0];
  assign lost_wait_due      = in_sos_q && lost_wait[due_place];
  assign lost_wait_count_it = lost_wait_due && enable_q;
  assign lost_wait_slot     = place_slot[due_place];
  assign lost_wait_count    = place_count[due_place];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lost_wait   <= '0;
      place_slot  <= '0;
      place_count <= '0;
    end else begin
      if (lost_wait_due) lost_wait[due_place] <= 1'b0;
      if (pos_lost && !pos_lost_now) begin
        lost_wait[wait_place]   <= 1'b1;
        place_slot[wait_place]  <= pos_q[7:0];
        place_count[wait_place] <= (lost_wait[wait_place] ? place_count[wait_place] : 6'd0) + 6'd16;
      end
    end
  end

`ifndef SYNTHESIS
  // Six bits hold three records
  always_ff @(posedge clk_core) begin
    if (pos_lost && !pos_lost_now && lost_wait[wait_place] && place_count[wait_place] > 6'd47)
      $error("%m: more than three position records of slot %0d lost ahead of its start",
             pos_q[7:0]);
  end
`endif

  assign pos_request   = pos_head_valid && pos_head_known && pos_head_on;
  assign pos_entry.tag = make_tag(STREAM_POS, 5'd16, pos_head[7:0]);
  assign pos_entry.llr = pos_head;
  assign pos_pop       = head_pop[0] || (pos_head_valid && pos_head_known && !pos_head_on);

  // ==========================================================================
  // Marks
  // ==========================================================================
  // The quota marks of a slot wait as one group in a short queue and leave
  // ACK first. Losses to a full FIFO keep one pending mark per stream.
  logic               group_push;
  logic               group_lost;
  logic               group_valid;
  logic [70:0]        group;
  logic               group_pop;
  logic [FIELDS-1:0]  group_sent;
  logic [FIELDS-1:0]  group_left;
  logic               quota_any;
  logic [1:0]         quota_field;

  assign group_push = mark_end && (lost_in_slot[0] != '0 || lost_in_slot[1] != '0 ||
                                   lost_in_slot[2] != '0);

  trace_stage #(
    .WIDTH (71),
    .DEPTH (STAGE_DEPTH)
  ) quota_marks (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .push_a     (group_push),
    .push_b     (1'b0),
    .data_even  ({mark_slot, lost_in_slot[2], lost_in_slot[1], lost_in_slot[0]}),
    .data_odd   ({mark_slot, lost_in_slot[2], lost_in_slot[1], lost_in_slot[0]}),
    /* verilator lint_off PINCONNECTEMPTY */
    .odd_a      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lost_a     (group_lost),
    /* verilator lint_off PINCONNECTEMPTY */
    .lost_b     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .pop        (group_pop),
    .head_valid (group_valid),
    .head_data  (group)
  );

  always_comb begin
    for (int field = 0; field < FIELDS; field++)
      group_left[field] = group_valid && group[21*field +: 21] != '0 && !group_sent[field];
    quota_any   = group_left != '0;
    quota_field = group_left[0] ? 2'd0 : group_left[1] ? 2'd1 : 2'd2;
  end

  // Losses to a full FIFO
  mark_t [6:0]       mark_pending;
  logic  [6:0]       loss_set;
  mark_t [6:0]       loss_new;
  logic  [6:0]       mark_pop;
  logic  [2:0]       mark_index;
  logic              mark_any;

  always_comb begin
    mark_any   = 1'b0;
    mark_index = '0;
    for (int index = 6; index >= 0; index--) begin
      if (mark_pending[index].valid) begin
        mark_any   = 1'b1;
        mark_index = 3'(index);
      end
    end
  end

  always_comb begin
    mark_request = (quota_any || mark_any) && ready_core;
    if (quota_any) begin
      mark_entry.tag = make_tag(STREAM_MARK, 5'd16, group[70:63]);
      mark_entry.llr = {80'd0, group[70:63], 4'd0, 1'b0, 3'(quota_field) + 3'd1,
                        32'(group[21*quota_field +: 21])};
    end else begin
      mark_entry.tag = make_tag(STREAM_MARK, 5'd16, mark_pending[mark_index].slot);
      mark_entry.llr = {80'd0, mark_pending[mark_index].slot, 4'd0, 1'b1, mark_index,
                        mark_pending[mark_index].count};
    end
    group_pop = head_pop[4] && quota_any && (group_left & ~(3'd1 << quota_field)) == '0;
    for (int index = 0; index < 7; index++)
      mark_pop[index] = head_pop[4] && !quota_any && mark_index == 3'(index);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      group_sent   <= '0;
      mark_pending <= '0;
    end else begin
      if (group_pop)                     group_sent <= '0;
      else if (head_pop[4] && quota_any) group_sent[quota_field] <= 1'b1;
      for (int index = 0; index < 7; index++) begin
        if (loss_set[index])      mark_pending[index] <= loss_new[index];
        else if (mark_pop[index]) mark_pending[index].valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Input FIFO arbiter
  // ==========================================================================
  // Two entries a cycle go to the first two requests in the order CSI2, ACK,
  // MARK, CSI1, POS. CSI2 and ACK rank first because with HARQ-ACK on
  // reserved REs both can fill an entry in every cycle, and they then never
  // wait. While the SDRAM is not ready, only the first request is granted,
  // and its entry is dropped and counted.
  logic                        in_space;
  logic                        first_any;
  logic [2:0]                  first_grant;
  logic                        second_any;
  logic [2:0]                  second_grant;
  logic [1:0]                  write_bank;
  logic [1:0]                  second_bank;
  logic [INPUT_BANKS-1:0]      bank_take;
  logic [INPUT_BANKS-1:0][2:0] bank_source;
  logic [INPUT_BANKS-1:0]      bank_write;
  entry_t [INPUT_BANKS-1:0]    bank_entry;

  localparam logic [SOURCES-1:0][2:0] ORDER = {3'd0, 3'd2, 3'd4, 3'd1, 3'd3};

  always_comb begin
    first_any    = 1'b0;
    first_grant  = '0;
    second_any   = 1'b0;
    second_grant = '0;
    for (int rank = SOURCES - 1; rank >= 0; rank--) begin
      if (head_valid[ORDER[rank]]) begin
        second_any   = first_any;
        second_grant = first_grant;
        first_any    = 1'b1;
        first_grant  = ORDER[rank];
      end
    end
    if (ready_core && !in_space) first_any = 1'b0;
    if (!ready_core || !in_space) second_any = 1'b0;
    for (int source = 0; source < SOURCES; source++)
      head_pop[source] = (first_any && first_grant == 3'(source)) ||
                         (second_any && second_grant == 3'(source));
  end

  // Entries go to the banks of the input FIFO in turn, so each bank takes
  // at most one write a cycle and its Gray pointer steps by one. The first
  // grant goes to the bank of the next entry, and the write and read sides
  // each keep the bank of their next entry.
  assign second_bank = (write_bank == 2'(INPUT_BANKS - 1)) ? 2'd0 : write_bank + 2'd1;

  always_comb begin
    for (int bank = 0; bank < INPUT_BANKS; bank++) begin
      bank_take[bank]   = (first_any && ready_core && write_bank == 2'(bank)) ||
                          (second_any && second_bank == 2'(bank));
      bank_source[bank] = (write_bank == 2'(bank)) ? first_grant : second_grant;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_bank <= '0;
      bank_write <= '0;
    end else begin
      if (second_any)
        write_bank <= (second_bank == 2'(INPUT_BANKS - 1)) ? 2'd0 : second_bank + 2'd1;
      else if (first_any && ready_core)
        write_bank <= second_bank;
      bank_write <= bank_take;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < INPUT_BANKS; bank++)
      bank_entry[bank] <= head_entry[bank_source[bank]];
  end

  // ==========================================================================
  // Field outputs
  // ==========================================================================
  logic   rec_first;
  logic   rec_on;
  logic   rec_on_now;
  logic   rec_field;
  logic   out_space;
  logic   out_write;
  entry_t out_write_entry;
  logic   out_lost;

  assign rec_on_now = rec_first ? enable_q : rec_on;
  assign rec_field  = rec_type_q >= 3'd2 && rec_type_q <= 3'd4;
  assign out_write  = rec_fire_q && rec_field && rec_on_now && ready_core && out_space;
  assign out_lost   = rec_fire_q && rec_field && rec_on_now && !(ready_core && out_space);

  assign out_write_entry.tag = make_tag(rec_type_q + 3'd2, rec_count_q, rec_slot_q);
  assign out_write_entry.llr = rec_llr_q & lane_mask(rec_count_q);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_first <= 1'b1;
      rec_on    <= 1'b0;
    end else if (rec_fire_q) begin
      rec_first <= rec_last_q;
      rec_on    <= rec_on_now;
    end
  end

  // ==========================================================================
  // FIFOs
  // ==========================================================================
  logic         fifo_rst_n;
  logic [1:0]   fifo_reset_sync;

  // The read sides follow the core reset, so the SDRAM reset never moves a
  // pointer and the lost entries are drained instead.
  always_ff @(posedge clk_sdram or negedge rst_core_n) begin
    if (!rst_core_n) fifo_reset_sync <= '0;
    else             fifo_reset_sync <= {fifo_reset_sync[0], 1'b1};
  end

  assign fifo_rst_n = fifo_reset_sync[1];

  logic         in_head_valid, out_head_valid;
  entry_t       in_head, out_head;
  logic         in_pop, out_pop;
  logic         in_busy;
  logic         in_stored, out_stored;

  logic [1:0]               read_bank;
  logic [INPUT_BANKS-1:0]   bank_space;
  logic [INPUT_BANKS-1:0]   bank_pop;
  logic [INPUT_BANKS-1:0]   bank_valid;
  entry_t [INPUT_BANKS-1:0] bank_head;
  logic [INPUT_BANKS-1:0]   bank_deep;
  logic [INPUT_BANKS-1:0]   bank_stored;

  assign in_space      = &bank_space;
  assign in_head_valid = bank_valid[read_bank];
  assign in_head       = bank_head[read_bank];
  assign in_busy       = |bank_deep;
  assign in_stored     = |bank_stored;

  always_comb begin
    for (int bank = 0; bank < INPUT_BANKS; bank++)
      bank_pop[bank] = in_pop && read_bank == 2'(bank);
  end

  always_ff @(posedge clk_sdram or negedge fifo_rst_n) begin
    if (!fifo_rst_n)
      read_bank <= '0;
    else if (in_pop)
      read_bank <= (read_bank == 2'(INPUT_BANKS - 1)) ? 2'd0 : read_bank + 2'd1;
  end

  for (genvar bank = 0; bank < INPUT_BANKS; bank++) begin : g_input_bank
    trace_fifo #(
      .WIDTH      (ENTRY_BITS),
      .ADDR_BITS  (BANK_ADDR_BITS),
      .DEEP_LEVEL (DEEP_LEVEL)
    ) input_fifo (
      .wr_clk         (clk_core),
      .wr_rst_n       (rst_core_n),
      .wr_en          (bank_write[bank]),
      .wr_data        (bank_entry[bank]),
      .wr_space       (bank_space[bank]),
      .rd_clk         (clk_sdram),
      .rd_rst_n       (fifo_rst_n),
      .rd_pop         (bank_pop[bank]),
      .rd_valid       (bank_valid[bank]),
      .rd_data        (bank_head[bank]),
      .rd_deep        (bank_deep[bank]),
      .rd_stored      (bank_stored[bank])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  trace_fifo #(
    .WIDTH     (ENTRY_BITS),
    .ADDR_BITS (OUTPUT_ADDR_BITS)
  ) output_fifo (
    .wr_clk         (clk_core),
    .wr_rst_n       (rst_core_n),
    .wr_en          (out_write),
    .wr_data        (out_write_entry),
    .wr_space       (out_space),
    .rd_clk         (clk_sdram),
    .rd_rst_n       (fifo_rst_n),
    .rd_pop         (out_pop),
    .rd_valid       (out_head_valid),
    .rd_data        (out_head),
    .rd_deep        (),
    .rd_stored      (out_stored)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Read port
  // ==========================================================================
  // The input FIFO goes first while a bank holds more than DEEP_LEVEL
  // entries, and the two alternate otherwise. The low level keeps the output
  // FIFO's share of the writer small during a dense burst of field inputs. While the SDRAM is not ready the held entry is
  // dropped and its tag is sent back to the core to be counted. A spare
  // place behind the held entry takes an entry from a FIFO whenever it is
  // empty, so the FIFO pops start from registers and not from the writer's
  // handshake. The held entry moves on a cycle after it is taken, from a
  // register, and is shown as not valid in that cycle, so the enables of
  // its 144 flip-flops do not wait on the writer either.
  logic   hold_valid;
  entry_t hold;
  logic   hold_take;
  logic   hold_taken;
  logic   hold_load;
  logic   spare_valid;
  entry_t spare;
  logic   fetch;
  entry_t fetched;
  logic   last_output;
  logic   pick_output;
  logic   return_space;
  logic   return_push;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) sdram_ready_q <= 1'b0;
    else              sdram_ready_q <= sdram_ready;
  end

  assign return_push = hold_valid && !hold_taken && !sdram_ready_q && return_space;
  assign hold_take   = sdram_ready_q ? ent_valid && ent_ready : return_push;
  assign hold_load   = !hold_valid || hold_taken;

  always_comb begin
    if (in_head_valid && out_head_valid) pick_output = !in_busy && !last_output;
    else                                 pick_output = out_head_valid;
  end

  assign in_pop  = !spare_valid && in_head_valid && !pick_output;
  assign out_pop = !spare_valid && out_head_valid && pick_output;
  // Equal to in_pop || out_pop, written so that the enables of the spare
  // do not wait on the choice between the two FIFOs
  assign fetch   = !spare_valid && (in_head_valid || out_head_valid);
  assign fetched = pick_output ? out_head : in_head;

  always_ff @(posedge clk_sdram or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      hold_valid  <= 1'b0;
      hold_taken  <= 1'b0;
      spare_valid <= 1'b0;
      last_output <= 1'b0;
    end else begin
      hold_taken <= hold_take;
      if (hold_load) begin
        hold_valid  <= spare_valid || fetch;
        spare_valid <= 1'b0;
      end else if (fetch) begin
        spare_valid <= 1'b1;
      end
      if (fetch) last_output <= pick_output;
    end
  end

  always_ff @(posedge clk_sdram) begin
    if (hold_load)  hold  <= spare_valid ? spare : fetched;
    if (fetch)      spare <= fetched;
  end

  assign ent_valid = hold_valid && !hold_taken && sdram_ready_q;
  assign ent_tag   = hold.tag;
  assign ent_data  = hold.llr;
  // The idle flag is registered for the writer's restart check, which needs
  // ENABLE 0 on the core side well before, so the FIFOs only drain by then
  always_ff @(posedge clk_sdram or negedge fifo_rst_n) begin
    if (!fifo_rst_n) fifo_idle <= 1'b1;
    else             fifo_idle <= !hold_valid && !spare_valid && !in_stored && !out_stored;
  end

  assign fifo_urgent = in_busy;

  // Tags of dropped entries, back to the core
  logic   return_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t   return_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off PINCONNECTEMPTY */
  trace_fifo #(
    .WIDTH       (16),
    .ADDR_BITS   (4),
    .DISTRIBUTED (1)
  ) return_fifo (
    .wr_clk         (clk_sdram),
    .wr_rst_n       (fifo_rst_n),
    .wr_en          (return_push),
    .wr_data        (hold.tag),
    .wr_space       (return_space),
    .rd_clk         (clk_core),
    .rd_rst_n       (rst_core_n),
    .rd_pop         (1'b1),
    .rd_valid       (return_valid),
    .rd_data        (return_tag),
    .rd_deep        (),
    .rd_stored      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Losses
  // ==========================================================================
  // Every loss is a port of stream, slot, LLR count and cause. The ports are
  // registered, summed per stream in the next stage, and counted in the
  // stage after, so the counters lag the loss by three cycles. The port
  // order picks the slot of TRACE_DROP_LAST when several slots lose words
  // in one cycle.
  localparam int PORTS = 12;

  loss_t [PORTS-1:0] loss;
  logic  [PORTS-1:0] loss_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  loss_t [PORTS-1:0] loss_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      loss[field] = '{valid: lost[field] != '0, stream: 3'(field + 1), full: 1'b0,
                      slot: cut_slot, count: 6'(lost[field])};
      loss[field + 3] = '{valid: stage_lost_first[field] || stage_lost_tail[field],
                          stream: 3'(field + 1), full: 1'b1, slot: pack_slot,
                          count: (stage_lost_first[field] ? first_count[field] : 6'd0) +
                                 (stage_lost_tail[field] ? tail_count[field] : 6'd0)};
    end
    loss[6] = '{valid: pos_lost_now, stream: STREAM_POS, full: 1'b1, slot: pos_q[7:0],
                count: 6'd16};
    loss[7] = '{valid: first_any && !ready_core, stream: head_entry[first_grant].tag.stream,
                full: 1'b1, slot: head_entry[first_grant].tag.slot,
                count: 6'(head_entry[first_grant].tag.count_m1) + 6'd1};
    loss[8] = '{valid: out_lost, stream: rec_type_q + 3'd2, full: 1'b1, slot: rec_slot_q,
                count: 6'(rec_count_q)};
    loss[9] = '{valid: return_valid, stream: return_tag.stream, full: 1'b1,
                slot: return_tag.slot, count: 6'(return_tag.count_m1) + 6'd1};
    loss[10] = '{valid: group_lost, stream: STREAM_MARK, full: 1'b1, slot: mark_slot,
                 count: 6'(16 * (32'(lost_in_slot[0] != '0) + 32'(lost_in_slot[1] != '0) +
                                 32'(lost_in_slot[2] != '0)))};
    loss[11] = '{valid: lost_wait_count_it, stream: STREAM_POS, full: 1'b1,
                 slot: lost_wait_slot, count: lost_wait_count};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loss_valid_q <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) loss_valid_q[port] <= loss[port].valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      loss_q[port]       <= loss[port];
      loss_q[port].count <= loss[port].valid ? loss[port].count : 6'd0;
    end
  end

  // Sums per stream
  logic [7:0][7:0] stream_add;
  logic [7:0]      full_seen;
  logic [7:0][7:0] full_slot;
  logic [7:0][7:0] full_add;
  logic [9:0]      overflow_add;
  logic            last_any;
  logic [7:0]      last_slot;
  logic [6:0]      last_streams;
  logic            last_full;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_add   <= '0;
      full_seen    <= '0;
      full_slot    <= '0;
      full_add     <= '0;
      overflow_add <= '0;
      last_any     <= 1'b0;
      last_slot    <= '0;
      last_streams <= '0;
      last_full    <= 1'b0;
    end else begin
      logic [7:0] slot;
      logic       any;
      logic [9:0] total_full;
      for (int stream = 0; stream < 8; stream++) begin
        logic [7:0] add, add_full;
        logic       seen;
        logic [7:0] seen_slot;
        add       = '0;
        add_full  = '0;
        seen      = 1'b0;
        seen_slot = '0;
        for (int port = PORTS - 1; port >= 0; port--) begin
          if (loss_q[port].stream == 3'(stream)) begin
            add = add + 8'(loss_q[port].count);
            if (loss_q[port].full) add_full = add_full + 8'(loss_q[port].count);
            if (loss_valid_q[port] && loss_q[port].full) begin
              seen      = 1'b1;
              seen_slot = loss_q[port].slot;
            end
          end
        end
        stream_add[stream] <= add;
        full_add[stream]   <= add_full;
        full_seen[stream]  <= seen;
        full_slot[stream]  <= seen_slot;
      end
      total_full = '0;
      for (int port = 0; port < PORTS; port++)
        if (loss_q[port].full) total_full = total_full + 10'(loss_q[port].count);
      overflow_add <= total_full;

      any  = 1'b0;
      slot = '0;
      for (int port = PORTS - 1; port >= 0; port--)
        if (loss_valid_q[port]) begin
          any  = 1'b1;
          slot = loss_q[port].slot;
        end
      last_any  <= any;
      last_slot <= slot;
      for (int stream = 0; stream < 7; stream++) begin
        logic hit;
        hit = 1'b0;
        for (int port = 0; port < PORTS; port++)
          if (loss_valid_q[port] && loss_q[port].slot == slot &&
              loss_q[port].stream == 3'(stream))
            hit = 1'b1;
        last_streams[stream] <= hit;
      end
      last_full <= 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (loss_valid_q[port] && loss_q[port].slot == slot && loss_q[port].full)
          last_full <= 1'b1;
    end
  end

  // Counters
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped   <= '0;
      overflow  <= '0;
      drop_last <= '0;
    end else begin
      for (int stream = 0; stream < 8; stream++)
        dropped[stream] <= dropped[stream] + 32'(stream_add[stream]);
      overflow <= overflow + 32'(overflow_add);
      if (last_any) begin
        if (drop_last[31] && drop_last[7:0] == last_slot) begin
          drop_last[14:8] <= drop_last[14:8] | last_streams;
          drop_last[15]   <= drop_last[15] | last_full;
        end else begin
          drop_last <= {1'b1, 15'd0, last_full, last_streams, last_slot};
        end
      end
    end
  end

  // Open loss counts per stream, closed into a pending mark once the FIFO
  // of the stream has room again or another slot of the stream loses words.
  // A loss of a third slot while the mark of the first still waits is added
  // to the open count of the second.
  mark_t [6:0] open_loss;

  always_comb begin
    for (int stream = 0; stream < 7; stream++) begin
      logic room;
      room = ready_core && (stream < 4 ? in_space : out_space);
      loss_new[stream] = open_loss[stream];
      loss_set[stream] = open_loss[stream].valid && !mark_pending[stream].valid &&
                         (full_seen[stream] ? full_slot[stream] != open_loss[stream].slot : room);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_loss <= '0;
    end else begin
      for (int stream = 0; stream < 7; stream++) begin
        if (loss_set[stream] && !full_seen[stream])
          open_loss[stream] <= '0;
        else if (full_seen[stream] && (loss_set[stream] || !open_loss[stream].valid))
          open_loss[stream] <= '{valid: 1'b1, slot: full_slot[stream],
                                 count: 32'(full_add[stream])};
        else if (full_seen[stream])
          open_loss[stream].count <= open_loss[stream].count + 32'(full_add[stream]);
      end
    end
  end

endmodule

// ============================================================================
// Staging queue with two pushes a cycle
// ============================================================================
/* verilator lint_off DECLFILENAME */
module trace_stage #(
  parameter int WIDTH = 144,
  parameter int DEPTH = 4
) (
/* verilator lint_on DECLFILENAME */
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_a,
  input  logic             push_b,
  input  logic [WIDTH-1:0] data_even,
  input  logic [WIDTH-1:0] data_odd,
  output logic             odd_a,
  output logic             lost_a,
  output logic             lost_b,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS:0]   used;
  logic [INDEX_BITS:0]   free;
  logic                  take_a, take_b;
  logic [INDEX_BITS-1:0] slot_a, slot_b;

  assign head_valid = used != '0;
  assign head_data  = storage[head];

  // A pop frees its place only for the next cycle, so the grant of the
  // input FIFO does not reach the storage enables in one cycle.
  assign free   = (INDEX_BITS+1)'(DEPTH) - used;
  assign take_a = push_a && free != '0;
  assign take_b = push_b && take_a && free >= (INDEX_BITS+1)'(2);
  assign lost_a = push_a && !take_a;
  assign lost_b = push_b && !take_b;
  assign slot_a = head + INDEX_BITS'(used);
  assign slot_b = slot_a + 1'b1;
  assign odd_a  = slot_a[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      used <= '0;
    end else begin
      if (pop && head_valid) head <= head + 1'b1;
      used <= used + (INDEX_BITS+1)'(take_a) + (INDEX_BITS+1)'(take_b)
                   - (INDEX_BITS+1)'(pop && head_valid);
    end
  end

  // The two pushes fill neighbouring places, so every place takes the word
  // of its own parity and needs no select of its own.
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if ((take_a && slot_a == INDEX_BITS'(index)) || (take_b && slot_b == INDEX_BITS'(index)))
        storage[index] <= (index % 2 == 1) ? data_odd : data_even;
    end
  end

endmodule

// ============================================================================
// Staging queue of entries that wait for their slot decision
// ============================================================================
/* verilator lint_off DECLFILENAME */
module trace_decide_stage #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
/* verilator lint_on DECLFILENAME */
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [3:0]       push_seq,
  input  logic             push_known,
  input  logic             push_on,
  input  logic             start,
  input  logic [3:0]       start_seq,
  input  logic             start_on,
  output logic             lost,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_known,
  output logic             head_on
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [DEPTH-1:0][3:0] seq;
  logic [DEPTH-1:0]      known;
  logic [DEPTH-1:0]      on;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS:0]   used;
  logic                  take;
  logic                  leave;
  logic [INDEX_BITS-1:0] tail;

  assign head_valid = used != '0;
  assign head_data  = storage[head];
  assign head_known = known[head];
  assign head_on    = on[head];

  // A pop frees its place for a push of the same cycle
  assign leave = pop && head_valid;
  assign take  = push && (used != (INDEX_BITS+1)'(DEPTH) || leave);
  assign lost  = push && !take;
  assign tail  = head + INDEX_BITS'(used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      used  <= '0;
      seq   <= '0;
      known <= '0;
      on    <= '0;
    end else begin
      if (leave) head <= head + 1'b1;
      used <= used + (INDEX_BITS+1)'(take) - (INDEX_BITS+1)'(leave);

      // Free places are written too, which is harmless because a push
      // overwrites all three fields.
      for (int index = 0; index < DEPTH; index++) begin
        if (take && tail == INDEX_BITS'(index)) begin
          seq[index]   <= push_seq;
          known[index] <= push_known;
          on[index]    <= push_on;
        end else if (start && !known[index] && seq[index] == start_seq) begin
          known[index] <= 1'b1;
          on[index]    <= start_on;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++)
      if (take && tail == INDEX_BITS'(index)) storage[index] <= push_data;
  end

endmodule

// ============================================================================
// Asynchronous FIFO, Gray pointers, show-ahead read
// ============================================================================
/* verilator lint_off DECLFILENAME */
module trace_fifo #(
  parameter int WIDTH       = 144,
  parameter int ADDR_BITS   = 11,
  parameter bit DISTRIBUTED = 0,
  parameter int DEEP_LEVEL  = 1 << (ADDR_BITS - 1)
) (
/* verilator lint_on DECLFILENAME */
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_space,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_deep,
  output logic             rd_stored
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] binary;
    for (int i = 0; i <= ADDR_BITS; i++)
      binary[i] = ^(value >> i);
    return binary;
  endfunction

  logic [ADDR_BITS:0] wr_ptr, wr_gray, rd_ptr, rd_gray;
  logic [ADDR_BITS:0] rd_gray_meta, rd_gray_at_wr, wr_gray_meta, wr_gray_at_rd;
  logic [ADDR_BITS:0] rd_ptr_at_wr, wr_ptr_at_rd;
  logic [ADDR_BITS:0] wr_used, rd_used;
  logic [ADDR_BITS-1:0] rd_addr;

  // Write side. The space flag is registered and keeps three places free,
  // one for the write of the cycle it was computed in and one for a write
  // already on its way from a registered arbiter. Each synchronized pointer
  // is converted to binary in a register of its own, which only delays what
  // the other side sees.
  assign wr_used  = wr_ptr - rd_ptr_at_wr;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr        <= '0;
      wr_gray       <= '0;
      rd_gray_meta  <= '0;
      rd_gray_at_wr <= '0;
      rd_ptr_at_wr  <= '0;
      wr_space      <= 1'b0;
    end else begin
      rd_ptr_at_wr  <= from_gray(rd_gray_at_wr);
      wr_space      <= wr_used < (ADDR_BITS + 1)'(DEPTH - 3);
      if (wr_en) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= to_gray(wr_ptr + 1'b1);
      end
      rd_gray_meta  <= rd_gray;
      rd_gray_at_wr <= rd_gray_meta;
    end
  end

  // Read side. The LUT RAM variant fetches into its output register when the
  // head is taken. The block RAM variant reads the head address in every
  // cycle instead, so no enable or address of its blocks depends on the
  // reader's pop in the same cycle: the pop only moves the pointer, and the
  // entry after it shows two cycles later. An entry can so be taken in every
  // third cycle, 41.7 M entries/s, above the writer's pace.
  assign rd_used   = wr_ptr_at_rd - rd_ptr;
  assign rd_stored = rd_valid || rd_ptr != wr_ptr_at_rd;
  assign rd_addr   = rd_ptr[ADDR_BITS-1:0];

  if (DISTRIBUTED) begin : g_lut
    (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];
    logic fetch;

    assign fetch = rd_ptr != wr_ptr_at_rd && (!rd_valid || rd_pop);

    always_ff @(posedge wr_clk) begin
      if (wr_en) storage[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) rd_data <= storage[rd_addr];
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        rd_ptr   <= '0;
        rd_gray  <= '0;
        rd_valid <= 1'b0;
      end else begin
        if (fetch) begin
          rd_ptr  <= rd_ptr + 1'b1;
          rd_gray <= to_gray(rd_ptr + 1'b1);
        end
        if (fetch)       rd_valid <= 1'b1;
        else if (rd_pop) rd_valid <= 1'b0;
      end
    end
  end else begin : g_block
    // Each slice is one block RAM as deep as the FIFO, so the read word
    // needs no depth select behind the RAM outputs. The RAM outputs are
    // registered before they leave, because a block RAM output takes 4.3 ns
    // and the RAMs spread over the EBR rows.
    localparam int SLICE_BITS = (DEPTH <= 512) ? 36 : (DEPTH <= 1024) ? 18 :
                                (DEPTH <= 2048) ? 9 : 4;
    localparam int SLICES     = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

    logic [SLICES*SLICE_BITS-1:0] write_word;
    logic [SLICES*SLICE_BITS-1:0] read_word;
    logic                         taken;
    logic                         read_valid;

    assign write_word = (SLICES*SLICE_BITS)'(wr_data);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      (* ram_style = "block" *) logic [SLICE_BITS-1:0] storage [DEPTH];

      always_ff @(posedge wr_clk) begin
        if (wr_en) storage[wr_ptr[ADDR_BITS-1:0]] <= write_word[slice*SLICE_BITS +: SLICE_BITS];
      end

      always_ff @(posedge rd_clk) begin
        read_word[slice*SLICE_BITS +: SLICE_BITS] <= storage[rd_addr];
      end
    end

    always_ff @(posedge rd_clk) begin
      rd_data <= read_word[WIDTH-1:0];
    end

    // The pointer names the head entry, which stays in the RAM until taken.
    // The output shows the entry read at the pointer of two cycles before,
    // so it is valid only when no entry was taken in either cycle.
    assign taken = rd_pop && rd_valid;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        rd_ptr     <= '0;
        rd_gray    <= '0;
        read_valid <= 1'b0;
        rd_valid   <= 1'b0;
      end else begin
        if (taken) begin
          rd_ptr  <= rd_ptr + 1'b1;
          rd_gray <= to_gray(rd_ptr + 1'b1);
        end
        read_valid <= rd_ptr != wr_ptr_at_rd && !taken;
        rd_valid   <= read_valid && !taken;
      end
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_deep       <= 1'b0;
      wr_gray_meta  <= '0;
      wr_gray_at_rd <= '0;
      wr_ptr_at_rd  <= '0;
    end else begin
      wr_ptr_at_rd  <= from_gray(wr_gray_at_rd);
      rd_deep       <= rd_used > (ADDR_BITS + 1)'(DEEP_LEVEL);
      wr_gray_meta  <= wr_gray;
      wr_gray_at_rd <= wr_gray_meta;
    end
  end

endmodule
