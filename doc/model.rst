Reference model
===============

The reference model is a bit-exact Python description of the FEC path of
Duxbury-FEC and of the transmitter that feeds it. It runs on Python 3.11 with
the standard library alone. ``model/duxbury_model.py`` holds the code,
``model/generate.py`` writes the test vectors in ``tests/cases``, and
``model/check.py`` decodes those vectors again and compares the result with
the expected beats.

Transmitter
-----------

Each line has its own payload, a seeded stream of random bytes cut into
codewords of N - R data bytes. Every codeword is encoded in the Reed-Solomon
code of the specification (systematic, data bytes first, the R check bytes
last), and the coded bytes pass through the convolutional interleaver of the
line, which puts byte k at position p(k) and fills unused positions with zero
bytes. The interleaved bytes are sent least significant bit first.

The bit stream feeds the trellis encoder one pair at a time, with the sizes of
the line's bit table. The last two pairs of every DMT symbol are termination
pairs, and the encoder checks that it ends each symbol in state zero. The
conversion, the constellations (square for even sizes, the size-3 points and
the cross constellations from the top-bits table) and the scaling to 32 X
follow the trellis section of the specification. A pair whose first tone is
the zero entry sends only w, and the first tone's coordinates carry random
16-bit values, which the receiver must ignore. The symbols of a case are sent
in the order of its schedule, and each symbol is one contiguous run of pairs.

Bit tables are given in trellis order, one size per tone. Where a case starts
from subcarrier sizes, the generator joins 1-bit subcarriers in twos into
size-2 tones, leaves out 0-bit subcarriers, and puts the zero entry first when
the remaining tones are odd in number.

Channel
-------

Every coordinate gets seeded noise, either Gaussian with a given standard
deviation or uniform within a given bound (input units, where one
constellation unit is 32). The value is rounded to the nearest integer and
saturated to 16 bits. Two further impairments can be chosen per case:

* Byte errors are written into chosen RS codewords before interleaving. The
  trellis decodes them exactly, and the RS decoder must correct them.
* Impulses push the outermost Y coordinate (127) of a 14-bit tone outward to
  a value between 8200 and 40000 (saturated to 32767). Both the 16-bit and the
  14-bit saturation act, and no decision changes. Odd sizes are not used for
  this, because the saturated distance gives the inner and outer ranges the
  same metric, and the inner point is then taken.

Decoder
-------

The decoder follows the specification step by step: 14-bit saturation,
slicing by inner and outer range on each axis, the 2D and 4D metrics, branch
metrics, modulo add-compare-select with its tie rules, the forced first step
of each symbol, traceback in blocks of 32 steps with the merge from the best
state, reslicing, bit extraction, the per-line packer, the deinterleaver, the
RS decoder and the output beats. A codeword of a line is read once the line's
stream holds every byte that it needs, counting the bytes of the partial word
written at a symbol end. Codewords that are still incomplete when the input
ends are not decoded.

The slicer and the reslicer share one function, so the point that the reslicer
takes is always the one whose metric entered the branch metric. Where two
candidates of one coset have the same metric, the model takes the inner range
of an axis over the outer one, the pair (X inner, Y full) over (X full,
Y inner), and for size 3 the inner square over the corners, as the
specification states.

The RS decoder is a bounded-distance decoder. It returns the unique codeword
of the shortened code within T byte errors of the received word, and otherwise
flags the word as uncorrectable and passes it as received. A word with more
than T errors can therefore come out corrected to another codeword, and the
RTL must give the same result. The model finds the codeword with the
Berlekamp-Massey algorithm, a Chien search over the N sent positions and
Forney's formula, and declares a failure when the locator's length L exceeds
T, its degree is not L, or it has other than L roots among the sent positions.

Step counting and block alignment
---------------------------------

The traceback blocks are counted in advances, and flush steps are advances
too. Step n is the step that enters the back half of the trellis section in
advance n, counted from zero at the end of the core reset. The front half is
seven advances deep (FRONT_DEPTH), and it holds flush steps after a reset, so
steps 0 to 6 are flush steps and the first pair after the core reset is step
7. The model decodes the seven flush steps in front of the pairs of every
case. The vectors also assume that no flush step falls between pairs sent back
to back, so the testbench must send each case without gaps from reset to get
exactly the modelled block alignment. At the end of the input the model
appends flush steps until the last real step is decoded.

