=================================================
canoas-uci Interface Specification
=================================================

This document fixes what is seen at the ports, links and registers of the
canoas-uci image and of the UCI subsystem inside it. It is written so that a
testbench can be built from it alone. Field rules (classification,
descrambling, de-rate matching) are in the Specification, section 4. All
multi-byte values are little-endian. LLRs are signed 8-bit two's complement,
and a positive LLR favours bit 0.

1. Subsystem Boundary
=====================

1.1 Ports
---------

The subsystem (``uci_subsystem``) has the following ports. All ports except
the register bus are synchronous to ``clk`` (core, 50 MHz). The register bus
is synchronous to the divided clock, whose phase is exported as
``div_phase``.

=====================  =====  =====  ==================================================
Port                   Dir    Bits   Description
=====================  =====  =====  ==================================================
clk                    in     1      core clock
rst_core_n             in     1      core reset, asynchronous assert, synchronous release
rst_div_n              in     1      divided-domain reset, same rules
scan_enable            in     1      test enable of every clock gate, 0 in function
div_phase              out    1      high in the core cycle that ends on a divided edge
in_valid               in     1      LLR input word valid
in_ready               out    1      LLR input word accepted when valid and ready
in_llr                 in     128    lane i in bits 8i+7:8i, lane 0 first in time
in_count               in     5      valid lanes, 1 to 16, always lanes 0 to count-1
in_sos                 in     1      first word of a slot
in_slot                in     8      slot number, valid with in_sos
in_eosym               in     1      last word of an OFDM symbol
in_abort               in     1      abort the open slot (one-cycle pulse, no handshake)
out_valid              out    1      record word valid
out_ready              in     1      record word accepted when valid and ready
out_llr                out    128    lanes as in_llr
out_count              out    5      valid lanes, 1 to 16
out_last               out    1      last word of a record
out_type               out    3      record type (table in 1.4)
out_slot               out    8      slot number of the record
apb_psel               in     1      APB select (divided clock)
apb_penable            in     1      APB enable
apb_pwrite             in     1      APB write
apb_paddr              in     16     byte address
apb_pwdata             in     32     write data
apb_prdata             out    32     read data
apb_pready             out    1      transfer complete
apb_pslverr            out    1      error response
trace_pos_valid        out    1      position record valid (section 1.5)
trace_pos              out    128    position record
trace_in_count         out    15     field f input LLRs this cycle in bits 5f+4:5f, 0 to 16
trace_in_llr           out    384    field f input LLRs in bits 128f+127:128f, lane order
trace_in_sos           out    1      field input streams start a slot, with trace_in_quota
trace_in_eos           out    1      field input streams end the slot
trace_in_abort         out    1      field input streams end the slot, aborted
trace_in_slot          out    8      slot of the field input words and events
trace_in_quota         out    21     trace quota of the slot in LLRs, valid with trace_in_sos
trace_ecc_failed       out    1      one-cycle pulse per uncorrectable buffer read
irq                    out    1      level interrupt, ERR or DONE pending
=====================  =====  =====  ==================================================

In the FPGA view the register bus is sampled on the core cycles in which
``div_phase`` is high, so the shell drives it from the core clock and changes
it only after such a cycle. In the ASIC view it is sampled on the divided
clock. ``apb_pready`` is low while ``rst_div_n`` or its synchronized release
holds the divided domain in reset.

1.2 LLR Input
-------------

A slot is open from the cycle its ``in_sos`` word is accepted through the
cycle its last word is accepted. The subsystem knows the last word from the
slot descriptor (section 3.4), which gives every symbol's RE count, Qm and
layers. Each input word holds LLRs of one OFDM symbol only, so ``in_eosym``
marks the last word of each symbol. LLRs arrive in codeword order, which is
RE by RE in ascending subcarrier order within the symbol, and the Qm x layers
LLRs of one RE in order.

The following rules apply at the input.

* ``in_ready`` is low while the core is in reset, while the LLR input refuses
  new slots (tables not valid, section 3.2), and while the slot at the input
  waits for a field buffer half or for room in the data ring. It is also low
  for an ``in_sos`` word while 16 slots are in flight or a flush is still
  completing, which bounds the slot tracker and the fold result queues.
* An ``in_sos`` word whose slot number has no valid descriptor, or whose
  descriptor fails the range check, opens a slot that is aborted at once with
  cause NODESC or BADDESC. Its words are accepted and dropped until the next
  ``in_sos``, and every word after its ``in_sos`` word counts in DROP_WORDS.
  Its ``in_sos`` word itself is never counted.
* An ``in_eosym`` that does not fall on the descriptor's symbol end, a missing
  ``in_eosym``, or an ``in_sos`` while a slot is open aborts the open slot with
  cause LENGTH. In the last case the new slot starts normally.
* ``in_abort`` aborts the open slot with cause LINK. An abort in the same cycle
  as the accepted last word of a slot aborts that slot. An abort while no slot
  is open, or in the same cycle as an ``in_sos`` word that ends at once with
  NODESC or BADDESC, is counted in ABORT_IDLE and has no other effect.
* A word without ``in_sos`` while no slot is open is dropped and counted in
  DROP_WORDS. This includes the words after a NODESC, BADDESC or LENGTH abort
  and the word at which a LENGTH abort is found, an ``in_sos`` word included.

1.3 Record Output
-----------------

Records leave on the record output as runs of words of one type and slot,
each ending with ``out_last``. Every word of a record carries 16 LLRs except
its last, which carries the remainder (1 to 16), so a record of L LLRs is
ceil(L/16) words and has no padding. The valid count of a header or aborted
record is 16. Each slot produces records in the following order.

1. One HEADER record, before any other record of the slot.
2. The data stream as DATA records of 1,024 LLRs, the last one shorter when
   the data length is not a multiple of 1,024. A slot with no data has none.
3. One record per present field (ACK, CSI1, CSI2), each of C x N LLRs, code
   block 0 first.

A DATA record of slot k+1 can come between records of slot k, and field
records of a slot can come before its last DATA record. The order of the
three field records of one slot is free. UCI records have strict priority
over DATA at record boundaries.

An aborted slot ends with one ABORT record, after every other record of that
slot. Before it, the slot has either nothing or a HEADER and DATA records that
carry an exact prefix of the slot's data stream, the last one possibly
shorter than 1,024 LLRs. A slot aborted at the input (LINK, NODESC, BADDESC,
LENGTH) has no field records. A slot ended by a flush (FLUSH, TABLES) keeps
the field records that had already left, and sends no others.

1.4 Record Types and Layouts
----------------------------

The record types are listed in the following table.

====  ======  ===============================================
Code  Name    Contents
====  ======  ===============================================
0     HEADER  16 bytes, layout below
1     DATA    descrambled UL-SCH LLRs, zero where HARQ-ACK punctures
2     ACK     HARQ-ACK mother-code LLRs
3     CSI1    CSI part 1 mother-code LLRs
4     CSI2    CSI part 2 mother-code LLRs
5     ABORT   byte 0 cause, bytes 1 to 15 zero
6     spare   kept for the configured-grant field
====  ======  ===============================================

