Byte rate at full loading
=========================

The testbench's sustained_load run gives 937 bytes per kcycle for 16 lines at
full loading and 916 for the hardest Reed-Solomon case (R = 16 on N = 36),
in both grades. The specification had derived about 0.98 for 16 lines, so the
loss was traced on the release 1.2 RTL.

What was run
------------

The testbench was built as the sign-off testbench check builds it and run
with ``+test=sustained_load +period_ns=1.25`` (seed 1). A probe module, bound
into the testbench and reading signals only, sorted each clk_core cycle of
the testbench's measurement window into one cause, seen from the
deinterleaver's read side. The causes are exclusive and their counts sum to
the window. With the probe the figures stayed 937 (69,360 bytes in 74,061
cycles) and 916 (11,520 in 12,573). Two more runs used copies of the two
cases with larger regions (REGION_SIZE raised and the bases packed from word
0; tones and expected bytes unchanged). The probe and the changed copies were
scratch files and are not kept in the repository.

Cycle budget
------------

========================================== ================= ==============
cause                                      sustained_load    hardest_rs
========================================== ================= ==============
byte read                                  69,390 (93.69%)   11,519 (91.62%)
no complete codeword, writes under way     4,433 (5.99%)     371 (2.95%)
codeword start after an idle cycle         138 (0.19%)       319 (2.54%)
codeword readable but not yet picked       87 (0.12%)        314 (2.50%)
read waits for a forced write              12 (0.02%)        50 (0.40%)
output queue full                          0                 0
window                                     74,060            12,573
========================================== ================= ==============

The Reed-Solomon decoder never held the byte path (no cycle waited for the
key equation or a full codeword buffer), its output was never blocked, and
the deinterleaver's write side never ran out of input. The figure counts data
and check bytes, so 937 is not the code rate (239 / 255 happens to equal
0.937, but 916 is far from 20 / 36).

Cause
-----

In sustained_load (symbols of about 906 bytes, span 509 bytes, minimum region
130 words) every long idle run falls at a change of line: 32 runs of 136 to
143 cycles, 4,449 cycles in all. In the same window the write side waited
4,759 cycles on a full region. A codeword is read only once its span is
written, and the write side takes one byte a cycle, the rate at which the
read side gives them. At a change of line either the reads finish the
previous line's complete codewords and wait for the new line's span, or the
writes fill the new line's region and wait while the reads drain. Neither side
is faster than the other, so those cycles are never recovered. The minimum
region holds about one codeword ahead, so no lead builds up.

In hardest_rs (I = 9, region 13 words) the window holds 320 codeword starts,
each with about three idle cycles: the next codeword's words are written only
after the current read frees them, the line's readable flag is a register
that lags the write, a line is not picked again in the two cycles after its
start, and the pick is itself registered. 36 / (36 + 3.3) = 0.916.

Larger regions
--------------

=========================== ================= ==============
regions                     sustained_load    hardest_rs
=========================== ================= ==============
minimum (as in the cases)   937               916
minimum + 8 words           939               994
minimum + 26 words          -                 995
256 words                   955               -
=========================== ================= ==============

Larger regions recover the short-codeword loss, which is a setting, not a
change of the RTL. They do not recover the line-change loss: 16 regions of
256 words fill the 4,096-word space, and still give 955.

What would recover it
---------------------

None of these was made or tested. A write side that takes two bytes a cycle
(one word write each two bytes, 1.5 macro accesses a cycle of the two
available) would refill a new line's span while the reads drain the old one,
with regions of about span + N. Smaller changes would start a codeword before
its span is complete, holding each read until its position is written, or
form readable from the write without its register, on a path that is already
the deinterleaver's worst at 1.0 GHz (+30 ps). Each is a change of the RTL and
a new closure of both grades.
