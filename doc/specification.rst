Duxbury-FEC specification
=========================

Duxbury-FEC is the upstream receive FEC slice of a vectored VDSL2 line-card
processor. The chip carries four slices and each serves 16 lines. Equalized tone
pairs arrive from the frequency-domain equalizer, the 16-state 4D trellis code
is decoded, each line's bytes are deinterleaved, and the Reed-Solomon decoder
sends the corrected data bytes to the packet fabric on a 32-bit AXI4-Stream. A
320-bit vectoring error-sample bus passes through the block on its own clock.
The kit is ASAP7, the level is one flat block named ``duxbury_fec``, and every
clock of the functional mode runs at its full rate. A second grade of the same
block, ``duxbury_fec_1g``, runs clk_core at 1.0 GHz (see Grades).

The ports, registers and the outcome of every collision are in
:doc:`interface`. The pipeline and the interfaces between units are in
:doc:`microarchitecture`. Floorplan and clocking are in :doc:`floorplan`.

Clocks and modes
----------------

========== ======== ============================== ==================================================
clock      period   source                         registers
========== ======== ============================== ==================================================
clk_core   1.25 ns  DSP PLL; 1.00 ns in the 1.0     every unit except those below
                    GHz grade
clk_vec    1.00 ns  DSP PLL, own root              the two pass-through stages only
clk_pkt    1.25 ns  packet PLL, asynchronous       out_fifo read side and the AXI4-Stream master
pclk       10 ns    APB, asynchronous              APB slave and its half of the handshake
scan_clk   10 ns    tester                         every scan flop, in shift mode only
========== ======== ============================== ==================================================

clk_vec is synchronous with clk_core, but no path joins them. The modes are
``func`` (test_mode = 0, scan_en = 0) and ``shift`` (test_mode = 1, scan_en = 1,
scan_clk alone). Each clock root passes through a clock mux that selects
scan_clk while test_mode is 1. test_mode is static. It changes only while the
functional clocks are stopped, and every domain is reset after shift mode is
left.

Resets
------

``rst_core_n``, ``rst_pkt_n`` and ``presetn`` are active low and asynchronous at
the pin. Each enters a reset synchronizer in its domain with two outputs:

* ``reset_n`` comes from two plain flops behind the two capture stages, so
  both its edges are synchronous to the clock. It falls at the second edge
  after the pin falls and rises at the fourth edge after the pin rises, so
  the logic is reset at two edges or more after any pulse. It is the synchronous reset of every
  other flop and gates the enables of the two bit-table macros.
* ``reset_now_n`` falls as soon as the pin falls (asynchronous assertion) and
  rises with ``reset_n``. It gates the port handshakes (tone_ready,
  byte_tvalid, apb_pready) and the enables of the other macros.

The ports fall at once and open only when the logic has been reset, so
nothing enters or leaves while the logic is held or not yet reset. The
bit-table enables change only on clock edges, so a core reset at any point
of the cycle leaves every row of the table as it was. The other macros'
enables fall with the pin, and their contents are not used after the reset.
In shift mode test_mode holds both outputs high. The pass-through flops have
no reset.

A short pulse (one clock cycle or less) on any reset pin is handled like a long
one, also when it holds no clock edge, because the capture stages clear
asynchronously and reset_n is then low for at least two edges before the
ports open.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

rst_core_n
   Every core pipeline, the deinterleaver pointers and the bit residues are
   cleared, every register returns to its default (all lines disabled), and
   macro contents are kept. tone_ready is low from the moment the pin falls.
   An APB access completes with apb_pslverr and changes nothing when the
   core's synchronous reset overtakes it before it has taken effect, or when
   it arrives while the core is in reset. An access that took effect before
   that completes with its own answer, also when the answer crosses to pclk
   after the pin has fallen, and its effect is then reset like every
   register, apart from a bit-table write, which stays. A transfer therefore
   ends without apb_pslverr exactly when its access took effect. No access
   takes effect after the reset, and a request pending during the reset is
   never performed. The
   reset also stops the clk_pkt side of out_fifo (see below), and a codeword
   that is partly sent on the byte output is closed with one beat that has
   byte_tlast and the abort flag (byte_tuser[5]) set, byte_tkeep = 0,
   byte_tdata = 0 and the cut codeword's line in byte_tuser[3:0]. For APB the
   core counts as in reset until pclk has seen its reset status fall, about
   five pclk cycles after the pin rises.

