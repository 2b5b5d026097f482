// ============================================================================
// link_rx_deskew.sv : lane FIFOs and deskew on the training counter
// ============================================================================

module link_rx_deskew #(
  parameter int LANES = 10
) (
  input  logic               rx_sclk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               enable,
  input  logic [LANES-1:0]   char_valid,
  input  logic [9*LANES-1:0] char_data,
  output logic               beat_valid,
  output logic [9*LANES-1:0] beat_data,
  output logic               aligned,
  output logic               overflow
);

  // --------------------------------------------------------------------------
  // Lane FIFOs, 16 characters each
  // --------------------------------------------------------------------------
  logic [LANES-1:0]   pop;
  logic [LANES-1:0]   not_empty;
  logic [LANES-1:0]   two_ready;
  logic [LANES-1:0]   full;
  logic [9*LANES-1:0] head;

  // Each FIFO keeps its fill level in a register, so its flags are read
  // from a few register bits instead of a compare of the two pointers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:0] memory [16];
    logic [3:0] write_ptr;
    logic [3:0] read_ptr;
    logic [4:0] level;
    logic       push;

    assign push = char_valid[lane] && !full[lane];

    always_ff @(posedge rx_sclk) begin
      if (enable && push) memory[write_ptr] <= char_data[9*lane +: 9];
    end

    always_ff @(posedge rx_sclk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        level     <= '0;
      end else if (restart || !enable) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        level     <= '0;
      end else begin
        if (push)      write_ptr <= write_ptr + 4'd1;
        if (pop[lane]) read_ptr  <= read_ptr + 4'd1;
        if (push && !pop[lane])      level <= level + 5'd1;
        else if (!push && pop[lane]) level <= level - 5'd1;
      end
    end

    assign not_empty[lane]   = (level != 5'd0);
    assign two_ready[lane]   = (level[4:1] != 4'd0);
    assign full[lane]        = level[4];
    assign head[9*lane +: 9] = memory[read_ptr];
  end

  // --------------------------------------------------------------------------
  // Deskew
  // --------------------------------------------------------------------------
  // Lanes are compared with lane 0. If any lane leads lane 0, every lane that
  // does not lead pops; otherwise the lanes that trail pop. A search round
  // takes four cycles: the heads are taken into registers, compared, turned
  // into a pop choice and popped, so the heads hold still from the first
  // cycle to the last and no compare follows a LUT RAM read in the same
  // cycle.
  //
  // Once aligned, a beat pops from a register set in the cycle before, and
  // never in two cycles running, which the speed bridge relies on. The
  // decision reads a readiness flag per lane that was registered one more
  // cycle back. A lane that popped in that cycle must have held two
  // characters and any other lane one, so it still has one when it pops.
  logic [LANES-1:0] lane_ok;
  logic             all_ready;
  logic             pop_q;
  logic [1:0]       search_step;
  logic             ready_q;
  logic [7:0]       heads_q [LANES];
  logic [LANES-1:0] ahead;
  logic [LANES-1:0] behind;
  logic [LANES-1:0] ahead_q;
  logic [LANES-1:0] behind_q;
  logic [LANES-1:0] choice_q;
  logic             settled_q;
  logic             search_pop;

  assign all_ready  = &lane_ok;
  assign search_pop = !aligned && search_step == 2'd3 && ready_q;
  assign pop        = {LANES{pop_q}} | ({LANES{search_pop}} & choice_q);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      behind[lane] = 1'(8'(heads_q[lane] - heads_q[0]) >> 7);
      ahead[lane]  = (heads_q[lane] != heads_q[0]) && !behind[lane];
    end
  end

  always_ff @(posedge rx_sclk) begin
    if (search_step == 2'd0)
      for (int lane = 0; lane < LANES; lane++) heads_q[lane] <= head[9*lane +: 8];
  end

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ok     <= '0;
      aligned     <= 1'b0;
      overflow    <= 1'b0;
      pop_q       <= 1'b0;
      search_step <= 2'd0;
      ready_q     <= 1'b0;
      ahead_q     <= '0;
      behind_q    <= '0;
      choice_q    <= '0;
      settled_q   <= 1'b0;
      beat_valid  <= 1'b0;
      beat_data   <= '0;
    end else if (restart || !enable) begin
      lane_ok     <= '0;
      aligned     <= 1'b0;
      overflow    <= 1'b0;
      pop_q       <= 1'b0;
      search_step <= 2'd0;
      ready_q     <= 1'b0;
      beat_valid  <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        lane_ok[lane] <= pop[lane] ? two_ready[lane] : not_empty[lane];
      pop_q       <= aligned && !pop_q && all_ready;
      search_step <= search_step + 2'd1;
      if (search_step == 2'd1) begin
        ready_q  <= all_ready;
        ahead_q  <= ahead;
        behind_q <= behind;
      end
      if (search_step == 2'd2) begin
        choice_q  <= (|ahead_q) ? ~ahead_q : behind_q;
        settled_q <= !(|ahead_q) && !(|behind_q);
      end
      beat_valid <= pop_q;
      if (pop_q) beat_data <= head;
      if (search_step == 2'd3 && ready_q && settled_q) aligned <= 1'b1;
      if (|(char_valid & full)) overflow <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge rx_sclk) begin
    if (enable && !restart) begin
      if (|(pop & ~not_empty)) $error("%m: a lane FIFO popped while empty");
      if (pop_q && beat_valid) $error("%m: beats in two cycles running");
    end
  end
`endif

endmodule
