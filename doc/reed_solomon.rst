Reed-Solomon decoder
====================

The decoder (``rs_decoder``) takes whole codewords from the deinterleaver on the
cw_* stream, one byte per clk_core cycle, and sends their corrected data bytes
on the ob_* stream to out_fifo. The code is the one of the specification's
section on the Reed-Solomon decoder: RS(255, 255 - R) over GF(256) with the
field polynomial 0x11D, shortened to N bytes, with generator roots alpha^0 to
alpha^(R-1). Byte a of a codeword (a = 0 first) is the coefficient of x^j with
j = N - 1 - a, and j is called the position of the byte.

Four codewords can be in flight, each in its own stage:

============ ================= ============================================================
stage        module            work
============ ================= ============================================================
arrival      rs_syndrome       writes the bytes to the codeword buffer and forms the syndromes
key equation rs_kes            error locator and auxiliary polynomial
search       rs_chien_forney   roots over the N positions, error values, error stacks
output       rs_decoder        reads the data bytes back, corrects them, sends them
============ ================= ============================================================

Algorithm
---------

Syndromes
   S_i = r(alpha^i) for i = 0 to 15, by Horner's rule: on each byte every
   syndrome is multiplied by the constant alpha^i and the byte is added. The
   first byte loads the syndromes. Only S_0 to S_(R-1) are used.

Key equation
   The locator is found by an inversionless Berlekamp-Massey algorithm in its
   reformulated form, in which the discrepancy is always the first element of
   an array and no sum of products is formed. The array delta holds 2T + 1
   elements (T = R/2). It starts as S_0 ... S_(R-1), 1, so that the discrepancy
   part (the coefficients of Lambda(x) S(x) still needed) shrinks by one
   element per iteration while the locator part grows by at most one. A second
   array theta holds the auxiliary polynomial in the same form. Each of the 2T
   iterations does, for every element i,

   * delta_i = gamma delta_(i+1) + Delta theta_i, with Delta = delta_0
   * theta_i = delta_(i+1), gamma = Delta and k = -k - 1, if Delta is not zero
     and k >= 0; otherwise theta is kept and k = k + 1

   starting from gamma = 1 and k = 0. Because the two parts share the array, a
   product term of theta would land on the locator part once it lies beyond
   the remaining discrepancies. Element R - r - 2 of theta is therefore cleared
   in iteration r, and element R - 1 is cleared at the load. After 2T
   iterations delta_0 ... delta_T hold the locator Lambda(x) and theta_0 ...
   theta_15 the auxiliary polynomial B(x), and k = 2T - 2L, where L is the
   register length of the locator. The solver gives L = (2T - k) / 2 with the
   locator.

Folding
   Each element update is one kes_element (two GF(256) multipliers and an
   XOR). KES_PE_COUNT elements (9 to 17) serve the 17 array positions in
   G = ceil((2T + 1) / KES_PE_COUNT) cycles per iteration, so G is 1 or 2.
   In the second cycle the discrepancy and the update decision come from
   registers taken in the first, and the lower positions are written before
   the upper ones are read, which keeps the in-place update correct.

Error search
   Every position j = 0 to N - 1 is tried, one per cycle, in ascending order.
   Term i of Lambda and of B is multiplied by alpha^-i each cycle, so the
   terms sum to Lambda(alpha^-j) and B(alpha^-j). The shortening needs no
   offset because the search starts at j = 0. A root at j is an error at
   position j with the value

   e_j = gamma Lambda_0 alpha^(-(2T-1) j) / (B(alpha^-j) Lambda_odd(alpha^-j))

   where Lambda_odd is the sum of the odd terms. This form uses the auxiliary
   polynomial in place of an evaluator polynomial, which the 2T + 1 element
   array does not produce. The numerator is a running product, and the
   inverse is a 256-entry table built at elaboration. The search is
   pipelined in three register stages (sums, denominator, inverse), and the
   value is formed in the last.