rst_pkt_n
   The AXI4-Stream master is reset and out_fifo is emptied. byte_tvalid is low
   from the moment the pin falls. The core drops the rest of the codeword in
   progress (its remaining bytes are read and discarded), resumes at the next
   codeword once the reset has ended on both sides, and counts each codeword
   that it drops in LOST_CODEWORDS. Whole codewords already in out_fifo are
   emptied with it and are not counted. No beat with the abort flag is sent for a
   codeword cut by rst_pkt_n, since the AXI master itself was reset.

presetn
   The APB slave is reset. A request that the core has already taken completes
   there, and its acknowledge is dropped. The next request is taken only after
   the core has seen the request line low.

out_fifo reset handshake
   Either reset stops both sides of out_fifo. Each side holds its reset as a
   level toward the other side until that side acknowledges it, and both
   pointers and their synchronizers are cleared only while both sides are
   stopped. The write side resumes only when the read side has left its reset
   and acknowledged, and the other way round. A pulse of one cycle on either
   side therefore always reaches the other side.

Tone input
----------

A tone pair is transferred on a rising clk_core edge with tone_valid and
tone_ready both high. tone_data holds the first tone's I in bits 15:0, its Q in
bits 31:16, the second tone's I in bits 47:32 and its Q in bits 63:48, each a
signed 16-bit value. The equalizer scales every tone to the constellation grid
of this specification: the constellation coordinate X (an odd integer) is
received as 32 x X. tone_line is the line number, tone_pair the pair's index in
the line's trellis order (0 to 1023), and tone_last marks the last pair of the
line's DMT symbol. A line's DMT symbol arrives as one contiguous run of pairs
with tone_pair counting up from 0. Pairs of different symbols may follow each
other with no gap, across lines.

The input is checked as it is accepted. A pair whose tone_pair does not follow
the previous pair of a symbol in progress, a pair that arrives for another line
while a symbol is in progress, and a pair that would start a symbol with
tone_pair other than 0 set CHECK_ERROR and are dropped. The symbol in
progress is then ended with flush steps as if its last pair had been dropped,
and its line's later bytes are not defined until the line is disabled and
enabled again. Pairs of a disabled line are accepted, checked for order
(CHECK_ERROR) and dropped, and set no CONFIG_ERROR bit.

The equalizer hands on tones in the line's trellis order, which is the order
of the recommendation's re-ordered bit table (see the trellis code below). Two
kinds of subcarrier never arrive as tones of their own:

* A pair of 1-bit subcarriers carries one 2-bit word (v1, v0), v1 on the
  first subcarrier and v0 on the second. The equalizer combines the two into
  one tone of size 2, whose X carries the first subcarrier's decision value
  and whose Y the second one's, scaled like any other tone. Reducing each
  1-bit subcarrier to one value is the equalizer's job. The combined tone
  stands where the recommendation's re-ordered table holds the pair's entry of
  2, after the entries of 0 that the pairing leaves.
* A 0-bit subcarrier carries nothing and is left out, except the zero entry
  that starts the trellis when the re-ordered table has an odd number of
  non-zero entries. That entry is the first tone of pair 0 and has size 0, and
  tone_data bits 31:0 are then ignored. The entries are counted as the bit
  table holds them, so a pair of 1-bit subcarriers counts as one entry.

Coordinates are saturated to 14 bits (-8191 to 8191) as they enter the
pipeline. Saturation never changes a decision, because the outermost point of
the largest constellation lies at 32 x 191 = 6112.

Bit table
---------

Each line has 2048 entries of 4 bits: the size b of the first and second tone of
each of its 1024 pairs, 2 to 15. The first tone of pair 0 may also be 0 (the
zero entry that starts the trellis). An entry of 0 anywhere else marks a pair
that never arrives, and an entry of 1 is a configuration error. A pair that
arrives with an entry of 1 on either tone, or with 0 on either tone other than
the first tone of pair 0, is accepted and dropped, and sets the line's bit in
CONFIG_ERROR. The first tone's entries are in one 256x256 macro and the
second tone's in the other. The macro address is {line, pair[9:6]}, and the
entry of pair p lies in bits 4 (p mod 64) + 3 to 4 (p mod 64) of the word.