The header record carries the following bytes, lane i holding byte i.

=====  =====================================================================
Bytes  Contents
=====  =====================================================================
0-2    data length in LLRs (including zero LLRs at punctured positions)
3      0
4-5    ACK N, the LLRs per code block of the ACK record (0 if absent)
6      ACK code, bits 2:0 code type, bits 4:3 code block count C
7-8    CSI1 N
9      CSI1 code
10-11  CSI2 N
12     CSI2 code
13-15  0
=====  =====================================================================

The code types are 0 none, 1 one-bit, 2 two-bit, 3 Reed-Muller and 4 polar.
An absent field has N and code byte 0.
N is the mother code length for polar and Reed-Muller (32), 1 for a one-bit
field (c0) and 3 for a two-bit field (c0, c1, c2).

The abort causes are listed in the following table.

=====  =======  ==============================================================
Code   Name     Event
=====  =======  ==============================================================
1      LINK     slot abort on the LLR input (link loss, rx reset)
2      NODESC   no valid descriptor with the slot number
3      BADDESC  descriptor outside the supported range
4      LENGTH   symbol end or slot start out of place
5      TABLES   divided-domain reset while the slot was in flight
6      FLUSH    slot in flight at a core flush (CTRL.FLUSH)
=====  =======  ==============================================================

1.5 Trace Tap
-------------

The trace tap is never backpressured, so the core never waits for the
trace. It carries three kinds of information: position records, the input
stream of each field, and slot events. Field f is 0 (ACK), 1 (CSI1) or
2 (CSI2). The field outputs are not on the tap, because they are the field
records of the record output.

The input stream of field f is the crossbar's compacted stream of that field
(section 2.2): the field's LLRs in field order, including the zero LLRs that
HARQ-ACK on reserved REs puts at CSI part 2 positions. ``trace_in_sos``,
``trace_in_eos`` and ``trace_in_abort`` come in the same cycles as the
crossbar's slot events, with ``trace_in_slot``. A slot aborted at its start
has ``trace_in_sos`` and ``trace_in_abort`` in one cycle.

The quota of a slot is a tenth of its LLRs, floor(L / 10), where L is the
sum of the RE counts of the descriptor times Qm times layers. It is the
stated UCI share, and the trace capture keeps at most that many field input
LLRs of the slot (section 6.3).

A position record covers one or more consecutive symbols of one slot and
counts the engine's output lanes by destination. A record closes at the end
of a symbol once it holds 512 lanes or more, and at the end or abort of the
slot, so a slot of small symbols gives about one record per 512 LLRs. Its
layout is listed in the following table.

=======  ==============================================================
Bits     Contents
=======  ==============================================================
7:0      slot
11:8     first symbol of the record that carries LLRs
15:12    last symbol of the record that carries LLRs
35:16    DATA lanes
55:36    ACK lanes, those on reserved REs included
75:56    CSI1 lanes
95:76    CSI2 lanes
115:96   ACK lanes on reserved REs (each also sends a zero to CSI2 or DATA)
116      last record of the slot
117      the slot was aborted
127:118  0
=======  ==============================================================

A slot aborted before its first word has one record with every count 0,
both symbols 0, and bits 116 and 117 set. An aborted slot's last record
counts the words that the engine passed before the abort.

2. Internal Unit Interfaces
===========================

These interfaces are internal to the subsystem. They are fixed here so that
units and their testbenches can be written separately.

2.1 Position Engine to Crossbar
-------------------------------

The position engine (``uci_position_engine``) sends one word per cycle at
most. The stream has no backpressure. The engine deasserts ``in_ready`` when
``ring_room`` is low, and the data ring asserts ``ring_room`` only while it has
room for at least 48 more words beyond those it has accepted, which covers
the pipeline of the engine and the crossbar. The crossbar and the ring input
take 7 of the 48 words, so at most 41 words may follow from the engine after
``ring_room`` falls (the unit bench measured 14).

=================  =====  =======================================================
Signal             Bits   Description
=================  =====  =======================================================
pe_valid           1      word valid
pe_count           5      lanes 0 to count-1 valid, 1 to 16
pe_llr             128    descrambled LLRs
pe_dest            32     lane i in bits 2i+1:2i, dest_t
pe_punct           16     lane i also sends a zero LLR to CSI2 or DATA
pe_punct_dest      32     lane i in bits 2i+1:2i, DEST_CSI2 or DEST_DATA
pe_ph              32     lane i in bits 2i+1:2i, placeholder_t
pe_punct_ph        32     lane i in bits 2i+1:2i, placeholder_t of the zero it sends
pe_sos             1      first word of a slot, with pe_params
pe_eos             1      last word of a slot
pe_abort           1      the slot ends here, aborted (may come without pe_valid)
pe_abort_cause     8      abort_cause_t
pe_params          n      slot_params_t, valid with pe_sos
pe_symbol          4      symbol l of the word, numbered as in the descriptor
pe_eosym           1      last word of its symbol
=================  =====  =======================================================

The engine's other ports are listed in the following table.

==================  =====  ===============================================================
Signal              Dir    Description
==================  =====  ===============================================================
ring_room           in     the data ring has room for 48 more words (level)
field_room          in     bit f (0 ACK, 1 CSI1, 2 CSI2): field buffer f has a free half
field_claim         out    bit f: a slot with a polar field f is admitted in this cycle
flush               in     level, high while a flush is in progress
flush_cause         in     abort cause of the flush, FLUSH or TABLES
tables_valid        in     CTRL.TABLES_VALID
core_enable         in     CTRL.ENABLE, low holds new slots at the input
input_open          out    a slot is open at the input (STATUS.INPUT_OPEN)
count_abort_idle    out    one-cycle pulse per in_abort with no slot open
count_drop_word     out    one-cycle pulse per dropped input word
last_abort_*        out    slot and cause of each abort, with a valid pulse
==================  =====  ===============================================================

A lane that HARQ-ACK takes from a reserved RE has ``pe_dest`` ACK and
``pe_punct`` set with ``pe_punct_dest`` naming the CSI part 2 or data position
that it punctures. That position receives a zero LLR in lane order. The zero
carries ``pe_punct_ph``, the placeholder type that the punctured field's code
and Qm give the position's field index (none for data), while ``pe_ph`` holds
the type of the HARQ-ACK LLR. A slot aborted at its start (NODESC, BADDESC, or
LENGTH for an ``in_sos`` word that is itself out of place) has ``pe_sos`` and
``pe_abort`` in the same cycle and no ``pe_valid``. ``pe_sos`` and
``pe_abort`` of one slot never share a cycle with words of another slot.

2.2 Crossbar to Field Paths
---------------------------

For each field f in ACK, CSI1, CSI2, the crossbar (``uci_crossbar``) sends the
compacted stream below. The data destination has the same stream without
``ph``. A polar field goes to its field buffer, and a one-bit, two-bit or
Reed-Muller field goes to its small-block fold. ``xb_params`` is valid in the
cycle of ``xb_sos`` and receivers latch it there.

