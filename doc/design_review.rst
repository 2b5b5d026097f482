==============================================
canoas-uci Design Review Table
==============================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives a failing case that was shown, its
severity, the fix taken or the reason for none, and the test or run that
covers it. The state of each test is given in section 2.

1.1 Review of the Architecture
------------------------------

The first review found the following six faults before design work.

===  ==========================================  ========  ==============================================  ================================================
No.  Failing case                                Severity  Fix                                             Test or run
===  ==========================================  ========  ==============================================  ================================================
A1   Forwarded clock stops 300 cycles into a     high      Slot abort on the LLR input releases the        Top-level test ``link_loss``: clock stop and,
     long slot while the previous slot's fields            slot's buffer half, row assembler and fold       separately, framing corruption mid-slot while
     are still folding. The engine takes the               state and emits an ABORT record. Descriptors    the previous slot's fields fold. Previous UCI
     next slot as the rest of the lost one.                are matched by slot number. A link loss never   within 6,000 cycles, lost slot flagged, next
                                                           resets the core.                                slot exact after relock within 100 us.
A2   1-bit HARQ-ACK on QPSK, E = 576, folds      high      Fields under twelve bits skip the buffer and    Model tests in ``test_fullscale.py`` at +127 and
     every LLR into c0 and wraps a 16-bit                  fold into at most 32 accumulators. Polar        -128, E above 16,384. Unit test of the small
     accumulator. A 2-bit field of E = 17,280              fields keep 16-bit accumulators and reject      fold with the same cases.
     overflows the buffer half.                            E_BLOCK above 8192.
A3   Decoder withholds credits, a complete       medium    The speed bridge discards only the              Murphi message model (loss with a non-empty
     slot waits in the speed bridge, and an rx             interrupted slot's words. At link-up each       FIFO). Top-level test ``retrain_nonempty`` on
     reset flushes it unflagged. Credits                   receiver announces its actual free space.       both links.
     restart at zero and overflow the FIFO.
A4   A 20-PRB pi/2-BPSK slot runs at 493 M       medium    Jump-matrix start of x2, planner one slot       Twenty-slot Verilator run with 20-PRB
     LLR/s because of the Gold start-up and                ahead with at most ten divisions, no idle       pi/2-BPSK and QPSK slots at full rate. Short
     serial divisions.                                     cycle at symbol or slot changes. The            test of back-to-back 1-PRB slots, exact with
                                                           full-rate envelope is derived (Specification,   the sender held back.
                                                           section 6.1).
A5   A 273-PRB 64QAM slot with CSI in symbol 0   medium    Trace FIFO sized for the densest in-share       Trace test at that slot (nothing dropped) and
     overflows the trace FIFO inside the UCI               burst (16 more EBRs). Records of small          at 12% share (drop counted, no stall).
     share.                                                symbols are merged.
A6   A 163,188-LLR data stream and an 18-LLR     medium    Valid count and last flag on every record       Egress check of back-to-back records whose
     field cannot leave without padding, and               word, and a HEADER record with the data         lengths are not multiples of 16 or 11: no
     the framer cannot see the lengths.                    length and each field's N and C.                padding, correct lengths.
===  ==========================================  ========  ==============================================  ================================================

1.2 Second Review of the Plan
-----------------------------

A second review worked three further cases through the plan.

===  ==========================================  ========  ==============================================  ================================================
No.  Failing case                                Severity  Fix                                             Test or run
===  ==========================================  ========  ==============================================  ================================================
B1   A lane slips 600 LLRs before the end of     high      The speed bridge releases a word only when it   Murphi message model (slot with a corrupted
     slot k. Loss is declared up to 2 us later,            is 2 us old (100 core cycles) and no loss was   tail is never delivered unflagged). Top-level
     after slot k has passed the 40-cycle                  declared meanwhile. The FIFO window leaves      test ``late_slip``: lane slip 600 LLRs before a
     speed bridge whole, so slot k+1 takes the             room for the 1,333 LLRs held.                   slot end, that slot must end with ABORT.
     abort and slot k leaves misaligned.
B2   1-bit HARQ-ACK on three symbols of 273      high      Small-block accumulators are 27 bits, which     Model test ``test_one_bit_on_three_full_symbols`` (E = 78,624
     PRBs, four layers, QPSK: 78,624 additions             holds a whole slot of such symbols (43.6        at +127 gives +127). Unit test of the small
     of +127 reach 9,985,248 and wrap a 24-bit             million at most).                               fold with the same case.
     accumulator, so an ACK leaves as a NACK.
B3   A divided-domain reset alone clears the     medium    A divided-domain reset aborts every slot in     Subsystem test ``div_reset``: reset the divided
     sub-block pattern while a polar field                 flight with cause TABLES, and the LLR input     domain while a polar field waits for output.
     waits for output, so the record leaves                refuses new slots until the host reloads the    The slot ends with ABORT (TABLES) and the next
     valid with sub-block 0 repeated.                      tables and sets CTRL.TABLES_VALID.              slot waits for TABLES_VALID.
===  ==========================================  ========  ==============================================  ================================================

2. Test State
=============

The state of each covering test is listed in the following table. CI runs
every test marked CI on each landing.

===  ==================================================  ==========================================
No.  Test or run                                         State
===  ==================================================  ==========================================
A1   ``top-link-loss`` (clock stop and flipped           passes in CI, relock 59 us
     BOUNDARY bit mid-slot)
A2   model tests in ``test_fullscale.py``,               passes in CI
     ``unit-small-fold``, ``unit-field``
A3   Murphi message model, ``top-retrain-nonempty``,     model clean (``make model``), both
     ``top-retrain-egress``                              benches pass in CI
A4   ``twenty-slot`` and ``back-to-back``                written, outside CI, see the README
A5   trace tests                                         open, trace capture not built
A6   ``unit-record-mux`` and the decoder board checks    passes in CI
     of ``top-test`` (no padding, lengths)
B1   Murphi models (corrupted tail never delivered),     model clean, bench passes in CI
     ``top-late-slip``
B2   model test of three full symbols,                  passes in CI
     ``unit-small-fold``
B3   ``subsystem-div-reset`` in both wrapper views       passes in CI
===  ==================================================  ==========================================
