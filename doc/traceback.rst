Traceback schedule
==================

The back half of the trellis section (trellis_back) keeps the survivor words
in four 64x64 two-port banks and the received points in one 128x64 two-port
buffer. Every register and macro in it moves on an advance. An 8-bit step
counter n, cleared by reset_n, counts the advances, so the advance that takes
step n from step_* is advance n. Block j holds steps 32j to 32j + 31, and the
offset of advance n in its block is k = n mod 32. Bank numbers below are
modulo 4, and addresses 0 to 31 of a bank form its lower half, 32 to 63 its
upper half.

Accesses in one advance
-----------------------

In advance n = 32j + k the section makes the accesses below. The macros
sample address, enable and data at the advance edge, and read data is used in
the cycle that follows it.

=================== ====== ========== ========================= ==========================
access              port   bank       address                   step
=================== ====== ========== ========================= ==========================
survivor word       write  j          k                         n
merge pointer       read   j - 1      31 - k                    32j - 1 - k
decode pointer      read   j + 1      31 - k                    32j - 65 - k
reversed word       write  j + 2      68 - k, for k >= 5         32j - 60 - k
reversed word       write  j + 1      36 - k, for k < 5          32j - 124 - k
forward read        read   j          32 + k                    32j - 160 + k
received point      write  buffer     n mod 128                 n
received point      read   buffer     32 (j + 1 mod 4) + 31 - k 32j - 65 - k
=================== ====== ========== ========================= ==========================

The survivor word is {24 zero bits, step_tags, step_decisions}. The reversed
word of a step holds its bits in 28:0 (the first bit in bit 0), the bit count in
33:29, the line in 37:34, the symbol end in 38 and "real step" in 39. The
rows for the reversed word follow from the reslicer depth of five advances
given below (the word written in advance n belongs to the step that the decode
pointer read in advance n - 5).

Each port carries at most one access in every advance:

=========== ===================================== =========================================
bank        read port                             write port
=========== ===================================== =========================================
j           forward read of block j - 5 (upper)   survivor word of block j (lower)
j + 1       decode read of block j - 3 (lower)    reversed words of block j - 4, k < 5
j + 2       idle                                  reversed words of block j - 3, k >= 5
j + 3       merge read of block j - 1 (lower)     idle
=========== ===================================== =========================================

The forward read and the survivor write share bank j but use different ports
and halves. The reversed words of block b go to the upper half of bank b + 1.
They are written in advances 32(b + 3) + 5 to 32(b + 4) + 4, while blocks b + 3
and b + 4 are written and that bank's write port is otherwise idle, and they
are read forward while block b + 5 is written, when that bank's read port has
no pointer on it. Block b + 4 writes its own reversed words into the same half
from advance 32(b + 7) + 5, after the forward read of block b has ended.

The received point of step m is written in advance m and read by the decode
pointer in advance m + 65 + 2 (31 - (m mod 32)), which is at most m + 127.
Step m + 128 overwrites it in the next advance at the earliest. The buffer's
read and write addresses of one advance differ by 65 + 2k modulo 128, which is
never zero.

Pointers
--------

Each pointer holds a 4-bit state register on the trellis clock. The read that
is issued in advance n returns the 32 decisions of its step in the next cycle.
In that cycle the two decision bits of the register's state are selected in
every bank, then the pointer's bank is selected, and the predecessor is loaded
into the state register in advance n + 1. The loop is therefore the survivor
read, the 16-way and 4-way selects and the predecessor logic, in one cycle.
The bank selects are registered in the advance of the read.

The best state of step 32j - 1 is registered in advance 32j - 1. In advance
32j (k = 0) the merge pointer loads it, and the decode pointer loads the
predecessor that the merge pointer formed from step 32j - 64, which is the state
at the end of block j - 3. The merge depth is 32 to 63 steps.

In the cycle after the decode read of a step with end state T and decision
d, the step's bits u2 and u1 are d, its u0 is T2 (the predecessor's S0, the
same on all four branches into T), and its tags come from the same survivor
word.