The table is written and read over APB (see :doc:`interface`). A write is a
read-modify-write that holds the macro for two cycles, during which tone_ready
is low. A table rewrite of a running line (a bit swap, or a change in the
number of 1-bit subcarriers, which re-orders the table) spans several writes,
so each line has an update hold. While the hold is set, a symbol of that line
that is about to start is held at the input (tone_ready low while that pair
waits), and HOLD_ACTIVE shows for each line that its hold is set and no symbol
of it is in progress. A table write to an enabled line completes with
apb_pslverr unless its HOLD_ACTIVE bit is set.

Trellis code
------------

The code is the 16-state 4D trellis code of ITU-T G.993.2 (VDSL2), in its
clauses on the trellis coder and the constellation mapper, which ITU-T G.9701
restates in clause 10.2.1. The rules below are this specification's statement
of them, and the model, the RTL and the bench use them. What was read, and
where the statement rests on more than the text, is listed at the end of this
section.

Bit words
   A pair with sizes x (first tone) and y (second tone) carries z = x + y - 1
   data bits, u1 to uz, in the order they are taken from the line's bit stream
   (u1 first). The last two pairs of each DMT symbol are termination pairs:
   u1 and u2 are set by the encoder state, and the pair carries z = x + y - 3
   data bits, which are taken as u3 to u(x+y-1). The receiver knows them
   from tone_last: the pair that carries it and the pair before it in the same
   symbol. The single pair of a one-pair symbol is a termination pair, and
   both rules give u1 = u2 = 0 from state zero. A termination pair with x = 0
   (only in a symbol of one or two pairs) carries max(0, y - 3) data bits. A bit u(k) with k above
   x + y - 1 does not exist and counts as 0 in the equations below, which
   matters only for a pair with x = 0 and y of 2 or 3.

Encoder
   The state is (S3, S2, S1, S0), a 4-bit value S = 8 S3 + 4 S2 + 2 S1 + S0,
   zero at the start of each DMT symbol. The coded bit is u0 = S0. The next
   state is

   * S0' = S1 xor S3 xor u1
   * S1' = S2 xor u2
   * S2' = S0
   * S3' = S1

   In both termination pairs u1 = S1 xor S3 and u2 = S2 (of the state at that
   pair). This clears S0' and S1', so the second pair brings every state to
   zero. The four branches that leave a state share u0 (it is S0), and so do
   the four that enter state T (their u0 is T2). From state zero the inputs
   (u1, u2) = (1, 0), (0, 1), (1, 1), (0, 0), (1, 0), (1, 1) give
   u0 = 0, 1, 0, 0, 1, 1 and end in state 5; the two termination pairs then
   have (u1, u2) = (0, 1) and (0, 1) and u0 = 1 and 0. The parity-check
   polynomials of the code, with D^0 as the lowest octal bit, are h0 = 31,
   h1 = 02 and h2 = 14.

Conversion
   v1 = u1 xor u3, v0 = u3, w1 = u0 xor u1 xor u2 xor u3, w0 = u2 xor u3.
   The first tone's word v has x bits: v0, v1 and then u4 to u(x+1) as v2 to
   v(x-1). The second tone's word w has y bits: w0, w1 and then u(x+2) to
   u(x+y-1) as w2 to w(y-1).

   A pair with x = 0 (the zero entry) sends no v, and the same rule gives
   w(k) = u(k) for k from 2 to y - 1. Its bits are therefore u1 and u2 from the
   trellis, u3 = w0 xor u2, and u4 to u(y-1) from w4 to w(y-1), while w2 and w3
   repeat u2 and u3.

4D subsets
   The 4D subset of a pair is i = 4 u2 + 2 u1 + u0. With the 2D coset of a tone
   c = 2 v1 + v0 (or 2 w1 + w0), subset i holds the coset pairs
   (c_first, c_second):

   === ================= =================
   i   u3 = 0            u3 = 1
   === ================= =================
   0   (0, 0)            (3, 3)
   1   (0, 2)            (3, 1)
   2   (2, 2)            (1, 1)
   3   (2, 0)            (1, 3)
   4   (0, 3)            (3, 0)
   5   (0, 1)            (3, 2)
   6   (2, 1)            (1, 2)
   7   (2, 3)            (1, 0)
   === ================= =================

