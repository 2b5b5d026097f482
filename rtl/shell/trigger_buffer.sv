// ============================================================================
// trigger_buffer.sv : LLR input capture around a trigger
// ============================================================================

module trigger_buffer (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // LLR input of the subsystem, observed
  input  logic         in_valid,
  input  logic         in_ready,
  input  logic [127:0] in_llr,
  input  logic [4:0]   in_count,
  input  logic         in_sos,
  input  logic         in_eosym,
  input  logic [7:0]   in_slot,
  input  logic         in_abort,

  // Record output of the subsystem, observed
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic [2:0]   out_type,
  input  logic [7:0]   out_llr_byte0,

  input  logic         trace_ecc_failed,

  // Shell registers
  input  logic         trig_ctrl_write,
  input  logic         trig_pre_write,
  input  logic [23:0]  reg_wdata,
  output logic [31:0]  trig_ctrl,
  output logic [31:0]  trig_pre,
  output logic [31:0]  trig_status,
  output logic [31:0]  trig_window,

  // Bridge read port, rd_data valid two cycles after rd_en
  input  logic         rd_en,
  input  logic [13:0]  rd_addr,
  output logic [31:0]  rd_data
);

  localparam int ENTRIES    = 1536;
  localparam int BANK_DEPTH = 512;
  localparam int LAST       = ENTRIES - 1;

  localparam logic [2:0] TYPE_ABORT = 3'd5;

  localparam logic [2:0] SOURCE_SLOT  = 3'd1;
  localparam logic [2:0] SOURCE_ABORT = 3'd2;
  localparam logic [2:0] SOURCE_ECC   = 3'd3;
  localparam logic [2:0] SOURCE_HOST  = 3'd4;

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------
  logic        ctrl_arm;
  logic        ctrl_on_slot;
  logic        ctrl_on_abort;
  logic        ctrl_on_ecc;
  logic [7:0]  ctrl_slot;
  logic [7:0]  ctrl_cause;
  logic [10:0] pre_entries;
  logic        arm_write;
  logic        force_write;

  assign arm_write   = trig_ctrl_write && reg_wdata[0];
  assign force_write = trig_ctrl_write && reg_wdata[1];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctrl_arm      <= 1'b0;
      ctrl_on_slot  <= 1'b0;
      ctrl_on_abort <= 1'b0;
      ctrl_on_ecc   <= 1'b0;
      ctrl_slot     <= '0;
      ctrl_cause    <= '0;
      pre_entries   <= '0;
    end else begin
      if (trig_ctrl_write) begin
        ctrl_arm      <= reg_wdata[0];
        ctrl_on_slot  <= reg_wdata[2];
        ctrl_on_abort <= reg_wdata[3];
        ctrl_on_ecc   <= reg_wdata[4];
        ctrl_slot     <= reg_wdata[15:8];
        ctrl_cause    <= reg_wdata[23:16];
      end
      // Values above 1,535 are held at 1,535
      if (trig_pre_write)
        pre_entries <= reg_wdata[10:0] > 11'(LAST) ? 11'(LAST) : reg_wdata[10:0];
    end
  end

  assign trig_ctrl = {8'd0, ctrl_cause, ctrl_slot, 3'd0, ctrl_on_ecc, ctrl_on_abort,
                      ctrl_on_slot, 1'b0, ctrl_arm};
  assign trig_pre  = {21'd0, pre_entries};

  // --------------------------------------------------------------------------
  // Trigger sources
  // --------------------------------------------------------------------------
  logic       in_accept;
  logic       slot_hit;
  logic       abort_hit;
  logic       ecc_hit;
  logic       any_hit;
  logic [2:0] hit_source;

  assign in_accept = in_valid && in_ready;
  assign slot_hit  = ctrl_on_slot && in_accept && in_sos && in_slot == ctrl_slot;
  assign abort_hit = ctrl_on_abort && out_valid && out_ready && out_type == TYPE_ABORT &&
                     (ctrl_cause == 8'd0 || out_llr_byte0 == ctrl_cause);
  assign ecc_hit   = ctrl_on_ecc && trace_ecc_failed;
  assign any_hit   = force_write || slot_hit || abort_hit || ecc_hit;

  always_comb begin
    if (force_write)    hit_source = SOURCE_HOST;
    else if (slot_hit)  hit_source = SOURCE_SLOT;
    else if (abort_hit) hit_source = SOURCE_ABORT;
    else                hit_source = SOURCE_ECC;
  end

  // --------------------------------------------------------------------------
  // Capture window
  // --------------------------------------------------------------------------
  // filled counts entries since ARM up to the buffer size. post_left counts
  // the entries still to follow the trigger entry, and entry_pending is set
  // while the trigger entry itself is still to come.
  logic        armed;
  logic        triggered;
  logic        done;
  logic [2:0]  source;
  logic [10:0] write_index;
  logic [10:0] filled;
  logic [10:0] trigger_index;
  logic [10:0] post_left;
  logic        entry_pending;
  logic [10:0] window_oldest;
  logic [10:0] window_count;
  logic        abort_pending;

  logic        write_entry;
  logic        trigger;
  logic [10:0] preceding;
  logic        short_window;
  logic [10:0] kept_before;
  logic [10:0] oldest_offset;
  logic        last_written;

  assign write_entry   = armed && in_accept;
  assign trigger       = armed && !triggered && !arm_write && any_hit;
  assign preceding     = filled == 11'(ENTRIES) ? 11'(LAST) : filled;
  assign short_window  = preceding < pre_entries;
  assign kept_before   = short_window ? preceding : pre_entries;
  assign oldest_offset = write_index - kept_before;

  // The entry that this write completes the window with
  always_comb begin
    if (trigger)
      last_written = write_entry && (short_window || pre_entries == 11'(LAST));
    else if (triggered && entry_pending)
      last_written = write_entry && post_left == '0;
    else
      last_written = triggered && write_entry && post_left == 11'd1;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed         <= 1'b0;
      triggered     <= 1'b0;
      done          <= 1'b0;
      source        <= '0;
      write_index   <= '0;
      filled        <= '0;
      trigger_index <= '0;
      post_left     <= '0;
      entry_pending <= 1'b0;
      window_oldest <= '0;
      window_count  <= '0;
      abort_pending <= 1'b0;
    end else begin
      // in_abort marks the next entry, also one in the same cycle as a word
      if (in_abort)
        abort_pending <= 1'b1;
      else if (in_accept)
        abort_pending <= 1'b0;

      if (arm_write) begin
        armed         <= 1'b1;
        triggered     <= 1'b0;
        done          <= 1'b0;
        source        <= '0;
        write_index   <= '0;
        filled        <= '0;
        entry_pending <= 1'b0;
        window_oldest <= '0;
        window_count  <= '0;
      end else begin
        if (write_entry) begin
          write_index <= write_index == 11'(LAST) ? '0 : write_index + 1'b1;
          if (filled != 11'(ENTRIES))
            filled <= filled + 1'b1;
        end

        if (trigger) begin
          triggered     <= 1'b1;
          source        <= hit_source;
          trigger_index <= write_index;
          entry_pending <= !write_entry;
          post_left     <= short_window ? '0 : 11'(LAST) - pre_entries;
          window_oldest <= write_index < kept_before ? oldest_offset + 11'(ENTRIES)
                                                     : oldest_offset;
          window_count  <= short_window ? preceding + 1'b1 : 11'(ENTRIES);
        end else if (triggered && write_entry) begin
          if (entry_pending)
            entry_pending <= 1'b0;
          else
            post_left <= post_left - 1'b1;
        end

        if (last_written) begin
          armed <= 1'b0;
          done  <= 1'b1;
        end
      end
    end
  end

  assign trig_status = {5'd0, trigger_index, 9'd0, source, 1'b0, done, triggered, armed};
  assign trig_window = done ? {5'd0, window_count, 5'd0, window_oldest} : '0;

  // --------------------------------------------------------------------------
  // Storage, three banks of 512 entries
  // --------------------------------------------------------------------------
  // An entry is {abort, slot, count, eosym, sos, 16 LLRs}, 144 bits, so each
  // bank maps to four 512 x 36 block RAMs.
  logic [143:0] write_word;
  logic [1:0]   write_bank;
  logic [1:0]   read_bank;
  logic [8:0]   read_offset;
  logic [2:0][143:0] bank_data;
  logic [1:0]   read_bank_q;
  logic [2:0]   read_word_q;
  logic         read_q;

  assign write_word = {abort_pending, in_slot, in_count, in_eosym, in_sos, in_llr};
  assign write_bank = write_index[10:9];

  // Entry addresses from 1,536 to 2,047 wrap to the start of the buffer
  assign read_bank   = rd_addr[13:12] == 2'd3 ? 2'd0 : rd_addr[13:12];
  assign read_offset = rd_addr[11:3];

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic [143:0] memory [BANK_DEPTH];
    logic [143:0] data_q;

    always_ff @(posedge clk_core) begin
      if (write_entry && write_bank == 2'(b))
        memory[write_index[8:0]] <= write_word;
      if (rd_en)
        data_q <= memory[read_offset];
    end

    assign bank_data[b] = data_q;
  end

  // --------------------------------------------------------------------------
  // Read word
  // --------------------------------------------------------------------------
  logic [143:0] read_entry;
  logic [31:0]  read_word;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_q      <= 1'b0;
      read_bank_q <= '0;
      read_word_q <= '0;
    end else begin
      read_q <= rd_en;
      if (rd_en) begin
        read_bank_q <= read_bank;
        read_word_q <= rd_addr[2:0];
      end
    end
  end

  assign read_entry = bank_data[read_bank_q];

  always_comb begin
    unique case (read_word_q)
      3'd0:    read_word = {15'd0, read_entry[143:135], 1'b0, read_entry[134:128]};
      3'd1:    read_word = read_entry[31:0];
      3'd2:    read_word = read_entry[63:32];
      3'd3:    read_word = read_entry[95:64];
      3'd4:    read_word = read_entry[127:96];
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      rd_data <= '0;
    else if (read_q)
      rd_data <= read_word;
  end

endmodule
