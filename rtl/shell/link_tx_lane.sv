// ============================================================================
// link_tx_lane.sv : egress lane, 9:4 gearbox and ODDRX2F
// ============================================================================

module link_tx_lane (
  input  logic       tx_eclk,
  input  logic       tx_sclk,
  input  logic       rst_n,
  input  logic [3:0] fill,
  input  logic [8:0] char_data,
  output logic       pad
);

  logic [11:0] shift;
  logic [11:0] shift_next;
  logic [3:0]  fill_next;
  logic        take;
  logic [3:0]  fill_loaded;
  logic [3:0]  nibble;

  // The fill count runs through a fixed cycle of nine values, so the take
  // and the loaded fill of the next cycle are decoded from the count of
  // this one. Each lane keeps its own copies to keep the nibble select local,
  // and the keep attribute stops them from being merged.
  assign fill_next  = (fill < 4'd4) ? fill + 4'd5 : fill - 4'd4;
  assign shift_next = take ? {shift[2:0], char_data} : shift;

  (* keep *)
  always_ff @(posedge tx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      take        <= 1'b1;
      fill_loaded <= 4'd9;
    end else begin
      take        <= (fill_next < 4'd4);
      fill_loaded <= (fill_next < 4'd4) ? fill_next + 4'd9 : fill_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge tx_sclk or negedge rst_n) begin
    if (rst_n && (take != (fill < 4'd4) || fill_loaded != (take ? fill + 4'd9 : fill)))
      $error("%m: decoded take or loaded fill differs from the fill count");
  end
`endif

  // Most significant bit first, D0 leaves first
  always_ff @(posedge tx_sclk or negedge rst_n) begin
    if (!rst_n) begin
      shift  <= '0;
      nibble <= '0;
    end else begin
      shift <= shift_next;
      case (fill_loaded)
        4'd4:    nibble <= shift_next[3:0];
        4'd5:    nibble <= shift_next[4:1];
        4'd6:    nibble <= shift_next[5:2];
        4'd7:    nibble <= shift_next[6:3];
        4'd8:    nibble <= shift_next[7:4];
        4'd9:    nibble <= shift_next[8:5];
        4'd10:   nibble <= shift_next[9:6];
        4'd11:   nibble <= shift_next[10:7];
        default: nibble <= shift_next[11:8];
      endcase
    end
  end

  // Each ODDRX2F takes its reset from a register of its own, placed beside
  // the pin, because one reset net to every output cell of the bank missed
  // tx_sclk in routing. The keep attribute stops the lanes' copies from
  // being merged.
  logic ddr_reset;

  (* keep *)
  always_ff @(posedge tx_sclk or negedge rst_n) begin
    if (!rst_n) ddr_reset <= 1'b1;
    else        ddr_reset <= 1'b0;
  end

  ODDRX2F u_oddr (
    .SCLK (tx_sclk),
    .ECLK (tx_eclk),
    .RST  (ddr_reset),
    .D0   (nibble[3]),
    .D1   (nibble[2]),
    .D2   (nibble[1]),
    .D3   (nibble[0]),
    .Q    (pad)
  );

endmodule