Constellation
   A tone of b bits with word v = (v(b-1) ... v0) is the point (X, Y) of odd
   integers. The 2D coset bits are always the lowest data bits:
   X mod 4 = 1 + 2 v1 and Y mod 4 = 1 + 2 v0.

   * Even b: X is the two's complement number (v(b-1), v(b-3), ..., v3, v1, 1)
     and Y is (v(b-2), ..., v2, v0, 1). The constellation is the square
     with coordinates up to 2^(b/2) - 1.
   * b = 3: the points 0 to 3 are those of b = 2, (1, 1), (1, -1), (-1, 1) and
     (-1, -1), and point n + 4 is the corner diagonally across from point n,
     (-3, -3), (-3, 3), (3, -3) and (3, 3).
   * Odd b of 5 and more: with c = (b + 1) / 2, X is the two's complement
     number (Xc, Xc-1, v(b-4), v(b-6), ..., v3, v1, 1) and Y is
     (Yc, Yc-1, v(b-5), v(b-7), ..., v2, v0, 1). For b = 5 the middle part is
     v1 alone for X and v0 alone for Y. The top two bits of each
     come from the five top bits of v by the table below. The result is the
     cross constellation: coordinates up to 3 x 2^(c-2) - 1, without the
     corners where both coordinates exceed 2^(c-1) - 1.

   ================ ================ ================
   v(b-1) to v(b-5) Xc Xc-1          Yc Yc-1
   ================ ================ ================
   0 0 x x x        0 0              v(b-3) v(b-3)
   0 1 x x x        1 1              v(b-3) v(b-3)
   1 0 0 x x        o(v(b-4))        0 0
   1 0 1 x x        0 0              o(v(b-5))
   1 1 0 x x        1 1              o(v(b-5))
   1 1 1 x x        o(v(b-4))        1 1
   ================ ================ ================

   Here o(s) is 0 1 for s = 0 and 1 0 for s = 1, so that the outer
   coordinate's sign is v(b-4) for X and v(b-5) for Y.

   The points of the inner square (``|X|`` and ``|Y|`` at most 2^(c-1) - 1) are those
   with v(b-1) = 0.

Conformance with the recommendation
   The text read was clause 10.2.1 of ITU-T G.9701 as printed in the ITU-T
   publication *5G Basics - Core Network Aspects* (2017), which restates the
   VDSL2 symbol encoder. The following agree with it exactly: the bit
   extraction by pairs of the re-ordered table and the start from a zero
   entry when the table has an odd number of non-zero entries, the
   termination pairs and their x + y - 3 data bits, the conversion of u to v
   and w (every row of the recommendation's table of 4D and 2D cosets was
   compared), the 4D subsets, the even constellations, the cross
   constellations of odd sizes above 3 (the top-bits table above is the
   recommendation's, restated as rows, and its 32 entries were compared one by
   one), the termination rule (u1 = S1 xor S3, u2 = S2, in the state bits'
   own names) and the pairing of 1-bit subcarriers into 2-bit words.

   The encoder's state machine and the size-3 constellation are drawings in
   the recommendation, and the copy read does not hold their content in a
   legible form. The state machine above is the figure "Finite state machine
   for Wei's encoder" of ITU-T G.992.1 (ADSL), clause 7.8 (trellis code),
   which the VDSL2 recommendation and ITU-T G.9701 take over with the same
   16-state 4D code and the same termination text, as read from a legible
   copy of G.992.1: a chain of four delays with one feedback, u0 = S0. It
   fits the termination rule in the state bits' own names, with no
   renumbering. A search of the public pages held by the project's reference
   library found no further legible copy of the drawing, nor a state table
   derived from it: the VDSL2 publication read shows the trellis diagram that
   it derives from the machine (its figure "Trellis diagram") with no legible
   labels either.

   Releases before 1.1 used S0' = S1 xor S0 xor u2, S1' = S2 xor u1 xor u2,
   S2' = S3 xor u2, S3' = S0, fitted to the coset table and the termination
   rule under a renumbering of the state bits. That is a different code
   (parity checks 23, 04 and 16 in the same notation), under either assignment
   of u1 and u2: from state zero, the inputs above give u0 = 0, 0, 0, 0, 1, 0
   with it, and 0, 1, 0, 1, 1, 0 with u1 and u2 exchanged. Both codes have
   the same free distance (squared distance 16 in constellation units, set by
   the parallel branches, with 20 on the shortest error event), and in both
   the branches that leave or enter a state share u0. So no test of the
   decoder against an encoder of the project can tell them apart; the case
   ``recommendation_trellis``, typed from the sequence above, does.

   For size 3, the labels above are this specification's reading of a garbled
   copy (points 0 and 4 are legible and agree), and they are listed as open.
   The zero-entry pair applies the recommendation's general conversion with
   x = 0, since the copy read has no separate rule for it.