A field buffer drives ``field_room`` high while it has a free half. The
engine starts a slot with a polar field f only while ``field_room[f]`` is high
and no earlier polar slot of that field is still on its way to the buffer, so
the latency of the engine and the crossbar never lets two slots claim one
half. A claim is counted from ``field_claim`` at admission until the slot
start leaves the crossbar 19 cycles later (14 in the engine, 5 in the
crossbar).

=================  =====  =======================================================
Signal             Bits   Description
=================  =====  =======================================================
xb_valid           1      at least one LLR or an event
xb_count           5      0 to 16 LLRs in lanes 0 to count-1
xb_llr             128    LLRs of this field in field order
xb_ph              32     placeholder_t per lane
xb_sos             1      slot start, with xb_params
xb_eos             1      slot end
xb_abort           1      slot aborted
xb_abort_cause     8      abort_cause_t, with xb_abort
xb_word            1      the slot has passed at least one word (tells a slot refused at
                          its start from one aborted on its first word)
xb_params          n      slot_params_t
=================  =====  =======================================================

2.3 Field Outputs to the Record Multiplexer
-------------------------------------------

The six field paths (the polar field units and the small-block folds of ACK,
CSI1 and CSI2) and the data ring deliver their words to the record
multiplexer (``uci_record_mux``) with a valid and ready handshake. A word
moves at every rising edge of ``clk`` at which valid and ready are both
high. The words follow the packing rule of section 1.3. The signals of one
source are listed in the following table, with the field path names first
and the data ring names after them.

=======================  =====  =====  ===================================================
Signal                   Dir    Bits   Description
=======================  =====  =====  ===================================================
fo_valid, ring_valid     out    1      a word is shown, straight from a flop
fo_ready, ring_ready     in     1      the multiplexer takes the word, straight from a flop
fo_llr, ring_llr         out    128    lanes as in_llr
fo_count, ring_count     out    5      valid lanes, 1 to 16 (0 for a ring END token)
fo_last, ring_last       out    1      last word of a record, straight from a flop
fo_slot, ring_slot       out    8      slot number of the word
ring_kind                out    2      0 DATA word, 1 ABORT marker, 2 END token of a slot
=======================  =====  =====  ===================================================

Ready is registered in the multiplexer and does not depend on valid in the
same cycle. It can be high while valid is low and can fall inside a record.
A source reads its internal queue from its own registered state only, so
the queue may deliver one more word after ready falls, which the source's
skid register holds. The data ring has a two-entry skid register. A polar
field unit keeps the two words of its skid in the LUT RAM of its record
queue and shows them through the RAM's read port, addressed by a flop. A
small-block fold presents its words from the read register of its result
queue. The following rules apply to a source.

* A word that is shown and not taken is shown again, unchanged, in the next
  cycle. The only exception is a flush, during which a field path drops a
  record whose first word has not been taken (section 7.2).
* Valid and last come straight from flops and the data through at most one
  level of logic, because every source is placed away from the multiplexer.

The multiplexer follows these rules.

* It starts a record only while its four-word output queue is empty and no
  word is on its way into it. It then takes the header of the oldest slot if
  one is waiting. With no header waiting, it sends the ABORT record of a
  flushed slot whose END token had been taken before the flush, or of a
  flushed slot without data whose HEADER has entered the output queue.
  Otherwise it chooses a source from the valid flags of the cycle before, in
  the order polar ACK, small-block ACK, polar CSI1, small-block CSI1, polar
  CSI2, small-block CSI2, data ring. Ready of the chosen source rises in the
  next cycle.
* A slot end token of the ring is taken as soon as no record is open, even
  with words in the output queue, because it writes nothing unless its slot
  was flushed, still has records owed and has data.
* A slot retires (STATUS.BUSY, the slot counters) once its last word has
  entered the output queue, up to four words before that word leaves the
  record output. A slot that completes before an older one retires first,
  and a slot without data does not wait for its END token behind the DATA
  words of older slots. A retired slot gets no ABORT record from a later
  flush.
* If the chosen source shows no word in the first cycle of its ready, the
  choice is dropped and made again.
* Inside a record, ready of its source stays high while the output queue
  has room for every word that can still arrive, and ready of every other
  source is low. Ready falls in the cycle after the record's last word is
  taken.
* The first word of a record is on the record output three cycles after the
  choice at the earliest, and every word of one source keeps its order.

In simulation the multiplexer checks that a word shown while ready is low
is shown again unchanged, outside a flush, and every skid register checks
that it is never written while full.

2.4 Table Read Port
-------------------

The register block (``uci_registers``) gives the core a table read port with
a latency of exactly two core cycles: ``tbl_rd_en``, ``tbl_rd_addr`` (12-bit
word address within the table space of section 3.3, byte address divided by
four), ``tbl_rd_data`` (32). It also drives ``desc_valid`` (16),
``tables_valid``, ``core_enable`` and ``subblock_pattern`` (32 x 5 bits,
entry 0 in bits 4:0). The first three are core-side copies of DESC_VALID and
CTRL, taken through two-flop synchronizers (section 7.1). A DOORBELL and a
CTRL write that clears a bit are also decoded from the bus pins, so they
reach the copies in the cycle after the access edge.

The engine drives ``desc_held`` (16), one bit per descriptor entry from its
slot start until the slot ends or aborts. An entry released without being
held shows for one cycle. The register block clears the valid bit of an
entry whose ``desc_held`` bit falls. The engine also gives ``desc_release``
with ``desc_release_entry`` for one cycle at each release, which hides the
entry from ``desc_valid`` until the clear arrives through the synchronizer.
A core reset drops every ``desc_held`` bit, which releases the entry of the
slot open at the input.

The delays of the paths between the two domains are listed in the following
table. Each is the number of core clock edges from the edge that takes the
event to the edge after which the change shows. An access edge is the
divided edge that completes an APB write, and an input is taken by the edge
that ends a cycle in which it is high.

================================================  ==========================  =====
Event                                             Seen at                     Edges
================================================  ==========================  =====
access edge of a DOORBELL                         DESC_VALID                  1
access edge of a DOORBELL                         ``desc_valid``              0
access edge of a CTRL write that sets ENABLE or   ``core_enable``,            3
TABLES_VALID                                      ``tables_valid``
access edge of a CTRL write that clears ENABLE    ``core_enable``,            0
or TABLES_VALID                                   ``tables_valid``
access edge of a CTRL write with FLUSH            ``ctrl_flush``              3
edge at which a ``desc_held`` bit falls           DESC_VALID                  3
``desc_release``                                  ``desc_valid``              0
``status_busy``, ``status_input_open``            STATUS                      2
``slot_done``, ``slot_aborted``, ``abort_idle``,  counters, LAST_ABORT, ERR   3
``drop_word``, ECC events, ``abort_valid``
================================================  ==========================  =====

2.5 Wrappers
------------

