.. ============================================================================
.. link_protocol.rst : link, credit and relock protocol
.. ============================================================================

5. Link and Credit Protocol
===========================

5.1 Design
----------

Each link has a sender and a receiver. The ingress link runs from the demapper
board to the speed bridge, and the egress link runs from our framer to the
decoder board. Both directions use the same protocol. Data flows in beats
(Interface Specification, section 4.1). The receiver returns credit messages
on its own serial line (section 4.4 there), which works while the data link
is down.

The receiver writes every payload beat into its FIFO. A beat becomes readable
only when it is 2 us old, and it is released then only if no loss has been
declared in the meantime. Loss is detected within 2 us of the event, so a
beat that arrived after a loss is always still held when the loss is
declared. The FIFO holds the hold stage and the readable part in one memory,
and the credit counts both.

The sender keeps SENT, the payload beats sent since link-up, and the last
CONSUMED it received. It sends a payload beat only while SENT - CONSUMED is
below the window W. Control, idle and training beats need no credit. The
credit unit is one payload beat.

5.2 States and Messages
-----------------------

The receiver states are listed in the following table. The state is the one
sent in byte 1 of every credit message.

========  ================================================================
State     Receiver behaviour
========  ================================================================
DOWN      Loss declared or reset. Payload and control beats are dropped.
          Training beats are also dropped during the hold-down after a
          declaration.
ALIGNING  Training beats seen, lanes being aligned and deskewed. A payload
          or control beat here is a protocol error.
UP        Aligned. Control and payload beats are accepted. Training beats
          are dropped, because they trail the sender's own training for
          one credit round trip.
========  ================================================================

The sender has two states, TRAIN (training beats only) and UP (control,
payload and idle beats). A credit message is sent back to back in every
receiver state, whether or not its contents changed. A message that fails
its CRC is dropped, and the next one replaces it.

5.3 Transitions
---------------

The transitions are listed in the following table. An event that a state
does not list is a protocol error, except where the table says it is
dropped.

============  ==================================  ==========  =================================
State         Event                               Next        Action
============  ==================================  ==========  =================================
rx DOWN       hold-down over, training beat       ALIGNING    start alignment
rx DOWN       any other beat                      DOWN        drop
rx ALIGNING   aligned on a training beat          UP          CONSUMED = -Q mod 2^24
rx UP         control beat, slot s                UP          open slot s, flag any skipped slots
rx UP         payload beat                        UP          write into the hold stage
rx UP         training beat                       UP          drop
rx any        loss declared or rx reset           DOWN        drop held beats, flag slots,
                                                              start hold-down
tx TRAIN      message UP                          UP          SENT = 0, CONSUMED from message
tx TRAIN      message DOWN or ALIGNING            TRAIN       none
tx UP         message UP                          UP          take CONSUMED
tx UP         message DOWN                        TRAIN       abandon the slot being sent
                                                              (ingress) or cut the record whose
                                                              control beat has left, which is not
                                                              sent again (egress)
tx UP         tx reset or TX_RETRAIN              TRAIN       hold the link silent for over 2 us,
                                                              abandon the slot being sent
                                                              (ingress) or cut the record whose
                                                              control beat has left, which is not
                                                              sent again (egress)
tx UP         message ALIGNING                    (error)     none, the state cannot occur
============  ==================================  ==========  =================================

Q is the number of beats the FIFO still holds at link-up, held and readable.
A sender retrain keeps the link silent so that the receiver declares a loss
in every state, because a receiver in UP drops training beats.

The slot being sent is the one whose control beat has left the pins. A slot
whose control beat has not left when the sender enters TRAIN is kept and
sent whole after the retrain, because the receiver can account only for a
slot that it saw begin.

5.4 Loss in the Speed Bridge
----------------------------

A loss declaration drops every beat still in the hold stage and keeps every
released beat. A slot is flagged aborted when one of its beats was dropped,
when it was open at the receiver, or when its control beat never arrived.
Complete slots whose beats were all released are delivered whole. A slot
that had released a prefix is delivered as that prefix and then aborted,
which matches the Interface Specification, section 1.3.