The predecessor of T along d is S0 = T2, S1 = T3, S2 = T1 xor u2 and
S3 = T0 xor T3 xor u1. No table of the trellis code is written out in the
RTL. The package trellis_code states the encoder's next-state equations once,
and every other table follows from them at elaboration: the ACS array's four
predecessors and branch subsets per state, the first-step branch of the four
states that state zero reaches (T3 = T2 = 0, decision 2 T1 + T0), the flush
step's decisions, and the pointers' predecessor and u0 logic. The machine is
linear, so the pointers' predecessor is an exclusive-or of constant columns
(the predecessor of each single state bit, and of state zero along each single
input), and u0 is the parity of T under a constant mask. At elaboration the
package compares the linear form with a search over all 16 states for every
state and decision, and checks that the branches into each state share u0.
A mismatch is reported with $error at elaboration. The
bench's build prints it as a warning and goes on, as two mutants of the
machine in the run record recommendation_trellis showed.

Reslicer
--------

The reslicer is a pipeline of four register stages after the decode read:

====== ========= ===================================================================
stage  advance   contents
====== ========= ===================================================================
held   n + 1     for each coordinate and 1D coset, the nearest value in the inner
                 and in the outer range (its level) and floor(d / 4) of each, the
                 sizes, the decision, u0 and the tags
slice  n + 2     for each tone and 2D coset, the metric and the point, each
                 coordinate with a flag for the outer range
chosen n + 3     u3, the two chosen points with their flags, and their cosets
word   n + 4     the reversed word, written to its bank in advance n + 5
====== ========= ===================================================================

A real step gives x + y - 1 bits (u1 to uz), a termination pair x + y - 3 bits
(u3 to uz), and a flush step none. A pair with x = 0 gives u1, u2, u3 and then
w4 to w(y-1), and as a termination pair max(0, y - 3) bits, so the word stage
clears the bits that a y of 2 or 3 leaves out. The word of a cross point is
formed from the top two bits of each coordinate and the outer-range flags, and
the corner flag of a size-3 point is its v2.

Bit packer
----------

The forward read of step s is issued in advance s + 160, the word is held in
advance s + 161, and in advance s + 162 the step's bits are joined to the
residue of its line and its complete bytes enter the byte FIFO. The FIFO has 32
entries of {symbol end, has byte, line, byte} and gives one entry to the
deinterleaver on each clk_core cycle with pk_ready high. Its storage and the
per-line step records are clocked by clk_trellis, so that advance gates their
clock rather than their enables. A step yields at most
four entries, because 29 bits and a residue of 7 make at most four bytes. The
symbol-end mark is carried by the last byte of the step that has sym_end, or
by an entry of its own when that step completes no byte.

pack_room is registered, and it is high in the cycle after one in which at
most 16 entries were occupied. The other 16 entries hold the two steps between
the forward read and the FIFO, the step that the front may take while
pack_room still shows the previous cycle, and one more.

Forward reads are ignored until advance 160 after reset, because the blocks
before it hold words from before the reset. A line's residue is cleared when
its line_enable bit rises. LINE_BUSY can only be clear at that moment, so no
bit of the line is in flight.

back_line_busy for a line is set in the advance that takes a real step of the
line and stays set until advance s + 162 of its last real step s, and then
until the last FIFO entry of the line has been taken. back_busy is set while
any line has a real step in the section or the FIFO holds an entry.

Latency
-------

Counted from the advance that takes step s = 32b + o:

====================================== ======================================
event                                  advance
====================================== ======================================
survivor word and received point       s
merge read                             s + 63 - 2o
decode read                            s + 127 - 2o
reversed word written                  s + 132 - 2o
forward read                           s + 160
bytes enter the FIFO                   s + 162
====================================== ======================================

A step's first byte can leave on the clk_core edge after advance s + 162, and
later when earlier entries wait in the FIFO. At a symbol end with no pair
behind it, at least 162 flush steps follow the last real step before
back_busy falls.