Every SRAM, clock gate and the clock divider of the subsystem is instantiated
through the wrappers below. The ASIC view and the FPGA view have the same
ports and behave the same in simulation. The subsystem file set is identical
in both builds.

=====================  =============================================================
Wrapper                Ports
=====================  =============================================================
uci_sram_1r1w          parameters DEPTH, WIDTH; wr_clk, wr_en, wr_addr, wr_data,
                       rd_clk, rd_en, rd_addr, rd_data (registered, one cycle after
                       rd_en; held while rd_en is low)
uci_clock_gate         clk_in, enable, scan_enable, clk_out (enable sampled while
                       clk_in is low, so clk_out has no glitch)
uci_clock_divider      clk_in, rst_n, clk_out (clk_in / 2), phase (high in the
                       clk_in cycle that ends on a rising edge of clk_out)
=====================  =============================================================

A read and a write of the same address in the same cycle is not allowed. Both
views flag it with a simulation assertion, and the design never does it. The
FPGA build maps every flop and RAM port behind a clock gate or the divider
onto the source clock with the gate enable ANDed into its enable (the
conversion of section 9 of the Specification).

2.6 SECDED Code
---------------

Every buffer word is 64 data bits (8 LLRs, LLR j in bits 8j+7:8j) and 8 check
bits of an extended Hamming (72,64) code in ``uci_secded`` (``uci_secded_encode``
and ``uci_secded_decode``). The decoder corrects one bit error and flags two.
Each buffer word read with a corrected error increments ECC_CORRECTED once,
and each read with an uncorrectable one increments ECC_FAILED once. The word
is then used as read.

3. Registers and Tables
=======================

3.1 Register Bus
----------------

The register bus is APB with 32-bit data. Every access completes. A read of
an unmapped address returns 0 with ``apb_pslverr`` set, and a write to it is
ignored with ``apb_pslverr`` set. A write that a lock rule refuses completes
without ``apb_pslverr``, is ignored and sets the matching ERR bit.

3.2 Control and Status Registers
--------------------------------

The registers are listed in the following table. Access types are RW
read-write, RO read-only, W1C write one to clear, and WO write-only (reads 0).

======  ==============  ====  =====================================================
Offset  Name            Type  Contents
======  ==============  ====  =====================================================
0x000   ID              RO    0x5543_0100
0x004   CTRL            RW    bit 0 ENABLE, bit 1 TABLES_VALID, bit 2 FLUSH (self-clearing)
0x008   STATUS          RO    bit 0 BUSY (slot in flight), bit 1 TABLES_VALID, bit 2 INPUT_OPEN
0x00C   ERR             W1C   bit 0 DESC_BUSY, bit 1 TABLE_LOCKED, bit 2 DOORBELL_BUSY,
                              bit 3 ECC_FAILED, bit 4 SLOT_ABORTED, bit 31 DONE (a slot
                              completed without abort)
0x010   IRQ_ENABLE      RW    mask of ERR bits that raise irq, bit 31 DONE
0x014   DOORBELL        WO    bits 3:0 entry, sets the entry valid
0x018   DESC_VALID      RO    bits 15:0 valid bit of each descriptor entry
0x020   SLOTS_DONE      RO    slots completed without abort, counted when the last record
                              entered the output register, wraps
0x024   SLOTS_ABORTED   RO    slots whose ABORT record entered the output register, wraps
0x028   ABORT_IDLE      RO    in_abort with no slot open
0x02C   DROP_WORDS      RO    input words outside a slot
0x030   ECC_CORRECTED   RO    corrected buffer words
0x034   ECC_FAILED      RO    uncorrectable buffer words
0x038   LAST_ABORT      RO    bits 7:0 slot, bits 15:8 cause of the last ABORT record
0x040   SHELL_CTRL      RW    decoded by the shell (section 6.2), not by the subsystem
======  ==============  ====  =====================================================

Counters are 32 bits, wrap, and clear only on a divided-domain reset. A
counter can rise by more than one in a cycle (ECC events of several buffers).
Writes to RO registers are ignored without ``apb_pslverr``. The
addresses from 0x040 to 0x0FF belong to the shell, whose bridge decodes them
and never forwards them to the subsystem (section 6.2). At the subsystem's own
port these addresses are unmapped.

3.3 Table Space
---------------

Tables are written over the register bus at the following byte offsets.

=============  ===========================  =====================================
Offset         Table                        Contents
=============  ===========================  =====================================
0x0100-0x017C  SUBBLOCK_PATTERN[0..31]      bits 4:0 P(i) of TS 38.212 clause 5.4.1.1
0x0200-0x023C  SCRAMBLING_ID[0..15]         bits 30:0 c_init
0x1000-0x1FFC  DESCRIPTOR[0..15]            64 words per entry, entry e at 0x1000 + 256e
=============  ===========================  =====================================

The tables are write-only, and a read returns 0 with ``apb_pslverr`` set. The
table read port (section 2.4) uses the same offsets divided by four.

The lock rules are as follows.

* SUBBLOCK_PATTERN and SCRAMBLING_ID accept writes only while CTRL.TABLES_VALID
  is 0 and STATUS.BUSY is 0. Otherwise the write is ignored and ERR.TABLE_LOCKED
  is set. CTRL.TABLES_VALID itself is always writable.
* A descriptor entry accepts writes only while its valid bit is 0. Otherwise
  the write is ignored and ERR.DESC_BUSY is set.
* A DOORBELL write to an entry that is already valid is ignored and sets
  ERR.DOORBELL_BUSY.
* While CTRL.TABLES_VALID is 0 the LLR input refuses new slots (``in_ready``
  stays low with an ``in_sos`` word presented), and the open slot, if any,
  carries on.

3.4 Slot Descriptor
-------------------

The descriptor of slot s is written into entry s mod 16 and made valid with
DOORBELL. The engine matches ``in_slot`` against the SLOT field of entry
``in_slot`` mod 16 and clears the valid bit when the slot ends or aborts. The
descriptor holds the following words. Unlisted bits and words are 0. A slot
number that does not match the SLOT field of its entry ends that slot with
NODESC and leaves the entry valid for its own slot.