Slicing and metrics
-------------------

The receiver works in input units, in which one constellation unit is 32. For
each tone and 2D coset the slicer finds the point of that coset inside the
tone's constellation with the smallest metric as defined below. Because the
distance is saturated, that is not always the nearest point at the corners of
a cross constellation. The search is split by axis. For each
coordinate and 1D coset (the values with X mod 4 = 1, or 3) it takes two
ranges: the inner range, ``|X|`` up to the inner limit, and the outer range, above
the inner limit up to the outer limit.

=============== ============= =============
size b          inner limit   outer limit
=============== ============= =============
even            2^(b/2) - 1   none
3               1             3
odd, 5 and more 2^(c-1) - 1   3 x 2^(c-2) - 1
=============== ============= =============

For each range it finds the nearest value of the 1D coset inside it (a value
at equal distance from two coset values takes the one nearer zero), and an
equal metric of the two ranges takes the inner one. The
distance d, the absolute value of r - 32 X, is saturated to 127, and the 1D
metric is m = floor(d / 4)^2 (0 to 961), or 961 for an empty range. The full
metric of the axis is the smaller of the inner and outer metrics. With i, o
and f for inner, outer and full, the 2D metric of coset c is

* min(mx_i + my_f, mx_f + my_i) for even sizes and odd sizes of 5 and more,
* min(mx_i + my_i, mx_o + my_o) for size 3,

where the X metrics are those of the 1D coset of v1 and the Y metrics those of
v0. On equal terms the first one is taken (its point has the X value of the
inner range). For even sizes this is mx_f + my_f. A tone of size 0 has metric 0 for
every coset. The 4D metric of a coset pair is the sum of the two tones' 2D
metrics (0 to 3844). The branch metric of subset i is the smaller of its two
coset pairs' metrics. For a pair with x = 0 the slicer does not use the
repetition of u2 and u3 in w2 and w3, so a point that noise moves across it
can be taken, and its bits are then read as the rules above give them.

The reslicer recomputes the points from the stored coordinates in the same
way, with the same choices on equal metrics. The word of a point follows from its coordinates by the
constellation rules: for odd sizes of 5 and more the five top bits of v come
from the top two bits of X and Y and from v(b-4) and v(b-5), which are read
directly from the third bits of X and Y.

Add-compare-select
------------------

The path metrics are 16-bit unsigned values compared modulo 2^16: a is smaller
than b when (a - b) mod 2^16 is 32768 or more. The predecessor of state T along
input (u2, u1) is the state S that the encoder takes to T with those inputs:
S0 = T2, S1 = T3, S2 = T1 xor u2, S3 = T0 xor T3 xor u1. The branch from S to
T carries subset i = 4 u2 + 2 u1 + S0, and S0 = T2 on all four branches into
T. For every state T the new metric is the smallest
of the four sums PM(S) + BM(i), and its decision is d = 2 u2 + u1 of that
branch. Equal sums take the lowest d.

The first step of each DMT symbol starts from state zero: every state that can't
be reached from state zero in one step gets metric PM(0) + 16384 and decision
0, and the reachable ones (T3 = T2 = 0, reached with u1 = T0 and u2 = T1)
get PM(0) + BM(i) with their single branch (i = 4 T1 + 2 T0). A flush step (see below) is a first step whose branch metrics are
all zero.

Traceback
---------