Block alignment only matters for noisy inputs. With small noise the decoded
bits do not depend on it, and the generator checks this for every case: it
decodes each case again with 1, 13 and 31 more flush steps in front, and once
with 1 to 40 flush steps after about a third of the symbol ends, and requires
the same bits from every run. Every case except ``noisy`` passes this check,
and in every case except ``noisy`` and ``noisy_cross`` the decoded bits also
equal the transmitted bits. A testbench can therefore insert gaps, and so flush
steps, anywhere between symbols of those cases. ``noisy`` is
alignment-dependent (17 bits of its output change with 13 more flush steps in
front) and must be sent back to back from reset. ``noisy_cross`` gave the same
bits with every alignment tried, but its decoded bits differ from the sent ones,
so it is marked alignment-dependent as well and is sent the same way.

Readings of the specification
-----------------------------

The model takes the following readings where the specification is ambiguous or
silent.

===================================== ========================================================
point                                 reading in the model
===================================== ========================================================
symbol length                         Every symbol of a line has as many pairs as the line's
                                      table has non-zero entries (with the zero entry), and
                                      the two entries after the last pair are written as
                                      zero, so the termination pairs can be found from
                                      tone_last or from the table.
bytes outside byte_tkeep              Zero, as the specification requires, and written so
                                      in expect.hex. The testbench compares only the kept
                                      bytes.
order of codewords                    Codewords are listed in the order in which their last
                                      needed byte is decoded, lines in ascending order on a
                                      tie. This is not the block's order between lines, which
                                      is a registered round-robin choice (specification, Byte
                                      output). The testbench compares each line's codewords
                                      with the listing in order, and checks the order between
                                      lines by the specification's rule in its own traffic
                                      (testbench, Order between lines).
===================================== ========================================================

The deinterleaver's choice of the next line has a model of its own,
``model/line_order.py``, a cycle model of the registered choice and the read
engine's starts. It prints the order of lines 0 to 3 at N = 1, the departure
from round robin after a one-byte codeword that the deinterleaver document
gives, and the longest wait behind other lines over random cases, and fails
when the order or a bound of the specification (Byte output) is not met.

Self-checks
-----------

``python3 model/check.py`` starts with these checks of the model itself. Each
one has a planted fault, and ``python3 model/check.py --planted`` runs every
check on its fault and passes only when each of them fails.

=============================== ======================================================= ==============================================
check                           what it compares                                        planted fault
=============================== ======================================================= ==============================================
subset table                    the coset pairs of the conversion against the           rows 6 and 7 exchanged
                                specification's table
predecessor                     the predecessor of every state and input against the    u1 and u2 exchanged
                                next-state equations
termination                     two termination pairs from every state end in state     the rule's u1 and u2 exchanged
                                zero, also with the zero entry
recommendation sequence         u0 along the specification's example inputs from        the machine fed with u1 and u2 exchanged
                                state zero, and the termination pairs' inputs and u0,
                                as typed from the recommendation's drawing
cross constellations            for odd b of 5 to 15, the points of the top-bits table  one table entry changed (row 1 0 1, X top
                                against the geometric cross (coordinates up to          bits 1 1)
                                3 x 2^(c-2) - 1, corners with both coordinates above
                                2^(c-1) - 1 removed), coset bits, the inner square, and
                                every label mapping to its own point and back
even and size-3 constellations  the same for the squares and the size-3 points          size-3 corners 4 and 5 exchanged
slicer against brute force      the slicer's metric and point for every coset against   outer limit of size 7 raised by 4
                                a search over every real point of the coset, for 400
                                received values per size (60 above size 11), sizes 2
                                to 15, a tenth of them over the whole 14-bit range
zero entry round trip           symbols that start with the zero entry, second tone 2   w2 onward taken from u4 onward
                                to 15, whose pair 0 is written out from the conversion,
                                decode to the sent bits
interleaver                     every position taken once and the inverse               depth off by one at I = 4
Reed-Solomon correction         up to T errors corrected at R = 2, 8, 16                T + 1 errors in one word a length
typed points                    each label of the recommendation_points table maps to   the first typed label's last bit flipped
                                its typed point and back