======  ======  ===============================================================
Word    Bits    Field
======  ======  ===============================================================
0       7:0     SLOT, slot number
0       10:8    QM, 0 to 4 for Qm 1, 2, 4, 6, 8
0       13:12   LAYERS, layers minus 1
0       19:16   SYMBOLS, PUSCH symbol count including DMRS, 1 to 14
0       20      HOPPING, intra-slot frequency hopping
0       27:24   SCRAMBLING, index into SCRAMBLING_ID
1       3:0     HOP2_START, first symbol of the second hop
1       7:4     ACK_START1, l(1), first symbol after the first DMRS group, hop 1
1       11:8    ACK_START2, l(2), the same in hop 2
1       15:12   CSI_START1, first symbol without DMRS, hop 1
1       19:16   CSI_START2, first symbol without DMRS, hop 2
1       21:20   ACK_MODE, 0 none, 1 reserved REs (1 or 2 bits), 2 normal, 3 not allowed
2-15    11:0    RE_COUNT of symbol l = word - 2, REs that carry LLRs
2-15    12      DMRS, the symbol carries DMRS, so no UCI is placed in it
16      20:0    G_RVD1, reserved LLRs in hop 1 (ACK_MODE 1)
17      20:0    G_RVD2, reserved LLRs in hop 2
18      20:0    G_ACK1
19      20:0    G_ACK2
20      20:0    G_CSI1_1
21      20:0    G_CSI1_2
22      20:0    G_CSI2_1
23      20:0    G_CSI2_2
24+4f   2:0     CODE of field f (0 ACK, 1 CSI1, 2 CSI2), code_t
24+4f   3       TWO_BLOCKS, polar with C = 2
24+4f   5:4     MODE, 0 repetition, 1 puncturing, 2 shortening, 3 not allowed
24+4f   11:8    LOG2_N, 5 to 10 for polar
25+4f   13:0    E_BLOCK, LLRs per polar code block, floor(E / C)
======  ======  ===============================================================

Without hopping, hop 1 covers every symbol, and the hop 2 words are 0. G
values count LLRs (bits) as in TS 38.212 clause 6.2.7. The field length E of
field f is the sum of its two G values. The data length is the slot's LLR
count minus the G values of CSI part 1 and CSI part 2, minus those of
HARQ-ACK when ACK_MODE is 2.

The range check (cause BADDESC) fails when QM is above 4, SYMBOLS is 0 or
above 14, a start symbol is not below SYMBOLS, any of the eight G values is
not a multiple of Qm x layers, a polar field has E_BLOCK above 8192, C x E_BLOCK above E or
LOG2_N outside 5 to 10, a code is above 4, HOP2_START is not below SYMBOLS
with hopping, or the planner finds a field that
does not fit in the REs left for it in its hop (which includes hopping with
HOP2_START = 0 and hop 1 G values above 0). LLRs of a polar field beyond
C x E_BLOCK are dropped.

4. Link Formats
===============

4.1 Characters and Beats
------------------------

The ingress link has ten data lanes and the egress eleven, each at 600 Mb/s
with a forwarded clock. Every lane carries 9-bit characters, most significant
bit first: bit 8 is the lane's framing bit and bits 7:0 its payload byte. The
characters sent in one character time on all lanes form a beat. The framing
bits of a beat form the beat header H, lane i carrying H[i]. The header is
listed in the following table. Egress lane 10 carries H[10].

======  ==========  ===========================================================
Bit     Name        Meaning
======  ==========  ===========================================================
0       TOGGLE      inverts every beat
2:1     KIND        0 idle, 1 payload, 2 control, 3 training
3       BOUNDARY    payload beat holds the end of a symbol (ingress) or record (egress)
7:4     OFFSET      lane of the last byte before the boundary, 0 to 9 (10 on egress)
8       SLOT_END    the boundary also ends the slot (ingress), 0 on egress
9       PARITY      H[9:0] has odd parity (ingress), H[10:0] on egress
10      PARITY      egress only, H[9] is 0 there
======  ==========  ===========================================================

On the egress, bit 9 is 0 and bit 10 carries the parity. A beat carries one
boundary, so every symbol that carries LLRs has at least 10 of them, which
every PUSCH symbol of one PRB or more satisfies. Lanes after a
boundary in the same beat carry the next symbol's bytes within a slot. After
a slot end (ingress) or record end (egress) the rest of the beat is filler
(0x00), and the next slot or record starts at lane 0 of a later beat. Idle
beats carry 0x00 payload.

4.2 Control Beats
-----------------

A control beat precedes every slot (ingress) and every record (egress). Its
payload is the control word, lane i holding byte i, listed in the following
table.

======  ===========================================================
Bytes   Contents
======  ===========================================================
0       0xC5 (ingress slot) or 0xC6 (egress record)
1       slot number
2-4     length in LLRs of the slot (ingress) or record (egress)
5       symbols of the slot that carry LLRs (ingress) or record type (egress)
6-7     0
8-9     CRC-16/CCITT-FALSE of bytes 0 to 7 (polynomial 0x1021, initial
        0xFFFF, most significant bit first, not reflected, no final XOR)
======  ===========================================================

On the egress, byte 10 is 0. A control word with a bad CRC, or a slot whose
boundaries do not match its length, is a framing error.

4.3 Training
------------

Training beats have KIND 3 and every lane's payload is the same 8-bit beat
counter, which increments by one per beat. A receiver aligns each lane to the
9-bit character boundary by finding the bit position at which the TOGGLE,
KIND and PARITY of the beat header are consistent and the counter increments,
trims each lane's input delay to the centre of its passing window, and
deskews lanes on the counter. The sender keeps training until the receiver
reports UP on its credit channel, then sends idle beats until it has data.

4.4 Credit Channels
-------------------

Each receiver returns a credit message on its own single-ended or LVDS pair,
an asynchronous serial line (start bit 0, eight data bits LSB first, stop bit
1) at 6.25 Mb/s, which the far end oversamples eight times. A message is six
bytes, sent back to back, listed in the following table.

=====  ==============================================================
Byte   Contents
=====  ==============================================================
0      0xA5
1      bits 1:0 state (0 DOWN, 1 ALIGNING, 2 UP), bits 7:2 0
2-4    CONSUMED, cumulative beats read from the receive FIFO, mod 2^24
5      CRC-8 of bytes 0 to 4 (polynomial 0x07, initial 0x00, most
       significant bit first, not reflected, no final XOR)
=====  ==============================================================

Credit messages are sent back to back in every state, whether or not their
contents changed. A message with a bad CRC is dropped, and the next one
replaces it. The credit unit is one beat of payload. The sender may send
payload beats while SENT - CONSUMED is below the receiver's window W
(Specification, section 5.5). Control, idle and training beats need no
credit. At link-up the sender sets SENT to 0, and the receiver's first UP
message carries CONSUMED = -Q mod 2^24, where Q is the number of beats its
FIFO still holds after that cycle's read, so the sender's credit equals the
actual free space. The egress window toward the decoder board is also
1,636 beats (a parameter of ``link_tx``), which the decoder board must
provide.

A receiver that loses framing or is reset sends DOWN, which asks the sender
to retrain. After declaring a loss, the receiver stays DOWN and ignores
training for at least 20 us (two credit messages and the link delay), so an
UP message already on the line cannot end the new training early. A receiver
in UP ignores training beats, so a retrain that the receiver side starts
first holds the link silent for longer than the 2 us detection time. The
sender numbers slots consecutively modulo 256, and a slot whose control beat
was lost is aborted (LINK) at the next control beat. After a core reset the
receiver counts from the first control beat it accepts, so a slot whose
control beat is lost before that one is not aborted.

5. Host Bridge
==============

The USB FIFO bridge is a 32-bit synchronous slave FIFO clocked by the
image's 100 MHz PCLK. The pin protocol is listed in the following table. The
latencies are assumed figures of the USB chip and are parameters of
``usb_bridge`` (FLAG_LATENCY, READ_LATENCY).