Decision
   The codeword is uncorrectable when the locator has a non-zero term above
   T (delta_i with i > T), when its degree differs from its length L, when the
   number of roots found differs from the degree (this covers roots outside the
   shortened positions), or when cw_bad was set on any of its bytes. The first
   two are taken when the search starts. A word within T errors of a codeword
   always gives a locator of degree L, so a degree below L marks a word with
   no codeword within T errors, even when all its roots are found. Its data
   bytes are then sent as received with ob_uncorrectable set on every byte,
   and rs_uncorrectable pulses. A codeword with at least one root and none of
   these faults is corrected and rs_corrected pulses. Both pulses come one
   cycle after the codeword's output starts. For R = 0 the locator is 1 and
   the bytes pass unchanged.

Error stacks
   The search pushes each root (position and value) onto one of three stacks
   of eight entries. It finds positions in ascending order and the output
   reads them in descending order, so the top of the stack is always the next
   byte to correct. The output compares the top position with the byte's
   position, XORs the value on a match and pops the entry. The three stacks let
   the search fill one codeword's stack while its predecessor drains through
   the pipeline and an older one is being read.

Codeword buffer
---------------

The buffer is one two_port_ram_128x64 (1024 bytes, eight bytes to a word). It
is used as a circular byte buffer rather than fixed slots: byte address p is
word p[9:3], lane p[2:0], written with an 8-bit lane of the write mask. Each
codeword takes N consecutive addresses from a running write pointer, and its
first address travels with it to the output stage. A codeword's N addresses are
released together when its last data byte is read. The input is held
(cw_ready low) while 1024 bytes are in use, which four full-length codewords
(1020 bytes) never reach. Short codewords can therefore fill the pipeline
without running out of buffer.

Writes are registered once after cw_ready and cw_valid, and both macro enables
are gated by reset_now_n. The output never reads an address that is being
written, because a codeword's addresses are released only after its last read.

Cycle budget
------------

For each codeword, with G as above:

==================== ================================ =========================================
stage                cycles                           start
==================== ================================ =========================================
arrival              N                                any cycle after the previous last byte
key equation         2T G + 2 to the search's start   the cycle after the last byte
search               N, plus 3 to drain               once the key equation has finished
output               N - R reads, 2 more to ob_valid  the cycle after the search's last stage
==================== ================================ =========================================

The search of the next codeword starts the cycle after the last position of the
previous one, and the output of the next starts in the cycle of the previous
one's last read, so every stage takes one codeword per N cycles. cw_ready also
stays low while the syndromes of a finished codeword wait for the key equation,
which happens only when the codeword behind is shorter than 2T G + 2 bytes. The
output has a four-entry queue and keeps reading at one byte per cycle while
ob_ready is high.

The specification bounds the key equation at 2T G + 4 cycles, so every codeword
of at least that length runs at one byte per cycle. The longest R sets the
limit:

=============== ====== ====== ====== ======
KES_PE_COUNT    R = 10 R = 12 R = 14 R = 16
=============== ====== ====== ====== ======
9, 10           24     28     32     36
11, 12          14     28     32     36
13, 14          14     16     32     36
15, 16          14     16     18     36
17              14     16     18     20
=============== ====== ====== ====== ======

For R of 2 to 8 the bound is R + 4 at every KES_PE_COUNT. R = 0 is the one
exception: its bound would be 4 bytes, but a codeword shorter than 6 bytes does
not keep the three error stacks turning over, and its input is throttled.

In the unit testbench, back-to-back codewords with cw_valid and ob_ready always
high ran at exactly one byte per cycle (no cycle with cw_ready low) from the
lengths below upward:

============== ===== ===== ===== ======
KES_PE_COUNT   R = 0 R = 2 R = 8 R = 16
============== ===== ===== ===== ======
9              6     4     9     33
13             6     4     9     33
17             6     4     9     17
============== ===== ===== ===== ======

At N = 255 the measured rate was 1.000 bytes per cycle for R = 2 and R = 16.
