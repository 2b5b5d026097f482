==============================================
canoas-uci Specification
==============================================

1. Design
=========

canoas-uci is a pre-silicon prototype of the PUSCH UCI demultiplexer and
polar de-rate matcher of a 5G NR baseband SoC, built on one LFE5U-85F, speed
grade 8, CABGA554. LLRs of each OFDM symbol arrive from the demapper board on
a ten-lane LVDS link. Every resource element (RE) is classified with the
per-symbol distribution step of TS 38.212 clause 6.2.7, every LLR is
descrambled in codeword order, and a crossbar steers the LLRs into the data
stream and into the HARQ-ACK, CSI part 1 and CSI part 2 paths. Each field is
deinterleaved and taken back through its rate matching. The data stream and
the recovered fields leave for the decoder board on an eleven-lane LVDS link.
A USB FIFO bridge carries registers, tables, stimulus and readback.

The design has two parts. The subsystem is the RTL that goes to the ASIC. It
instantiates every SRAM, clock gate and the clock divider through wrappers
that have an ASIC view and an FPGA view, and its file set is the same in both
builds. The prototype shell holds the links, PLLs, I/O cells, host bridge and
the trace capture. A bit-exact Python model computes what the subsystem
computes and writes the vectors of every testbench.

The ports, registers, record formats and link characters are fixed in the
canoas-uci Interface Specification. This document gives the function, the
clocks and resets, the budgets and the build.

2. Clocks and Resets
====================

2.1 Clocks
----------

Two PLLs are used. The 25 MHz oscillator enters on the ULC PLL input of
bank 7 and also reaches the LLC PLL through the primary clock network. The
ingress uses no PLL, because a PLL relock would not fit the relock limit of
100 us. The clocks are listed in the following table.

=============  ==========  ========================================  =============================================
Clock          Frequency   Source                                    Domain
=============  ==========  ========================================  =============================================
core           50 MHz      ULC PLL, VCO 500 MHz                      subsystem, speed bridge read, egress write
divided        25 MHz      uci_clock_divider from core               registers and table write ports
sdram          125 MHz     ULC PLL                                   SDRAM controller, trace writer, FIFO reads
bridge         100 MHz     ULC PLL, forwarded to the PCLK pin        USB bridge
rx_eclk        300 MHz     RX_CLK pin, ECLKSYNCB                     ingress IDDRX2F
rx_sclk        150 MHz     CLKDIVF from rx_eclk                      ingress deframer, speed bridge write
tx_eclk        300 MHz     LLC PLL, VCO 600 MHz, ECLKSYNCB           egress ODDRX2F
tx_sclk        150 MHz     CLKDIVF from tx_eclk                      egress framer, egress FIFO read
tx_eclk90      300 MHz     LLC PLL, 90 degree output                 egress forwarded clock lane
=============  ==========  ========================================  =============================================

Both PLLs are placed by BEL, because nextpnr otherwise swaps them and the
oscillator loses its dedicated input path. The SDRAM clock pin is driven at
180 degrees to the controller clock (assumed board timing, section 6.6).

In the FPGA view the divided domain and every gated clock run on the core
clock with a clock enable, so the core is one clock net in nextpnr. The link
clocks are centre-aligned at the transmitter in both directions, and each
receive lane has a DELAYF trimmed during training.

2.2 Resets
----------

Every domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer on its own clock. The SDRAM controller and its pin
registers are released through one more stage of their own, a cycle later,
so that the release leaves registers next to them. The board reset pin and
the lock of the PLL that feeds a domain assert its reset. The effect of a reset of one
domain alone, and the rule that no port accepts a transfer while the logic
behind it is in reset, are given in the Interface Specification, section 7.1.

A link loss never resets the core. The shell asserts slot abort on the LLR
input, the subsystem releases that slot's buffer half, row assembler and fold
state and emits an ABORT record, and earlier slots carry on untouched.

A divided-domain reset clears the registers and tables. Because the
sub-block pattern and the scrambling identities would then read 0, every slot
in flight is aborted with cause TABLES, and the LLR input refuses new slots
until the host reloads the tables and sets CTRL.TABLES_VALID. A slot is never
processed with a table that the host did not load.

3. Units
========

3.1 Unit List
-------------

The units and their estimates are listed in the following table. The
estimates are the specification's and are neither padded nor cut. Measured
figures are in the README with the run that made them.

==================================  ========  =============  ==========  ========
Unit                                Part      Clock          LUTs        EBR
==================================  ========  =============  ==========  ========
Ingress deframer, speed bridge      shell     rx, core       2,600       8
Egress framer, credits              shell     core, tx       2,000       8
Position engine, 16 lanes           subsys    core           8,500       4
LLR crossbar, compaction            subsys    core           5,500       0
Field and data buffers, ECC, 4      subsys    core           4 x 1,000   4 x 16
Field unit, 3                       subsys    core           3 x 6,500   3 x 6
Trace capture, SDRAM controller     shell     core, sdram    4,500       48
Host bridge, registers, wrappers    both      bridge, div    3,000       2
Total                                                        49,600      152
==================================  ========  =============  ==========  ========

The total is 59% of the 83,640 LUTs and 73% of the 208 EBRs of the device.
The trace FIFOs and the trigger buffer take 64 EBRs, 48 more than the
requirement's estimate for the trace, because the input FIFO is sized for
the densest burst inside the UCI share (section 6.4). With them and the
result queues of the small-block folds the image needs 206 of the 208 EBRs
(section 6.5).

Measured alone (``synth_ecp5 -nowidelut``, then a ``nextpnr-ecp5``
out-of-context pack), a polar field unit takes 6,418 logic cells (buffer
2,211, core 4,207) and 24 EBRs, and a small-block fold 3,160 logic cells
and 8 EBRs.

3.2 Position Engine
-------------------

