Deinterleaver
=============

The deinterleaver writes the bytes of each line, in the order the bit packer
delivers them, into the line's region of two fakeram7_2048x39 macros, and reads
whole codewords back byte by byte for the Reed-Solomon decoder. Every access is
one 39-bit word of four bytes and seven check bits of the (39, 32) code of
:doc:`microarchitecture` (section SECDED). Each macro takes one read or one
write a cycle. The unit is the module ``deinterleaver`` with
``secded_encoder`` and ``secded_decoder``. Its ports are those of the byte
path in :doc:`microarchitecture`, except that the per-line codeword settings
enter as ``cw_length_setting`` and ``cw_check_setting``, because ``cw_length``
and ``cw_check`` are the outputs that go with ``cw_first``. One more input,
``trellis_line_busy[15:0]``, is high for a line while the trellis section holds
a step of it (front_line_busy or back_line_busy).

Addressing
----------

Position p of a line is the p-th byte written since the line was enabled. It
lies in lane p mod 4 of word offset floor(p / 4) mod S, where S is
REGION_SIZE, so positions wrap modulo 4S. The word of the 4096-word space is
w = (REGION_BASE + offset) mod 4096, so a region may run past word 4095 into
word 0. Word w is held in macro w[0] xor w[1] xor ... xor w[11] at address
w[11:1]. The two words that differ only in w[0] share an address and lie in
different macros, so every word has its own place.

Each line keeps three 15-bit position counts, cleared when its LINE_ENABLE bit
rises and when the line is retired (see Disabled lines):

=============== ==================================================================
count           meaning
=============== ==================================================================
accepted        bytes taken from the packer
written         bytes whose word has been written to a macro
codeword base   first position of the next codeword to be read, with its word offset
=============== ==================================================================

The write side finds a word offset from the codeword base and its own
distance from it, so neither side needs a divider or a multiplier per byte.

Write side
----------

Bytes enter a two-entry buffer, and pk_ready is low only while its second
entry is full (or while either reset is asserted). Lanes 0 to 2 of the word in
progress are kept for each line. A word is written when its lane 3 arrives,
and a partial word is written at each symbol-end mark, with its missing lanes
as zero. The next write of that word carries the earlier lanes again, so it
completes the word. A word then passes an encode stage, which adds the region
base, chooses the macro and computes the check bits, and waits in a write
buffer of two words.

Bytes of every line are written, whether or not its LINE_ENABLE bit is set.
The tone input drops the pairs of a disabled line, so a byte that arrives
after the bit falls belongs to the symbol that was in progress, which is
decoded to its end. A line that is disabled in mid-symbol keeps every codeword
that its bytes complete. The bytes of its last, incomplete word are not
written.

An inject_arm pulse arms one injection. The next word that leaves the encode
stage, of any line, is written with the bits of inject_mask flipped after its
check bits are computed, and the arm clears. The mask is taken when the word
is written. A pulse in the cycle in which an armed word is written arms the
word that follows it.

Region full
~~~~~~~~~~~

A byte at position W of a line waits in the input buffer while
floor(W / 4) - floor(P / 4) >= S, where P is the lowest position of the line
that may still be read:

* while a codeword of the line is being read, the row base of its next unread
  byte plus min(jD, I), with j the byte's column (see Read side)
* otherwise the codeword base

Within a row the reads rise in position, each row starts I positions after
the one before, and the next codeword starts at or after the end of the last
row. Every position below P has therefore been read, and words are freed
while a codeword is read, not only after it. A byte that waits stops the byte
stream of every line until the read side frees its word.

A region smaller than the minimum of the specification can fill with no
readable codeword in it. When the region is full and the line has no readable
codeword, no codeword in reading and no word waiting to be written, the byte
is dropped instead, so that the other lines go on. The line then gives no
codewords until it is disabled and set up again.

Codeword-ready condition
------------------------

The interleaver block I divides the codeword length N, so byte k of codeword c
is at position cN + k + (D - 1)(k mod I). The highest position of the
codeword is that of its last byte, cN + N - 1 + (D - 1)(I - 1). Bytes are
written in order, so codeword c can be read once

   written >= cN + N + (D - 1)(I - 1)

The right-hand side is the codeword base plus the span N + (D - 1)(I - 1).
The span of every line is kept in a register and refreshed by one shared
multiplier that visits a line each cycle, so each span is at most 19 cycles
old. The settings of a line change only while it is disabled and not busy, and
the APB writes that change them and then enable the line take far longer, so
the span is always current when the line's first byte arrives. A line with
N = 0 never has a readable codeword. The readable flag of each line is a
register, so it rises two cycles after the word that completes the codeword
is written. N, R, I, D, REGION_BASE and REGION_SIZE are taken from the
settings when the read of a codeword starts.

Read side
---------

The next line to read is a registered round-robin choice. In every cycle
pick_line takes the first line at or after pick_pointer, in ascending order
modulo 16, whose readable flag is set, leaving out the line started in that
cycle and the line started in the cycle before, while their readable flags
catch up with their new codeword bases. A start happens when the engine is
free, or in the cycle in which it issues the last byte of its codeword, and
takes the pick_line registered in the cycle before, so codewords follow each
other without a gap. Each start moves pick_pointer to the line after the one
started.