=============================== ======================================================= ==============================================

The case check of ``recommendation_points`` also requires that tones.hex holds
the typed points and that the decoded pairs carry the typed labels. A copy of
the case whose points.rst had one label bit flipped failed that check.

Command line
------------

``python3 model/generate.py`` writes every case into ``tests/cases``, and
``python3 model/generate.py NAME ...`` writes the named cases. ``--output DIR``
writes elsewhere. Each case prints its counts, the number of decoded bits that
differ from the transmitted ones, and the differences found with the other
block alignments. A run of all cases takes about 110 s on one core, half of it
for ``sustained_load``.

``python3 model/check.py`` first runs the self-checks above. It then reads
every case folder, checks config.hex (register map, regions inside the
4096-word space without overlap, region sizes, I dividing N, gcd(I, D) = 1,
LINE_ENABLE last), checks the order of tones.hex against the bit table (sizes
2 to 15, and 0 only on the first tone of pair 0), decodes the tones and
compares each line's beats with expect.hex and the counts with summary.hex.
``--alignment`` adds the block-alignment check above, and ``--fresh``
regenerates every case into a temporary folder and compares the files.
``--self-only`` runs the self-checks alone (about 15 s), and ``--planted``
runs them on their planted faults. Case names select folders and ``--cases
DIR`` reads another folder. The command prints ``CHECK PASS`` and exits with 0
only when every check passes.

Cases
-----

Every case uses the files of the Test vectors section of Verification. The
bit_swap case adds ``swap.hex``, the APB writes of the line's new table, and
``swap_point.hex``, the index in tones.hex of the first pair that uses it. The
recommendation_points case adds ``points.rst``, the table of typed points,
which the generator reads and never writes. The case recommendation_trellis is
not the generator's: its files are typed by hand from the specification's
example sequence of the encoder (``derivation.rst`` in its folder), the
generator refuses to write it, and the model check decodes it like any other.
The case close_metrics has no transmitter behind its first symbols: the
generator writes their received points as fixed in ``model/generate.py`` and
takes the expected output from the model's decoding of them, so the check of
decoded bits against sent bits does not apply to it. The block-alignment check
of ``model/check.py --alignment`` does, and passes.

===================== ====== ======= ========= =========================================================
case                  pairs  beats   codewords exercises
===================== ====== ======= ========= =========================================================
workload              20160  1920    32        All 16 lines, 10 rounds of back-to-back symbols of 126
                                               pairs at 2 to 4 bits a tone (5.4 data bits a pair),
                                               N = 255, R = 16, I = 255, D = 2. Throughput, power
                                               activity and the reset runs.
heavy_load            2032   1200    20        4 lines at 13 to 15 bits a tone (27 bits a pair), two
                                               rounds of 254-pair symbols. The byte path at full load.
long_symbol           1024   840     14        One 1024-pair symbol at 15 + 15 bits from an empty
                                               pipeline, I = 1, uniform noise of 10.
random_symbols        1909   958     28        6 lines with random sizes 2 to 15, symbol lengths of
                                               1 to 313 pairs, random line order, N from 33 to 255,
                                               R = 0 to 16, I = 1 to 51, D = 1 to 7, Gaussian noise
                                               of 6 and 8 impulses.
short_symbols         1560   255     48        Symbols of 1 pair (line 0) and 2 pairs (line 1)
                                               alternating, with 31-pair and 61-pair symbols of lines
                                               2 and 3 that carry exactly one codeword (15 and 30
                                               bytes) each, so every such codeword ends at a symbol end
                                               in a partial word.
rs_errors             2696   1699    186       0 to T errors and T + 1 up to N errors per codeword, at
                                               R = 2, 8 and 16, with N = 6, 12 and 36 (the shortest
                                               full-rate lengths at 9 key-equation elements) and
                                               N = 255. 43 corrected, 44 uncorrectable, 4 corrected to
                                               a wrong codeword.
interleave_depth_8    3048   720     12        4 lines at I = 255, D = 8, 28 bits a pair.
interleave_depth_64   5100   480     8         One line at I = 255, D = 64, whose region takes the
                                               whole 4096-word space.