Step n is the step that the back half takes from the front half in advance n,
counting advances from zero at the end of the core reset, flush steps included.
The front half is seven advances deep and holds flush steps after a reset, so
steps 0 to 6 are flush steps and the first pair after a core reset is step 7. Block k is steps
32k to 32k + 31. Each step's survivor word holds the sixteen decisions and the
step's tags and is kept for four blocks. At the end of each block j - 1 the
state with the smallest metric is found (ties to the lowest state number). The
merge pass traces block j - 1 backwards from that state, one step per advance
while block j is written, and yields the state at the end of block j - 2. The
decode pass traces block j - 2 backwards from that state while block j + 1 is
written. Tracing a step from state T with decision d gives u1, u2 (from d), the
predecessor S and u0 = S0, so the step's subset i is known. The merge depth is
therefore 32 to 63 steps.

Each traced step is resliced: the stored coordinates are sliced to the nearest
point of the two coset pairs of subset i, the pair with the smaller metric sets
u3 (u3 = 0 on equal metrics), and the points give the words v and w, from which
u4 to uz follow (for x = 0, u3 and then u4 to uz, as the conversion gives
them). Termination pairs give up u1 and u2. A traceback that crosses
the start of a DMT symbol converges to state zero there, because every path
of the symbol's first step leaves state zero.

Flush steps
-----------

When no pair follows a symbol end, flush steps are fed on idle cycles (never
while a symbol is in progress, whose gaps hold the pipeline): each
moves the whole trellis section one step, starts from state zero and carries
no bits. They continue until the last real step has left the bit packer. A real
pair takes the next slot. Flush steps are not counted as accepted pairs.

Bit packer
----------

The data bits of each real step are appended to its line's bit stream, u1 (or
u3 on termination pairs) first. Bytes are formed least significant bit first.
Each line keeps its own residue of 0 to 7 bits from one symbol to the next. At
the end of each DMT symbol the packer marks the line's byte stream so that the
deinterleaver writes its partial word.

Deinterleaver
-------------

The interleaver is the convolutional interleaver of the VDSL2 recommendation
with block length I and depth D (gcd(I, D) = 1, I a divisor of the codeword
length N). At the transmitter, byte k of a line's RS-coded stream, with
j = k mod I, is sent at position p = k + (D - 1) j of the interleaved stream.
Positions that no byte takes are filled with zero bytes. I = 1 or D = 1 means no
interleaving.

The deinterleaver writes each line's received bytes in order into the line's
region, four bytes and seven SECDED check bits to a 39-bit word, byte p mod 4 in
bits 8 (p mod 4) + 7 to 8 (p mod 4). It reads codeword bytes in order k from
position p(k), byte by byte, and starts a codeword only when every position it
needs has been written. A region is REGION_SIZE words from REGION_BASE in a
4096-word space, and word w of the space lies in macro (w[0] xor w[1] xor ...
xor w[11]) at address w[11:1]. Positions wrap modulo 4 x REGION_SIZE, and
REGION_SIZE must be at least ceil((N + (I - 1)(D - 1)) / 4) + 2 words. A partial word
is written at each symbol end and completed by the next write of that word.
At the minimum, about three cycles are lost at each codeword start, and a
region a few words larger avoids that on short codewords (see Rates).

SECDED is the (39, 32) extended Hamming code of :doc:`microarchitecture`.
Single-bit errors are corrected. SECDED_CORRECTED and SECDED_DOUBLE count
reads, not words: a word is read once for each byte taken from it, so a
corrupted word that holds four bytes of one codeword counts four. A double-bit
error marks the codeword it falls in as uncorrectable. The SECDED_INJECT
registers flip chosen bits of the next word written, once. A line that is
disabled in mid-symbol still has the rest of that symbol's bytes written.

Reed-Solomon decoder
--------------------

The code is RS(255, 255 - R) over GF(256) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1, shortened by leading zero bytes to N bytes, with
R = 2T check bytes and generator roots alpha^0 to alpha^(R-1), alpha = 0x02
(the reference chapter on the IEEE 802.16 physical layer, sections 3.1.2.3.2
and 3.2.2.1). N is 1 to 255 and R is even, 0 to 16, with N > R. Puncturing is
not supported. The first byte of a codeword is the coefficient of x^(N-1).

