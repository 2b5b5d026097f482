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
  logic [LANES-1:0]   full;
  logic [9*LANES-1:0] head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:0] memory [16];
    logic [4:0] write_ptr;
    logic [4:0] read_ptr;

    always_ff @(posedge rx_sclk) begin
      if (enable && char_valid[lane] && !full[lane])
        memory[write_ptr[3:0]] <= char_data[9*lane +: 9];
    end

    always_ff @(posedge rx_sclk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
      end else if (restart || !enable) begin
        write_ptr <= '0;
        read_ptr  <= '0;
      end else begin
        if (char_valid[lane] && !full[lane]) write_ptr <= write_ptr + 5'd1;
        if (pop[lane])                       read_ptr  <= read_ptr + 5'd1;
      end
    end

    assign not_empty[lane]      = (write_ptr != read_ptr);
    assign full[lane]           = (write_ptr[3:0] == read_ptr[3:0]) && (write_ptr[4] != read_ptr[4]);
    assign head[9*lane +: 9]    = memory[read_ptr[3:0]];
  end

  // --------------------------------------------------------------------------
  // Deskew
  // --------------------------------------------------------------------------
  // Lanes are compared with lane 0. If any lane leads lane 0, every lane that
  // does not lead pops; otherwise the lanes that trail pop. The search takes
  // the heads into registers in one cycle, compares them in the next and
  // pops in the third, so the heads hold still from the first to the third,
  // and no compare follows a LUT RAM read in the same cycle. Beats leave at
  // most every other cycle, which the speed bridge relies on. Once aligned,
  // the readiness of all lanes is taken from a register: the cycle after a
  // pop never pops, and writes only make a lane more ready, so the
  // registered value is never wrong when used.
  logic             all_ready;
  logic             popped_last;
  logic [1:0]       search_step;
  logic             ready_q;
  logic             all_ready_q;
  logic [7:0]       heads_q [LANES];
  logic [LANES-1:0] ahead;
  logic [LANES-1:0] behind;
  logic [LANES-1:0] ahead_q;
  logic [LANES-1:0] behind_q;

  assign all_ready = &not_empty;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] difference;
      difference   = heads_q[lane] - heads_q[0];
      ahead[lane]  = (difference != 8'd0) && !difference[7];
      behind[lane] = difference[7];
    end
    pop = '0;
    if (enable && !restart) begin
      if (aligned) begin
        if (all_ready_q && !popped_last) pop = '1;
      end else if (search_step == 2'd2 && ready_q) begin
        pop = (|ahead_q) ? ~ahead_q : behind_q;
      end
    end
  end

  always_ff @(posedge rx_sclk) begin
    if (search_step == 2'd0)
      for (int lane = 0; lane < LANES; lane++) heads_q[lane] <= head[9*lane +: 8];
  end

  always_ff @(posedge rx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      overflow    <= 1'b0;
      popped_last <= 1'b0;
      search_step <= 2'd0;
      ready_q     <= 1'b0;
      all_ready_q <= 1'b0;
      ahead_q     <= '0;
      behind_q    <= '0;
      beat_valid  <= 1'b0;
      beat_data   <= '0;
    end else if (restart || !enable) begin
      aligned     <= 1'b0;
      overflow    <= 1'b0;
      popped_last <= 1'b0;
      search_step <= 2'd0;
      ready_q     <= 1'b0;
      all_ready_q <= 1'b0;
      beat_valid  <= 1'b0;
    end else begin
      all_ready_q <= all_ready;
      popped_last <= |pop;
      search_step <= (search_step == 2'd2) ? 2'd0 : search_step + 2'd1;
      if (search_step == 2'd0) ready_q <= all_ready;
      if (search_step == 2'd1) begin
        ahead_q  <= ahead;
        behind_q <= behind;
      end
      beat_valid <= aligned && (&pop);
      if (aligned && (&pop)) beat_data <= head;
      if (search_step == 2'd2 && ready_q && !(|ahead_q) && !(|behind_q)) aligned <= 1'b1;
      if (|(char_valid & full)) overflow <= 1'b1;
    end
  end

endmodule