The slots to flag form one contiguous range of slot numbers, from the slot
of the oldest held beat (or the open slot) to the last slot opened. The
range is attached to the last beat left in the FIFO, and the core sees the
aborts after reading that beat. With an empty FIFO the range is kept in a
pending register that the read side serves before the next beat. A slot whose
control beat was lost is found at the next control beat after relock, by the
gap in slot numbers, and its range is attached in the same way. The sender
must therefore number slots consecutively modulo 256. An abort range takes no
FIFO space and no credit. Ranges that meet merge, so a FIFO word carries at
most one range.

The RTL keeps no ranges. A slot still open at the core when the read side
reaches the cut is aborted there. The slots after it never reached the core,
and the core side of the speed bridge finds them as a gap in slot numbers at
the next slot start and flags them there, in order and at most 16 per gap (the
16 numbers just before the new slot, section 3.6). These flags therefore wait
for the next slot to start. After a core reset the gap is counted from the
first control beat that the decoder accepts, so a slot lost before the first
slot that reaches the core is flagged too. A slot whose control beat is lost before that first control
beat cannot be found.

After a declaration the receiver stays DOWN for a hold-down of 20 us, which
is longer than two credit messages (19.2 us) plus the link delay. An UP
message sent before the loss can reach a sender that is still training and
take it to UP. The beats that sender then sends meet a receiver that is
still in hold-down and are dropped, and its next DOWN message retrains the
sender. Without the hold-down those beats can reach a receiver that has just
aligned on earlier training beats.

The release of a beat from the hold stage must lose to a declaration in the
same core cycle. The beat that arrived in the cycle of the loss reaches 2 us
of age in the cycle of the latest declaration, so a release gated only by a
registered loss flag lets it through.

At link-up, CONSUMED is loaded with -Q, where Q is taken after the read of the
same cycle. Taking Q from the registered read pointer drops that read, and
the sender loses one credit for good at each relock.

5.5 Window and Timing
---------------------

The speed bridge FIFO holds 2,048 words of 144 bits in 16 EBRs. Each word
holds up to 16 LLRs of one symbol and 16 bits of boundary and slot flags.
The window is W = 1,636 beats of 10 LLRs. Section 3.6 derives the credit
round trip (18.7 us, 1,249 beats, with one beat in 15 ns and a credit message
in 9.6 us) and shows that W fits the FIFO for every symbol size. W exceeds
the round trip by 387 beats, so the sender is never held back while the core
keeps up. A window of 1,024 beats would hold the link to 548 M LLR/s, which
is below the link rate of 666.7 M LLR/s.

The relock time from a loss to the sender's first payload beat is derived in
the following table. Training is budgeted at 40 us, below the 50 us of the
UCI Demultiplexer Prototype Architecture (section 6), so that one
CRC-dropped UP message still fits.

=============================================  ========
Term                                           Time
=============================================  ========
loss detection                                 2.0 us
hold-down, covering the DOWN message delivery  20.0 us
training from the first accepted beat          40.0 us
UP message delivery, two messages at worst     19.2 us
one UP message dropped by its CRC              9.6 us
Total                                          90.8 us
=============================================  ========

This leaves 9.2 us of the specification's 100 us. A second dropped UP
message would exceed the limit, and the relock then completes later without
the host.

5.6 Model Checking
------------------

The protocol was checked with two Murphi models in ``model/murphi``, run by
``make model`` with rumur. Their sizes are the smallest at which requests
collide, and they are listed in the following table.

===========  ====================================================  ============  =======
Model        Scope and size                                        States        Time
===========  ====================================================  ============  =======
link_msg     Messages. FIFO of 3 beats, W = 3, slots of 1 or 2     10,141,468    204 s
             beats numbered modulo 8, counters modulo 8, 2 beats
             on the wire, 1 credit message in flight, 2 losses or
             retrains per run
bridge_pipe  Core cycles. FIFO of 3 words with write, release and  353,319       13 s
             read pointers, hold of 2 cycles, detection within 2
             cycles, credit message of 2 cycles, hold-down of 4
             cycles, slots numbered modulo 4, 2 losses per run
===========  ====================================================  ============  =======

Both models check the following properties.

* Ownership. SENT minus the receiver's CONSUMED equals the beats held plus
  the payload beats in flight whenever both sides are up, and the FIFO never
  overflows.
* Order. Slots reach the core in sender order, each whole or flagged, and
  the words of a slot in order.
