// ============================================================================
// tb_dp16kd.sv : random test of the block RAM model
// ============================================================================

module dp16kd_case #(
  parameter int    WIDTH_A   = 18,
  parameter int    WIDTH_B   = 18,
  parameter string MODE_A    = "NORMAL",
  parameter string MODE_B    = "NORMAL",
  parameter string RESET     = "SYNC",
  parameter string REGMODE   = "NOREG",
  parameter int    OPERATIONS = 20000
) (
  input  logic clock,
  input  bit   plant,
  input  bit   plant_oce,
  output int   errors,
  output bit   done
);

  localparam bit WIDE   = (WIDTH_A == 36);
  localparam bit OUTREG = (REGMODE == "OUTREG");

  // Initial contents only where the model reads INITVAL, at 9 bits and up
  localparam bit         LOADED     = (WIDTH_A >= 9);
  localparam bit [319:0] FIRST_ROWS = LOADED ? {16{20'h2a5a5}} : 320'h0;
  localparam bit [319:0] LAST_ROWS  = LOADED ? {16{20'h1c3c3}} : 320'h0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [17:0] data_in_a, data_in_b;
  logic [13:0] address_a, address_b;
  logic        enable_a, enable_b, write_a, write_b, reset_a, reset_b;
  logic        output_enable_a, output_enable_b;
  wire  [17:0] data_out_a, data_out_b;

  DP16KD #(
    .DATA_WIDTH_A (WIDTH_A),
    .DATA_WIDTH_B (WIDTH_B),
    .WRITEMODE_A  (MODE_A),
    .WRITEMODE_B  (MODE_B),
    .RESETMODE    (RESET),
    .REGMODE_A    (REGMODE),
    .REGMODE_B    (REGMODE),
    .INITVAL_00   (FIRST_ROWS),
    .INITVAL_3F   (LAST_ROWS)
  ) dut (
    .DIA17(data_in_a[17]), .DIA16(data_in_a[16]), .DIA15(data_in_a[15]), .DIA14(data_in_a[14]),
    .DIA13(data_in_a[13]), .DIA12(data_in_a[12]), .DIA11(data_in_a[11]), .DIA10(data_in_a[10]),
    .DIA9(data_in_a[9]), .DIA8(data_in_a[8]), .DIA7(data_in_a[7]), .DIA6(data_in_a[6]),
    .DIA5(data_in_a[5]), .DIA4(data_in_a[4]), .DIA3(data_in_a[3]), .DIA2(data_in_a[2]),
    .DIA1(data_in_a[1]), .DIA0(data_in_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(enable_a), .OCEA(output_enable_a), .CLKA(clock), .WEA(write_a), .RSTA(reset_a),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(data_out_a[17]), .DOA16(data_out_a[16]), .DOA15(data_out_a[15]), .DOA14(data_out_a[14]),
    .DOA13(data_out_a[13]), .DOA12(data_out_a[12]), .DOA11(data_out_a[11]), .DOA10(data_out_a[10]),
    .DOA9(data_out_a[9]), .DOA8(data_out_a[8]), .DOA7(data_out_a[7]), .DOA6(data_out_a[6]),
    .DOA5(data_out_a[5]), .DOA4(data_out_a[4]), .DOA3(data_out_a[3]), .DOA2(data_out_a[2]),
    .DOA1(data_out_a[1]), .DOA0(data_out_a[0]),
    .DIB17(data_in_b[17]), .DIB16(data_in_b[16]), .DIB15(data_in_b[15]), .DIB14(data_in_b[14]),
    .DIB13(data_in_b[13]), .DIB12(data_in_b[12]), .DIB11(data_in_b[11]), .DIB10(data_in_b[10]),
    .DIB9(data_in_b[9]), .DIB8(data_in_b[8]), .DIB7(data_in_b[7]), .DIB6(data_in_b[6]),
    .DIB5(data_in_b[5]), .DIB4(data_in_b[4]), .DIB3(data_in_b[3]), .DIB2(data_in_b[2]),
    .DIB1(data_in_b[1]), .DIB0(data_in_b[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(enable_b), .OCEB(output_enable_b), .CLKB(clock), .WEB(write_b), .RSTB(reset_b),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(data_out_b[17]), .DOB16(data_out_b[16]), .DOB15(data_out_b[15]), .DOB14(data_out_b[14]),
    .DOB13(data_out_b[13]), .DOB12(data_out_b[12]), .DOB11(data_out_b[11]), .DOB10(data_out_b[10]),
    .DOB9(data_out_b[9]), .DOB8(data_out_b[8]), .DOB7(data_out_b[7]), .DOB6(data_out_b[6]),
    .DOB5(data_out_b[5]), .DOB4(data_out_b[4]), .DOB3(data_out_b[3]), .DOB2(data_out_b[2]),
    .DOB1(data_out_b[1]), .DOB0(data_out_b[0])
  );

  // --------------------------------------------------------------------------
  // Reference as a flat array of 18,432 bits
  // --------------------------------------------------------------------------
  // A word of width 9, 18 or 36 is a run of whole bits. A word of width 1, 2
  // or 4 is a run of data bits, which skip every ninth bit.
  bit [18431:0] memory;
  bit [35:0]    expect_a, expect_b;
  bit [35:0]    register_a, register_b;

  function automatic int physical(input int width, input int index);
    return (width < 9) ? (index / 8) * 9 + index % 8 : index;
  endfunction

  function automatic int word_index(input int width, input logic [13:0] address);
    case (width)
      36: return int'(address[13:5]);
      18: return int'(address[13:4]);
      9:  return int'(address[13:3]);
      4:  return int'(address[13:2]);
      2:  return int'(address[13:1]);
      default: return int'(address);
    endcase
  endfunction

  function automatic bit [35:0] reference_read(input int width, input logic [13:0] address);
    bit [35:0] word;
    word = '0;
    for (int i = 0; i < width; i++)
      word[i] = memory[physical(width, word_index(width, address) * width + i)];
    return word;
  endfunction

  // Byte enables on the low address bits at widths 18 and 36
  task automatic reference_write(input int width, input logic [13:0] address,
                                 input bit [35:0] word);
    for (int i = 0; i < width; i++)
      if (width < 18 || address[i / 9])
        memory[physical(width, word_index(width, address) * width + i)] = word[i];
  endtask

  function automatic bit [35:0] reference_merge(input int width, input logic [13:0] address,
                                                input bit [35:0] word);
    bit [35:0] merged;
    merged = reference_read(width, address);
    for (int i = 0; i < width; i++)
      if (width < 18 || address[i / 9]) merged[i] = word[i];
    return merged;
  endfunction

  // --------------------------------------------------------------------------
  // Random operations
  // --------------------------------------------------------------------------
  initial begin
    for (int row = 0; row < 1024; row++)
      memory[18 * row +: 18] = !LOADED ? 18'h0 : (row < 16) ? 18'h2a5a5 : (row >= 1008) ? 18'h1c3c3 : 18'h0;
    errors = 0;
    done   = 1'b0;
    {enable_a, enable_b, write_a, write_b, reset_a, reset_b} = '0;
    {output_enable_a, output_enable_b} = '0;
    register_a = '0;
    register_b = '0;
    {data_in_a, data_in_b, address_a, address_b} = '0;
    expect_a = '0;
    expect_b = '0;

    for (int operation = 0; operation < OPERATIONS; operation++) begin
      bit [35:0] word_a, word_b;
      bit [35:0] read_a, read_b;
      bit        writing_a, writing_b;
      bit [35:0] seen_a, seen_b;

      // Stimulus in the low clock phase
      @(negedge clock);
      enable_a  = ($urandom_range(7) != 0);
      enable_b  = ($urandom_range(7) != 0);
      write_a   = WIDE ? 1'b1 : ($urandom_range(2) == 0);
      write_b   = WIDE ? 1'b0 : ($urandom_range(2) == 0);
      reset_a   = ($urandom_range(63) == 0);
      reset_b   = ($urandom_range(63) == 0);
      output_enable_a = ($urandom_range(3) != 0);
      output_enable_b = ($urandom_range(3) != 0);
      address_a = 14'($urandom);
      address_b = 14'($urandom);
      word_a    = 36'({$urandom, $urandom});
      word_b    = 36'({$urandom, $urandom});
      data_in_a = word_a[17:0];
      data_in_b = WIDE ? word_a[35:18] : word_b[17:0];

      // Port B writes only odd 36-bit words and port A only even ones, so
      // the two ports never write the same bit in one cycle
      if (!WIDE) begin
        address_a[5] = 1'b0;
        address_b[5] = 1'b1;
      end
      if (plant && operation >= OPERATIONS / 2) data_in_a[0] = ~data_in_a[0];

      // Expected outputs from the contents before this edge
      writing_a = enable_a && write_a && !reset_a;
      writing_b = enable_b && write_b && !reset_b && !WIDE;
      read_a = reference_read(WIDTH_A, address_a);
      read_b = reference_read(WIDTH_B, address_b);
      @(posedge clock);

      // Output registers take the latch contents from before this edge
      if (reset_a)                              register_a = '0;
      else if (output_enable_a || plant_oce)    register_a = expect_a;
      if (reset_b)                              register_b = '0;
      else if (output_enable_b || plant_oce)    register_b = expect_b;

      if (reset_a) begin
        expect_a = '0;
      end else if (enable_a && !WIDE) begin
        if (!writing_a)                   expect_a = read_a;
        else if (MODE_A == "WRITETHROUGH") expect_a = reference_merge(WIDTH_A, address_a, word_a);
        else if (MODE_A == "READBEFOREWRITE") expect_a = read_a;
      end
      if (reset_b) begin
        expect_b = '0;
      end else if (enable_b) begin
        if (!writing_b)                   expect_b = read_b;
        else if (MODE_B == "WRITETHROUGH") expect_b = reference_merge(WIDTH_B, address_b, word_b);
        else if (MODE_B == "READBEFOREWRITE") expect_b = read_b;
      end
      if (writing_a) reference_write(WIDTH_A, address_a, word_a);
      if (writing_b) reference_write(WIDTH_B, address_b, word_b);

      // Outputs after the edge
      #1;
      seen_a = OUTREG ? register_a : expect_a;
      seen_b = OUTREG ? register_b : expect_b;
      if (WIDTH_B == 36) begin
        if ({data_out_b, data_out_a} !== seen_b) begin
          errors++;
          if (errors <= 5)
            $display("ERROR %m: operation %0d, read %09h, expected %09h", operation,
                     {data_out_b, data_out_a}, seen_b);
        end
      end else begin
        if (!WIDE && data_out_a !== seen_a[17:0]) begin
          errors++;
          if (errors <= 5)
            $display("ERROR %m: operation %0d, port A read %05h, expected %05h", operation,
                     data_out_a, seen_a[17:0]);
        end
        if (data_out_b !== seen_b[17:0]) begin
          errors++;
          if (errors <= 5)
            $display("ERROR %m: operation %0d, port B read %05h, expected %05h", operation,
                     data_out_b, seen_b[17:0]);
        end
      end
    end
    done = 1'b1;
  end

endmodule

module tb_dp16kd;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASES = 9;

  logic clock = 1'b0;
  bit   plant;
  bit   plant_oce;
  int   errors [CASES];
  bit   done   [CASES];

  always #5 clock = ~clock;

  initial begin
    plant     = $test$plusargs("plant");
    plant_oce = $test$plusargs("oce_ignored");
  end

  // --------------------------------------------------------------------------
  // Modes
  // --------------------------------------------------------------------------
  dp16kd_case #(.WIDTH_A(36), .WIDTH_B(36)) pdp_36 (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[0]), .done(done[0]));
  dp16kd_case #(.WIDTH_A(36), .WIDTH_B(18), .RESET("ASYNC")) pdp_36_18 (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[1]), .done(done[1]));
  dp16kd_case #(.WIDTH_A(18), .WIDTH_B(18), .MODE_A("READBEFOREWRITE"), .MODE_B("READBEFOREWRITE"))
    tdp_18 (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[2]), .done(done[2]));
  dp16kd_case #(.WIDTH_A(9), .WIDTH_B(18), .MODE_A("READBEFOREWRITE"), .MODE_B("WRITETHROUGH"))
    tdp_9_18 (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[3]), .done(done[3]));
  dp16kd_case #(.WIDTH_A(4), .WIDTH_B(4), .MODE_A("WRITETHROUGH")) tdp_4 (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[4]), .done(done[4]));
  dp16kd_case #(.WIDTH_A(1), .WIDTH_B(1), .MODE_B("READBEFOREWRITE")) tdp_1 (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[5]), .done(done[5]));

  // Output registers
  dp16kd_case #(.WIDTH_A(36), .WIDTH_B(36), .RESET("ASYNC"), .REGMODE("OUTREG")) pdp_36_outreg (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[6]), .done(done[6]));
  dp16kd_case #(.WIDTH_A(36), .WIDTH_B(18), .REGMODE("OUTREG")) pdp_36_18_outreg (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[7]), .done(done[7]));
  dp16kd_case #(.WIDTH_A(9), .WIDTH_B(18), .MODE_A("WRITETHROUGH"), .MODE_B("READBEFOREWRITE"),
                .REGMODE("OUTREG"))
    tdp_9_18_outreg (
    .clock(clock), .plant(plant), .plant_oce(plant_oce), .errors(errors[8]), .done(done[8]));

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    int total;
    wait (done.and());
    total = errors.sum();
    $write("tb_dp16kd: mismatches by mode");
    foreach (errors[i]) $write(" %0d", errors[i]);
    $display(", total %0d", total);
    if (total == 0) $display("PASS tb_dp16kd");
    else            $display("FAIL tb_dp16kd");
    $finish;
  end

endmodule
