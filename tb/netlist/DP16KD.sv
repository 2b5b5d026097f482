// ============================================================================
// DP16KD.sv : simulation model of the ECP5 block RAM
// ============================================================================

// The cells_sim.v of yosys declares DP16KD as an empty black box, so a
// netlist run without this model reads zeros from every EBR.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  /* verilator lint_off UNUSEDPARAM */
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter GSR                 = "ENABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // --------------------------------------------------------------------------
  // Port buses
  // --------------------------------------------------------------------------
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                           ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                           ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  reg  [17:0] data_out_a;
  reg  [17:0] data_out_b;
  reg  [35:0] data_out_wide;
  reg  [17:0] register_a;
  reg  [17:0] register_b;
  reg  [35:0] register_wide;

  wire [35:0] read_wide = OUTREG_B ? register_wide : data_out_wide;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    WIDE_READ ? read_wide[17:0] : OUTREG_A ? register_a : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    WIDE_READ ? read_wide[35:18] : OUTREG_B ? register_b : data_out_b;

  // Width 36 is the pseudo dual-port mode. Port A writes DIB:DIA with byte
  // enables on ADA3:0, port B reads DOB:DOA, so only one clock of each
  // direction is used.
  localparam bit WIDE_WRITE = (DATA_WIDTH_A == 36);
  localparam bit WIDE_READ  = (DATA_WIDTH_B == 36);

  // With REGMODE OUTREG the read latch feeds an output register, which
  // loads on OCE and clears with RST in the port's RESETMODE. The 36-bit
  // read takes REGMODE_B and OCEB for the whole word, as nextpnr lowers
  // PDPW16KD with one REGMODE into both and with OCER on OCEB.
  localparam bit OUTREG_A = (REGMODE_A == "OUTREG");
  localparam bit OUTREG_B = (REGMODE_B == "OUTREG");

  // --------------------------------------------------------------------------
  // Array of 2,048 nine-bit bytes
  // --------------------------------------------------------------------------
  reg [8:0] bytes [0:2047];

  wire [319:0] init_rows [0:63] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  function automatic bit legal_width(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  function automatic bit [2:0] decode_select(input [39:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  // Every INITVAL holds 16 rows of 18 bits, each padded to 20
  initial begin
    bit nonzero;
    nonzero = 1'b0;
    for (int block = 0; block < 64; block++)
      for (int row = 0; row < 16; row++) begin
        bit [17:0] value;
        value = init_rows[block][row * 20 +: 18];
        bytes[2 * (block * 16 + row)]     = value[8:0];
        bytes[2 * (block * 16 + row) + 1] = value[17:9];
        if (value != 0) nonzero = 1'b1;
      end
    data_out_a    = 18'd0;
    data_out_b    = 18'd0;
    data_out_wide = 36'd0;
    register_a    = 18'd0;
    register_b    = 18'd0;
    register_wide = 36'd0;

    // Refuse what the model does not cover
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B) || DATA_WIDTH_B == 36 && !WIDE_WRITE)
      $fatal(1, "%m: DP16KD widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_A != DATA_WIDTH_B && (DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9))
      $fatal(1, "%m: mixed widths %0d and %0d below 9 bits are not modelled", DATA_WIDTH_A,
             DATA_WIDTH_B);
    if (nonzero && DATA_WIDTH_A < 9)
      $fatal(1, "%m: INITVAL at width %0d is not modelled", DATA_WIDTH_A);
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "%m: REGMODE %s and %s", REGMODE_A, REGMODE_B);
    if (WIDE_READ && REGMODE_A != REGMODE_B)
      $fatal(1, "%m: 36-bit read with REGMODE %s and %s", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "%m: RESETMODE %s", RESETMODE);
  end

  // --------------------------------------------------------------------------
  // Word access by width
  // --------------------------------------------------------------------------
  // Widths 9, 18 and 36 cover whole bytes. Widths 1, 2 and 4 cover the eight
  // data bits of each byte and never the ninth.
  function automatic int bit_offset(input int width, input [13:0] address);
    return (width == 4) ? int'(address[13:2]) * 4
         : (width == 2) ? int'(address[13:1]) * 2 : int'(address);
  endfunction

  function automatic [35:0] read_word(input int width, input [13:0] address);
    bit [35:0] word;
    int        bit_index;
    word = '0;
    case (width)
      36: word = {bytes[{address[13:5], 2'd3}], bytes[{address[13:5], 2'd2}],
                  bytes[{address[13:5], 2'd1}], bytes[{address[13:5], 2'd0}]};
      18: word[17:0] = {bytes[{address[13:4], 1'b1}], bytes[{address[13:4], 1'b0}]};
      9:  word[8:0] = bytes[address[13:3]];
      default: begin
        bit_index = bit_offset(width, address);
        for (int i = 0; i < width; i++)
          word[i] = bytes[(bit_index + i) / 8][(bit_index + i) % 8];
      end
    endcase
    return word;
  endfunction

  function automatic [17:0] read_narrow(input int width, input [13:0] address);
    bit [35:0] word;
    word = read_word(width, address);
    return word[17:0];
  endfunction

  // Word as it reads back after a write through, for the byte enables of
  // width 18 and the whole word otherwise
  function automatic [17:0] merge_word(input int width, input [13:0] address,
                                       input [35:0] word);
    bit [35:0] merged;
    merged = read_word(width, address);
    if (width == 18) begin
      if (address[0]) merged[8:0]  = word[8:0];
      if (address[1]) merged[17:9] = word[17:9];
    end else begin
      merged = word & ((36'd1 << width) - 36'd1);
    end
    return merged[17:0];
  endfunction

  // Nonblocking write of one word, with byte enables on the low address
  // bits at widths 18 and 36
`define DP16KD_WRITE(width, address, word) \
      case (width) \
        36: for (int lane = 0; lane < 4; lane++) \
              if (address[lane]) bytes[{address[13:5], 2'(lane)}] <= word[9 * lane +: 9]; \
        18: for (int lane = 0; lane < 2; lane++) \
              if (address[lane]) bytes[{address[13:4], 1'(lane)}] <= word[9 * lane +: 9]; \
        9:  bytes[address[13:3]] <= word[8:0]; \
        default: for (int i = 0; i < width; i++) \
              bytes[(bit_offset(width, address) + i) / 8][(bit_offset(width, address) + i) % 8] <= word[i]; \
      endcase

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  wire clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire active_a = {CSA2, CSA1, CSA0} == decode_select(CSDECODE_A);
  wire active_b = {CSB2, CSB1, CSB0} == decode_select(CSDECODE_B);
  wire clear_a  = RESETMODE == "ASYNC" && RSTA;
  wire clear_b  = RESETMODE == "ASYNC" && RSTB;

  wire [35:0] write_data_a = WIDE_WRITE ? {data_in_b, data_in_a} : {18'd0, data_in_a};
  wire [35:0] write_data_b = {18'd0, data_in_b};

  // Writes are nonblocking, so a read of either port at the same edge
  // returns the old contents. A reset, synchronous or not, drops the write
  // of its port in that cycle.
  always @(posedge clock_a or posedge clear_a) begin
    if (clear_a || RESETMODE == "SYNC" && RSTA) begin
      data_out_a <= 18'd0;
    end else if (CEA && active_a && WEA) begin
      `DP16KD_WRITE(DATA_WIDTH_A, address_a, write_data_a)
      if (!WIDE_WRITE && WRITEMODE_A == "WRITETHROUGH")
        data_out_a <= merge_word(DATA_WIDTH_A, address_a, write_data_a);
      else if (!WIDE_WRITE && WRITEMODE_A == "READBEFOREWRITE")
        data_out_a <= read_narrow(DATA_WIDTH_A, address_a);
    end else if (CEA && active_a && !WIDE_WRITE) begin
      data_out_a <= read_narrow(DATA_WIDTH_A, address_a);
    end
  end

  always @(posedge clock_b or posedge clear_b) begin
    if (clear_b || RESETMODE == "SYNC" && RSTB) begin
      data_out_b    <= 18'd0;
      data_out_wide <= 36'd0;
    end else if (CEB && active_b && WEB && !WIDE_WRITE) begin
      `DP16KD_WRITE(DATA_WIDTH_B, address_b, write_data_b)
      if (WRITEMODE_B == "WRITETHROUGH")
        data_out_b <= merge_word(DATA_WIDTH_B, address_b, write_data_b);
      else if (WRITEMODE_B == "READBEFOREWRITE")
        data_out_b <= read_narrow(DATA_WIDTH_B, address_b);
    end else if (CEB && active_b) begin
      if (WIDE_READ) data_out_wide <= read_word(36, address_b);
      else           data_out_b    <= read_narrow(DATA_WIDTH_B, address_b);
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always @(posedge clock_a or posedge clear_a) begin
    if (clear_a || RESETMODE == "SYNC" && RSTA) register_a <= 18'd0;
    else if (OCEA)                              register_a <= data_out_a;
  end

  always @(posedge clock_b or posedge clear_b) begin
    if (clear_b || RESETMODE == "SYNC" && RSTB) begin
      register_b    <= 18'd0;
      register_wide <= 36'd0;
    end else if (OCEB) begin
      register_b    <= data_out_b;
      register_wide <= data_out_wide;
    end
  end

endmodule

`undef DP16KD_WRITE