* Nothing lost except the flagged slots. A slot with a corrupted beat is
  never delivered unflagged, and a released beat is never dropped.
* Freedom from deadlock. Rumur's deadlock check is on, and from every
  reachable state the model can reach idle with every slot delivered or
  flagged and the whole window free (a liveness property).
* Loss with a non-empty FIFO (Design Review of the Architecture, finding 3).
  Cover properties require a loss with complete slots queued and a relock
  with a full FIFO to be reached.

The models leave out the following.

* Beat contents, lane alignment, training length and CRC computation. A
  corrupted payload beat is modelled as one that passes framing. A corrupted
  control beat is assumed to fail its CRC.
* Time in the message model, where only the order of events is kept. The
  hold stage, the detection time and the hold-down appear there as the
  guards they imply. The pipeline model counts them in cycles.
* The gap search of section 5.4 and its limit of 16 slots per gap. The
  models attach a range to a beat, and their receivers start from slot 0.
* Faults beyond two per run, and more than one credit message in flight in
  the message model. With two messages in flight the message model did not
  finish liveness within five minutes (22 M states).
* The egress link. It uses the same protocol with our framer as the sender,
  and it is not modelled separately.

5.7 Findings
------------

The counterexamples found while the protocol was written, and those of the
deliberately broken variants, are listed in the following table. Each has a
scenario in ``tests/cases/link``, which ``make link-replay`` replays on the
ingress at its pins, and all twelve pass.

==================================  ===========  ===============================================
Case file                           Model        Failing case and resolution
==================================  ===========  ===============================================
stale_up_after_loss                 link_msg     An UP sent before a loss ends a new training.
                                                 Fixed by the hold-down (variant 4 removes it).
pipe_stale_snapshot                 bridge_pipe  The same with a second loss while an UP
                                                 snapshot is in flight. Fixed by the hold-down
                                                 (variant 3 removes it).
abort_marker_credit                 link_msg     An abort marker stored as a FIFO word returned
                                                 a credit never spent. Fixed by carrying ranges
                                                 beside the beats.
abort_marker_overflow               link_msg     Two marker words in one relock epoch overflowed
                                                 a FIFO with Q above W. Same fix.
withdrawn_up_control_beat           link_msg     A receiver that fell back to ALIGNING on long
                                                 training accepted a control beat of an
                                                 abandoned slot. The fallback was removed.
full_credit_at_linkup               link_msg     Variant 1. Link-up announces an empty FIFO and
                                                 the sender overruns the complete slot kept.
flush_complete_slots                link_msg     Variant 2. A loss flushes a complete slot.
early_release_corrupt_tail          link_msg     Variant 3. A misaligned tail is released before
                                                 the declaration and delivered unflagged.
abort_at_fifo_head                  link_msg     Variant 5. An abort range placed at the FIFO
                                                 head overtakes complete slots.
credit_message_not_repeated         link_msg     Variant 6. A dropped DOWN is never repeated and
                                                 the sender never retrains (deadlock, liveness).
release_in_declaration_cycle        bridge_pipe  Variant 1. Release and declaration in the same
                                                 cycle deliver the first bad beat.
consumed_load_same_cycle_read       bridge_pipe  Variant 2. The CONSUMED load at link-up drops
                                                 the read of the same cycle.
==================================  ===========  ===============================================

The replay starts every scenario from a reset of both domains, as the
models start. In abort_marker_credit, early_release_corrupt_tail and
withdrawn_up_control_beat, slot 0 is lost before any slot reaches the core,
and it is flagged because the gap is counted from the first control beat
after the reset (section 5.4). The RTL has no fallback to ALIGNING, so
withdrawn_up_control_beat sends its fallback training to a receiver in UP,
which must drop it, and the loss then comes from the sender's own retrain.

The following points were decided while the models were written.

* A receiver in UP drops training beats, so a sender-side retrain is a
  silent period longer than the detection time.
* A slot counts as complete at a loss only when all its beats have been
  released. A slot whose last beat is younger than 2 us is flagged even if
  that beat was good, because the receiver cannot tell.
* Abort ranges take no FIFO space, so W equals the FIFO depth.
* The sender accepts the first UP in TRAIN. Making it wait for a DOWN or
  ALIGNING first deadlocks when every such message is CRC-dropped, so the
  hold-down protects against stale UP messages instead.
