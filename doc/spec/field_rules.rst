4. Field Rules
==============

The position engine classifies every resource element (RE) of a slot with
the rules of TS 38.212 clause 6.2.7, descrambles every LLR in codeword order
and tags it with its destination, its index in that destination's stream and
its placeholder type. The crossbar writes each LLR to the data stream or to
one of the three field paths. A field under twelve bits is folded as it
leaves the crossbar, and a polar field is buffered, deinterleaved and folded
back to its mother code. The bit-exact model (``model/ucimodel``) computes
every rule of this section in the same order as the RTL.

4.1 Resource Element Classes
----------------------------

The REs of symbol l are the RE_COUNT(l) REs that carry LLRs, in ascending
subcarrier order, and every RE carries Qm x layers LLRs in order. PT-RS REs
carry no LLRs and are not counted. A symbol with the DMRS bit set offers no
RE to UCI, although its data REs carry data. The engine runs the following
steps in order, each one over hop 1 and then hop 2.

====  ===========================  ============  ========================================
Step  Field                        First symbol  Candidate REs in a symbol
====  ===========================  ============  ========================================
1     reserved (ACK_MODE 1)        ACK_START     UCI REs
2     HARQ-ACK (ACK_MODE 2)        ACK_START     UCI REs not yet taken
3     CSI part 1                   CSI_START     UCI REs not yet taken and not reserved
4     CSI part 2                   CSI_START     UCI REs not yet taken, reserved included
5     data                         0             every RE that steps 2 to 4 left
6     HARQ-ACK (ACK_MODE 1)        ACK_START     reserved REs
====  ===========================  ============  ========================================

Steps 1 to 4 and 6 place G(h) LLRs in hop h with the step rule below. A step
starts in its first symbol, skips symbols without candidates, and moves to
the next symbol until its G(h) LLRs are placed. With R LLRs left, M
candidates in the symbol and L = Qm x layers, the step rule is as follows.

* If R >= M x L, all M candidates are taken (d = 1).
* Otherwise d = floor(M x L / R), and ceil(R / L) REs are taken at candidate
  positions 0, d, 2d and so on.

REs taken in steps 2 to 4 leave the candidate lists of the later steps.
Reserved REs stay UCI candidates for CSI part 2 and stay data REs when CSI
part 2 does not take them. Step 6 overwrites the reserved RE with HARQ-ACK,
and the CSI part 2 or data position under it is punctured. The classes that
result are listed in the following table, with the engine tags of each LLR
of the RE (Interface Specification, section 2.1).

============  ==========  =========  ==============
RE class      pe_dest     pe_punct   pe_punct_dest
============  ==========  =========  ==============
data          DATA        0          0
HARQ-ACK      ACK         0          0
CSI part 1    CSI1        0          0
CSI part 2    CSI2        0          0
ACK on CSI2   ACK         1          CSI2
ACK on data   ACK         1          DATA
============  ==========  =========  ==============

The LLRs of a field are numbered in the order of placement, which is hop 1
before hop 2, then symbol, RE and LLR within the RE. Data positions are
numbered in codeword order over every RE of step 5, so a data position under
HARQ-ACK keeps its number and receives a zero LLR. The data length is the
slot LLR count minus the CSI G values, minus the HARQ-ACK G values in
ACK_MODE 2.

4.2 Hopping and Divisions
-------------------------

Without hopping, hop 1 covers the slot and the hop 2 G values are 0. With
hopping, hop 1 is symbols 0 to HOP2_START - 1 and hop 2 the rest. The
descriptor carries the G value of every step in each hop. The model splits a
field of G LLRs as L x floor(G / 2L) in hop 1 and the remainder in hop 2,
which is the split of TS 38.212 clause 6.2.7 for a PUSCH with UL-SCH.

A step takes the division branch at most once in each hop, because that
branch places at least the R LLRs left and so ends the step. The division
can only fall in the last symbol that the step uses in the hop. ACK_MODE 1
runs steps 1, 3, 4 and 6, and ACK_MODE 2 runs steps 2, 3 and 4, so a slot
needs at most eight divisions, within the ten of the planner budget.

The following descriptors are outside the supported range. The model refuses
them, the generator never writes one, and the range check of the Interface
Specification, section 3.4, ends their slot with cause BADDESC.

* A G value per hop that is not a multiple of L. The standard always gives
  multiples of L for UCI, and a partial last RE would leave lanes without a
  field position.
* A step that has LLRs left at the end of its hop. The loop of clause 6.2.7
  would carry on into the symbols of the next hop, and the field order would
  then no longer follow the hop order.

4.3 Descrambling
----------------

