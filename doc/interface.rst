Interface
=========

This is what is seen at the ports and registers of ``duxbury_fec``. Every
number that the testbench needs is here or in :doc:`specification`.

Ports
-----

=================== ===== ===== ========= ====================================================
port                dir   bits  clock     function
=================== ===== ===== ========= ====================================================
clk_core            in    1               core clock, 800 MHz
rst_core_n          in    1     async     core reset, active low
tone_valid          in    1     clk_core  a tone pair is offered
tone_ready          out   1     clk_core  the pair is taken on this edge if tone_valid is high
tone_data           in    64    clk_core  first tone I, Q in 15:0, 31:16; second in 47:32, 63:48
tone_line           in    4     clk_core  line number
tone_pair           in    10    clk_core  pair index in the line's trellis order
tone_last           in    1     clk_core  last pair of the line's DMT symbol
clk_pkt             in    1               packet clock, 800 MHz, asynchronous
rst_pkt_n           in    1     async     packet-side reset, active low
byte_tvalid         out   1     clk_pkt   AXI4-Stream valid
byte_tready         in    1     clk_pkt   AXI4-Stream ready
byte_tdata          out   32    clk_pkt   data bytes, first in 7:0
byte_tkeep          out   4     clk_pkt   valid bytes of the beat
byte_tlast          out   1     clk_pkt   last beat of a codeword
byte_tuser          out   6     clk_pkt   line (3:0), uncorrectable (4), abort (5)
pclk                in    1               APB clock, 100 MHz, asynchronous
presetn             in    1     async     APB reset, active low
apb_psel            in    1     pclk      APB select
apb_penable         in    1     pclk      APB enable
apb_pwrite          in    1     pclk      APB write
apb_paddr           in    16    pclk      byte address; bits 1:0 are ignored
apb_pwdata          in    32    pclk      write data
apb_prdata          out   32    pclk      read data, valid with apb_pready
apb_pready          out   1     pclk      transfer ends
apb_pslverr         out   1     pclk      transfer failed
clk_vec             in    1               vectoring clock, 1 GHz
vec_in              in    320   clk_vec   error-sample bus in
vec_out             out   320   clk_vec   vec_in two clk_vec edges later
scan_clk            in    1               tester clock, shift mode only
test_mode           in    1     static    1 selects scan_clk for every domain
scan_en             in    1     scan_clk  scan shift enable
scan_in             in    16    scan_clk  chain inputs
scan_out            out   16    scan_clk  chain outputs, tied low in the RTL
=================== ===== ===== ========= ====================================================

The scan ports are timed in shift mode with 2 ns of input and output delay
against scan_clk, a fifth of its 10 ns period. In functional mode scan_en and
test_mode are held low, and scan_in and scan_out carry nothing.

vec_out[b] equals vec_in[b] as sampled two rising clk_vec edges earlier. The
pass-through flops have no reset, so vec_out is unknown for two cycles after
clk_vec starts.

APB transfers
-------------

The slave follows APB (AMBA 3) with wait states. A transfer is passed to
clk_core and completes when the core answers. With pclk at 10 ns, a transfer
ends at the pclk edge that samples apb_pready high, counted from the start of
its setup phase:

=========================== ============================ ============================
access                      800 MHz grade                1.0 GHz grade
=========================== ============================ ============================
register                    5 cycles, at most 7          5 cycles, at most 7
bit table                   5 or 6 cycles, at most 8     5 cycles, at most 7
=========================== ============================ ============================

The first figure is for a transfer on an idle bus. A transfer whose setup
phase follows the end of the one before at once takes two cycles more, and
one that follows after one idle cycle one more, so the second figure is the
bound that the block keeps. A bit-table rewrite of 256 back-to-back writes
therefore takes about 20 us at 800 MHz and 18 us at 1.0 GHz (run 54).
apb_prdata is zero on writes and on errors. apb_pslverr is set with
apb_pready when:

* the address is not in the map below;
* the core is in reset, or its synchronous reset overtook the access before
  the access took effect;
* a write to a line's region or codeword settings while that line is enabled
  or busy (LINE_BUSY), even with an unchanged value;
* a write to a bit-table entry of an enabled line finds its HOLD_ACTIVE bit
  clear;
