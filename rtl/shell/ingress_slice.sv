// ============================================================================
// ingress_slice.sv : register slice on the LLR input of the subsystem
// ============================================================================
//
// Two word places between the LLR input select and the subsystem, so that no
// path runs from the speed bridge's read queue or the stimulus port into the
// position engine in one cycle. The word toward the subsystem and the ready
// toward the source both leave registers, and a word can pass in every
// cycle.
//
// in_abort has no handshake. It is kept in order with the words: an abort
// that comes while words are held marks the last held word, and is given to
// the subsystem in the cycle after that word is accepted, with no word in
// that cycle. An abort with no word held is given in the next cycle. The
// sources never give an abort with a word, nor two aborts with no word
// between them; the simulation checks both.

module ingress_slice (
  input  logic         clk,
  input  logic         rst_n,

  // From the input select
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [127:0] s_llr,
  input  logic [4:0]   s_count,
  input  logic         s_sos,
  input  logic [7:0]   s_slot,
  input  logic         s_eosym,
  input  logic         s_abort,

  // To the subsystem
  output logic         m_valid,
  input  logic         m_ready,
  output logic [127:0] m_llr,
  output logic [4:0]   m_count,
  output logic         m_sos,
  output logic [7:0]   m_slot,
  output logic         m_eosym,
  output logic         m_abort
);

  typedef struct packed {
    logic [127:0] llr;
    logic [4:0]   count;
    logic         sos;
    logic [7:0]   slot;
    logic         eosym;
  } word_t;

  word_t main_word, skid_word, in_word;
  logic  main_valid, skid_valid;
  logic  main_after, skid_after;
  logic  abort_now;
  logic  push, pop;

  assign in_word = '{llr: s_llr, count: s_count, sos: s_sos, slot: s_slot, eosym: s_eosym};

  // The source is refused in reset and in the cycle after it
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  assign s_ready = running && !skid_valid;
  assign push    = s_valid && s_ready;
  assign m_valid = main_valid && !abort_now;
  assign m_abort = abort_now;
  assign pop     = m_valid && m_ready;

  assign m_llr   = main_word.llr;
  assign m_count = main_word.count;
  assign m_sos   = main_word.sos;
  assign m_slot  = main_word.slot;
  assign m_eosym = main_word.eosym;

  // Places and marks after this cycle's moves, before a new abort
  logic main_next_valid, skid_next_valid;
  logic main_next_after, skid_next_after, abort_next;

  always_comb begin
    main_next_valid = main_valid;
    skid_next_valid = skid_valid;
    main_next_after = main_after;
    skid_next_after = skid_after;
    if (!main_valid || pop) begin
      main_next_valid = skid_valid || push;
      skid_next_valid = 1'b0;
      main_next_after = skid_valid && skid_after;
      skid_next_after = 1'b0;
    end else if (push) begin
      skid_next_valid = 1'b1;
      skid_next_after = 1'b0;
    end
    // A marked word sends the abort in the cycle after it is accepted
    abort_next = pop && main_after;
  end

  always_ff @(posedge clk) begin
    if (!main_valid || pop) main_word <= skid_valid ? skid_word : in_word;
    if (push && main_valid && !pop) skid_word <= in_word;
  end

  // A new abort marks the last word that stays, or goes out next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      main_after <= 1'b0;
      skid_after <= 1'b0;
      abort_now  <= 1'b0;
    end else begin
      main_valid <= main_next_valid;
      skid_valid <= skid_next_valid;
      main_after <= main_next_after || (s_abort && main_next_valid && !skid_next_valid);
      skid_after <= skid_next_after || (s_abort && skid_next_valid);
      abort_now  <= abort_next || (s_abort && !main_next_valid);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (s_abort && s_valid)
      $error("%m: an abort came with a word");
    if (s_abort && (skid_next_valid ? skid_next_after :
                    main_next_valid ? main_next_after : abort_next))
      $error("%m: a second abort came with no word after the first");
  end
`endif

endmodule
