// ============================================================================
// trace_writer.sv : trace groups into the SDRAM ring, memory reads
// ============================================================================

module trace_writer #(
  parameter int RING_WORDS     = 1 << 24,
  parameter int READ_FIFO_BITS = 5
) (
  input  logic         clk_sdram,
  input  logic         rst_sdram_n,

  // Trace capture read port, show-ahead
  input  logic         ent_valid,
  output logic         ent_ready,
  input  logic [15:0]  ent_tag,
  input  logic [127:0] ent_data,
  input  logic         fifo_idle,
  input  logic         fifo_urgent,

  // SDRAM controller request port
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [23:0]  req_addr,
  output logic [31:0]  req_wdata,
  input  logic         rsp_valid,
  input  logic [31:0]  rsp_rdata,
  input  logic         ctrl_ready,
  output logic         sdram_ready,

  // Core side
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         restart,
  output logic         status_ready,
  output logic         status_wrapped,
  output logic         status_idle,
  output logic [23:0]  status_pointer,

  // Memory read, core side
  input  logic         read_start,
  input  logic [23:0]  read_address,
  input  logic [11:0]  read_length,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [31:0]  read_data
);

  localparam int RING_BITS  = $clog2(RING_WORDS);
  localparam int PAGE_WORDS = 512;
  localparam int READ_DEPTH = 1 << READ_FIFO_BITS;

  initial begin
    if (RING_WORDS != (1 << RING_BITS) || RING_WORDS < PAGE_WORDS || RING_BITS > 24)
      $fatal(1, "trace_writer: RING_WORDS %0d is not a power of two from 512 to 2^24", RING_WORDS);
  end

  // ==========================================================================
  // Resets of the crossing logic
  // ==========================================================================
  // The read path and the status crossing restart with either domain, so no
  // toggle or pointer is left behind on one side.
  logic rst_both_n;
  logic rst_link_sdram_n;
  logic rst_link_core_n;
  logic core_up_async;
  logic core_up;

  assign rst_both_n = rst_sdram_n & rst_core_n;

  link_reset_sync u_link_reset_sdram (.clk(clk_sdram), .rst_n(rst_both_n), .rst_sync_n(rst_link_sdram_n));
  link_reset_sync u_link_reset_core  (.clk(clk_core),  .rst_n(rst_both_n), .rst_sync_n(rst_link_core_n));

  // A core reset ends the read in flight. The second stage makes the level
  // synchronous to clk_sdram in both directions.
  link_reset_sync u_core_up_async (.clk(clk_sdram), .rst_n(rst_both_n), .rst_sync_n(core_up_async));
  link_sync       u_core_up (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(core_up_async), .q(core_up));

  // ==========================================================================
  // Group assembly
  // ==========================================================================
  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_PAIR,
    WRITE_HEADER,
    WRITE_PAYLOAD,
    WRITE_FILL
  } write_state_t;

  write_state_t            write_state;
  logic [RING_BITS-1:0]    pointer;
  logic                    wrapped;
  logic [15:0]             tag_a;
  logic [255:0]            payload;
  logic [3:0]              payload_left;
  logic                    fits_one;
  logic                    fits_two;
  logic                    write_offer;
  logic [31:0]             write_word;
  logic                    write_push;
  logic                    write_grant;
  logic                    pair_b;
  logic                    restart_sdram;
  logic                    writer_idle;
  logic [5:0]              pair_wait;
  logic                    grant_valid;
  logic                    grant_write;
  logic [23:0]             grant_addr;
  logic [31:0]             grant_wdata;
  logic                    slice_ready;
  logic                    spare_valid;
  logic                    spare_write;
  logic [23:0]             spare_addr;
  logic [31:0]             spare_wdata;
  logic [55:0]             queue_entry [2];
  logic [1:0]              queue_count;
  logic                    queue_room;
  logic                    queue_valid;
  logic                    queue_write;
  logic                    queue_read;
  logic [55:0]             queue_head;
  logic                    stage_valid;
  logic                    stage_take;
  logic                    stage_open;
  logic                    page_end;
  logic [15:0]             stage_tag;
  logic [127:0]            stage_data;
  logic                    fits_one_next;
  logic                    fits_two_next;
  logic                    start_now;
  logic                    start_next;
  logic                    start_page;

  // The controller's ready rises once after its power-up sequence and falls
  // only with the SDRAM reset, which resets the writer too. A copy next to
  // the writer keeps the controller's register off the entry handshake.
  logic ctrl_up;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) ctrl_up <= 1'b0;
    else              ctrl_up <= ctrl_ready;
  end

  // Room left in the page for a group of one or two entries, at the pointer
  // (fits_one, fits_two) and at the word after it (fits_one_next,
  // fits_two_next), and the last word of a page (page_end). The flags are
  // registers that follow the pointer, so the
  // entry handshake of the trace capture and the start of a group behind
  // the last word of the one before start from registers: a write moves
  // the pointer by one, and a pointer at the page end wraps to a page start.
  logic fits_one_step;
  logic fits_two_step;
  logic fits_one_next_step;
  logic fits_two_next_step;

  assign fits_one_step      = pointer[8:0] <= 9'(PAGE_WORDS - 6) || &pointer[8:0];
  assign fits_two_step      = pointer[8:0] <= 9'(PAGE_WORDS - 10) || &pointer[8:0];
  assign fits_one_next_step = pointer[8:0] <= 9'(PAGE_WORDS - 7) || pointer[8:1] == 8'hFF;
  assign fits_two_next_step = pointer[8:0] <= 9'(PAGE_WORDS - 11) || pointer[8:1] == 8'hFF;

  // Entry A of the next group waits in a stage register, taken while the
  // writer is idle or writes the words of the group before. A group then
  // starts from the stage in the cycle after the last word of the one
  // before, or after an idle cycle, so a dense stream keeps the writer at
  // one word a cycle. An entry is taken into the stage only while no group
  // waits for its entry B.
  // The stage loads the offered entry in every cycle in which it may take
  // one, so its enables do not wait on the entry's valid flag.
  assign stage_open = ctrl_up && !stage_valid
                   && (write_state == WRITE_IDLE || write_state == WRITE_PAYLOAD
                       || write_state == WRITE_FILL);
  assign stage_take = stage_open && ent_valid;

  // Start of a group from the stage: from idle with room at the pointer,
  // behind the last payload word with room at the word after it, or behind
  // the last filler word of a page
  assign start_now  = write_state == WRITE_IDLE && stage_valid && ctrl_up && fits_one;
  assign start_next = write_state == WRITE_PAYLOAD && write_push && payload_left == 4'd1
                   && stage_valid && fits_one_next;
  assign start_page = write_state == WRITE_FILL && write_push && page_end && stage_valid;

  // B joins the group if it waits as the header is issued and both entries
  // fit in the page. The header waits up to 64 cycles for a B that has not
  // come yet.
  assign pair_b = ent_valid && fits_two;

  always_comb begin
    write_offer = 1'b0;
    write_word  = '0;
    ent_ready   = stage_take;
    unique case (write_state)
      WRITE_HEADER: begin
        write_offer = 1'b1;
        write_word  = {pair_b ? ent_tag : 16'd0, tag_a};
        ent_ready   = write_push && pair_b;
      end
      WRITE_PAYLOAD: begin
        write_offer = 1'b1;
        write_word  = payload[31:0];
      end
      WRITE_FILL:
        write_offer = 1'b1;
      default: ;
    endcase
  end

  assign writer_idle = write_state == WRITE_IDLE && !stage_valid && queue_count == 0 && !(grant_valid && grant_write)
                     && !(spare_valid && spare_write) && !(req_valid && req_write);

  // ==========================================================================
  // Word queue
  // ==========================================================================
  // Words and their ring addresses wait in a two-entry queue between the
  // group assembly and the request arbitration. The assembly moves on its
  // own push and the queue's registered room, so the grant, which waits on
  // the controller side, never reaches the 256 payload enables next to the
  // trace capture.

  assign write_push  = write_offer && ctrl_up && queue_room;
  assign queue_head  = queue_entry[queue_read];

  always_ff @(posedge clk_sdram) begin
    if (write_push) queue_entry[queue_write] <= {24'(pointer), write_word};
  end

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      queue_count <= '0;
      queue_room  <= 1'b1;
      queue_valid <= 1'b0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(write_push) - 2'(write_grant);
      queue_room  <= (queue_count + 2'(write_push) - 2'(write_grant)) <= 2'd1;
      queue_valid <= (queue_count + 2'(write_push) - 2'(write_grant)) != 2'd0;
      if (write_push)  queue_write <= !queue_write;
      if (write_grant) queue_read  <= !queue_read;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_sdram) begin
    if (write_grant && queue_count == 0)
      $error("%m: write granted from an empty word queue");
    if (write_push && queue_count == 2'd2 && !write_grant)
      $error("%m: word pushed into a full queue");
  end
`endif

  link_pulse_sync u_restart (
    .src_clk   (clk_core),
    .src_rst_n (rst_link_core_n),
    .src_pulse (restart),
    .dst_clk   (clk_sdram),
    .dst_rst_n (rst_link_sdram_n),
    .dst_pulse (restart_sdram)
  );

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      write_state  <= WRITE_IDLE;
      pointer      <= '0;
      wrapped      <= 1'b0;
      tag_a        <= '0;
      payload      <= '0;
      payload_left <= '0;
      pair_wait    <= '0;
      fits_one     <= 1'b1;
      fits_two     <= 1'b1;
      fits_one_next <= 1'b1;
      fits_two_next <= 1'b1;
      page_end     <= 1'b0;
      stage_valid  <= 1'b0;
    end else begin
      if (stage_take)
        stage_valid <= 1'b1;
      else if (start_now || start_next || start_page)
        stage_valid <= 1'b0;

      unique case (write_state)
        WRITE_IDLE: begin
          if (stage_valid && ctrl_up)
            write_state <= fits_one ? (fits_two && !ent_valid ? WRITE_PAIR : WRITE_HEADER)
                                    : WRITE_FILL;
        end

        WRITE_PAIR: begin
          pair_wait <= pair_wait + 6'd1;
          if (ent_valid || &pair_wait) write_state <= WRITE_HEADER;
        end

        WRITE_HEADER: begin
          if (write_push) begin
            if (pair_b) payload[255:128] <= ent_data;
            payload_left <= pair_b ? 4'd8 : 4'd4;
            write_state  <= WRITE_PAYLOAD;
          end
        end

        WRITE_PAYLOAD: begin
          if (write_push) begin
            payload      <= {32'd0, payload[255:32]};
            payload_left <= payload_left - 4'd1;
            if (payload_left == 4'd1) begin
              if (!stage_valid)
                write_state <= WRITE_IDLE;
              else if (fits_one_next)
                write_state <= fits_two_next && !ent_valid ? WRITE_PAIR : WRITE_HEADER;
              else
                write_state <= WRITE_FILL;
            end
          end
        end

        WRITE_FILL: begin
          if (write_push && page_end)
            write_state <= !stage_valid ? WRITE_IDLE : !ent_valid ? WRITE_PAIR : WRITE_HEADER;
        end

        default: write_state <= WRITE_IDLE;
      endcase

      // A group starts with entry A from the stage
      if (start_now || start_next || start_page) begin
        tag_a          <= stage_tag;
        payload[127:0] <= stage_data;
        pair_wait      <= '0;
      end

      // Ring pointer
      if (write_push) begin
        pointer <= pointer + 1'b1;
        if (&pointer) wrapped <= 1'b1;
      end

      // RESTART is checked for ENABLE 0 on the core side and for an idle
      // writer here, and is otherwise dropped. An idle writer offers no
      // word, so no write moves the pointer then.
      if (restart_sdram && fifo_idle && writer_idle) begin
        pointer <= '0;
        wrapped <= 1'b0;
      end

      // Page room of the pointer's next value
      if (restart_sdram && fifo_idle && writer_idle) begin
        fits_one      <= 1'b1;
        fits_two      <= 1'b1;
        fits_one_next <= 1'b1;
        fits_two_next <= 1'b1;
        page_end      <= 1'b0;
      end else if (write_push) begin
        fits_one      <= fits_one_step;
        fits_two      <= fits_two_step;
        fits_one_next <= fits_one_next_step;
        fits_two_next <= fits_two_next_step;
        page_end      <= pointer[8:0] == 9'h1FE;
      end
    end
  end

  always_ff @(posedge clk_sdram) begin
    if (stage_open) begin
      stage_tag  <= ent_tag;
      stage_data <= ent_data;
    end
  end

  // ==========================================================================
  // Memory read issue
  // ==========================================================================
  logic                    read_request;
  logic [35:0]             read_request_data;
  logic                    read_active;
  logic [RING_BITS-1:0]    read_pointer;
  logic [11:0]             read_left;
  logic                    read_offer;
  logic                    read_grant;
  logic [READ_FIFO_BITS:0] outstanding;
  logic [READ_FIFO_BITS:0] stale;
  logic [READ_FIFO_BITS:0] fifo_used;
  logic                    fifo_push;

  link_handshake #(.WIDTH(36)) u_read_request (
    .src_clk   (clk_core),
    .src_rst_n (rst_link_core_n),
    .src_valid (read_start),
    .src_data  ({read_length, read_address}),
    .dst_clk   (clk_sdram),
    .dst_rst_n (rst_link_sdram_n),
    .dst_valid (read_request),
    .dst_data  (read_request_data)
  );

  // A read is issued only while its word is sure of a place in the FIFO,
  // counting words in the request register, in the controller and in the
  // FIFO as its write side last saw it. The offer is a register, so the
  // grants start from flags and no counter waits on core_up or on the room
  // sum. It leaves room for the grants of the two cycles that the count
  // lags, and it stays up for one cycle after core_up falls, which is
  // harmless because that grant is counted as stale.
  logic read_active_next;
  logic read_last;

  always_comb begin
    read_active_next = read_active;
    if (read_request && core_up)           read_active_next = read_request_data[35:24] != 12'd0;
    else if (!core_up)                     read_active_next = 1'b0;
    else if (read_grant && read_last)      read_active_next = 1'b0;
  end

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) read_offer <= 1'b0;
    else              read_offer <= read_active_next && core_up &&
                                    (outstanding + fifo_used) < (READ_FIFO_BITS + 1)'(READ_DEPTH - 3);
  end

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      read_active  <= 1'b0;
      read_pointer <= '0;
      read_left    <= '0;
      read_last    <= 1'b0;
    end else begin
      read_active <= read_active_next;
      if (read_request && core_up) begin
        read_pointer <= read_request_data[RING_BITS-1:0];
        read_left    <= read_request_data[35:24];
        read_last    <= read_request_data[35:24] == 12'd1;
      end else if (core_up && read_grant) begin
        read_pointer <= read_pointer + 1'b1;
        read_left    <= read_left - 12'd1;
        read_last    <= read_left == 12'd2;
      end
    end
  end

  // Responses of reads issued before a core reset are dropped
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      outstanding <= '0;
      stale       <= '0;
    end else begin
      outstanding <= outstanding + (READ_FIFO_BITS + 1)'(read_grant)
                                 - (READ_FIFO_BITS + 1)'(rsp_valid);
      if (!core_up)
        stale <= outstanding + (READ_FIFO_BITS + 1)'(read_grant)
                             - (READ_FIFO_BITS + 1)'(rsp_valid);
      else if (rsp_valid && stale != 0)
        stale <= stale - 1'b1;
    end
  end

  assign fifo_push = rsp_valid && core_up && stale == 0;

  // ==========================================================================
  // Request arbitration
  // ==========================================================================
  // The writer goes first while the input FIFO of the trace capture is more
  // than half full, and the two alternate by request otherwise.
  logic        slot_free;
  logic        last_read;
  logic        urgent;

  // The urgency flag comes from the far side of the trace capture, so the
  // grant takes a copy a cycle late, which only delays the priority change
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) urgent <= 1'b0;
    else              urgent <= fifo_urgent;
  end

  assign slot_free   = !grant_valid || slice_ready;
  assign write_grant = slot_free && ctrl_up && queue_valid
                     && (urgent || !read_offer || last_read);
  assign read_grant  = slot_free && ctrl_up && read_offer && !write_grant;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      grant_valid <= 1'b0;
      grant_write <= 1'b0;
      grant_addr  <= '0;
      grant_wdata <= '0;
      last_read   <= 1'b0;
    end else if (slot_free) begin
      grant_valid <= write_grant || read_grant;
      if (write_grant) begin
        grant_write <= 1'b1;
        grant_addr  <= queue_head[55:32];
        grant_wdata <= queue_head[31:0];
        last_read   <= 1'b0;
      end else if (read_grant) begin
        grant_write <= 1'b0;
        grant_addr  <= 24'(read_pointer);
        last_read   <= 1'b1;
      end
    end
  end

  // Request register slice
  // The controller's ready comes from the far side of the device, so the
  // grant takes its ready from the slice's own spare register instead. The
  // slice passes a request a cycle.
  assign slice_ready = !spare_valid;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= '0;
      req_wdata   <= '0;
      spare_valid <= 1'b0;
    end else if (!req_valid || req_ready) begin
      req_valid   <= spare_valid || grant_valid;
      req_write   <= spare_valid ? spare_write : grant_write;
      req_addr    <= spare_valid ? spare_addr  : grant_addr;
      req_wdata   <= spare_valid ? spare_wdata : grant_wdata;
      spare_valid <= 1'b0;
    end else if (grant_valid && slice_ready) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_sdram) begin
    if (slice_ready) begin
      spare_write <= grant_write;
      spare_addr  <= grant_addr;
      spare_wdata <= grant_wdata;
    end
  end

  assign sdram_ready = ctrl_up;

  // ==========================================================================
  // Read data toward the core
  // ==========================================================================
  trace_read_fifo #(.WIDTH(32), .ADDR_BITS(READ_FIFO_BITS)) u_read_fifo (
    .wr_clk   (clk_sdram),
    .wr_rst_n (rst_link_sdram_n),
    .wr_en    (fifo_push),
    .wr_data  (rsp_rdata),
    .wr_used  (fifo_used),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_link_core_n),
    .rd_en    (read_ready),
    .rd_valid (read_valid),
    .rd_data  (read_data)
  );

  // ==========================================================================
  // Status toward the core
  // ==========================================================================
  logic [26:0] status_sdram;
  logic [26:0] status_core;
  logic        status_update;

  assign status_sdram = {fifo_idle && writer_idle, wrapped, ctrl_ready, 24'(pointer)};

  link_handshake #(.WIDTH(27)) u_status (
    .src_clk   (clk_sdram),
    .src_rst_n (rst_link_sdram_n),
    .src_valid (1'b1),
    .src_data  (status_sdram),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_link_core_n),
    .dst_valid (status_update),
    .dst_data  (status_core)
  );

  assign status_pointer = status_core[23:0];
  assign status_ready   = status_core[24];
  assign status_wrapped = status_core[25];
  assign status_idle    = status_core[26];

  // Only the held value is used
  logic unused;
  assign unused = &{1'b0, status_update};

endmodule

// ============================================================================
// trace_read_fifo : read data FIFO, Gray pointers
// ============================================================================

/* verilator lint_off DECLFILENAME */
module trace_read_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 5
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR_BITS:0] wr_used,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);
/* verilator lint_on DECLFILENAME */

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [ADDR_BITS:0] wr_ptr, wr_gray, rd_ptr, rd_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr, wr_gray_at_rd, rd_ptr_at_wr;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      binary[i] = binary[i + 1] ^ value[i];
    return binary;
  endfunction

  // Write side. The read pointer is decoded into a register, which makes
  // the count one cycle older and never smaller than the truth.
  assign wr_used = wr_ptr - rd_ptr_at_wr;

  always_ff @(posedge wr_clk) begin
    if (wr_en)
      storage[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      rd_ptr_at_wr <= '0;
    end else begin
      if (wr_en) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= to_gray(wr_ptr + 1'b1);
      end
      rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
    end
  end

  link_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_gray (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr));

  // Read side
  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign rd_data  = storage[rd_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  link_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_gray (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_at_rd));

endmodule