============  ======================================================================
Pin           Use
============  ======================================================================
A0            0 selects the host-to-FPGA FIFO, 1 the FPGA-to-host FIFO
FLAGA         host-to-FPGA FIFO not empty (A0 = 0), valid 3 PCLK cycles after A0
              changes and after each read or write strobe
FLAGB         FPGA-to-host FIFO not full (A0 = 1), valid 3 PCLK cycles after A0
              changes and after each read or write strobe
SLRD_N        read strobe, data on DQ 2 PCLK cycles later
SLOE_N        the USB chip drives DQ while low
SLWR_N        write strobe, DQ driven by the FPGA in the same cycle
PKTEND_N      ends a short packet toward the host
============  ======================================================================

The host sends packets of 32-bit words. The first word of a packet is its
header, listed in the following table.

=====  =================================================================
Bits   Contents
=====  =================================================================
31:28  opcode: 1 write, 2 read, 3 stimulus, 4 memory read
27:16  length, payload words (write, stimulus) or words to read (read, memory read)
15:0   byte address of the first register (write, read), 0 for stimulus,
       memory space for memory read (0 SDRAM, 1 trigger buffer)
=====  =================================================================

A write carries ``length`` data words for consecutive addresses. A read
returns one response header (opcode 2, length, address) and ``length`` data
words. A stimulus packet carries LLR input words while SHELL_CTRL.STIMULUS is
1, each as five 32-bit words: a flag word (bit 0 sos, bit 1 eosym, bits 6:2
count, bits 15:8 slot) and 16 bytes of LLRs, lane 0 in the low byte of the
second word.

A memory read has one more word after its header, the word address of the
first word in its space, and returns one response header (opcode 4, length,
space) and ``length`` words of consecutive addresses. In the SDRAM space the
address is a 32-bit word address (bits 23:0, 16 M words) and wraps at the
end of the trace ring. In the trigger buffer space, word w of entry e is at
address 8e + w (section 6.4), words 5 to 7 of an entry read 0, and the
address wraps at the end of the buffer. A memory read of a space that is not
ready (SDRAM not initialized, space above 1) returns its response header with
opcode 14 and no data. The bridge takes the next packet only after the last
word of a response has entered its output FIFO.

An unknown opcode is answered with a response header of opcode
15 and the packet's header in the next word, and the bridge drops words up to
the first word that it reads after the host-to-FPGA FIFO has run empty, and
takes that word as the next packet header.

6. Shell Registers and Pins
===========================

6.1 Pins
--------

Every pin and its bank and I/O standard are listed in the Specification,
section 8, and in ``constraints/canoas_top.lpf``.

6.2 Shell Registers
-------------------

The shell registers are listed in the following table. The USB bridge
decodes every address from 0x040 to 0x0FF itself, in the core clock domain,
and forwards no access there to the subsystem. Unlisted addresses in that
window read 0 and ignore writes.

======  ===============  ====  ====================================================
Offset  Name             Type  Contents
======  ===============  ====  ====================================================
0x040   SHELL_CTRL       RW    bit 0 STIMULUS (input from the bridge), bit 1 RX_RETRAIN
                               (self-clearing), bit 2 TX_RETRAIN (self-clearing)
0x044   LINK_STATUS      RO    bits 1:0 rx state, bits 3:2 tx state, bit 4 rx clock active
0x048   RX_LOSSES        RO    link losses seen by the ingress
0x04C   RX_FRAME_ERR     RO    framing errors
0x050   TX_RETRAINS      RO    egress retrains
0x054   TRACE_CTRL       RW    bit 0 ENABLE, bit 1 RESTART (self-clearing)
0x058   TRACE_STATUS     RO    bit 0 SDRAM_READY, bit 1 WRAPPED, bit 2 IDLE (both trace
                               FIFOs empty and no group being written)
0x05C   TRACE_POINTER    RO    bits 23:0 next SDRAM word address of the trace writer
0x060   TRACE_DROP_LAST  RO    bits 7:0 slot of the last loss, bits 14:8 streams that
                               lost words in that slot, bit 15 that slot lost words to
                               a full FIFO, bit 31 a loss happened since reset
0x064   TRACE_OVERFLOW   RO    LLRs lost to a full trace FIFO or an SDRAM reset
0x068   TRIG_CTRL        RW    bit 0 ARM, bit 1 FORCE (self-clearing), bit 2 ON_SLOT,
                               bit 3 ON_ABORT, bit 4 ON_ECC, bits 15:8 SLOT,
                               bits 23:16 CAUSE (0 any cause)
0x06C   TRIG_PRE         RW    bits 10:0 entries kept before the trigger, 0 to 1,535
0x070   TRIG_STATUS      RO    bit 0 ARMED, bit 1 TRIGGERED, bit 2 DONE, bits 6:4
                               source (1 slot, 2 abort, 3 ECC, 4 host), bits 26:16
                               entry index of the trigger
0x074   TRIG_WINDOW      RO    bits 10:0 entry index of the oldest entry of the
                               window, bits 26:16 entries in the window
0x080   TRACE_DROPPED    RO    8 words, word s: LLRs of stream s lost for any reason
                               (a position record counts 16)
======  ===============  ====  ====================================================

The trace counters clear only on a core reset. TRACE_POINTER, TRACE_STATUS
and TRACE_OVERFLOW come from the SDRAM clock domain through synchronizers, so
a read can return a value up to eight core cycles old.

6.3 Trace Capture
-----------------

The trace capture writes continuously into a ring in the SDRAM. It holds
eight streams, listed in the following table.

======  ========  ============================================================
Stream  Name      Contents
======  ========  ============================================================
0       POS       position records of the trace tap, one entry each
1       ACK_IN    field input stream of HARQ-ACK, 16 LLRs per entry
2       CSI1_IN   field input stream of CSI part 1
3       CSI2_IN   field input stream of CSI part 2
4       ACK_OUT   ACK records of the record output, one entry per record word
5       CSI1_OUT  CSI1 records
6       CSI2_OUT  CSI2 records
7       MARK      loss markers
======  ========  ============================================================

Every stream is cut into entries of a 16-bit tag and 16 LLRs (128 bits,
lane j in bits 8j+7:8j, lanes at and above the count 0). The tag is listed
in the following table.

=====  ========================================================
Bits   Contents
=====  ========================================================
15     1, the entry is present
14:12  stream
11:8   count minus 1, the valid lanes of the entry
7:0    slot
=====  ========================================================

The input LLRs of one field and slot are packed 16 to an entry in stream
order, and the last entry of the slot holds the remainder. It is written at
the slot's end or abort. A field without input LLRs in a slot has no entry.
A position record is one entry of count 16. An output entry is one accepted
record word of type ACK, CSI1 or CSI2, with its count and slot.