The scrambling sequence is the Gold sequence of TS 38.211 clause 5.2.1 with
Nc = 1600, x2 initialized from SCRAMBLING_ID[SCRAMBLING]. Index i counts every
LLR of the slot in codeword order from 0, data and UCI alike. The descrambler
negates LLR i when c(i) is 1, and the negation of -128 gives +127.

The transmitter sends 1 at an x placeholder and repeats its previous
scrambled bit at a y placeholder (TS 38.211 clause 6.3.1.1). An LLR at a y
placeholder is therefore negated by c(i - 1), which turns it into a second
estimate of c0. An LLR at an x placeholder is negated by c(i) like any other
and is dropped by the fold. The placeholder pattern of a field depends on its
code and on Qm, and repeats with its period along the field index m, as
listed in the following table (TS 38.212 clause 5.3.3).

========  ====  ======  ============================================
Code      Qm    Period  Pattern
========  ====  ======  ============================================
one-bit   1     1       c0
one-bit   >= 2  Qm      c0, y, then Qm - 2 x
two-bit   1     3       c0, c1, c2
two-bit   2     6       c0, c1, c2, c0, c1, c2
two-bit   >= 4  3 Qm    c0, c1, Qm - 2 x, c2, c0, Qm - 2 x, c1, c2, Qm - 2 x
========  ====  ======  ============================================

A CSI part 2 position that HARQ-ACK punctures keeps its index m and the
placeholder type of that index, so its zero LLR is dropped at an x position
and takes its turn in the c0, c1, c2 order elsewhere.

The data stream leaves descrambled as well. No other field carries
placeholders.

4.4 Small-Block Folds
---------------------

A one-bit, two-bit or Reed-Muller field has no interleaver and no bound on
E, so it skips the field buffer. Each LLR is added, as it leaves the
crossbar, into the accumulator that its field index m selects. A one-bit
field has one accumulator (c0, which also takes the y LLRs), a two-bit field
three (c0, c1, c2, with the pattern above) and a Reed-Muller field 32 (m mod
32). After the last LLR of the slot every accumulator is saturated to 8 bits
and the record carries N = 1, 3 or 32 LLRs. An accumulator that received no
LLR (a Reed-Muller field with E below 32) gives 0.

The accumulators are 27 bits wide. The largest count into one accumulator
comes from a one-bit field on every UCI RE of a full slot. At least one of
the 14 symbols carries DMRS, so 13 symbols of 3,276 REs and 4 layers remain.
Two of every Qm LLRs fold into c0 (one for pi/2-BPSK on one layer), which
gives 13 x 3,276 x 4 x 2 = 340,704 LLRs. Their sum lies within
340,704 x 128 = 43,610,112 in magnitude, which needs 26 bits and a sign.
Two-bit and Reed-Muller fields spread their LLRs over more accumulators and
stay smaller. A 24-bit accumulator would wrap from 8,388,608, which the
case of 3 full symbols at 4 layers (78,624 LLRs, sum 9,985,248 at +127)
already passes.

Accumulators 3 to 31 take Reed-Muller fields only, so they add in 24 bits.
Even a Reed-Muller field on all 14 symbols of 3,276 REs at 4 layers and
Qm = 8 (1,467,648 LLRs) puts at most 45,864 LLRs into one of them, whose sum
lies within 5,870,592 in magnitude, below the 8,388,608 at which 24 bits
wrap.

4.5 Polar De-Rate Matching
--------------------------

A polar field of E LLRs is split into C code blocks of E_BLOCK =
floor(E / C) LLRs each, C being 1 or 2 (TWO_BLOCKS). Block 0 takes field
LLRs 0 to E_BLOCK - 1 and block 1 the next E_BLOCK. With C = 2 and an odd E
(possible only with one LLR per RE) the last LLR belongs to no block. The
standard defines no bit there, so the RTL drops it and the model transmits a
random bit in it.

Each block is restored in three steps, with N = 2^LOG2_N.

1. Triangular deinterleave (TS 38.212 clause 5.4.1.3, I_BIL = 1). T is the
   smallest integer with T(T + 1) / 2 >= E_BLOCK. Position k of the
   interleaver input is written row by row into a triangle of T rows of
   T, T - 1, ... 1 columns, and the output reads it column by column,
   skipping the positions from E_BLOCK on.
2. Fold into the interleaved mother code y (TS 38.212 clause 5.4.1.2), as
   listed in the table below.
3. Sub-block deinterleave, d(J(n)) = y(n) with J(n) = P(i) x N / 32 +
   n mod N / 32 and i = floor(32 n / N), where P is the SUBBLOCK_PATTERN
   table loaded over the register bus.