A codeword of two bytes or more keeps the engine for at least two cycles, so
the choice for the next start is made after pick_pointer has moved, and the
next line is the first line after the line last started that has a readable
codeword, that line itself last. A one-byte codeword (N = 1) lets the next
start follow in the very next cycle. Its choice was made in the cycle of the
one-byte codeword's start, from pick_pointer as the start before that one left
it. While no readable flag changes between the two choices, both give the
same line. With lines 0 to 3 at N = 1, four readable codewords each and
pick_pointer at 0, the lines start in the order 0, 1, 2, 3, 0, 1, 2, 3 in
consecutive cycles (run record order_and_mutants). A line whose flag rises in
the cycle of the second choice and lies between the old pointer and the line
just started is taken ahead of lines waiting after that line. The ports can't
show that cycle, so the specification (Byte output) calls the order free for a
codeword that starts right after a one-byte codeword.

The bounds of the specification follow from the distance d from the pointer
to a waiting line M, which is at most 15. A start of another line, chosen
while M's flag is set, takes a line between the pointer and M, so the pointer
that it leaves is nearer to M. With fresh choices d falls with every start,
so at most 15 other codewords start before M. A start right after a one-byte
codeword uses the pointer of one start earlier, so the larger of the last two
distances falls at least every second start, and at most 30 other codewords
start before M.

After a core reset pick_pointer is 0. A packet-side reset does not reach the
choice.

The read engine issues one byte a cycle. It walks the codeword by row and
column: byte k is in row floor(k / I) and column j = k mod I. Within a row the
position steps by D, and after column I - 1 it moves to the next row base,
I positions after the last. Each step adds at most 255 bytes to a word offset
and lane, and a single subtraction of S wraps the offset.

============ ======================================================================
cycle        stage
============ ======================================================================
0            byte issued, word and macro computed
1            macro read, unless a forced write takes its macro (then repeated)
2            read data registered
3            SECDED decode, lane chosen, byte into the output queue
4            earliest cw_valid
============ ======================================================================

The output queue holds eight bytes, and a byte is issued only while fewer than
eight are issued and not yet taken on cw_*. cw_ready therefore never stops a
read in flight, and the five-cycle loop from issue to a freed entry keeps one
byte a cycle flowing while cw_ready is high.

Every byte read decodes its whole word. A single error is corrected and gives
one secded_fixed pulse, so a corrupted word that is read for four bytes is
counted four times. A double error gives one secded_double pulse and sets
cw_bad on that byte, whose value is passed on as read. A syndrome above 38
with odd parity can't come from one flipped bit and is taken as a double
error.

Arbitration of the macros
-------------------------

In every cycle the read in stage 1 is given its macro, and the word at the
head of the write buffer is written if its macro is the other one. If the
write buffer holds two words and the head needs the macro of the read, the
write goes first and the read waits one cycle.

============================== ============================== ==================================
read in stage 1                head write                     outcome
============================== ============================== ==================================
none                           any macro                      write
macro m                        other macro                    both
macro m                        macro m, buffer not full       read, write waits
macro m                        macro m, buffer full           write, read waits one cycle
============================== ============================== ==================================

A write is never held for longer than it takes the buffer to fill, so the
write side can't starve. A forced write empties a slot, and words arrive at
most one every cycle, so the read side can't starve either.

Line busy
---------

di_line_busy[l] is a register that shows, one cycle late, that any of the
following holds for line l:

* l has a readable codeword
* a codeword of l has started and its last byte has not yet been taken on
  cw_*
* a byte of l waits in the input buffer, or a word of l in the encode stage or
  the write buffer, or a word of l was written in the cycle before

A partial word that has not been written does not count, since a disabled line
never completes it.

Disabled lines
~~~~~~~~~~~~~~

A disabled line is retired once trellis_line_busy and every condition of its
busy bit are low. Its three counts and its readable flag are then cleared,
which drops its incomplete codeword and its partial word. A codeword that is
readable or being read when the line is disabled is sent first, and bytes that
wait in the input buffer are written first, because they may complete a
codeword. trellis_line_busy follows LINE_ENABLE one cycle late, so a line is
retired in the second cycle after its bit falls at the earliest.

Without the retirement the counts of the old bytes would stay. Settings written
while the line is disabled (a shorter N, for example) could then find them
readable, and the line would send a codeword of old bytes and turn busy again.
The unit testbench (run ``drain``) disables a line in mid-symbol with a
codeword incomplete and pauses its last bytes for 200 cycles while the trellis
still holds the line, then checks that the line's busy bit falls, that the
codewords its bytes completed are sent, that a shorter N written while it is
disabled makes nothing readable, and that traffic with new settings decodes
after it is enabled again.

Byte rate
---------

Each byte takes one word read, and each four bytes take one word write, plus
one partial word at each symbol end. The two macros offer two accesses a
cycle, so they are not the limit, and the read side issues one byte a cycle.
At full load the rate is therefore one byte a cycle, less the cycles in which
a read waits for a forced write. A forced write needs two words waiting while
the reads keep using their macro.

