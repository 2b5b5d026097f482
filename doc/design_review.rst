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
     long slot while the previous slot's fields            slot's buffer half, row assembler and fold      separately, framing corruption mid-slot while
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

1.3 Findings During Design
--------------------------

Work on the units and their tests found the following faults in the plan,
each shown by a failing case.

===  ==========================================  ========  ==============================================  ================================================
No.  Failing case                                Severity  Fix                                             Test or run
===  ==========================================  ========  ==============================================  ================================================
C1   An UP message already on the credit line    high      The receiver stays DOWN for a 20 us hold-down   Murphi message and pipeline models (case
     when a loss is declared ends the new                  after a loss, and a receiver in UP ignores      stale_up_after_loss), ``top-link-loss``.
     training early.                                       training beats.
C2   A relock with one CRC-dropped UP message    medium    Training is budgeted at 40 us, so the relock    Specification, section 5.5. ``top-link-loss``
     takes 100.8 us with the 50 us training                takes at most 90.8 us.                          measures 59 us.
     budget.
C3   Words never straddle a symbol, so 1,636     medium    The speed bridge holds 2,048 words in 16 EBRs,  ``top-retrain-nonempty``, which overflowed the
     beats of 17-LLR symbols need 1,930                    enough for every symbol of 10 LLRs or more.     FIFO before the fix.
     words and overflow a FIFO of 1,024.
C4   Two polar slots admitted within the         medium    The engine sees no room while a claim of the    Free-half assertion of the field buffer in every
     crossbar latency both find the one free               same field is on its way from the engine        subsystem run. ``subsystem-field-race``.
     half of a field buffer.                               input to the buffer (19 cycles).
C5   After a divided reset the host reloads      medium    The host waits for STATUS.BUSY to clear, loads  ``subsystem-div-reset``, which failed with the
     the tables while slots still flush, the               the tables and descriptors, and sets CTRL       early reload.
     lock rule refuses the writes, and later               last.
     slots run with tables of zeros.
C6   The framer sends an idle beat with 11       high      The flag is registered from the stage count     ``twenty-slot``: 572.9 M LLR/s before,
     bytes staged, because its stage-full                  after that cycle's insert or beat.              666.6 M LLR/s after.
     flag lags one insert, so the egress
     carries 72% payload beats and holds the
     ingress back.
C7   The record multiplexer chooses the next     medium    The choice is made from the previous cycle's    Whole-image runs 1 and 3 (49.93 and
     source from every queue's same-cycle                  valid flags.                                    50.60 MHz); the queue-to-multiplexer wire is
     valid flag, a 20 ns path across the                                                                   still the core's critical path.
     device.
C8   A slot opened at the receiver and lost      high      The speed bridge keeps the number of the first  ``link-replay``: the scenarios
     before the first slot after a core reset              slot opened after a core reset, and the core    abort_marker_credit, early_release_corrupt_tail
     reaches the core is never aborted, because            counts gaps from it.                            and withdrawn_up_control_beat failed before the
     the speed bridge counts lost slots from                                                               fix.
     the last slot seen at the core.
