Release 1.4: RTL repairs and a new layout of both grades
========================================================

Release 1.4 repairs four faults of release 1.3.1's RTL and lays out both
grades anew from the repaired RTL, since the repairs touch six units. The
ID register reads D0FEC140. The first ECO is no longer built: its ID change
is in the RTL and its testbench change in the bench.

Faults and repairs
------------------

=================================== ================================== ========================================
fault                               cause                              repair (commit)
=================================== ================================== ========================================
A word beyond T whose locator has   the error search compared roots    the key equation solver gives
a degree below its length L left    with the degree only               L = (2T - k) / 2, and the search
unflagged (N = 14, R = 2: two                                          rejects a locator whose degree is
errors with S1 = 0, L = 1,                                             not L (fb83392)
Lambda = 1)
A reset pulse that holds no clock   reset_now_n rose at the edge at    reset_now_n is the second capture
edge opened the ports one cycle     which reset_n first fell           stage ANDed with the last stage, so
before the synchronous reset                                           it rises with reset_n (e1d179b)
(a stale beat on the byte output)
Refused APB accesses answered OKAY  the core's reset cleared           answer without reset, decided in the
and written table words answered    response_error and acknowledge     core at the edge at which the access
with apb_pslverr across rst_core_n  while pclk was taking them         takes effect or is overtaken (263d6fb)
Bit-table enables cut by the pin    gated by reset_now_n               gated by reset_n, a register output
inside the macro's setup and hold                                      (263d6fb)
window
=================================== ================================== ========================================

Each case above is from the analysis of the RTL before the repair. The bench
of this release has no test yet that fails before the repair and passes
after it for any of the four (see What was not done).

Run 54: one-line byte rate and APB time
---------------------------------------

A probe copy of the testbench, outside the repository, on the RTL of commit
263d6fb (Verilator 5.046 with the sign-off command's flags). The unchanged
sustained_load run gave 937 and 916 there, as the sign-off command does.

One line, 40 symbols of 552 pairs at 15 + 15 bits, byte_tready high, rate at
the byte output over the middle half of the data and check bytes:

============ ======== ============== ================
N, R         I, D     region         bytes per kcycle
============ ======== ============== ================
255, 16      1, 1     66 (minimum)   950
255, 16      1, 1     578            962
255, 16      255, 1   66 / 578       950 / 962
128, 8       1, 1     34 / 546       949 / 961
200, 12      1, 1     52 / 564       953 / 963
255, 16      255, 8   511 / 1023     997 / 1000
============ ======== ============== ================

Without interleaving the reads stay on one macro for four or eight cycles, so
the head write is forced: 1,607 read waits in 41,997 cycles (3.8%) at N = 255.
The minimum region adds 492 idle cycles at codeword starts (1.2%).

APB time, pclk 10 ns, 32 clk_core phases at each grade, pclk edges from the
one that samples the setup phase to the one that samples apb_pready (add one
for the count from the start of the setup phase that the interface uses):
register access 4 on an idle bus and 6 right behind another transfer at both
grades; bit-table access 5 and 7 at 800 MHz (4 in 2 of 120 transfers with
pclk at 10.03 ns), 4 and 6 at 1.0 GHz.

Runs 55 and 56: the new layouts
-------------------------------

``make signoff-level`` in clones of commit 0bff4b9 (the RTL of 263d6fb) with an empty build
folder (the layout takes about 6 minutes a grade on this machine), then the
sign-off command and the own checks. The bench is release 1.3.1's with the
new ID.

=========================== ============== ============== ============== ==============
figure                      800 MHz 1.3.1  800 MHz 1.4    1.0 GHz 1.3.1  1.0 GHz 1.4
                            (run 40)       (run 55)       (run 41)       (run 56)
=========================== ============== ============== ============== ==============
setup slack at SS           +57.7 ps       +69.3 ps       +40.3 ps       +22.8 ps
hold slack                  +8.5 ps        +10.4 ps       +8.0 ps        +8.1 ps
synthesized cells           53,333         52,760         54,205         53,982
standard-cell area          8,946 um2      8,790 um2      8,960 um2      8,942 um2
wire length                 666 mm         656 mm         651 mm         640 mm
power (SS, workload)        59.13 mW       59.17 mW       71.42 mW       71.56 mW
IR drop                                    0.65%                         0.81%
mutants (all, control)      29/30, 19/20   29/30, 18/20   29/30, 19/20   29/30, 18/20
=========================== ============== ============== ============== ==============

Both runs passed 27 checks and failed only record: the excepted endpoints
are 1,345 against release 1.3's recorded 1,346 (the limit of that figure is
exact). Every own check passed (scan chains, four-state reset, clock figures
at SS and FF, cell shares, pin plan). The worst setup path of both grades is
the deinterleaver's line choice into its base counters.

::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 1345, recorded as 1346 (within 0.02)
    SIGNOFF FAIL duxbury_fec (not signed off): 27 passed; failed: record

The new control survivor is config_regs.sv line 364, the acknowledge's
condition inverted: the acknowledge then rises when the request arrives,
before the access, and the answer is right only because the core finishes an
access long before pclk samples the answer. A test that resets the core
inside an access would tell it apart; none is in the bench yet.

What was not done
-----------------

* No test in the bench fails on the RTL before the repairs and passes after
  them. A bench with such tests was in progress and failed one of its own
  new cases on the repaired RTL (a bit-table row read back after a core reset
  40 ps before a clk_core edge); it was not added.
* The rows of runs/signoff.csv were not renewed with ``--record``, so
  neither level of release 1.4 has SIGNOFF PASS yet, and no release run was
  made.
* The layouts hold no spare cells, since the base flow places none.