The decoder corrects up to T byte errors and sends the N - R data bytes of each
codeword. It is a bounded-distance decoder: a received word within T errors of
another codeword is corrected to that codeword and counted in RS_CORRECTED. A
word is correctable only when its error locator (the Berlekamp-Massey
locator, of length L) has degree L, L is at most T, and the locator has
exactly L roots among the N positions of the shortened codeword. A codeword
with more errors than it can correct, or with a SECDED double error, is sent as received with byte_tuser[4] set on every beat, and is
counted in RS_UNCORRECTABLE. Codewords that needed corrections are counted in
RS_CORRECTED. R = 0 passes the bytes unchanged.

The key equation is solved by KES_PE_COUNT processing elements (9 to 17). A
codeword takes N cycles to arrive and at most N + 4 cycles to leave, and the
key equation takes at most (2T) ceil((2T + 1) / KES_PE_COUNT) + 4 cycles, so
codewords of at least that many bytes, and of at least 6 bytes, run at one byte
per cycle. :doc:`reed_solomon` gives the measured shortest length for each
KES_PE_COUNT. The codeword length is counted from cw_first to cw_last.

Byte output
-----------

Each codeword's data bytes go out in order, four to a beat, the first in bits
7:0. byte_tkeep marks the valid bytes of the last beat (contiguous from bit 0),
and bytes outside byte_tkeep are zero. byte_tlast is set on the last beat, and byte_tuser holds the line (bits 3:0),
the uncorrectable flag (bit 4) and the abort flag (bit 5).

Codewords of different lines leave in the order in which the deinterleaver
starts to read them. A codeword is readable once its span is written
(Deinterleaver), and its line's readable flag rises two cycles after the
write of the word that completes the span. The choice of the next line is
registered. In every clk_core cycle the deinterleaver chooses the first line
at or after a pointer, in ascending order modulo 16, whose readable flag is
set, leaving out the line started in that cycle and the line started in the
cycle before. A start takes the choice made in the cycle before it, and each
start moves the pointer to the line after the one started.

When starts are two or more cycles apart, which holds for every codeword of
two bytes or more, the next line is the first line after the line last chosen
that has a readable codeword, and the line last chosen itself comes last. A
line with a readable codeword then waits behind at most 15 codewords of other
lines, counted from the first choice that sees its readable flag.

A one-byte codeword (N = 1) lets the next start follow in the very next
cycle. That start takes a choice made from the pointer as it stood before the
previous start, with the two lines last started left out. While no readable
flag changes between the two choices this is still the line after the one
last started. With lines 0 to 3 at N = 1, four readable codewords each and the
pointer at 0, the lines start in the order 0, 1, 2, 3, 0, 1, 2, 3. A line
whose flag rises in the cycle of the second choice, between the old pointer
and the line just started, is read ahead of lines that were waiting after
that line. The cycle in which a flag rises can't be seen at the ports, so the
order between lines is free for a codeword that starts right after a one-byte
codeword. A line with a readable codeword then waits behind at most 30
codewords of other lines, counted in the same way.

After a clk_core reset the pointer is at line 0, so the first codeword read is
one of the lowest-numbered line with a readable codeword. Codewords chosen
before the reset are lost with the core's pipelines, apart from the one that
is partly sent, which is closed by the abort beat. A clk_pkt reset alone
leaves the pointer and the choice as they are. The whole codewords in
out_fifo are emptied, the codeword being written into it is dropped and
counted in LOST_CODEWORDS, and the codewords chosen after it (in the
Reed-Solomon decoder, the read queue and the read engine) leave after the
reset in the order in which they were chosen.

Rates
-----

The front end accepts one tone pair per clk_core cycle, across symbol and line
boundaries, with no stall apart from APB bit-table accesses, while the byte
path keeps up. The byte path is bound by the deinterleaver's reads, one word
read for each byte, and the writes, one for each four bytes, on two
single-port macros. A write waits while a read takes its macro. Measured at
the byte output, counting data and check bytes over the middle half of the
bytes as the testbench measures its sustained figures, one interleaved line
(I and D of 2 or more) at full load carries about one byte per cycle (997
bytes per 1000 cycles at I = 255, D = 8, N = 255), and one line without
interleaving (I = 1 or D = 1) 950 with its region at the minimum size and 962
with a region 512 words larger, at every N and R tried (:doc:`deinterleaver`
derives both, run 54). When the byte FIFO in the packer fills,
tone_ready falls and the trellis section holds, so a symbol loaded above
about 7 bits a pair is throttled to the byte rate.