C9   The claim of a polar field was counted      medium    The claim is counted from admission (the        ``subsystem-field-race``. No input reaches the
     from the engine output, so a second slot              engine's field_claim output).                   window, so the fix is shown by reading and by
     admitted in the 14 engine cycles before it                                                            the claim count of its run record.
     could still find the same free half.
C10  The trace writer paired entry B only when   medium    The group header waits up to 64 SDRAM cycles    ``make long-trace`` with one entry at a time:
     it already waited, so entries nine SDRAM              for entry B.                                    98.2% paired, 0.268 s deep.
     cycles apart took five words each and the
     64 MB ring held 0.243 s.
C11  The SDRAM part model drove each read beat   medium    The model drives data tAC after the edge        ``unit-sdram`` at both clock-to-pad ends.
     one edge late, so the controller's capture            before the CL edge, as SDR data sheets define   ``sdram-model-selftest`` rejects the late model.
     edge looked wrong and every read returned             it, and the read budget counts the clock-to-
     the previous word.                                    pad delay at both ends.
C12  A polar field of 2 x 8,192 LLRs holds its   medium    Open. The full-rate envelope of the             ``twenty-slot`` at the size of the product:
     buffer half for 2,321 core cycles, so a               Specification, section 6.1, has no condition    661.3 M LLR/s against 666.6.
     third polar slot of one field after two               on polar slots of one field.
     20-PRB slots waits for a half and the
     sender is held.
C13  An rx reset alone is handled as a link      low       Open. The hold is what keeps a corrupted tail   ``top-resets-ci``, rx run kept as a listed miss.
     loss, so a slot that ended within the 2 us            from leaving (B1), and an rx reset alone only
     release hold before the reset is aborted              follows a lost ingress clock.
     instead of kept.
===  ==========================================  ========  ==============================================  ================================================

1.4 Findings at the Ports
-------------------------

Runs of the subsystem and of the whole image at their ports, against the
Interface Specification, the Specification and TS 38.211 and 38.212, found
the following faults in the design and in its release checks.

===  ==========================================  ========  ==============================================  ================================================
No.  Failing case                                Severity  Fix                                             Test or run
===  ==========================================  ========  ==============================================  ================================================
D1   Two-bit CSI part 2 at Qm 4 under a 1- or    high      The zero at a punctured CSI part 2 position     ``subsystem-csi2-punct`` (5 of 9 slots failed),
     2-bit HARQ-ACK on reserved REs folds to               carries the placeholder type of CSI part 2's    ``unit-csi2-punct-fold``, ``unit-pe`` case
     127 127 -128 instead of -128 127 127.                 own code and index, in the RTL and the model.   ``csi2_punct``, model round trip.
D2   CTRL.FLUSH or a divided reset while a slot  high      A flushed slot that waits only for its field    ``subsystem-flush-wait`` (flush and divided
     waits only for its polar field record:                record owes an ABORT record, sent after its     reset at 10 to 65 cycles), which failed with
     the slot retires as done with no record.              other records.                                  no record for the slot.
D3   A relock that found the speed bridge        high      The pending loss ends when the word at the      ``top-relock-full`` (slot aborted two FIFO
     holding words leaves the loss pending, and            cut pointer is read, whatever the read queue    turns after the cut before), ``link-smoke``
     a complete slot two FIFO turns later is               holds.                                          ingress case.
     aborted.
D4   An egress retrain after the next record's   high      A record counts as begun only once its control  ``top-retrain-window`` (TX_RETRAIN and DOWN
     control beat is built, before it reaches              beat has left the pins, and a cut or tx reset   aimed at the build of a control beat),
     the pins, drops that record.                          sets the framer back to a record not begun.     ``link-smoke`` egress sweep.
D5   The divided reset clears CTRL and the       medium    The core reads CTRL, DESC_VALID and FLUSH       ``reset-domains`` (3,171 bits in 86 elements
     valid bits asynchronously, and they drive             through synchronizers, core events reach the    before, none after).
     the core's admission in the same cycle;               divided side through core registers and
     the core reset reaches divided counters               synchronizers, and the tables have no
     the same way.                                         asynchronous reset.
D6   A core reset with a slot open leaves its    medium    The engine reports the entries it holds, and    ``subsystem-desc-release`` (resets of 1, 7 and
     descriptor valid bit set for good.                    the divided side releases an entry when the     30 cycles).
                                                           engine lets it go or a core reset drops it.
D7   DROP_WORDS misses the word at which a       low       The engine counts that word in each of the      ``subsystem-drop-words``.
     LENGTH abort is found.                                three cases of a LENGTH abort.
D8   SLOTS_DONE and ERR.DONE wait for older      low       Each slot is counted in the cycle after its     ``subsystem-done-early`` (before and after a
     slots, and a core reset loses the count.              last record enters the output queue.            core reset).
D9   Field inputs of dense UCI lose entries      medium    The trace input FIFO takes two entries a cycle  ``trace-smoke`` runs ``dense_long`` and
     below the quota while the trace FIFO is               in two alternating banks.                       ``dense_short``, ``top-trace-share`` and its
     nearly empty, counted as full-FIFO loss.                                                              self-test.
D10  The crossing check took the worst delay of  medium    The check reads each crossing's own routed      ``crossings-test`` (skewed Gray bus, slow
     each clock pair, so a skewed Gray bus or              nets from the SDF and bounds Gray skew and      bundled data and a missing crossing fail), run
     slow bundled data could pass.                         bundled-data settling.                          on the routed image.