The quota of a slot (section 1.5) limits its field input LLRs. They are
counted in tap cycle order, and within a cycle ACK first, then CSI1, then
CSI2. The LLRs up to the quota are kept, and the rest of the slot's field
input is cut, both the rest of the word that passes the quota and every
later word. Position records and field outputs have no quota. A slot within
the stated UCI share is therefore never cut, and a slot beyond it loses
exactly its LLRs above the quota.

A trace FIFO that is full loses the entry that does not fit, and the loss
is counted as an overflow. The core never waits for the trace. There are
two FIFOs: one for position records, field inputs and markers, and one for
field outputs, so that a field output burst does not compete with an input
burst for one write port.

At the end or abort of a slot that lost field input LLRs to its quota, one
MARK entry per stream that lost LLRs is written, ACK first. Entries lost to
a full FIFO or to an SDRAM reset give one MARK entry per stream and slot as
soon as the FIFO has room again. A MARK entry has count 16 and the layout
below.

=======  ============================================================
Bits     Contents
=======  ============================================================
31:0     LLRs lost (16 for each lost position record)
34:32    stream that lost them
35       cause: 0 quota, 1 full FIFO or SDRAM reset
47:40    slot
127:48   0
=======  ============================================================

TRACE_CTRL.ENABLE is sampled at slot starts on the trace tap and at the
first word of each field record, so a slot is traced whole or not at all
on each side. RESTART sets the write pointer to 0 and clears WRAPPED. It
acts only while ENABLE is 0 and TRACE_STATUS.IDLE is 1, and is otherwise
ignored.

The SDRAM holds a ring of 32-bit words, 16 M words (64 MB) in the image,
written in pages of 512 words. The trace is a sequence of groups. A group is
a header word, whose bits 15:0 are the tag of entry A and bits 31:16 the tag
of entry B, followed by the four payload words of A and, when B is present,
the four of B. Payload word k of an entry holds lanes 4k to 4k+3, lane 4k in
bits 7:0. The writer pairs A with B when B is waiting or arrives within 64 SDRAM clock
cycles, so that under load almost every group holds two entries. A group
never crosses a page. When the next group does not fit in the rest of the
page, the rest of the page is filled with words of 0, which read as headers
without entries. A reader can therefore start at any page boundary. Entries
of one stream appear in stream order, and the order between streams
depends on timing. WRAPPED is set when the writer first passes the end of
the ring.

6.4 Trigger Buffer
------------------

The trigger buffer keeps the full LLR input of the subsystem around a
trigger, 1,536 entries in on-chip memory. Each accepted input word is one
entry of five words in the stimulus layout of section 5: a flag word (bit 0
sos, bit 1 eosym, bits 6:2 count, bits 15:8 slot, bit 16 an ``in_abort``
came after the previous entry) and four words of 16 LLRs.

ARM starts capture into a circular buffer. The first trigger after ARM is
kept, from any enabled source: ON_SLOT an accepted ``in_sos`` word of slot
SLOT, ON_ABORT an ABORT record with cause CAUSE (any cause for 0) accepted
on the record output, ON_ECC an uncorrectable buffer read, and FORCE from
the host. The trigger entry is the entry written in the trigger cycle, or
the next entry written after it. Capture goes on until 1,535 minus TRIG_PRE
entries follow the trigger entry, or stops at once if fewer than TRIG_PRE
entries preceded the trigger, so the window holds up to TRIG_PRE entries
before the trigger entry, the trigger entry and the rest after it. DONE is
then set, ARMED clears, and the buffer holds until the next ARM. TRIG_WINDOW
gives the oldest entry of the window and its length, and the window runs in
ascending entry index from there, wrapping at 1,536.

Every ARM starts the capture at entry 0. TRIG_WINDOW reads 0 until DONE.
ARM clears the source field of TRIG_STATUS, and the entry index keeps the
value of the last trigger (0 after a core reset) until the next trigger.
A TRIG_PRE write above 1,535 is held at 1,535, and a FORCE written
together with ARM is ignored. The bridge reads the buffer through a port
of ``trigger_buffer`` that returns the word at ``rd_addr`` (8e + w) two core
cycles after the cycle of ``rd_en``, one word per cycle.

6.5 SDRAM Controller
--------------------

The SDRAM controller (``sdram_ctrl``, 125 MHz) serves 32-bit word requests
in order. The trace writer and the bridge's memory reads share it, the
writer first while its FIFO is more than half full and the two alternating
by request otherwise. The writer registers the FIFO's half-full flag, so
the priority follows the flag one cycle late. Its request port is listed in the following table.

============  =====  ========================================================
Signal        Bits   Description
============  =====  ========================================================
req_valid     1      request valid
req_ready     1      request accepted when valid and ready
req_write     1      1 write, 0 read
req_addr      24     word address: bits 8:0 column, 10:9 bank, 23:11 row
req_wdata     32     write data
rsp_valid     1      read data valid, one per read, in request order
rsp_rdata     32     read data
ready         1      power-up sequence done
============  =====  ========================================================

A request to the open row of its bank is accepted in the cycle it arrives,
so consecutive words of one page are written at one per cycle. A row change
costs a precharge and an activate, and an auto refresh falls due every
960 cycles (7.68 us), counted from the last refresh of the power-up
sequence, and is issued once the banks are precharged. No two refreshes,
the last one of the power-up sequence included, are more than 976 cycles
apart (64 ms / 8,192 rows). The part geometry and timing figures are
assumed and listed in the Specification, section 6.6.

Every pin of the SDRAM, the DQ output enable included, is driven from a
register in its I/O cell, and DQ is sampled in the I/O cell. The controller
clock edge that samples the data of a READ is ``CAPTURE_EDGES`` edges after
the edge that puts the READ on the pins, and ``rsp_valid`` follows one
cycle later. The default of 4 (CL + 1) is the one edge that fits the read
budget of the Specification, section 6.6, where the data of a READ is
driven tAC after the SDRAM edge CL - 1 cycles after it and held tOH past
the next one, with the clock-to-pad and flight delays added. The right
edge depends on the board's flight time, so ``CAPTURE_EDGES`` is a
parameter. A WRITE follows a READ by at least CL + 2 cycles, because DQM is
tied low and the read data always reaches the bus.

7. Resets and Collisions
========================

7.1 Resets
----------

Every domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer on its own clock. No port accepts a transfer while
the logic behind it is in reset. A flop of one domain takes another domain's
reset, or a flop that this reset clears asynchronously, only through a
two-flop synchronizer on its own clock, so the assertion of a reset never
reaches another domain's flops in the cycle in which it happens. The tables
of section 3.3 therefore have no asynchronous reset, and they clear on the
divided clock by the third divided edge after the reset asserts. The effect
of a reset of one domain alone is listed in the following table.

=========  ===================================================================
Domain     Effect of its reset alone
=========  ===================================================================
rx         Behaves as a link loss. The open slot is aborted (LINK), complete
           slots in the speed bridge are kept, and the link retrains.
tx         The record whose control beat has left the pins is cut and the link
           retrains. Every later record is kept and sent whole after
           retraining (Specification, section 3.6).