With I = N = 255 and D = 8 or 64, codeword c reads positions cN + kD in
order. D is a multiple of four, so the lane stays fixed and the word steps by
D / 4 = 2^e words (2 or 16). The macro of word w0 + 2^e k is the parity of
w0 mod 2^e xor t(floor(w0 / 2^e) + k), where t(n) is the parity of the bits of
n. That sequence (Thue-Morse) never has three equal terms in a row, so at most
two reads in a row use one macro, and the head write waits at most two
cycles. Words arrive one every four bytes, so the buffer never holds two
words that wait for the same macro, no read waits, and the rate is exactly
one byte a cycle. The word offset wraps once in 4S bytes, which can lengthen
one run, and a partial word adds one write per symbol. Neither costs a
measurable cycle. Had the macro been chosen by w[0] alone, all reads of such
a codeword would use one macro, every write to that macro would be forced,
and the rate would be 8/9 (0.89) bytes a cycle.

Depths that are not four times a power of two give longer runs. For I = 255
the longest found over every valid depth is 12 reads in a row (D = 19), which costs
about 1.3%. At the minimum region size, the next codeword of a line becomes
readable about three cycles after the one before has been read, which costs
about 3 / N (1.2% at N = 255) when a single line carries the load.

Without interleaving (I = 1 or D = 1) the reads take the four bytes of a word
in a row and then the next word, so they stay on one macro for four or eight
cycles, the head write waits, a second word fills the buffer within four
cycles, and the write is forced. Measured at the byte output, counting data
and check bytes over the middle half of the bytes as the testbench measures
its sustained figures, one such line at N = 255, R = 16 and 15 + 15 bits a
pair carries 950 bytes per kcycle with its region at the minimum size and
962 with a region 512 words larger, and 949 to 963 at N = 128, R = 8 and
N = 200, R = 12 (run 54). Forced writes cost about 3.8% at any region size,
and the minimum region the start gap of 1.2% more. An interleaved line
(I = 255, D = 8, N = 255) measured the same way carries 997 and 1000.

The figures below are from the unit testbench of the deinterleaver, run
``rate`` (one line, bytes offered every cycle, cw_ready high, symbols of up to
2000 bytes). The rate is the bytes taken on cw_* from the first output byte to
the last byte accepted, per thousand cycles.

====== ===== ===== ============= =========== ==================
I      D     N     REGION_SIZE   bytes       bytes per kcycle
====== ===== ===== ============= =========== ==================
255    8     255   511 (minimum) 25,234      997
255    8     255   1024          25,229      1000
255    64    255   4067 (min.)   25,234      997
255    64    255   4096          25,231      1000
255    19    255   1209 (min.)   25,234      987
255    61    255   3876 (min.)   25,232      988
128    17    128   542 (min.)    25,461      997
128    17    128   1024          25,459      1000
128    15    128   512           25,458      1000
128    16    128   512           25,458      1000
====== ===== ===== ============= =========== ==================

I = 128 with D = 16 breaks gcd(I, D) = 1, so positions collide at the
transmitter and only the rate of that row is meaningful. The nearest valid
depths, 15 and 17, are in the rows above it.

With several lines, a byte that waits for a full region holds the stream of
every line while the read side serves other lines. Run ``rate16`` (16 lines,
I = N = 64, D = 15, regions of 256 words against a minimum of 241, random
symbols of up to 200 bytes) accepted 980 bytes per kcycle over the middle
third of its input, and 997 with D = 5, where no region filled. Regions a
little above the minimum avoid that loss.

Symbols of whole lines cost more. A codeword starts only once its span
(N + (I - 1)(D - 1) bytes) has been written, and the write side takes one byte
a cycle. At each change of line, either the reads finish the previous line's
complete codewords before the new line's span is written and then wait, or
the writes fill the new line's region and wait while the reads drain the line
before. The read side has no spare rate to recover those cycles. In the
testbench's sustained_load case (16 lines, 15 + 15 bits a pair, N = I = 255,
D = 2, minimum regions) that costs 6.0% of the cycles, and the minimum-region
start gaps 0.3% more there, but 8% at N = 36. The measurements are
in runs/byte_rate.rst, together with larger regions and the RTL changes that
would recover the loss.

Reset
-----

reset_n clears every count, flag, buffer and the read engine, and leaves the
macro contents as they are. pk_ready is low while reset_now_n or reset_n is
low, cw_valid while reset_now_n is low (the output queue is empty once reset_n
has acted), and both macro enables are gated by reset_now_n.

Size and timing
---------------

A trial synthesis of the unit alone at SS (0.63 V, 100 C), with the macros by
their typical-only Liberty derated by 10%, gave the figures below. They are
estimates, without layout.

================================= ======================================
figure                            value
================================= ======================================
flip-flops                        2,466
standard cells                    about 12,600 (each flip-flop has QN only, so most need an inverter)
standard-cell area                about 1,780 um2
longest path, built for speed     909 ps, codeword base update at a codeword start
================================= ======================================

The per-line state (the three counts, word offset, span, partial word and
flag) is 1,584 of the flip-flops.
