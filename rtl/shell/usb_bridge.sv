// ============================================================================
// usb_bridge.sv : USB slave FIFO bridge, APB master, shell registers
// ============================================================================

module usb_bridge #(
  // Slave FIFO behaviour assumed for the USB chip, in PCLK cycles
  parameter int FLAG_LATENCY = 3,
  parameter int READ_LATENCY = 2
) (
  input  logic         clk_bridge,
  input  logic         rst_bridge_n,

  // USB slave FIFO pins
  inout  wire  [31:0]  usb_dq,
  output logic         usb_pclk,
  (* syn_useioff *)
  output logic         usb_slwr_n,
  (* syn_useioff *)
  output logic         usb_slrd_n,
  (* syn_useioff *)
  output logic         usb_sloe_n,
  (* syn_useioff *)
  output logic         usb_pktend_n,
  (* syn_useioff *)
  output logic         usb_a0,
  input  logic         usb_flaga,
  input  logic         usb_flagb,

  // Core side
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         div_phase,

  // APB master toward the subsystem
  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [15:0]  apb_paddr,
  output logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  input  logic         irq,

  // Stimulus in place of the ingress
  output logic         stim_valid,
  input  logic         stim_ready,
  output logic [127:0] stim_llr,
  output logic [4:0]   stim_count,
  output logic         stim_sos,
  output logic [7:0]   stim_slot,
  output logic         stim_eosym,
  output logic         stimulus,

  // Shell registers
  output logic         rx_retrain,
  output logic         tx_retrain,
  input  logic [4:0]   link_status,
  input  logic [31:0]  rx_losses,
  input  logic [31:0]  rx_frame_errors,
  input  logic [31:0]  tx_retrains,

  // Trace registers
  output logic         trace_enable,
  output logic         trace_restart,
  input  logic         trace_ready,
  input  logic         trace_wrapped,
  input  logic         trace_idle,
  input  logic [23:0]  trace_pointer,
  input  logic [31:0]  trace_drop_last,
  input  logic [31:0]  trace_overflow,
  input  logic [255:0] trace_dropped,

  // Trigger registers
  output logic         trig_ctrl_write,
  output logic         trig_pre_write,
  output logic [23:0]  trig_write_data,
  input  logic [31:0]  trig_ctrl,
  input  logic [31:0]  trig_pre,
  input  logic [31:0]  trig_status,
  input  logic [31:0]  trig_window,

  // Memory read, SDRAM space
  output logic         mem_read_start,
  output logic [23:0]  mem_read_address,
  output logic [11:0]  mem_read_length,
  input  logic         mem_read_valid,
  output logic         mem_read_ready,
  input  logic [31:0]  mem_read_data,

  // Memory read, trigger buffer space
  output logic         trig_rd_en,
  output logic [13:0]  trig_rd_addr,
  input  logic [31:0]  trig_rd_data
);

  localparam logic [3:0] OP_WRITE    = 4'd1;
  localparam logic [3:0] OP_READ     = 4'd2;
  localparam logic [3:0] OP_STIMULUS = 4'd3;
  localparam logic [3:0] OP_MEMREAD  = 4'd4;
  localparam logic [3:0] OP_NOTREADY = 4'd14;
  localparam logic [3:0] OP_UNKNOWN  = 4'd15;

  localparam int TRIGGER_WORDS = 1536 * 8;

  localparam logic [15:0] ADDR_SHELL_CTRL  = 16'h0040;
  localparam logic [15:0] ADDR_LINK_STATUS = 16'h0044;
  localparam logic [15:0] ADDR_RX_LOSSES   = 16'h0048;
  localparam logic [15:0] ADDR_RX_FRAME    = 16'h004C;
  localparam logic [15:0] ADDR_TX_RETRAINS = 16'h0050;
  localparam logic [15:0] ADDR_TRACE_CTRL  = 16'h0054;
  localparam logic [15:0] ADDR_TRACE_STAT  = 16'h0058;
  localparam logic [15:0] ADDR_TRACE_PTR   = 16'h005C;
  localparam logic [15:0] ADDR_TRACE_DROP  = 16'h0060;
  localparam logic [15:0] ADDR_TRACE_OVER  = 16'h0064;
  localparam logic [15:0] ADDR_TRIG_CTRL   = 16'h0068;
  localparam logic [15:0] ADDR_TRIG_PRE    = 16'h006C;
  localparam logic [15:0] ADDR_TRIG_STATUS = 16'h0070;
  localparam logic [15:0] ADDR_TRIG_WINDOW = 16'h0074;
  localparam logic [15:0] ADDR_DROPPED     = 16'h0080;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both sides of the FIFOs restart together, so a reset of either domain
  // loses the packet in flight and never leaves one pointer behind.
  logic rst_both_n;
  logic [1:0] bridge_reset_sync;
  logic [1:0] core_reset_sync;
  logic rst_link_bridge_n;
  logic rst_link_core_n;

  assign rst_both_n = rst_bridge_n & rst_core_n;

  always_ff @(posedge clk_bridge or negedge rst_both_n) begin
    if (!rst_both_n)
      bridge_reset_sync <= 2'b00;
    else
      bridge_reset_sync <= {bridge_reset_sync[0], 1'b1};
  end

  always_ff @(posedge clk_core or negedge rst_both_n) begin
    if (!rst_both_n)
      core_reset_sync <= 2'b00;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};
  end

  assign rst_link_bridge_n = bridge_reset_sync[1];
  assign rst_link_core_n   = core_reset_sync[1];

  // ==========================================================================
  // Clock forwarding
  // ==========================================================================
  // PCLK leaves inverted, so the chip samples our outputs half a cycle after
  // they change and the hold time is met without delay tuning.
  ODDRX1F pclk_out (
    .SCLK (clk_bridge),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (usb_pclk)
  );

  // ==========================================================================
  // Clock crossings
  // ==========================================================================
  // Host words carry a flag for the first word after the chip ran empty,
  // which marks where a packet can start again after an unknown opcode.
  logic        rx_push;
  logic [32:0] rx_push_data;
  logic        rx_space;
  logic        rx_valid;
  logic        rx_pop;
  logic [32:0] rx_data;

  logic        tx_push;
  logic [32:0] tx_push_data;
  logic        tx_space;
  logic        tx_valid;
  logic        tx_pop;
  logic [32:0] tx_data;

  usb_bridge_fifo #(.WIDTH(33), .ADDR_BITS(4)) host_words (
    .wr_clk   (clk_bridge),
    .wr_rst_n (rst_link_bridge_n),
    .wr_en    (rx_push),
    .wr_data  (rx_push_data),
    .wr_space (rx_space),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_link_core_n),
    .rd_en    (rx_pop),
    .rd_valid (rx_valid),
    .rd_data  (rx_data)
  );

  usb_bridge_fifo #(.WIDTH(33), .ADDR_BITS(4)) reply_words (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_link_core_n),
    .wr_en    (tx_push),
    .wr_data  (tx_push_data),
    .wr_space (tx_space),
    .rd_clk   (clk_bridge),
    .rd_rst_n (rst_link_bridge_n),
    .rd_en    (tx_pop),
    .rd_valid (tx_valid),
    .rd_data  (tx_data)
  );

  // ==========================================================================
  // Slave FIFO engine, bridge clock
  // ==========================================================================
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_SETUP,
    BUS_READ,
    BUS_WRITE_SETUP,
    BUS_WRITE,
    BUS_SETTLE
  } bus_state_t;

  localparam int SETTLE  = FLAG_LATENCY + 1;
  localparam int CAPTURE = READ_LATENCY + 2;

  bus_state_t  bus_state;
  logic [2:0]  settle_count;
  logic        bus_a0;
  logic        bus_sloe_n;
  logic        bus_slrd_n;
  logic        bus_slwr_n;
  logic        bus_pktend_n;
  logic [31:0] bus_dq_out;
  logic        bus_dq_drive;
  logic        ran_empty;
  logic [CAPTURE-1:0] read_pipe;

  // Pin registers
  // Every pin goes through a register of its own that the placer can put in
  // the I/O cell (syn_useioff), so the outputs leave one cycle after the
  // engine decides them. The read capture and the flag settling count that
  // cycle.
  (* syn_useioff *) logic        flaga_q;
  (* syn_useioff *) logic        flagb_q;
  logic [31:0]                   dq_in_q;

  always_ff @(posedge clk_bridge) begin
    flaga_q  <= usb_flaga;
    flagb_q  <= usb_flagb;
  end

  // Each DQ pin holds its output, output enable and input registers in its
  // own I/O cell
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
    usb_dq_pin u_pin (
      .clk          (clk_bridge),
      .rst_n        (rst_link_bridge_n),
      .release_next (!bus_dq_drive),
      .out_next     (bus_dq_out[bit_index]),
      .in_data      (dq_in_q[bit_index]),
      .pad          (usb_dq[bit_index])
    );
  end

  always_ff @(posedge clk_bridge or negedge rst_link_bridge_n) begin
    if (!rst_link_bridge_n) begin
      usb_a0       <= 1'b0;
      usb_sloe_n   <= 1'b1;
      usb_slrd_n   <= 1'b1;
      usb_slwr_n   <= 1'b1;
      usb_pktend_n <= 1'b1;
    end else begin
      usb_a0       <= bus_a0;
      usb_sloe_n   <= bus_sloe_n;
      usb_slrd_n   <= bus_slrd_n;
      usb_slwr_n   <= bus_slwr_n;
      usb_pktend_n <= bus_pktend_n;
    end
  end

  // Read capture
  always_ff @(posedge clk_bridge or negedge rst_link_bridge_n) begin
    if (!rst_link_bridge_n)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[CAPTURE-2:0], !bus_slrd_n};
  end

  assign rx_push      = read_pipe[CAPTURE-1];
  assign rx_push_data = {ran_empty, dq_in_q};
  assign tx_pop       = bus_state == BUS_WRITE;

  always_ff @(posedge clk_bridge or negedge rst_link_bridge_n) begin
    if (!rst_link_bridge_n) begin
      bus_state    <= BUS_IDLE;
      settle_count <= '0;
      bus_a0       <= 1'b0;
      bus_sloe_n   <= 1'b1;
      bus_slrd_n   <= 1'b1;
      bus_slwr_n   <= 1'b1;
      bus_pktend_n <= 1'b1;
      bus_dq_drive   <= 1'b0;
      bus_dq_out     <= '0;
      ran_empty    <= 1'b1;
    end else begin
      bus_slrd_n   <= 1'b1;
      bus_slwr_n   <= 1'b1;
      bus_pktend_n <= 1'b1;

      if (rx_push)
        ran_empty <= 1'b0;
      if (bus_state == BUS_IDLE && bus_a0 == 1'b0 && !flaga_q)
        ran_empty <= 1'b1;

      unique case (bus_state)
        // Replies first, then host words. A flag is trusted only once the
        // last transfer has had FLAG_LATENCY cycles to reach it.
        BUS_IDLE: begin
          if (tx_valid && flagb_q && bus_a0) begin
            bus_sloe_n <= 1'b1;
            bus_state  <= BUS_WRITE_SETUP;
          end else if (tx_valid) begin
            bus_a0       <= 1'b1;
            bus_sloe_n   <= 1'b1;
            settle_count <= 3'(SETTLE);
            bus_state    <= BUS_SETTLE;
          end else if (flaga_q && !bus_a0 && rx_space) begin
            bus_sloe_n <= 1'b0;
            bus_state  <= BUS_READ_SETUP;
          end else if (bus_a0) begin
            bus_dq_drive   <= 1'b0;
            bus_a0       <= 1'b0;
            settle_count <= 3'(SETTLE);
            bus_state    <= BUS_SETTLE;
          end
        end

        BUS_READ_SETUP: begin
          bus_slrd_n <= 1'b0;
          bus_state  <= BUS_READ;
        end

        BUS_READ: begin
          settle_count <= 3'(SETTLE);
          bus_state    <= BUS_SETTLE;
        end

        BUS_WRITE_SETUP: begin
          bus_dq_drive <= 1'b1;
          bus_state  <= BUS_WRITE;
        end

        // One word per visit, with PKTEND on the last word of a reply
        BUS_WRITE: begin
          bus_dq_out     <= tx_data[31:0];
          bus_slwr_n   <= 1'b0;
          bus_pktend_n <= !tx_data[32];
          settle_count <= 3'(SETTLE);
          bus_state    <= BUS_SETTLE;
        end

        BUS_SETTLE: begin
          if (settle_count != 0)
            settle_count <= settle_count - 3'd1;
          else if (read_pipe == '0)
            bus_state <= BUS_IDLE;
        end

        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // APB master, core clock
  // ==========================================================================
  // Outputs change only at the end of a div_phase cycle, which is a divided
  // edge, and the response is taken at such an edge.
  logic        apb_request;
  logic        apb_request_write;
  logic [15:0] apb_request_addr;
  logic [31:0] apb_request_data;
  logic        apb_done;
  logic [31:0] apb_read_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      apb_psel      <= 1'b0;
      apb_penable   <= 1'b0;
      apb_pwrite    <= 1'b0;
      apb_paddr     <= '0;
      apb_pwdata    <= '0;
      apb_done      <= 1'b0;
      apb_read_data <= '0;
    end else begin
      apb_done <= 1'b0;
      if (div_phase) begin
        if (!apb_psel && apb_request && !apb_done) begin
          apb_psel   <= 1'b1;
          apb_pwrite <= apb_request_write;
          apb_paddr  <= apb_request_addr;
          apb_pwdata <= apb_request_data;
        end else if (apb_psel && !apb_penable) begin
          apb_penable <= 1'b1;
        end else if (apb_psel && apb_pready) begin
          apb_psel      <= 1'b0;
          apb_penable   <= 1'b0;
          apb_done      <= 1'b1;
          apb_read_data <= apb_prdata;
        end
      end
    end
  end

  // ==========================================================================
  // Shell registers
  // ==========================================================================
  logic        shell_write;
  logic [15:0] shell_addr;
  logic [31:0] shell_data;
  logic [31:0] shell_read_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stimulus      <= 1'b0;
      rx_retrain    <= 1'b0;
      tx_retrain    <= 1'b0;
      trace_enable  <= 1'b0;
      trace_restart <= 1'b0;
    end else begin
      rx_retrain    <= 1'b0;
      tx_retrain    <= 1'b0;
      trace_restart <= 1'b0;
      if (shell_write && shell_addr == ADDR_SHELL_CTRL) begin
        stimulus   <= shell_data[0];
        rx_retrain <= shell_data[1];
        tx_retrain <= shell_data[2];
      end

      // RESTART counts only when the same write leaves ENABLE at 0
      if (shell_write && shell_addr == ADDR_TRACE_CTRL) begin
        trace_enable  <= shell_data[0];
        trace_restart <= shell_data[1] && !shell_data[0];
      end
    end
  end

  assign trig_ctrl_write = shell_write && shell_addr == ADDR_TRIG_CTRL;
  assign trig_pre_write  = shell_write && shell_addr == ADDR_TRIG_PRE;
  assign trig_write_data = shell_data[23:0];

  always_comb begin
    shell_read_data = '0;
    unique case (shell_addr)
      ADDR_SHELL_CTRL:  shell_read_data = {31'd0, stimulus};
      ADDR_LINK_STATUS: shell_read_data = {27'd0, link_status};
      ADDR_RX_LOSSES:   shell_read_data = rx_losses;
      ADDR_RX_FRAME:    shell_read_data = rx_frame_errors;
      ADDR_TX_RETRAINS: shell_read_data = tx_retrains;
      ADDR_TRACE_CTRL:  shell_read_data = {31'd0, trace_enable};
      ADDR_TRACE_STAT:  shell_read_data = {29'd0, trace_idle, trace_wrapped, trace_ready};
      ADDR_TRACE_PTR:   shell_read_data = {8'd0, trace_pointer};
      ADDR_TRACE_DROP:  shell_read_data = trace_drop_last;
      ADDR_TRACE_OVER:  shell_read_data = trace_overflow;
      ADDR_TRIG_CTRL:   shell_read_data = trig_ctrl;
      ADDR_TRIG_PRE:    shell_read_data = trig_pre;
      ADDR_TRIG_STATUS: shell_read_data = trig_status;
      ADDR_TRIG_WINDOW: shell_read_data = trig_window;
      default:
        if (shell_addr[15:5] == ADDR_DROPPED[15:5] && shell_addr[1:0] == 2'd0)
          shell_read_data = trace_dropped[32 * shell_addr[4:2] +: 32];
    endcase
  end

  // ==========================================================================
  // Packet decoder, core clock
  // ==========================================================================
  typedef enum logic [3:0] {
    PACKET_HEADER,
    PACKET_WRITE,
    PACKET_READ,
    PACKET_STIMULUS,
    PACKET_STIMULUS_SEND,
    PACKET_MEM_ADDRESS,
    PACKET_MEM_SDRAM,
    PACKET_MEM_TRIGGER,
    PACKET_UNKNOWN,
    PACKET_DROP
  } packet_state_t;

  packet_state_t packet_state;
  logic [11:0]   remaining;
  logic [15:0]   address;
  logic [31:0]   header;
  logic [2:0]    stim_words;
  logic          apb_busy;
  logic          apb_idle;
  logic          is_shell;
  logic [31:0]   word;
  logic          word_resync;

  function automatic packet_state_t first_state(input logic [3:0] opcode, input logic [11:0] length);
    if (opcode == OP_MEMREAD)
      return PACKET_MEM_ADDRESS;
    if (opcode != OP_WRITE && opcode != OP_READ && opcode != OP_STIMULUS)
      return PACKET_UNKNOWN;
    if (length == 12'd0)
      return PACKET_HEADER;
    case (opcode)
      OP_WRITE: return PACKET_WRITE;
      OP_READ:  return PACKET_READ;
      default:  return PACKET_STIMULUS;
    endcase
  endfunction

  // A bridge reset leaves the APB master to finish its transfer, so a new
  // request waits until psel has dropped.
  assign apb_idle    = !apb_busy && !apb_psel;
  assign word        = rx_data[31:0];
  assign word_resync = rx_data[32];
  assign is_shell    = address[15:8] == 8'h00 && address[7:6] != 2'b00;
  assign shell_addr  = address;
  assign shell_data  = word;

  // --------------------------------------------------------------------------
  // Memory read
  // --------------------------------------------------------------------------
  // The SDRAM response header waits for the first word, so a read that an
  // SDRAM reset ends before any data answers with opcode 14 alone. A reset
  // after the first word ends the response with an opcode 14 header that
  // carries the words still due.
  logic        mem_space_sdram;
  logic        mem_space_trigger;
  logic        mem_header_sent;
  logic [11:0] mem_issue_left;
  logic [13:0] mem_trigger_address;
  logic [13:0] mem_trigger_start;
  logic [1:0]  trig_pipe;
  logic [1:0]  trig_zero;
  logic        trig_issue;
  logic [4:0]  digit_sum;
  logic [1:0]  page_mod3;
  logic [23:0] mem_read_start_address;

  assign mem_space_sdram   = header[15:0] == 16'd0;
  assign mem_space_trigger = header[15:0] == 16'd1;

  // Start word modulo 12,288 = 3 x 4,096: 4 is 1 modulo 3, so bits 31:12
  // reduce through the sum of their base-4 digits.
  always_comb begin
    digit_sum = '0;
    for (int d = 0; d < 10; d++)
      digit_sum = digit_sum + 5'(word[12 + 2 * d +: 2]);
    page_mod3 = 2'(digit_sum % 5'd3);
  end

  assign mem_trigger_start = {page_mod3, word[11:0]};
  assign trig_issue = packet_state == PACKET_MEM_TRIGGER && mem_issue_left != 0 && tx_space
                    && !trig_pipe[0];
  assign trig_rd_en   = trig_issue;
  assign trig_rd_addr = mem_trigger_address;

  assign mem_read_address = mem_read_start_address;
  assign mem_read_length  = header[27:16];

  always_ff @(posedge clk_core or negedge rst_link_core_n) begin
    if (!rst_link_core_n) begin
      trig_pipe <= '0;
      trig_zero <= '0;
    end else begin
      trig_pipe <= {trig_pipe[0], trig_issue};
      trig_zero <= {trig_zero[0], mem_trigger_address[2:0] > 3'd4};
    end
  end

  always_ff @(posedge clk_core or negedge rst_link_core_n) begin
    if (!rst_link_core_n) begin
      packet_state      <= PACKET_HEADER;
      remaining         <= '0;
      address           <= '0;
      header            <= '0;
      stim_words        <= '0;
      apb_busy          <= 1'b0;
      apb_request       <= 1'b0;
      apb_request_write <= 1'b0;
      apb_request_addr  <= '0;
      apb_request_data  <= '0;
      stim_valid        <= 1'b0;
      stim_llr          <= '0;
      stim_count        <= '0;
      stim_sos          <= 1'b0;
      stim_slot         <= '0;
      stim_eosym        <= 1'b0;
      mem_read_start    <= 1'b0;
      mem_read_start_address <= '0;
      mem_header_sent   <= 1'b0;
      mem_issue_left    <= '0;
      mem_trigger_address <= '0;
    end else begin
      mem_read_start <= 1'b0;
      if (apb_done)
        apb_request <= 1'b0;

      unique case (packet_state)
        PACKET_HEADER: begin
          if (rx_valid && tx_space) begin
            header    <= word;
            address   <= word[15:0];
            remaining <= word[27:16];
            packet_state <= first_state(word[31:28], word[27:16]);
            stim_words <= '0;
          end
        end

        // Shell addresses never reach the APB
        PACKET_WRITE: begin
          if (apb_idle && rx_valid) begin
            if (!is_shell) begin
              apb_request       <= 1'b1;
              apb_request_write <= 1'b1;
              apb_request_addr  <= address;
              apb_request_data  <= word;
              apb_busy          <= 1'b1;
            end else begin
              address   <= address + 16'd4;
              remaining <= remaining - 12'd1;
              if (remaining == 1)
                packet_state <= PACKET_HEADER;
            end
          end else if (apb_busy && apb_done) begin
            apb_busy  <= 1'b0;
            address   <= address + 16'd4;
            remaining <= remaining - 12'd1;
            if (remaining == 1)
              packet_state <= PACKET_HEADER;
          end
        end

        PACKET_READ: begin
          if (apb_idle && tx_space) begin
            if (!is_shell) begin
              apb_request       <= 1'b1;
              apb_request_write <= 1'b0;
              apb_request_addr  <= address;
              apb_busy          <= 1'b1;
            end else begin
              address   <= address + 16'd4;
              remaining <= remaining - 12'd1;
              if (remaining == 1)
                packet_state <= PACKET_HEADER;
            end
          end else if (apb_busy && apb_done) begin
            apb_busy  <= 1'b0;
            address   <= address + 16'd4;
            remaining <= remaining - 12'd1;
            if (remaining == 1)
              packet_state <= PACKET_HEADER;
          end
        end

        // Five host words make one LLR input word
        PACKET_STIMULUS: begin
          if (rx_valid) begin
            unique case (stim_words)
              3'd0: begin
                stim_sos   <= word[0];
                stim_eosym <= word[1];
                stim_count <= word[6:2];
                stim_slot  <= word[15:8];
              end
              3'd1:    stim_llr[31:0]   <= word;
              3'd2:    stim_llr[63:32]  <= word;
              3'd3:    stim_llr[95:64]  <= word;
              default: stim_llr[127:96] <= word;
            endcase
            remaining <= remaining - 12'd1;
            if (stim_words == 3'd4) begin
              stim_words   <= '0;
              stim_valid <= stimulus;
              if (stimulus)
                packet_state <= PACKET_STIMULUS_SEND;
              else if (remaining == 1)
                packet_state <= PACKET_HEADER;
            end else begin
              stim_words <= stim_words + 3'd1;
              if (remaining == 1)
                packet_state <= PACKET_HEADER;
            end
          end
        end

        PACKET_STIMULUS_SEND: begin
          if (stim_ready || !stimulus) begin
            stim_valid <= 1'b0;
            if (remaining == 0)
              packet_state <= PACKET_HEADER;
            else
              packet_state <= PACKET_STIMULUS;
          end
        end

        // Start word, then the space decides the path
        PACKET_MEM_ADDRESS: begin
          if (rx_valid && tx_space) begin
            mem_header_sent        <= 1'b0;
            mem_issue_left         <= remaining;
            mem_read_start_address <= word[23:0];
            mem_trigger_address    <= mem_trigger_start;
            if (mem_space_sdram && trace_ready && remaining != 0) begin
              mem_read_start <= 1'b1;
              packet_state   <= PACKET_MEM_SDRAM;
            end else if (mem_space_trigger && remaining != 0) begin
              packet_state <= PACKET_MEM_TRIGGER;
            end else begin
              packet_state <= PACKET_HEADER;
            end
          end
        end

        PACKET_MEM_SDRAM: begin
          if (tx_space) begin
            if (!trace_ready) begin
              packet_state <= PACKET_HEADER;
            end else if (mem_read_valid && !mem_header_sent) begin
              mem_header_sent <= 1'b1;
            end else if (mem_read_valid) begin
              remaining <= remaining - 12'd1;
              if (remaining == 1)
                packet_state <= PACKET_HEADER;
            end
          end
        end

        PACKET_MEM_TRIGGER: begin
          if (trig_issue) begin
            mem_issue_left      <= mem_issue_left - 12'd1;
            mem_trigger_address <= (mem_trigger_address == 14'(TRIGGER_WORDS - 1))
                                 ? 14'd0 : mem_trigger_address + 14'd1;
          end
          if (trig_pipe[1]) begin
            remaining <= remaining - 12'd1;
            if (remaining == 1)
              packet_state <= PACKET_HEADER;
          end
        end

        PACKET_UNKNOWN: begin
          if (tx_space)
            packet_state <= PACKET_DROP;
        end

        // Words are dropped until one follows an empty chip FIFO
        PACKET_DROP: begin
          if (rx_valid && word_resync && tx_space) begin
            header    <= word;
            address   <= word[15:0];
            remaining <= word[27:16];
            packet_state <= first_state(word[31:28], word[27:16]);
            stim_words <= '0;
          end
        end

        default: packet_state <= PACKET_HEADER;
      endcase
    end
  end

  // ==========================================================================
  // Host word consumption and replies
  // ==========================================================================
  logic header_taken;
  logic header_known;

  assign header_taken = rx_valid && tx_space
                      && (packet_state == PACKET_HEADER || (packet_state == PACKET_DROP && word_resync));
  assign header_known = word[31:28] == OP_WRITE || word[31:28] == OP_STIMULUS
                      || word[31:28] == OP_MEMREAD;

  always_comb begin
    rx_pop         = 1'b0;
    tx_push        = 1'b0;
    tx_push_data   = '0;
    mem_read_ready = 1'b0;

    unique case (packet_state)
      PACKET_HEADER, PACKET_DROP: begin
        rx_pop = rx_valid && (header_taken || packet_state == PACKET_DROP);
        if (header_taken && word[31:28] == OP_READ) begin
          tx_push      = 1'b1;
          tx_push_data = {word[27:16] == 0, word};
        end else if (header_taken && !header_known) begin
          tx_push      = 1'b1;
          tx_push_data = {1'b0, OP_UNKNOWN, 12'd1, word[15:0]};
        end
      end

      PACKET_WRITE:
        rx_pop = (apb_idle && rx_valid && is_shell) || (apb_busy && apb_done);

      PACKET_READ: begin
        if (apb_idle && tx_space && is_shell) begin
          tx_push      = 1'b1;
          tx_push_data = {remaining == 1, shell_read_data};
        end else if (apb_busy && apb_done) begin
          tx_push      = 1'b1;
          tx_push_data = {remaining == 1, apb_read_data};
        end
      end

      PACKET_STIMULUS:
        rx_pop = rx_valid;

      PACKET_MEM_ADDRESS: begin
        rx_pop = rx_valid && tx_space;
        if (rx_valid && tx_space) begin
          tx_push = !(mem_space_sdram && trace_ready && remaining != 0);
          if ((mem_space_sdram && trace_ready) || mem_space_trigger)
            tx_push_data = {remaining == 0, OP_MEMREAD, header[27:0]};
          else
            tx_push_data = {1'b1, OP_NOTREADY, header[27:0]};
        end
      end

      PACKET_MEM_SDRAM: begin
        if (tx_space && !trace_ready) begin
          tx_push      = 1'b1;
          tx_push_data = {1'b1, OP_NOTREADY, remaining, header[15:0]};
        end else if (tx_space && mem_read_valid && !mem_header_sent) begin
          tx_push      = 1'b1;
          tx_push_data = {1'b0, OP_MEMREAD, header[27:0]};
        end else if (tx_space && mem_read_valid) begin
          tx_push        = 1'b1;
          tx_push_data   = {remaining == 1, mem_read_data};
          mem_read_ready = 1'b1;
        end
      end

      PACKET_MEM_TRIGGER: begin
        tx_push      = trig_pipe[1];
        tx_push_data = {remaining == 1, trig_zero[1] ? 32'd0 : trig_rd_data};
      end

      PACKET_UNKNOWN: begin
        tx_push      = tx_space;
        tx_push_data = {1'b1, header};
      end

      default: ;
    endcase
  end

  // The write into a shell register happens as its word is taken
  assign shell_write = packet_state == PACKET_WRITE && apb_idle && rx_valid && is_shell;

  // Not carried by any packet
  logic unused;
  assign unused = &{1'b0, apb_pslverr, irq, shell_data[31:24]};


endmodule

// ============================================================================
// usb_bridge_fifo : small asynchronous FIFO with Gray pointers
// ============================================================================

/* verilator lint_off DECLFILENAME */
module usb_bridge_fifo #(
  parameter int WIDTH     = 33,
  parameter int ADDR_BITS = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_space,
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
  logic [ADDR_BITS:0] rd_gray_at_wr, wr_gray_at_rd;
  logic [ADDR_BITS:0] rd_gray_meta, wr_gray_meta;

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

  // Write side
  logic [ADDR_BITS:0] wr_used;

  assign wr_used  = wr_ptr - from_gray(rd_gray_at_wr);
  assign wr_space = wr_used < (ADDR_BITS + 1)'(DEPTH - 2);

  always_ff @(posedge wr_clk) begin
    if (wr_en)
      storage[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr        <= '0;
      wr_gray       <= '0;
      rd_gray_meta  <= '0;
      rd_gray_at_wr <= '0;
    end else begin
      if (wr_en) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= to_gray(wr_ptr + 1'b1);
      end
      rd_gray_meta  <= rd_gray;
      rd_gray_at_wr <= rd_gray_meta;
    end
  end

  // Read side
  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign rd_data  = storage[rd_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr        <= '0;
      rd_gray       <= '0;
      wr_gray_meta  <= '0;
      wr_gray_at_rd <= '0;
    end else begin
      if (rd_en && rd_valid) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
      wr_gray_meta  <= wr_gray;
      wr_gray_at_rd <= wr_gray_meta;
    end
  end

endmodule

// ============================================================================
// One USB data pin with its I/O-cell registers
// ============================================================================
// The hierarchy is kept so that synthesis cannot merge the 32 enable
// registers into one that no I/O cell can take, and the buffer is
// instantiated because an inferred tristate puts an inverter in front of the
// enable. The three registers share the set/reset line of the I/O cell, so
// all of them take the bridge reset.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module usb_dq_pin (
/* verilator lint_on DECLFILENAME */
  input  logic clk,
  input  logic rst_n,
  input  logic release_next,
  input  logic out_next,
  output logic in_data,
  inout  wire  pad
);

  (* syn_useioff *) logic release_q;
  (* syn_useioff *) logic out_q;
  (* syn_useioff *) logic in_q;
  logic pad_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b1;
      out_q     <= 1'b0;
      in_q      <= 1'b0;
    end else begin
      release_q <= release_next;
      out_q     <= out_next;
      in_q      <= pad_in;
    end
  end

  BB u_buffer (
    .I (out_q),
    .T (release_q),
    .O (pad_in),
    .B (pad)
  );

  assign in_data = in_q;

endmodule