core       Every slot in flight is flushed without records, and both links
           retrain. The descriptor valid bit of every flushed slot is clear
           afterwards, that of a slot open at the input (slot n) included,
           so the host can load slot n + 16 into the entry. The other valid
           bits, the registers and the tables keep their values. The ingress
           counts lost slots from the first control beat accepted after the
           reset.
divided    Registers, valid bits and tables clear. Every slot in flight is
           aborted with cause TABLES, and new slots are refused until the host
           reloads the tables and sets CTRL.TABLES_VALID. The host waits for
           STATUS.BUSY to clear, writes the tables and descriptors, and sets
           CTRL last, because table writes are refused while a slot is in
           flight.
sdram      The SDRAM controller repeats its power-up sequence and the trace
           writer restarts at word 0. Trace entries waiting in the FIFOs and
           those produced until SDRAM_READY returns are lost and counted as
           overflow. The core never waits. A memory read in flight returns
           its response header with opcode 14 and no further data.
bridge     The packet in flight is lost. Registers keep their values.
=========  ===================================================================

A core reset also clears the trace capture's core side, the trigger buffer
state and the shell registers, and empties both trace FIFOs.

7.2 Collisions
--------------

Where two requests meet on one address or resource, the outcome is listed in
the following table.

=====================================  ===================================================
Case                                   Outcome
=====================================  ===================================================
Descriptor written while the engine    The write is refused (ERR.DESC_BUSY), because the
reads it                               entry is valid from DOORBELL until its slot ends.
DOORBELL and valid-bit release of the  The release takes effect first. The DOORBELL then
same entry reaching the valid bits in  finds the entry free and sets it.
the same core cycle (section 2.4)
Sub-block pattern or scrambling        Refused (ERR.TABLE_LOCKED) unless TABLES_VALID is 0
identity written with slots in flight  and no slot is in flight, so a slot never sees a
                                       mixed table.
TABLES_VALID cleared with a slot       The open slot and slots in flight complete with the
open                                   tables they started with. New slots are refused.
in_abort in the same cycle as the      The slot is aborted.
accepted last word of a slot
in_abort with no slot open             Ignored and counted in ABORT_IDLE.
in_sos while a slot is open            The open slot is aborted (LENGTH) and the new slot
                                       starts.
Register read while trace writes the   Both proceed. The read returns the counter value
drop counter                           before or after the increment. The order is free.
Field record and DATA record both      The field record goes first. The multiplexer chooses
waiting between records                once its output queue is empty and no word is on its
                                       way, from the valid flags of the cycle before, and
                                       raises the chosen source's ready in the next cycle
                                       (section 2.3). A record whose first word turned valid
                                       later waits for the next choice.
Two field records waiting at once      ACK, then CSI1, then CSI2, by type alone, whatever
                                       their slots. Within one type the polar record goes
                                       before the small-block record.
CTRL.FLUSH with a slot open            Every slot in flight ends with an ABORT record
                                       (FLUSH). The input refuses new slots until the
                                       flush completes.
Memory read of SDRAM words that the    Each word returns either its old or its new
trace writer writes during the read    content. The order is free. The host reads
                                       TRACE_POINTER before and after the read to know
                                       which pages were stable.
Memory read of the trigger buffer      Each entry returns either its old or its new
while it captures                      content. After DONE the buffer is stable.
ARM while a window is being captured   The capture restarts with an empty window.
Trigger sources in the same cycle      One trigger, source reported in the order host,
                                       slot, abort, ECC.
RESTART with ENABLE set or the FIFOs   Ignored.
not empty
=====================================  ===================================================

8. Test Vector Files
====================

The model writes test vectors as text files, one item per line, hexadecimal
without prefix, fields separated by one space. Lines starting with ``#`` are
comments. A reader must fail on any other line that it cannot parse. ``pe_out.hex``
has one engine word per input word, and an abort that follows a word is a
line of its own with only the abort flag. ``records.hex`` lists each slot's
records in the order HEADER, DATA, ACK, CSI1, CSI2, and for an aborted slot
the longest record set allowed, so a checker accepts any exact prefix of its
DATA. Runs of more than 16 slots are split into batches (``batch00``,
``batch01``), because descriptor entries are reused. A descriptor of a later
batch is written only after the slot that used its entry before has released
it (DESC_VALID bit clear), so a long run has no gap at the ingress.

=================  =======================================================================
File               Line format
=================  =======================================================================
apb.hex            ``W addr data`` (write) or ``R addr data mask`` (read and compare)
llr_in.hex         ``flags slot count llr``: flags bit 0 sos, bit 1 eosym, bit 2 abort
                   after this word; llr is 32 hex digits, lane 15 first
records.hex        ``type slot last count llr`` as on the record output
trace.hex          ``stream slot count llr``: one trace entry (section 6.3), llr as in
                   llr_in.hex; the entries of each stream in stream order, streams
                   in ascending order, as the trace of the case with TRACE_CTRL.ENABLE
                   set before its first slot, and no entry when apb.hex writes it 0
trace_dropped.hex  ``stream dropped``: TRACE_DROPPED of each stream, 0 to 7 in order,
                   8 hex digits, from the core reset up to the last slot of the folder
                   (a later batch adds the drops of the earlier ones)
pe_out.hex         ``flags count llr dest punct punct_dest ph punct_ph cause``: one engine
                   output word or event, flags bit 0 sos, bit 1 eos, bit 2 abort, bit 3
                   valid; dest, punct, punct_dest, ph, punct_ph and cause as 8, 4, 8, 8, 8
                   and 2 hex digits of the packed buses
SDRAM dump         ``address word``: one SDRAM word read back by a bench, 6 and 8 hex
                   digits, at consecutive word addresses that wrap at the end of the ring
=================  =======================================================================

The SDRAM dump is written by a bench, not by the model. It holds the trace
ring from the first word written after the core reset up to TRACE_POINTER,
read once TRACE_STATUS.IDLE is set, so that the MARK entries of the dump add
up to TRACE_DROPPED. ``tools/check_trace.py`` walks the dump from its first
page boundary, parses every group and filler, checks each tag and padding
lane, and compares the entries of each stream and the TRACE_DROPPED values
read by the bench with trace.hex and trace_dropped.hex. A line it cannot
parse, a gap in the addresses, a broken group and any difference fail the
check. Field records of one type can leave in another slot order than
records.hex lists them (section 7.2), so the output streams of trace.hex are
put in the order of the records that the bench received before they are
compared.

Once WRAPPED is set, the dump holds the last ring's worth instead, from
TRACE_POINTER on, and the entries of each stream must be the last ones of
that stream in trace.hex. Every stream that has entries of the last slot in
trace.hex must have at least one entry in such a dump, and the dump must miss
some entries, because the ring wrapped. Its MARK entries may have been
overwritten, so they are not added up. The expected TRACE_DROP_LAST follows
from the MARK entries of trace.hex: the slot of the last one, the streams of
every MARK entry of that slot, bit 15 when one of them has cause 1, and
bit 31, or 0 when trace.hex has no MARK entry.
