// ============================================================================
// usb_host.sv : USB slave FIFO chip and host model
// ============================================================================

module usb_host #(
  parameter int  FLAG_LATENCY = 3,      // PCLK edges from a transfer to its flag
  parameter int  READ_LATENCY = 2,      // PCLK edges from SLRD_N to data
  parameter int  HOST_DEPTH   = 4096,
  parameter real OUTPUT_PS    = 1000.0
) (
  inout  wire  [31:0] usb_dq,
  input  logic        usb_pclk,
  input  logic        usb_slwr_n,
  input  logic        usb_slrd_n,
  input  logic        usb_sloe_n,
  input  logic        usb_pktend_n,
  input  logic        usb_a0,
  output logic        usb_flaga,
  output logic        usb_flagb
);

  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  localparam logic [3:0] OP_WRITE    = 4'd1;
  localparam logic [3:0] OP_READ     = 4'd2;
  localparam logic [3:0] OP_STIMULUS = 4'd3;
  localparam logic [3:0] OP_MEMREAD  = 4'd4;
  localparam logic [3:0] OP_NOTREADY = 4'd14;

  // --------------------------------------------------------------------------
  // Chip FIFOs
  // --------------------------------------------------------------------------
  logic [31:0] to_device   [$];
  logic [31:0] from_device [$];
  bit          from_end    [$];

  logic [31:0] expect_data [$];
  logic [31:0] expect_mask [$];
  string       expect_what [$];

  // Words of a memory read are kept rather than compared
  bit          capture;
  logic [31:0] captured    [$];
  bit          captured_end [$];

  int          words_sent;
  int          words_received;
  int          reads_checked;
  int          packets_ended;

  logic [FLAG_LATENCY-1:0] nonempty_history;
  logic [FLAG_LATENCY-1:0] space_history;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [31:0]             read_word [READ_LATENCY];
  logic [31:0]             dq_out;

  assign usb_dq = (usb_sloe_n === 1'b0 && usb_a0 === 1'b0) ? dq_out : 'z;

  initial begin
    usb_flaga        = 1'b0;
    usb_flagb        = 1'b0;
    nonempty_history = '0;
    space_history    = '0;
    read_pipe        = '0;
    dq_out           = '0;
    words_sent       = 0;
    words_received   = 0;
    reads_checked    = 0;
    packets_ended    = 0;
    capture          = 1'b0;
  end

  always @(posedge usb_pclk) begin
    logic [31:0] word;

    // Read strobe, data READ_LATENCY edges later
    if (read_pipe[READ_LATENCY-1])
      dq_out <= #(OUTPUT_PS) read_word[READ_LATENCY-1];
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      read_pipe[stage] = read_pipe[stage-1];
      read_word[stage] = read_word[stage-1];
    end
    read_pipe[0] = 1'b0;
    if (usb_slrd_n === 1'b0) begin
      if (usb_a0 !== 1'b0 || usb_sloe_n !== 1'b0)
        fail($sformatf("usb: SLRD_N with A0 %b and SLOE_N %b", usb_a0, usb_sloe_n));
      else if (to_device.size() == 0)
        fail("usb: read from an empty host FIFO");
      else begin
        read_pipe[0] = 1'b1;
        read_word[0] = to_device.pop_front();
        words_sent++;
      end
    end else if (usb_slrd_n !== 1'b1 && $realtime > 0) begin
      fail("usb: SLRD_N is unknown");
    end

    // Write strobe
    if (usb_slwr_n === 1'b0) begin
      word = usb_dq;
      if (usb_a0 !== 1'b1)
        fail("usb: SLWR_N with A0 low");
      else if ($isunknown(word))
        fail("usb: written word is unknown");
      else if (from_device.size() >= HOST_DEPTH)
        fail("usb: write into a full host FIFO");
      else begin
        from_device.push_back(word);
        from_end.push_back(usb_pktend_n === 1'b0);
        words_received++;
      end
    end
    if (usb_pktend_n === 1'b0) packets_ended++;

    // Flags lag the transfers by FLAG_LATENCY edges
    nonempty_history = {nonempty_history, to_device.size() != 0};
    space_history    = {space_history, from_device.size() < HOST_DEPTH - 8};
    usb_flaga <= #(OUTPUT_PS) nonempty_history[FLAG_LATENCY-1];
    usb_flagb <= #(OUTPUT_PS) space_history[FLAG_LATENCY-1];
  end

  // --------------------------------------------------------------------------
  // Responses, compared in order
  // --------------------------------------------------------------------------
  always @(posedge usb_pclk) begin
    while (from_device.size() != 0) begin
      logic [31:0] word;
      bit          ended;
      word  = from_device.pop_front();
      ended = from_end.pop_front();
      if (capture && expect_data.size() == 0) begin
        captured.push_back(word);
        captured_end.push_back(ended);
      end else if (expect_data.size() == 0) begin
        fail($sformatf("usb: unexpected word %08x from the bridge", word));
      end else begin
        logic [31:0] want;
        logic [31:0] mask;
        string       what;
        want = expect_data.pop_front();
        mask = expect_mask.pop_front();
        what = expect_what.pop_front();
        if (((word ^ want) & mask) != 0)
          fail($sformatf("usb: %s read %08x, expected %08x under mask %08x", what, word, want,
                         mask));
        reads_checked++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------
  task automatic write_packet(input logic [15:0] address, input logic [31:0] data [$]);
    to_device.push_back({OP_WRITE, 12'(data.size()), address});
    foreach (data[i]) to_device.push_back(data[i]);
  endtask

  task automatic stimulus_packet(input logic [31:0] data [$]);
    to_device.push_back({OP_STIMULUS, 12'(data.size()), 16'h0000});
    foreach (data[i]) to_device.push_back(data[i]);
  endtask

  task automatic read_compare(input logic [15:0] address, input logic [31:0] want,
                              input logic [31:0] mask, input string what);
    to_device.push_back({OP_READ, 12'd1, address});
    expect_data.push_back({OP_READ, 12'd1, address});
    expect_mask.push_back(32'hFFFF_FFFF);
    expect_what.push_back({what, " response header"});
    expect_data.push_back(want);
    expect_mask.push_back(mask);
    expect_what.push_back(what);
  endtask

  // Memory read of one space. Returns the data words, or sets not_ready
  // when the bridge answers with opcode 14. Every word of the response must
  // arrive, and PKTEND must mark exactly its last word.
  task automatic memory_read(input logic [15:0] space, input logic [31:0] address,
                             input int length, output logic [31:0] data [$],
                             output bit not_ready, input real timeout_ps = 2.0e9);
    real         start;
    logic [31:0] header;
    int          want;
    data      = {};
    not_ready = 1'b0;
    wait_idle(timeout_ps, "traffic before a memory read");
    captured.delete();
    captured_end.delete();
    capture = 1'b1;
    to_device.push_back({OP_MEMREAD, 12'(length), space});
    to_device.push_back(address);
    start = $realtime;
    while (captured.size() == 0 && $realtime - start < timeout_ps) #(100000);
    if (captured.size() == 0) begin
      fail($sformatf("usb: no response to a memory read of space %0d at %08x", space, address));
      capture = 1'b0;
      return;
    end
    header = captured[0];
    if (header == {OP_NOTREADY, 12'(length), space}) begin
      not_ready = 1'b1;
      want      = 1;
    end else if (header == {OP_MEMREAD, 12'(length), space}) begin
      want = 1 + length;
    end else begin
      fail($sformatf("usb: memory read response header %08x", header));
      want = 1;
    end
    while (captured.size() < want && $realtime - start < timeout_ps) #(100000);
    #(1.0e6);
    if (captured.size() != want)
      fail($sformatf("usb: memory read of %0d words at %08x gave %0d words, expected %0d",
                     length, address, captured.size(), want));
    for (int i = 0; i < captured.size(); i++) begin
      if (captured_end[i] != (i == want - 1))
        fail($sformatf("usb: memory read word %0d has PKTEND %b", i, captured_end[i]));
      if (i > 0) data.push_back(captured[i]);
    end
    capture = 1'b0;
  endtask

  // Register read that returns the value
  task automatic read_value(input logic [15:0] address, output logic [31:0] value,
                            input real timeout_ps = 50.0e6);
    real start;
    wait_idle(timeout_ps, "traffic before a register read");
    captured.delete();
    captured_end.delete();
    capture = 1'b1;
    to_device.push_back({OP_READ, 12'd1, address});
    start = $realtime;
    while (captured.size() < 2 && $realtime - start < timeout_ps) #(100000);
    capture = 1'b0;
    if (captured.size() != 2 || captured[0] != {OP_READ, 12'd1, address}) begin
      fail($sformatf("usb: read of %04x gave %0d words", address, captured.size()));
      value = 'x;
    end else begin
      value = captured[1];
    end
  endtask

  // Returns once every word was taken and every response compared
  task automatic wait_idle(input real timeout_ps, input string what);
    real start;
    start = $realtime;
    while (to_device.size() != 0 || expect_data.size() != 0) begin
      #(100000);
      if ($realtime - start > timeout_ps) begin
        fail($sformatf("usb: %s not done after %0.1f us, %0d words unsent, %0d responses due",
                       what, timeout_ps / 1.0e6, to_device.size(), expect_data.size()));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // APB vector file: W addr data, R addr data mask
  // --------------------------------------------------------------------------
  task automatic apply_apb_file(input string path);
    int          file;
    int          line_number;
    string       line;
    string       fields [$];
    logic [31:0] batch [$];
    logic [15:0] batch_address;
    int          writes;
    int          reads;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("usb: cannot open %s", path));
      return;
    end
    line_number = 0;
    writes      = 0;
    reads       = 0;
    batch       = {};
    while ($fgets(line, file) != 0) begin
      logic [15:0] address;
      line_number++;
      line = strip_newline(line);
      if (line.len() > 0 && line[0] == "#") continue;
      if (!split_fields(line, 1'b0, fields) || !(fields[0] == "W" && fields.size() == 3
          || fields[0] == "R" && fields.size() == 4)) begin
        fail($sformatf("usb: %s:%0d: cannot parse '%s'", path, line_number, line));
        break;
      end
      for (int i = 1; i < fields.size(); i++) begin
        bit digits_ok;
        digits_ok = fields[i].len() == ((i == 1) ? 4 : 8);
        for (int c = 0; c < fields[i].len(); c++)
          if (!is_hex_digit(fields[i][c])) digits_ok = 1'b0;
        if (!digits_ok) begin
          fail($sformatf("usb: %s:%0d: cannot parse '%s'", path, line_number, line));
          $fclose(file);
          return;
        end
      end
      address = 16'(hex_value(fields[1]));

      // Consecutive writes share one packet
      if (batch.size() != 0 && (fields[0] != "W" || address != batch_address
          + 16'(4 * batch.size()) || batch.size() == 64)) begin
        write_packet(batch_address, batch);
        batch = {};
      end
      if (fields[0] == "W") begin
        if (batch.size() == 0) batch_address = address;
        batch.push_back(32'(hex_value(fields[2])));
        writes++;
      end else begin
        read_compare(address, 32'(hex_value(fields[2])), 32'(hex_value(fields[3])),
                     $sformatf("%s:%0d", path, line_number));
        reads++;
      end
    end
    if (batch.size() != 0) write_packet(batch_address, batch);
    $fclose(file);
    note($sformatf("usb: %0d writes and %0d read compares queued from %s", writes, reads, path));
  endtask

endmodule