bit_swap              1116   414     18        3 lines of 62 pairs. Line 0 moves two bits between
                                               tones after its fourth symbol.
noisy                 7056   1552    66        Gaussian noise of 17.5 on 4 lines, 1132 wrong bits out
                                               of the trellis, 29 codewords corrected and 21
                                               uncorrectable. Alignment-dependent.
odd_sizes             2664   1229    34        3 lines whose tables hold every pair of odd sizes 3 to
                                               15 (49 pairs, then 25 of them again), Gaussian noise of
                                               9. 671 received tones lie beyond the outer limit and 700
                                               have both coordinates beyond the inner limit, in the
                                               removed corners' reach. No bit is wrong.
odd_tone_count        2015   817     21        5 lines whose tables start with the zero entry, second
                                               tone of pair 0 of size 2, 3, 4, 5 and 15, symbol lengths
                                               of 4 to 120 pairs, Gaussian noise of 6.
one_bit_pairs         1498   644     28        4 lines built from subcarrier sizes that start with 6,
                                               2, 4 and 16 1-bit subcarriers (and some 0-bit ones).
                                               Three lines have an odd number of tones, so the zero
                                               entry precedes the joined size-2 tones. Gaussian noise
                                               of 5.
recommendation_points 22     4       1         One symbol of line 0 whose 20 typed points (sizes 5 and
                                               7, one per row of the top-bits table, and the eight
                                               size-3 labels) are sent as typed without noise, N = 14,
                                               R = 0. The decoded labels must equal the typed ones.
sustained_load        40000  32640   544       All 16 lines at 15 + 15 bits, 10 rounds of 250-pair
                                               symbols, N = 255, R = 16, I = 255, D = 2. The byte rate
                                               in the steady state.
hardest_rs            6400   3200    640       All 16 lines at 15 + 15 bits, 4 rounds of 100-pair
                                               symbols, R = 16 on N = 36 (the shortest full-rate length
                                               at KES_PE_COUNT 9 or 10), I = 9, D = 2, and 8 byte errors in
                                               every codeword. All 640 are corrected.
noisy_cross           800    450     18        2 lines whose tables hold odd sizes 5 to 15 on both
                                               tones, 4 symbols of 100 pairs each, N = 100, R = 0, no
                                               interleaving, Gaussian noise of 17.5. The data bits put
                                               every second tone in the upper or lower arm of its
                                               cross, so that its Y lies in the outer range and its
                                               coset metrics are mostly the sum of the inner X and
                                               outer Y metrics. 176 wrong bits out of the trellis,
                                               which R = 0 passes on. Alignment-dependent.
close_metrics         130    28      14        8 lines, R = 0, N = 6. The first symbol of each line
                                               (3 or 4 pairs of sizes 2 to 6) has fixed received
                                               points, found so that two paths into state zero end
                                               within two metric units and one subset's two coset-pair
                                               sums differ by at most two; clean symbols follow to
                                               fill the codewords. The expected output is the model's
                                               decoding of those points.
one_data_byte         272    53      53        One data byte per codeword: N = 3 with R = 2 (24
                                               codewords, up to one byte error) and N = 17 with
                                               R = 16, I = 17, D = 2 (16 codewords, up to eight
                                               errors), beside N = 1 with R = 0 (13 codewords).
                                               Gaussian noise of 4. 20 codewords corrected.
===================== ====== ======= ========= =========================================================

The regions of every line lie inside the 4096-word space without overlap. The
lines of rs_errors, short_symbols, bit_swap, noisy and the newer cases from
odd_sizes on use the least region size, the others leave room. I = 255 with
D = 8 and D = 64 cannot share the space (511 and 4067 words), so they are two
cases. Together the cases hold about 100,000 pairs and 2.9 MB of files, of
which sustained_load takes 1.3 MB. Its 40,000 pairs and 32,640 beats are
within the testbench's limits of 40,000 each.

What the vectors do not cover
-----------------------------

SECDED injection, bit-table entries of 0 and 1 outside the zero entry, input
order errors, APB collisions, resets and back-pressure depend on the
testbench's timing, so the testbench derives their outcome from these cases.
The model does not model the key-equation timing, the deinterleaver's macro
conflicts or any cycle count.