A planner computes, one slot ahead, the per-symbol step d and RE count of
each class (reserved, HARQ-ACK, CSI part 1, CSI part 2, HARQ-ACK on reserved
REs) for both frequency hops, from the G values and per-symbol RE counts of
the slot descriptor. A step above one occurs only in the last symbol of each
field in each hop, so a slot needs at most ten divisions, which one serial
divider performs while the previous slot streams.

The classifier handles up to 16 REs per cycle. Each field is one pipeline
stage whose loop carries only two scalars across cycles, the candidate index
of its next hit and its remaining hits. The loop needs the popcount of that
cycle's candidate mask and a table for steps under 16. Expanding hits into a
lane mask, and the next field's candidate mask, are feed-forward and
pipelined outside the loop. An expander turns RE classes into per-LLR tags,
because an RE spans Qm x layers LLRs and may straddle words.

The descrambler generates 16 Gold sequence bits per cycle. It loads x2 at
offset 1600 from c_init through a fixed 31 x 31 jump matrix while the
previous slot streams, so c(0) is ready in the first cycle of the slot.

3.3 Crossbar and Buffers
------------------------

Each of the four destinations has a compaction network of four shift stages
by prefix count. Each buffer is 16 EBRs as eight banks of 512 x 72 bits, and
each word holds 8 LLRs under SECDED (72,64), for 32,768 LLRs per buffer. A
field buffer is double-buffered with 16,384 LLRs per half, which is two polar
code blocks of E = 8192. Only polar fields use them. The data buffer is a
ring toward the egress.

A polar slot claims the free half of its field buffer when its start leaves
the crossbar, 19 cycles after the engine admitted it. The engine admits a
slot with a polar field only while that buffer has a free half and no earlier
claim of the same field is on its way (Interface Specification, section 2.2).
The planner reads 31 descriptor words for each plan and starts the next plan
only when the last one is taken, so two polar slots are admitted more than 31
cycles apart (40 at the closest in the field race case). The in-flight
condition therefore never holds a slot in normal operation. It keeps the rule
correct if the planner gets faster.

3.4 Field Units
---------------

Polar fields are read from the buffer in bands of eight rows of the
triangular interleaver, one column segment of eight LLRs per cycle, and
folded into the mother-code positions at 8 LLRs per cycle. Fields under
twelve bits have no interleaver and no bound on E, so they skip the buffer
and are folded as they leave the crossbar, 16 LLRs per cycle, into at most 32
accumulators. The rules are in section 4.

3.5 Egress
----------

The egress merges the data ring and the three field outputs into records
tagged with slot and type (Interface Specification, section 1.3). UCI has
strict priority over data at record boundaries so that the deadline holds.
Decoder credits stop the framer when the decoder board is full, and the
backpressure reaches the demapper through the ingress credits.

3.6 Link Implementation
-----------------------

The ingress (``link_rx``) takes each of the ten lanes through a DELAYF and
an IDDRX2F on rx_eclk and rx_sclk. A 4:9 gearbox per lane finds the
character boundary by slipping one bit per bad training character, and a
trim sequencer sweeps the DELAYF up from tap 64 until a tap fails, then down
while it counts the passing taps, and parks the lane in the middle. A sweep
never passes more than one failing tap, so the bit alignment holds through
it. Lane FIFOs of 16 characters deskew up to 7 characters of lane-to-lane
skew on the training counter, and the decoder checks toggle, parity, the control word CRC and every slot's
length against its boundaries. Payload beats go to the speed bridge, and a
credit sender on the core clock returns the state and CONSUMED.

The egress (``link_tx``) writes record words into a FIFO of 1,024 x 132 bits
on the core clock and each record's length, type and slot into a queue of 16
entries. A record is framed only when all its words are in the FIFO, so its
control beat carries its length. The framer builds the next beat into a
register in the cycle after the gearbox takes one, and the gearbox feeds an
ODDRX2F per lane and the forwarded clock from tx_eclk90. A credit receiver
oversamples the decoder board's credit line eight times on the core clock.

A record has begun once the last bit of its control beat has left the pins.
The bit reaches the output cells three tx_sclk cycles after the gearbox takes
the beat. A retrain of our own stops the data and the forwarded clock
together from the cycle after the cut, so a control beat taken up to two
cycles before the cut has not left. A tx reset clears the output cells at
once, so a control beat taken up to four cycles before it has not left. A
beat still in the beat register at a cut is sent blank (all characters 0),
which keeps it off the pins after a DOWN message, when the link is not
silenced. Until its record has begun, the record's length entry and words
are not returned to the core side, and a cut or a tx reset sets the read
pointer and the length index back to the record, so it is framed again whole
after the retrain. A control word is held until the record before it has
begun, so at most one record is ever set back.

The speed bridge is one FIFO of 2,048 words of 144 bits in 16 EBRs. A word
holds up to 16 LLRs of one symbol and 16 bits of flags (count, slot start,
symbol end, slot end, resume, slot number). Words are released to the core
106 to 114 core cycles after they are written, through a line of 14
write-pointer samples taken every 8 cycles. A loss declaration freezes the
line, so words younger than 2 us are never released, and the rx side rewinds
its write pointer to the last released word in a request and acknowledge
handshake. The first word written after the rewind carries the resume flag.
The core reads on to the cut and asserts ``in_abort`` if the slot there is
open, either at that word or, when nothing has been released after the cut,
as soon as the read side reaches the cut pointer with no word left to take.
The loss is no longer pending once the word at the cut pointer is read,
whatever the read queue still holds, so a later pass of the same pointer
value (every 4,096 words) is not taken for the cut. A slot that never reached the core shows as
a gap in slot numbers at the next slot start and is flagged by a start word
of one zero LLR followed by ``in_abort``, at most 16 slots per gap (the 16
numbers just before the new slot).