With several lines the rate is lower. A codeword of a line is read only once
its whole span has been written, and the write side takes one byte a cycle,
as the read side gives one. Lines arrive a symbol at a time, so at each change
of line either the reads run out of complete codewords while the new line's
span is still being written, or the writes wait on a full region while the
reads drain the line before. Both sides run at the same rate, so these cycles
are not made up later. At the minimum region size, the next codeword of a line
also becomes readable about three cycles after the last one ends, which costs
about 3 / N.

The workload run of the testbench prints ``FIGURE pairs_per_kcycle N``: 1000
times the pairs accepted divided by the clk_core cycles from the first to the
last accepted pair, over back-to-back symbols of all 16 lines at loading that
the byte path carries, with byte_tready high. The goal is at least 990.

The sustained_load run measures the byte path in its steady state, over the
middle half of a case's data and check bytes (the testbench document defines
the window), with byte_tready high. It prints ``FIGURE bytes_per_kcycle N``
for all 16 lines at 15 + 15 bits a pair with N = 255, R = 16, I = 255, D = 2
and minimum regions, 40,000 pairs, and ``FIGURE bytes_per_kcycle_hardest_rs
N`` for the hardest Reed-Solomon setting accepted with KES_PE_COUNT 9:
R = 16 on N = 36, the shortest codeword that runs at one byte per cycle, with
8 errors in every codeword, on all 16 lines. Both figures are in the README
with the run that made them. They are 937 and 916, below one byte per cycle
for the reasons above. In the first case 6.3% of the window's cycles issue
no byte, 6.0% of them in idle runs of 136 to 143 cycles at changes of line.
In the second 8.4% issue none, about three cycles at each codeword start,
since N is short (runs/byte_rate.rst). Neither the Reed-Solomon decoder nor the output side
holds the byte path in either case.

Grades
------

The block is built in two grades from one RTL. They differ only in the
clk_core period, and each is signed off as a level of its own.

=============================== ============================ ============================
item                            800 MHz grade                1.0 GHz grade
=============================== ============================ ============================
level                           ``duxbury_fec``              ``duxbury_fec_1g``
clk_core period                 1.25 ns                      1.00 ns
clk_vec, clk_pkt, pclk,         1.0, 1.25, 10, 10 ns         the same
scan_clk
uncertainty, port budgets       as in the limits             the same, in picoseconds
clk_core insertion and skew,    as in the limits             the same
clk_vec latency
macro power for static drop     5.0, 3.0, 1.5 mW             6.25, 3.75, 1.875 mW
outline, pin positions, layers  release 1.1                  the same
cells, planned                  53,239 after synthesis       53,900 after synthesis
standard cells at the           7,315 um2, 53.6% starting    7,410 um2, 53.8% starting
floorplan                       utilization                  utilization
=============================== ============================ ============================

The planned cell counts and areas are those of release 1.4's runs 57 and
58. The customer's figure for the block is about 50,000
cells; the key-equation element count is at the bottom of its range
(KES_PE_COUNT 9), and the 1.0 GHz grade's synthesis at its shorter period
adds about 660 cells. The starting utilization's target is 53 +-2% of the
core, cells and macros together.

The port budgets stay the same in picoseconds, so the tone input keeps 500 ps
of a 1000 ps period in the faster grade. A macro's dynamic power follows its
clock, so the figures that the static drop analysis takes for the macros are
those of the 800 MHz grade scaled by 1.25. The constraints take the clk_core
period from the grade and derive every clk_core bound from it (the reset
bound, the APB handshake and the output FIFO crossings), and a crossing
between clk_core and clk_pkt is bounded by the shorter of the two periods.

Both grades place every pin from one pin plan, taken from the release 1.1
abstract, so the chip can take either grade's abstract in the same place. What
differs for the chip is the timing model: each grade's layout is built and
characterized on its own, so the Liberty views, the clock latencies of the
integration notes and the constraints with their clk_core period belong to
one grade, and the abstract of one grade must not be timed with the other's
model.