The fold of each MODE is listed in the following table, for LLRs e(0) to
e(E_BLOCK - 1) of the block.

===========  ==============================  ===========================
MODE         Positions that receive LLRs     Other positions
===========  ==============================  ===========================
repetition   y(k mod N) += e(k)              none, E_BLOCK >= N
puncturing   y(N - E_BLOCK + k) = e(k)       y(0) to y(N - E_BLOCK - 1) are 0
shortening   y(k) = e(k)                     y(E_BLOCK) to y(N - 1) are +127
===========  ==============================  ===========================

Polar accumulators are 16 bits wide. E_BLOCK is at most 8,192 and N at
least 32, so a position takes at most 256 LLRs and its sum stays within
-32,768 and 32,512. The record holds C x N LLRs, block 0 first, each block
in mother-code order d(0) to d(N - 1).

The descriptor gives N, MODE and C directly. The model derives them as the
standard does, from the payload A, the CRC length L (6 for A of 12 to 19, 11
above) and E. Two blocks are used when A >= 1,013, or A >= 360 and E >=
1,088 (TS 38.212 clause 6.3.1.2.1). N follows clause 5.3.1 with n_max = 10,
and MODE follows clause 5.4.1.2, with K = ceil(A / C) + L as listed in the
following table.

=================================  ===========
Condition                          MODE
=================================  ===========
E_BLOCK >= N                       repetition
E_BLOCK < N and 16 K <= 7 E_BLOCK  puncturing
E_BLOCK < N and 16 K > 7 E_BLOCK   shortening
=================================  ===========

4.6 Saturation
--------------

Every value that leaves the subsystem is 8 bits, and the rules of each
stage are listed in the following table.

=======================  ===================================================
Stage                    Rule
=======================  ===================================================
Descrambler              -(-128) gives +127, every other negation is exact
Data stream              descrambled LLR, 0 at a punctured position
Small-block fold         exact sum in 27 bits, saturated to -128 to 127
Polar fold               exact sum in 16 bits, saturated to -128 to 127
Polar fill               punctured 0, shortened +127
=======================  ===================================================

4.7 Reference Model and Vectors
-------------------------------

The model transmits random slots through its own chain (mother-code bits,
rate matching, placeholders, multiplexing by a separate list-based copy of
clause 6.2.7, scrambling, LLRs) and checks that the receive model returns the
expected sums exactly. The following conventions apply to the vector files
of the Interface Specification, section 8, where that section leaves a
choice.

* ``llr_in.hex`` holds 16 LLRs per word except the last word of each symbol.
  Symbols without LLRs have no word.
* ``pe_out.hex`` holds one engine word per input word with the same lanes. A
  LINK abort follows the last accepted word as a separate event line with
  only the abort flag. A slot without a descriptor gives one line with
  ``pe_sos`` and ``pe_abort``.
* ``records.hex`` lists each slot as HEADER, DATA, ACK, CSI1 and CSI2. The
  order between slots and between field records is free on the record
  output, so a checker compares the records of each slot and type. For an
  aborted slot the file holds the longest allowed set, and the RTL may stop
  its DATA records at any exact prefix before the ABORT record.
* A run of more than 16 slots is written in folders of 16 slots
  (``batch00``, ``batch01`` and so on). Descriptor entries are reused from
  one folder to the next, so the ``apb.hex`` of a folder is applied only after
  every slot of the previous folder has ended.

The model tests run with ``make model-test`` in CI and cover the cases listed
in the following table. ``make model-test-full`` adds one hundred slots of
200 to 273 PRBs.

=====================================  =====================================================
Test                                   Content
=====================================  =====================================================
Round trip                             1,000 slots up to 8 PRBs, every Qm, layer count, code,
                                       polar mode, C = 1 and 2, hopping and puncture class,
                                       each checked to have been drawn, with the placeholder
                                       type of every field position
Punctured two-bit CSI part 2           two-bit CSI part 2 at Qm 4 and 6 on one to four layers,
                                       1- and 2-bit HARQ-ACK (ACK_MODE 1) on reserved REs
                                       that CSI part 2 takes
Hand-derived positions                 reserved REs with 2-bit HARQ-ACK on 1 PRB, a hopping
                                       slot, d > 1 in the last symbol after PT-RS
Full-scale folds                       +127 and -128 at E = 78,624 and 340,704 (one-bit),
                                       17,280 (two-bit), 20,640 (Reed-Muller)
Gold sequence                          against the bit recursion of TS 38.211 clause 5.2.1
Link and credits                       beat, control word and credit round trips, CRC,
                                       parity, toggle and length errors
Vector files                           malformed lines refused, committed cases regenerate
=====================================  =====================================================