The selected LLR input, from the speed bridge or from the host stimulus
port, reaches the subsystem and the trigger buffer through a register slice
of two words (``ingress_slice``). The words toward the subsystem and the
ready toward the source both leave registers, and a word can pass in every
cycle, so no path runs from the speed bridge's read queue into the position
engine in one cycle. The slice keeps ``in_abort`` in order with the words.
An abort that arrives while words are held marks the last of them and is
given in the cycle after that word is accepted, and an abort with no word
held is given in the next cycle. An abort is never given in the same cycle
as a word. The sources never give an abort with a word, nor two aborts
without a word between them. Words count as read for CONSUMED when they
enter the slice, because it holds a place for each, and the slice adds one
core cycle to the ingress latency. The slice refuses words in reset and in
the first cycle after it.

Until a slot has reached the core after a core reset, the gap is counted
from the first slot that the decoder opened after that reset. The rx side
keeps the number of that control beat until the flush of the next core
reset, and an rx reset or a link loss leaves it in place. The core takes it
only after the flush of its own reset, so a number kept from before the
reset is never used. A slot whose control beat is lost before the first
control beat accepted after a core reset is not flagged, because its number
is never seen.

CONSUMED counts the beats of 10 LLRs that each read word completes, with one
more at each slot end for its partial beat. At link-up the H words still held
are announced as Q = H + floor(5H/8) beats, 1.625 per word, and are credited
back in the same pattern, so Q and the later credits cancel exactly. A full
word holds 1.6 beats, so Q is at least the beats that the held words free.
Q is capped at W, because the sender never has more than W beats
outstanding, and the credits back stop at the cap.

The window follows from the FIFO size and the credit round trip, listed in
the following table.

=========================================================  =======  =======
Term                                                       Time     Beats
=========================================================  =======  =======
release hold, at most 114 core cycles                      2.28 us  152
age of CONSUMED at the sender (sampled as byte 2 starts,   16.0 us  1,067
40 bits before the message ends, plus one message period)
deframer, repacker and pointer crossing                    0.3 us   20
start-bit recovery at the sender                           0.16 us  11
Total                                                      18.7 us  1,249
=========================================================  =======  =======

A symbol of s LLRs fills ceil(s/16) words for s/10 beats, so a beat can
take up to 10 x ceil(s/16) / s words, 1.18 for 17-LLR symbols. The beat header
carries one symbol end per beat, so a framed symbol has at least 10 LLRs, and
over every s from 10 up the largest ratio is 1.18. The window W = 1,636 of
section 5.5 then needs at most 1,930 words, which the 2,048 words hold. With
1,024 words (8 EBRs) W = 1,636 fits only symbols whose sizes are multiples of
16 LLRs, and 81-LLR symbols already need 1,212 words. W exceeds the round
trip of 1,249 beats by 387 beats. A write that finds fewer than 8 free words
is refused and treated as a framing error, so the slot is aborted and the
link retrains, and data is never overwritten.

The clock crossings of both links are listed in the following table, with
bounds of the kinds given in section 6.7.

===========================  ===========  ===========  ======================  =============
Signal                       Source       Destination  Method                  Bound
===========================  ===========  ===========  ======================  =============
ingress write pointer        rx_sclk      core         Gray, two flops         skew 6.67 ns
ingress read pointer         core         rx_sclk      Gray, two flops, reg.   skew 6.67 ns
flush request, cut pointer   core         rx_sclk      level, bundled data     data 2 cycles
reset flush mark             core         rx_sclk      level, two flops        3 cycles
flush acknowledge            rx_sclk      core         level, two flops        3 cycles
first opened slot            rx_sclk      core         two flops, bundled      data 2 cycles
rx alive, rx up              rx_sclk      core         level, two flops        3 cycles
aligning (rx enable)         core         rx_sclk      level, two flops        3 cycles
rx error, framing error      rx_sclk      core         toggle pulse            3 cycles
forwarded clock heartbeat    rx_sclk      core         level, two flops        3 cycles
egress write pointer         core         tx_sclk      Gray, two flops, reg.   skew 6.67 ns
egress read pointer          tx_sclk      core         Gray, two flops         skew 6.67 ns
length queue                 core, tx     tx, core     LUT RAM, Gray pointers  skew 6.67 ns, data 2 cycles
credit message (26 bits)     core         tx_sclk      toggle handshake        data 2 cycles
TX_RETRAIN, retrain count    core, tx     tx, core     toggle pulse            3 cycles
tx alive, tx state           tx_sclk      core         level, two flops        3 cycles
core reset into tx_sclk      core         tx_sclk      reset synchronizer      2 cycles
credit lines                 far board    core         two flops, 8x sample    3 cycles
===========================  ===========  ===========  ======================  =============

A source and destination of "core, tx" and "tx, core" are the two
directions of one crossing, tx standing for tx_sclk. Pulses closer than three destination cycles merge into one, which only the
framing-error counter can see. The tx state is a 2-bit status level and can
read as a mixed code for one cycle.

The links follow section 5 with these additions. A retrain of our own
keeps the egress silent for 3 us, longer than the 2 us loss detection of the
far end, and ignores UP messages for 22 us after it starts, because an UP
sent before the far end saw the silence can arrive up to two message times
later. Training beats reaching an UP receiver are dropped. Each receiver
stays DOWN for a hold-down of 1,000 core cycles (20 us) after a loss and
trains only after it.

.. include:: spec/field_rules.rst

.. include:: spec/link_protocol.rst

6. Budgets
==========

6.1 Throughput and the Full-Rate Envelope
-----------------------------------------

Ten lanes at 600 Mb/s with one bit in nine for framing carry 5.333 Gb/s,
which is 666.7 M LLR/s, 66.67 M beats/s of 10 LLRs, or 13.33 LLRs per core
cycle. One beat lasts 0.75 core cycles. The core takes one word of up to 16
LLRs per cycle, and a word never holds two symbols, so a symbol of s LLRs
takes ceil(s/16) cycles. A slot of S LLRs occupies B_in = ceil(S/10) + 1
beats on the ingress, the extra beat being its control beat.