* a write to LINE_ENABLE sets the bit of a disabled line whose LINE_BUSY bit
  is set (the write then changes no bit).

A failed write changes nothing.

Register map
------------

Addresses are byte addresses. Fields not listed read as zero, and writes to
them are ignored.

====== ================== ====== ========= ==================================================
offset name               access default   fields
====== ================== ====== ========= ==================================================
0x0000 ID                 RO     D0FEC140  31:12 block code D0FEC, 11:8 major release, 7:4 minor, 3:0 ECO number
0x0004 STATUS             RO     0         0: core reset seen since the last read (cleared by presetn)
0x0008 KES_CONFIG         RO     param     4:0 KES_PE_COUNT
0x0010 LINE_ENABLE        RW     0         15:0 one bit a line
0x0014 UPDATE_HOLD        RW     0         15:0 one bit a line
0x0018 HOLD_ACTIVE        RO     0         15:0 hold set and no symbol of the line in progress
0x001C LINE_BUSY          RO     0         15:0 enabled, or data of the line still in the pipeline
0x0020 SECDED_INJECT_LO   RW     0         31:0 bits 31:0 of the word to flip
0x0024 SECDED_INJECT_HI   RW     0         6:0 check bits to flip; 31 arms (reads 0)
0x0028 SECDED_CORRECTED   RC     0         15:0 single-bit errors corrected, saturating
0x002C SECDED_DOUBLE      RC     0         15:0 double-bit errors seen, saturating
0x0030 RS_CORRECTED       RC     0         15:0 codewords with corrections, saturating
0x0034 RS_UNCORRECTABLE   RC     0         15:0 codewords sent uncorrected, saturating
0x0038 LOST_CODEWORDS     RC     0         15:0 codewords dropped by rst_pkt_n, saturating
0x003C CONFIG_ERROR       RC     0         15:0 a pair of the line had a size of 1, or 0 off pair 0's first tone
0x0040 CHECK_ERROR        RC     0         15:0 a pair of the line broke the input order
0x0100 REGION_BASE(l)     RW     0         11:0 first word of line l's region; l at 0x10 steps
0x0104 REGION_SIZE(l)     RW     0         12:0 region size in words
0x0108 INTERLEAVE(l)      RW     0x0101    7:0 block length I, 15:8 depth D
0x010C CODEWORD(l)        RW     0x00FF    7:0 length N, 12:8 check bytes R
0x4000 BIT_TABLE          RW     none      see below
====== ================== ====== ========= ==================================================

The ID reads D0FEC140 in release 1.4 and D0FEC131 in release 1.3.1.
Releases 1.0 to 1.3 read D0FEC001 in both grades, so a block that reads
D0FEC001 can be any of them. A write to a read-only or RC register changes
nothing and completes without apb_pslverr, with apb_prdata zero like every
write.

RC registers clear when read. The per-line registers of line l are at
0x0100 + 0x10 l. The bit table covers 0x4000 to 0x7FFC: the word at
0x4000 + 4 (256 l + 128 t + (p >> 3)) holds the sizes of pairs p to p + 7 (p a
multiple of 8) of line l, tone t (0 first, 1 second), pair p + k in bits
4k + 3 to 4k. Bit-table contents are not reset.

Tone order
----------

Tones arrive in the line's trellis order, which is the order of the
recommendation's re-ordered bit table. The bit table holds one size per tone
of that order, not per subcarrier. Two cases differ from one subcarrier per
tone:

============================ =====================================================
subcarriers                  what arrives
============================ =====================================================
two 1-bit subcarriers        one tone of size 2: X from the first subcarrier, Y
                             from the second, in the 2-bit entry's place
zero entry starting the      first tone of pair 0 with size 0; tone_data 31:0 is
trellis (odd count of        ignored
non-zero entries)
other 0-bit subcarriers      nothing
============================ =====================================================

A change in the number of 1-bit subcarriers re-orders the table, so the host
rewrites it under the line's update hold like any bit swap. The hold is set
after the last symbol with the old table has started and before the first
symbol with the new one arrives, and the equalizer changes its tone order on
that same symbol. A held pair keeps tone_ready low for every line, so the
rewrite (up to 256 writes, timed under APB transfers) must end before the
line's next symbol is due.