D11  20-PRB slots at the link rate fill the      medium    Open. Specification, section 6.4.               None. The 0.268 s of ``long-trace`` is for
     64 MB trace ring in 0.24 s, below a                                                                   another stream mix.
     quarter second.
D12  A slot without data waits for its END       medium    A slot without data closes once its HEADER and  ``subsystem-empty-slot`` (three inputs, flush
     token behind an older slot's DATA words.              last field record are in the output queue. A    swept), which failed with the count late, an
     It is counted late, and a flush sends its             closed slot gets no ABORT, and the ABORT of a   ABORT after a done slot and an ABORT before a
     ABORT before its HEADER or after its last             flushed slot without data leaves from the       HEADER.
     record.                                               header stage after its HEADER.
D13  The densest slot inside the UCI share       medium    The trace writer starts a group in the cycle    ``top-trace-share`` case
     loses field input entries to a full trace             after the last word of the one before, from a   ``trace_densest_share``, which lost 2,336 LLRs
     input FIFO.                                           stage register, so it drains at the rate of     each of ACK_IN and CSI2_IN.
                                                           Specification 6.4.
D14  Release timing was reported as met on a     medium    The release seeds are named before the run and  ``make pnr-seeds PNR_SEEDS="1 2 3 4"``, runs
     seed chosen after thirteen others had been            all four are reported. The rule is listed as    16 to 19.
     tried.                                                not met.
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
A5   ``top-trace-overflow`` (12% share, drop counted,    passes in CI, and the 273-PRB in-share
     credits and records as with the trace off),         burst loses no entry
     ``top-trace-share``
A6   ``unit-record-mux`` and the decoder board checks    passes in CI
     of ``top-test`` (no padding, lengths)
B1   Murphi models (corrupted tail never delivered),     model clean, bench passes in CI
     ``top-late-slip``
B2   model test of three full symbols,                   passes in CI
     ``unit-small-fold``
B3   ``subsystem-div-reset`` in both wrapper views       passes in CI
C1   Murphi models, ``top-link-loss``                    model clean, bench passes in CI
C2   ``top-link-loss``                                   passes in CI, relock 59 us
C3   ``top-retrain-nonempty``                            passes in CI
C4   free-half assertion, ``subsystem-field-race``,      passes in CI. The in-flight window is not
     ``subsystem-field-race-selftest``                   reached, see the README
C5   ``subsystem-div-reset``                             passes in CI
C6   ``twenty-slot``                                     passes, outside CI
C7   whole-image place and route                         core passes on runs 2, 3 and 8c seed 3, outside CI
C8   ``link-replay``                                     passes in CI, 12 of 12 scenarios
C9   ``subsystem-field-race``                            passes in CI; the window is not reached
C10  ``long-trace`` (one entry at a time)                passes, outside CI; ``long-trace-short`` in CI
C11  ``unit-sdram``, ``sdram-model-selftest``            pass in CI
C12  ``twenty-slot``                                     fails, 661.3 M LLR/s, outside CI
C13  ``top-resets-ci``                                   rx run a listed miss in CI
D1   ``subsystem-csi2-punct``, ``unit-csi2-punct-fold``  pass in CI
D2   ``subsystem-flush-wait``                            passes in CI
D3   ``top-relock-full``, ``link-smoke``                 pass in CI
D4   ``top-retrain-window``, ``link-smoke``              pass in CI
D5   ``reset-domains``                                   passes in CI (ASIC view)
D6   ``subsystem-desc-release``                          passes in CI
D7   ``subsystem-drop-words``                            passes in CI
D8   ``subsystem-done-early``                            passes in CI
D9   ``trace-smoke``, ``top-trace-share``                pass in CI
D10  ``crossings-test``, ``make crossings``              test in CI; the check passes on run 14 seeds 1,
                                                         2, 4, 6 and 9, outside CI
D11  none                                                open
D12  ``subsystem-empty-slot``                            passes in CI
D13  ``top-trace-share``                                 passes in CI
D14  runs 16 to 19                                       not met, committed seed misses clk_sdram
===  ==================================================  ==========================================