The egress carries 11 LLRs per beat, 733.3 M LLR/s. A slot's records occupy
B_out = sum over its records of (1 + ceil(L/11)) beats, where L is the
record's length in LLRs (16 for HEADER and ABORT).

A slot runs at the full ingress rate when the following four conditions
hold. Outside them, results stay exact and only the rate falls, because the
credits hold the sender back.

1. Core: sum over symbols of ceil(s/16) is at most 0.75 x B_in.
2. Egress: B_out is at most B_in.
3. Planner: the previous slot lasted at least the planner time of this slot
   (reported with the position engine's timing runs).
4. Field buffers: for each polar field type of the slot, the slot two
   before it with a polar field of the same type has had its field folded.

Condition 1 holds for every symbol of 81 LLRs or more, whatever its shape,
and for every multiple of 12 from 48 upward. Symbols of 12, 24 and 36 LLRs run
at 12 LLRs per cycle.

Condition 2 bounds the UCI share. Data of D LLRs leave as records of 1,024
and each field of length E leaves C x N LLRs, with C x N below 2E for polar
fields. For a slot with UCI of U = S - D LLRs,
B_out is at most 3 + (S - U)/11 + S/1024 + 2U/11 + 3 x 2 + 4. This is below
B_in = S/10 + 1 when U is at most 0.0893 S - 134. At the requirement's share
of a tenth with the largest polar expansion, the egress needs
1.1 S/11 = S/10 plus record overhead, which exceeds the ingress by about 1%.
The requirement's two figures (eleven egress lanes, a UCI share of a tenth)
are kept as they are. A run of such slots alone is held back by about 1%.
In the twenty-slot run the excess of its five expansion slots, 121 beats,
is absorbed by the egress FIFO (run record of the twenty-slot run,
section 5). Block-coded fields output 1, 3 or 32 LLRs, so a
slot of a few hundred LLRs with Reed-Muller fields can exceed condition 2.

Condition 4 follows from the two halves of each field buffer. A slot claims
a half for each of its polar fields before its first word enters the core,
and the half is freed only when the field unit has folded the field, which
takes up to 2,321 core cycles after the slot's last LLR for 2 x 8192 LLRs
(section 6.2). The slots between the two users of a half must therefore
carry at least 13.33 LLRs a cycle over that time, about 31,000 LLRs for the
largest field. A shorter gap stops the input for the rest of the fold. The
credit window exceeds the credit round trip by 387 beats (section 3.6), so
the ingress FIFO absorbs at least the first 387 beats of such a wait and
the sender is held for the rest. In the twenty-slot run two 20-PRB slots
with polar CSI lie between 273-PRB slots with 2 x 8192-LLR fields of the
same types. The waits of 2,173 and 2,444 beats held the sender for 1,745
and 2,012 beats, so about 430 beats of each were absorbed, and the run fell
to 661.3 M LLR/s (run record of the twenty-slot run, sections 4 and 9).

6.2 Latency
-----------

The following table budgets the 6,000 core cycles from the slot's last LLR
at the ingress pins to its last UCI LLR at the egress pins, with decoder
credits assumed prompt.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
Deserializer, deframer                                 20
Speed bridge hold of 2 us (loss detection window)      114
Speed bridge FIFO, repacking and register slice        20
Position engine, descrambler, crossbar, row assembly   40
Field unit, 2 x 8192 LLRs, measured in the unit bench  2,321
Output of three fields, 6,144 LLRs at 14.67 per cycle  420
Egress framing of a complete record of 2,048 LLRs      128
Egress FIFO, framer, serializer                        40
Total                                                  3,103
=====================================================  ======

The margin of 2,897 cycles absorbs the speed bridge backlog of a slot that
arrives behind held-back data.

6.3 Relock
----------

Loss is detected within 2 us by a clock-activity monitor and a framing-error
count. Training with DELAYF trimming, character alignment and deskew is
budgeted at 40 us from the first training beat. With the hold-down of 20 us
and credit messages of 9.6 us, the link resumes within 90.8 us of the loss
without the host, one dropped credit message included (section 5.5).

6.4 Trace
---------

A quarter second in 64 MB allows 2.15 Gb/s on average. The trace format of
the Interface Specification, section 6.3, spends 4.5 SDRAM words on an entry
of 16 LLRs when groups hold two entries, and at most 8 filler words per page
of 512. At 666.7 M LLR/s with UCI at a tenth and field outputs at twice
their inputs, the streams take the SDRAM words listed in the following table.

==========================================  ==============  =============
Stream                                      Entries per s   Words per s
==========================================  ==============  =============
Field inputs, 66.7 M LLR/s                  4.17 M          18.8 M
Field outputs, 133.3 M LLR/s                8.33 M          37.5 M
Position records, one per 512 lanes         1.30 M          5.9 M
Page filler, 8 in 512                                       1.0 M
Total                                       13.8 M          63.1 M
==========================================  ==============  =============

63.1 M words per second is 2.02 Gb/s, so the 16 M words of the ring hold
0.266 s. Each slot also adds up to seven partial entries (three input
remainders, three last record words and its last position record), which
matters only for short slots. At 20 PRBs (2,880 LLRs, 231,000 slots per
second at the link rate) they add 1.6 M entries per second, and the depth
falls to 0.24 s.

The writer sends one word per cycle to an open row. Entry A of the next
group waits in a stage register while the words of the group before go out,
so a group follows the one before without a gap. A page costs 512 cycles and
a row change of 8 (tWR, tRP and tRCD), and a refresh every 960 cycles costs
15 more, so the controller writes at 96.9% of 125 MHz x 32 bits, or 3.88
Gb/s, above the 2.8 Gb/s (70%) that the requirements ask. Of that, 3.45 Gb/s
is payload at 4.5 words per entry.

The input FIFO is sized for the densest burst inside the UCI share. It
comes when HARQ-ACK on reserved REs punctures CSI part 2, because each
HARQ-ACK LLR then also sends a zero LLR to CSI part 2 and the field inputs
take two entries for every 16 LLRs at the pins. The densest such slot has
273 PRBs, 256QAM, four layers and 13 data symbols of 3,276 REs behind a
DMRS symbol without data (1,362,816 LLRs, quota 136,281). HARQ-ACK, CSI
part 2 and the reserved REs take the first 2,129 REs of symbol 1, which
gives 2 x 68,128 = 136,256 field input LLRs inside the quota. The burst
lasts as long as the 68,128 LLRs of these REs at the link rate, 102 us or
5,110 core cycles, when the speed bridge holds no backlog as the slot
starts.

The writer drains 26.5 M entries/s during the burst, which is 96.9% of
125 M words/s with 504 of every 512 page words spent on groups of 4.5 words
an entry. The input FIFO goes first at the read side while one of its banks
holds more than 64 entries, and the two FIFOs alternate below that. The
input FIFO passes that level within 3 us of the burst start, so the output
FIFO takes fewer than 40 entries of the writer's time. The entries of the
burst are listed in the following table.

==========================================  ==========
Entries during the burst                    Entries
==========================================  ==========
HARQ-ACK and CSI part 2 inputs              8,516
Position records, one per 512 LLRs          133
Marks of a slot end                         3
Output FIFO share of the writer             40
Drained by the writer in 102 us             -2,708
Held at the burst end                       5,984
==========================================  ==========

The input FIFO holds 6,144 entries of 144 bits in 48 EBRs, as three banks
of 2,048. Each bank keeps 3 places free for its registered space flag, so
6,135 entries can be held and the margin is 151 entries. A fourth bank
would need 16 EBRs more than the device has left. At 273 PRBs, 64QAM and
one layer (157 kb in 29.5 us) the FIFO fills to 590 entries. The quota of a
tenth of each slot's LLRs keeps a slot beyond the share from filling the
input FIFO beyond this.

The output FIFO holds 512 entries in 4 EBRs, one whole slot of polar outputs
(3 x 2 x 1,024 LLRs, 384 entries) and 128 entries more. It waits while the
input FIFO is deep, which after the densest burst lasts the 102 us of the
burst and 237 us of drain at 25.2 M entries/s (the writer's rate less the
position records). HARQ-ACK and CSI are mapped from the first data symbols
of a slot, so a burst of this size starts a slot of 2.04 ms, and the
outputs written while the input FIFO is deep are those of this slot and the
last outputs of the slot before it, which fit in 512 places. The output
FIFO therefore loses nothing inside the share.

The input FIFO takes up to two entries in each core cycle. Each field gets
at most 16 LLRs a cycle from the crossbar, and HARQ-ACK and CSI part 1
together at most 16, because only CSI part 2 takes a second LLR from a lane
(the zero LLR of a position that HARQ-ACK on a reserved RE punctures).
Field inputs therefore fill up to two entries a cycle, one of CSI part 2 and
one of HARQ-ACK or CSI part 1, and position records and marks come on top.
One write a cycle falls behind on such a stretch, and even without
puncturing a field at 16 LLRs a cycle leaves no cycle for the position
records. The FIFO is therefore built as three banks of 2,048 entries that
take the entries in turn, each bank with one write a cycle, so the two
writes of a cycle go to neighbouring banks.

Each source waits in a staging queue of 4 entries, and the two writes of a
cycle go to the first two sources that hold an entry, in the order CSI2_IN,
ACK_IN, MARK, CSI1_IN, POS. CSI2_IN and ACK_IN are therefore written in the
cycle after each push. Each of them takes at most one entry a cycle, and two
at the end of its slot (the last full entry and the remainder), so it holds
at most 3 entries provided that it has emptied since the previous slot end.
It has, because a slot keeps at most a tenth of its LLRs and the planner
starts slots at least 32 cycles apart (section 3.3). CSI part 1 shares its
16 lanes with HARQ-ACK, so the three fields fill at most two entries a cycle
apart from the remainders of a slot end, and CSI1_IN falls behind only by
those remainders and the marks of a slot end. POS also
waits through a stretch in which HARQ-ACK and CSI part 2 both fill an entry
every cycle. Such a stretch keeps at most the quota, so it lasts at most
quota / 32 cycles, which is 0.7 of the slot's longest symbol because L is at
most 14 times its length. It therefore spans at most two position records
when the slot's symbols differ in length by less than a factor of two. With
these depths an entry is lost only when the input FIFO is full or the SDRAM
is not ready.

The FIFOs read their block RAMs at the head address in every clk_sdram
cycle and register the RAM outputs, so taking an entry moves only the read
pointer, and the next entry of that FIFO can be taken three cycles later.
No enable of the block RAMs then depends on the writer's handshake. One
entry in three cycles (41.7 M entries/s) is above the writer's pace of one
entry in 4.5 words. The read side takes the three input banks in turn.
Each block RAM of an input bank holds 9 bits of all 2,048 entries of its
bank (16 EBRs a bank), so the outputs need no depth select.

6.5 Memories
------------

The EBRs are listed in the following table.

==============================  ======  =============================================
Memory                          EBR     Organisation
==============================  ======  =============================================
Speed bridge FIFO               16      2,048 words of 16 LLRs and 16 flag bits
Egress FIFO                     8       1,024 record words of 144 bits
Position engine                 4       descriptor cache and plan
Data ring                       16      8 banks of 512 x 72, SECDED
Field buffers, 3                48      8 banks of 512 x 72 each, two halves
Field unit fold memory, 3       24      8 banks of 128 x 32 (positions p and p+8 per word)
Small-block fold queues, 3      24      16 entries of 266 bits each (slot, code, 32 LLRs)
Trace input FIFO                48      three banks of 2,048 entries of a 16-bit tag and 16 LLRs
Trace output FIFO               4       512 entries of the same width
Trigger buffer                  12      1,536 input words of 144 bits
Host tables                     2       descriptor ring, 16 x 64 words
==============================  ======  =============================================

6.6 I/O Timing Budgets
----------------------

Each external interface has the budget below. Figures marked (a) are
assumed, because no datasheet of the board parts or of the ECP5 I/O timing
at this rate was read. They must be replaced by measured or datasheet
figures before the board is built. nextpnr reports no pad-to-register or
register-to-pad delay for the ECP5, so the routed image gives no figure for
these tables. It does show that every output, output enable and data input
of the SDRAM, the USB bridge and the link data pins is registered in its
I/O cell, which is what the budgets assume.

The ingress link is captured by IDDRX2F with a per-lane DELAYF trimmed to the
centre of its passing window, so lane-to-lane board skew is removed by
training. The budget of one lane is listed in the following table.

================================================  ==========
Term                                              ps
================================================  ==========
Unit interval at 600 Mb/s                         1,667
Transmitter data-to-clock skew (a)                -200
Jitter, peak to peak (a)                          -250
DELAYF step after centring                        -25
IDDRX2F setup and hold window (a)                 -400
Drift between trims, temperature and supply (a)   -100
Margin                                            692
================================================  ==========

The egress link sends data with ODDRX2F on tx_eclk and its clock from the
90 degree output, so the clock edge falls in the centre of the data eye at
the pins. The budget is listed in the following table.

==============================================  ==========
Term                                            ps
==============================================  ==========
Unit interval at 600 Mb/s                       1,667
ODDRX2F output skew, data to clock (a)          -150
PLL output jitter (a)                           -100
Board skew, data to clock (a)                   -100
Decoder receiver setup and hold (a)             -400
Margin                                          917
==============================================  ==========

The SDRAM part is assumed to be a 512 Mb SDR SDRAM of 16 M x 32 bits in
4 banks of 8,192 rows and 512 columns, at 3.3 V. Its timing figures, all
assumed (a), are listed in the following table with the cycles that the
controller uses at 125 MHz.

==========================================  ==============  ===============
Parameter                                   Figure          Cycles
==========================================  ==============  ===============
CAS latency CL (a)                          3               3
ACTIVE to READ or WRITE, tRCD (a)           18 ns           3
PRECHARGE to ACTIVE, tRP (a)                18 ns           3
ACTIVE to PRECHARGE, tRAS min, max (a)      42 ns, 100 us   6
ACTIVE to ACTIVE, same bank, tRC (a)        60 ns           8
ACTIVE to ACTIVE, other bank, tRRD (a)      12 ns           2
AUTO REFRESH period, tRFC (a)               70 ns           9
Write recovery, tWR (a)                     2 clocks        2
LOAD MODE REGISTER to command, tMRD (a)     2 clocks        2
Refresh, 8,192 rows in (a)                  64 ms           960 per refresh
Power-up wait with CKE high (a)             200 us          25,000
==========================================  ==============  ===============

After the power-up wait the controller issues PRECHARGE ALL, eight AUTO
REFRESH commands and LOAD MODE REGISTER with burst length 1, sequential, and
CL 3. With burst length 1 a WRITE or READ can be issued in every cycle to an
open row, so a page of 512 words is written in 512 cycles plus a row change.

The SDRAM runs at 125 MHz (8 ns) with its clock pin at 180 degrees to the
controller clock and every output and input registered in the I/O cell. The
command, address and data outputs and the ODDRX1F of the clock pin have the
same clock-to-pad delay, so it cancels for writes. The write budget is listed
in the following table.

==============================================  ==========
Term                                            ns
==============================================  ==========
Write setup: half period less output skew (a)   4.0 - 0.5
SDRAM input setup tIS (a)                       1.5
Write setup margin                              2.0
Write hold: half period less output skew (a)    4.0 - 0.5
SDRAM input hold tIH (a)                        0.8
Write hold margin                               2.7
==============================================  ==========

A read sees the clock-to-pad delay once, on the SDRAM clock, so the read
data window moves with it. A beat that the SDRAM registers as valid at the
edge CL cycles after the READ is driven tAC after the edge before and held
tOH past its own edge. Times in the following table count from the
controller edge that puts the READ on the pins, at both ends of the ECP5
clock-to-pad range of the USB bridge budget below, and the margins are
taken at the capture edge, CAPTURE_EDGES = 4 (32 ns).

================================================  ===========  ===========
Term                                              fast (ns)    slow (ns)
================================================  ===========  ===========
ECP5 clock to pad of the SDRAM clock pin (a)      4.0          5.5
Clock pin at 180 degrees                          4.0          4.0
CL - 1 cycles to the edge before the data edge    16.0         16.0
SDRAM access time tAC at CL 3 (a)                 5.4          5.4
Board flight, clock out and data back (a)         1.0          1.0
Data valid at the FPGA pin from                   30.4         31.9
ECP5 input register setup (a)                     0.0          0.0
Read setup margin at 32 ns                        1.6          0.1
Data edge, one cycle after the edge before        8.0          8.0
SDRAM output hold tOH (a)                         2.5          2.5
Data held at the FPGA pin until                   35.5         37.0
ECP5 input register hold (a)                      1.5          1.5
Read hold margin at 32 ns                         2.0          3.5
================================================  ===========  ===========

Edge 3 (24 ns) comes before the data at both ends, and edge 5 (40 ns) comes
after the fast end's data has gone (35.5 - 1.5 = 34.0 ns), so edge 4 is the
only one that fits. Its setup margin of 0.1 ns at the slow end rests on
assumed figures, and an input setup of 0.5 ns would already fail. The
window is 2.1 ns wide over the whole range, and longer board traces move it
later by their extra flight time. Edge 4 holds for up to 0.1 ns more and
edge 5 for 6.0 to 8.1 ns more, and in between the clock phase must take the
difference back. ``CAPTURE_EDGES`` of ``sdram_ctrl`` and the phase of
clk_sdram_ext are therefore set from the board. The clock pin at 135 degrees
(PLL fine phase) would leave at least 1.0 ns on every side of both budgets
on the assumed board. ``make unit-sdram`` runs the controller against the
part model with these figures at both ends of the range.

The USB bridge drives PCLK at 100 MHz (10 ns) through an ODDRX1F, inverted,
so the USB chip samples the FPGA's outputs half a cycle after they change,
and captures the chip's outputs in I/O-cell registers two edges after the
chip launches them. The assumed figures and the slack they leave are listed
in the following table. ``READ_LATENCY`` and ``FLAG_LATENCY`` of
``usb_bridge`` must be set from the real chip.

================================================  ==========  ==========
Term                                              Setup (ns)  Hold (ns)
================================================  ==========  ==========
USB chip input setup and hold (a)                 2.0         0.5
USB chip clock to output (a)                      2.0 to 8.0
ECP5 clock to pad, 0.5 ns between pins (a)        4.0 to 5.5
ECP5 input register setup and hold (a)            0.0         1.5
Board flight each way (a)                         0.5
Slack, FPGA outputs                               +2.5        +4.0
Slack, flags and DQ into the FPGA                 +0.5        +0.5
================================================  ==========  ==========

The input slack is thin and rests entirely on assumed figures.

6.7 Clock Crossings
-------------------

Every crossing between clock domains is synchronized, and the routed delays
of its own nets are bounded. The crossings of the links are listed in
section 3.6, and the others in the following table.

==================================  ===============  ==================================  =============================
Signal                              From, to         Method                              Bound
==================================  ===============  ==================================  =============================
Host words and stimulus             bridge, core     asynchronous FIFO, Gray pointers    skew 10.0 ns, data 2 cycles
Host words read pointer             core, bridge     Gray, two flops                     skew 10.0 ns
Replies and read data               core, bridge     asynchronous FIFO, Gray pointers    skew 10.0 ns, data 2 cycles
Replies read pointer                bridge, core     Gray, two flops                     skew 10.0 ns
Core reset into the host FIFOs      core, bridge     reset synchronizer                  2 cycles
Bridge reset into the host FIFOs    bridge, core     reset synchronizer                  2 cycles
Ingress clock activity              rx_sclk, osc     level, two flops and edge detect    3 cycles
Reset release, core domain          board, core      two-flop synchronizer               2 cycles
Reset release, bridge domain        board, bridge    two-flop synchronizer               2 cycles
Reset release, sdram domain         board, sdram     two-flop synchronizer               2 cycles
Reset release, oscillator           board, osc       two-flop synchronizer               2 cycles
rx ready into the rx reset          osc, rx_sclk     two-flop synchronizer               2 cycles
tx ready into the tx reset          osc, tx_sclk     two-flop synchronizer               2 cycles
Divided domain                      core, divided    same clock with enable (FPGA)       0
Trace entries, two FIFOs            core, sdram      asynchronous FIFO, Gray pointers    skew 8.00 ns
Trace FIFO read pointers            sdram, core      Gray, two flops                     skew 8.00 ns
Core reset into the trace FIFOs     core, sdram      reset synchronizer                  2 cycles
Tags of dropped entries             sdram, core      asynchronous FIFO, Gray pointers    skew 8.00 ns, data 3 cycles
Tag FIFO read pointer               core, sdram      Gray, two flops                     skew 8.00 ns
SDRAM ready to the trace capture    sdram, core      level, two flops                    3 cycles
TRACE_CTRL.RESTART                  core, sdram      toggle pulse                        3 cycles
Memory read request                 core, sdram      toggle handshake, held data         data 2 cycles
Memory read data                    sdram, core      asynchronous FIFO, Gray pointers    skew 8.00 ns, data 2 cycles
Memory read FIFO read pointer       core, sdram      Gray, two flops                     skew 8.00 ns
Core or bridge reset, read path     core or bridge,  reset synchronizer and two flops    4 cycles
                                    sdram
SDRAM or bridge reset, read path    sdram or         reset synchronizer                  2 cycles
                                    bridge, core
Trace status and write pointer      sdram, core      toggle handshake, held data         data 2 cycles
==================================  ===============  ==================================  =============================

A bound has one of three kinds, and ``make crossings`` applies them to the
routed netlist and SDF of a run.

1. A Gray-coded pointer is bounded by the skew between its bits, from the
   clock-to-out of the source flops to the data input of the first
   synchronizer stage. The bound is the shorter of the source and
   destination periods, so that at most one bit is in transition when the
   destination samples.
2. Bundled data is held in source flops or in LUT RAM while a request,
   toggle or write pointer is synchronized. Its latest arrival at the
   destination flops or RAM write ports, plus their setup time, must come
   within the given number of destination cycles, counted from the edge at
   which the request's first stage can take it to the edge that takes the
   data. The request's own routed delay would widen this window and is not
   credited, so it stays as margin. Words in block RAM are read on the
   destination clock and do not cross in the routing.
3. A level, pulse or reset is bounded by its routed delay in destination
   cycles.

The first stage of a synchronizer must take its bit from exactly one flop of
the source domain (or one pin or PLL lock output), through at most one LUT.
A clock cell written as "core or bridge" takes either clock. A crossing
that the tables do not list fails the check, as does a row whose registers
are not found in the netlist. The SDF of nextpnr holds no clock network
delay and no write-to-read arc of LUT RAM, so both are left out of the
figures. nextpnr does not apply false-path constraints, so every crossing
path is also timed as a normal path.

The trace writer sends TRACE_STATUS and TRACE_POINTER as one 27-bit value.
A new value is taken only after the core side has acknowledged the last
one, which is a round trip of at most 3 core cycles and 3 SDRAM cycles plus
the cycle that takes it, 92 ns. A value reaches the register 60 ns after it
is taken, so a register read returns a value at most 152 ns old, which is
within the eight core cycles of the Interface Specification, section 6.2.
The 24-bit pointer is not Gray-coded, because RESTART and an SDRAM reset
move it by more than one.

Memory read data returns through a FIFO of 32 words in LUT RAM. The writer
issues a read request only while the words in its request register, in the
controller and in the FIFO, as its write side last saw the read pointer,
are fewer than 31, so a slow bridge holds the reads back and the FIFO never
overflows. The read path and its FIFO restart with the SDRAM, core and
bridge resets, and responses of reads issued before a core or bridge reset
are counted and dropped, so no word of a cut read reaches the next one.

.. include:: spec/pins.rst

9. FPGA Build
=============

The subsystem is compiled from the same files in both builds. The FPGA view
of the SRAM wrapper infers EBR or LUT RAM, and an instance can ask for EBR
with the parameter FPGA_RAM_STYLE ("block"), as the result queue of the
small-block fold does. The FPGA views of the clock gate and the divider
behave as in the ASIC view in simulation and carry the attribute
``uci_clock_gate``. Before ``synth_ecp5`` a netlist pass moves every
flop and RAM port behind a marked gate to the gate's source clock and ANDs
the gate enable into its enable. It stops with an error on a gated clock that
reaches anything else, so the core stays one clock net and no gated clock is
left in the netlist.

``synth_ecp5`` never uses the output register of a block RAM, whose read
then has 4.26 ns of clock-to-out against 0.72 ns with the register. A second
pass after ``synth_ecp5`` moves a flop into its block RAM when it takes one
read bit and nothing else, on the read clock, with no set or reset and a
common enable, which becomes the output clock enable. It absorbs the read
registers of the trace FIFOs and of most field unit reads and reports every
port it leaves, such as the egress FIFO, whose next register has an
asynchronous reset (runs/ebr_outreg).

9.1 Floorplan
-------------

The placer is given rectangular regions for the units that sit next to
their pins and for the units along the record path, so that the fast link
domains stay beside their banks and the core paths stay short. The regions
are set by a nextpnr pre-place script of the build and are listed in the
following table, in device tiles with x from the left edge (0 to 126) and y
from the top edge (0 to 95). Cells placed by the constraints file or held
in I/O cells, PLLs and clock dividers keep their sites. Block RAMs are not
constrained, because the four EBR rows (y 22, 46, 70 and 82) cross every
region, and a region with fewer EBR sites than its units need stalls the
legaliser.

==================  ===============  ======================================================
Region              Tiles x, y       Units and reason
==================  ===============  ======================================================
Ingress             98-126, 30-95    ``link_rx`` and the speed bridge, beside the receive
                                     pins of bank 3 and their edge clock
Egress              0-26, 36-95      ``link_tx``, beside the transmit pins of bank 6
Host bridge         64-126, 0-16     ``usb_bridge``, under the USB pins of bank 1
Trace               0-64, 0-50       trace capture, trace writer and SDRAM controller,
                                     under the SDRAM data pins of bank 0
Trigger             0-70, 0-50       trigger buffer, beside the trace
Engine              66-120, 4-92     position engine, next to the ingress that feeds it
Crossbar            24-100, 4-92     crossbar, between the engine and the field units
Record path         0-90, 0-95       data ring and record multiplexer, toward the egress
Fields              0-104, 0-95      the three field buffers, field units and small
                                     folds
==================  ===============  ======================================================

The SDRAM address and command pins are in banks 4 and 8 on the bottom edge.
They are driven from registers in their I/O cells, and three fabric stages
stand between the command decision and those registers, the last two
driving only the pins. The data pins are on the top edge, so the controller
cannot sit near every pin. One route across the device took 8.36 ns with
one stage (seed 2 of run 9d in the run record of the whole image, section
6) and 7.82 ns with two, where the placer put the second stage beside the
controller (seed 1 of run 10b, section 7). The two pin stages split the
route in three. They have no reset, because the reset route to them
crossed the device in one cycle (seed 7 of run 10c). The reset synchronizer
and the controller's local stage hold the controller in reset for three
edges after the release of the board reset, which fill both stages with the
idle command, and a simulation check stops a bench in which the pins leave
reset with any other command. The pin registers themselves are reset, active
high as the set/reset line of the I/O cell, from five local copies of a last
reset stage, one for the command and address pins and one per data byte. The
output enables of the data pins come from one copy of the write stage per
byte.

The placer leaves both pin stages near the controller. On the eight seeds
of run 11 in the run record of the whole image (section 8) their mean row
was 14 to 30 against the pins on row 95, and the route from the relay to
the last stage took 7.82 ns on seed 6. A second pre-place script,
flow/pin_stages.py, places the last stage of each of the 19 bottom-edge
pins within 8 tiles of its pad and its relay within 10 tiles of the point
halfway between the pad and the controller's row. With it the worst
clk_sdram route of seed 6 of run 12 was 6.23 ns, but the static placer's
legalisation did not finish on seed 1 and five other seeds routed slowly
or stalled, so the release runs leave it out and ``make pnr`` runs it only
when given ``PIN_STAGES=flow/pin_stages.py``.

Block RAMs and the cells of carry chains are left out of the regions,
because the packer places a chain as one cluster with its feed cells. With
the regions set, neither placer of nextpnr 0.11.1 finished on the image with
the trace capture. The final strict legalisation of the static placer ran
for over half an hour without end, also with the regions of the pin units
alone, and the analytical placer found no legal place for a carry-chain
cell. The release runs therefore place the image without regions, and the
script is run only when ``make pnr`` is given ``FLOORPLAN=flow/floorplan.py``.

The placement of the image without regions, the committed seed 1 of run
14 in the run record of the whole image (section 9), is shown in the
following picture. The position engine takes the top rows, the trace
capture the left edge under the SDRAM data pins, and the host bridge,
registers and trigger buffer the top right beside the ingress, which runs
down the right edge. The data ring and crossbar sit in the centre, the
small folds on the left and lower left, and the field units on the right
and along the bottom.

.. image:: ../runs/full_pnr/placement_9936ddc_seed1.png
   :alt: placement of the image, seed 1 of run 14