Codeword order
--------------

Each line's codewords leave in order. Between lines, codewords leave in the
order in which the deinterleaver starts to read them, by a registered
round-robin choice (specification, Byte output). A codeword is readable once
its span is written, and its line's readable flag rises two cycles after that
write. In every clk_core cycle the choice is the first line at or after the
pointer, in ascending order modulo 16, with its readable flag set, leaving
out the line started in that cycle and the line started in the cycle before.
A start takes the choice made in the cycle before it and moves the pointer
to the line after the one started.

=============================== ============================================================
case                            order seen at byte output
=============================== ============================================================
codewords of two bytes or more  the first line after the line of the last codeword that has
                                a readable codeword, that line itself last. A line with a
                                readable codeword waits behind at most 15 codewords of other
                                lines.
codeword after a one-byte       free. The start can follow in the next cycle and take the
codeword (N = 1)                choice made from the pointer as it stood before the previous
                                start, which reads a line whose flag rose in that cycle
                                ahead of lines waiting after the one just started. A line
                                with a readable codeword waits behind at most 30 codewords
                                of other lines.
after a clk_core reset          the pointer is at line 0. Codewords chosen before the reset
                                are lost, apart from a partly sent one, which the abort beat
                                closes.
after a clk_pkt reset alone     the pointer and the choice are kept. Whole codewords in
                                out_fifo are emptied, the one being written into it is
                                dropped (LOST_CODEWORDS), and those chosen after it leave in
                                the order chosen.
=============================== ============================================================

The order is not fixed by the order in which codewords complete. Which lines
are readable when a choice is made depends on the read engine's progress,
which byte_tready holds back, so a host that needs the order between lines
must use byte_tuser[3:0].

Collisions
----------

Bit-table write or readback against a lookup
   An APB bit-table access holds both macros for two cycles (read, then write
   or nothing), and tone_ready is low in those cycles. A pair accepted before
   the access uses the sizes read before it, even if it waits in the pipeline
   while the access runs, because the looked-up sizes are held in registers
   outside the pipeline's clock gate. A pair accepted after the access sees the
   new entries. The access waits while a pair is being looked up, so it
   completes within two cycles of the lookup.

APB against reset
   See the reset section of :doc:`specification`. An access pending in the
   core when rst_core_n asserts ends with apb_pslverr, unless it takes effect
   before the core's synchronous reset (two clk_core edges after the pin), in
   which case it ends with its own answer. An access that arrives
   in the first pclk cycle after the core's reset has ended succeeds if the
   core has left reset when the request reaches it, and otherwise fails with
   apb_pslverr, never both. After presetn, the first access succeeds.

Line enable against traffic
   A line is enabled or disabled at the next start of one of its symbols at
   the input. A symbol in progress when the line is disabled is decoded to its
   end. The line stays busy (LINE_BUSY) until its last step has left the bit
   packer and its deinterleaver region holds no codeword being read. Then its
   incomplete codeword and partial word are dropped, so settings written
   afterwards never make old bytes readable. When it is enabled again its
   residue and pointers start from zero at its next symbol.

Update hold
   The first pair of a held line's symbol is taken into the input register
   and waits there with tone_ready low, and so does every pair behind it. It
   is looked up when the hold is cleared, so it sees the new table. For
   LINE_ENABLE, a held symbol starts when its first pair is looked up.
   HOLD_ACTIVE rises once the hold is set and no symbol of the line is in
   progress (a disabled line's symbol in progress counts), and falls when the
   hold is cleared. The input stage and HOLD_ACTIVE follow UPDATE_HOLD one
   clk_core cycle after the register is written. A pair that would start a
   symbol with tone_pair other than 0 is never held, even on a held line: it
   is dropped with CHECK_ERROR.

Region and codeword writes to an enabled line
   Fail with apb_pslverr, and change nothing.

SECDED injection
   Writing SECDED_INJECT_HI with bit 31 set arms one injection. The next word
   that the deinterleaver writes, of any line, has the bits of
   SECDED_INJECT_HI[6:0] and SECDED_INJECT_LO flipped after its check bits
   are computed, and the arm bit clears. A second arming before the first has
   been used replaces its mask.
