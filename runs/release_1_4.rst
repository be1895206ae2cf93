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

Each case above is from the analysis of the RTL before the repair. The
bench has a test for each (commit a893f26), and each fails on the RTL of
commit cd3e601, before the repairs, and passes after them:

======================== ==================================================
run                      test
======================== ==================================================
rs_errors                six words at R = 2, 4 and 6 whose locator has a
                         lower degree than its length, each flagged on
                         every beat and counted in RS_UNCORRECTABLE
reset_pkt                eight rst_pkt_n pulses of 522 ps that hold no
                         clk_pkt edge, with an inner beat waiting; no beat
                         of a cut or held codeword after the pulse
reset_core               presetn pulses of 3.6 ns that hold no pclk edge,
                         and rst_core_n swept across accesses to the
                         unmapped word 000C, which always end with pslverr
apb_collisions           rst_core_n 20 to 40 ps before or after clk_core
                         edges around a table write and under lookups, rows
                         read back unchanged; rst_core_n swept across table
                         writes, the word old exactly when pslverr
======================== ==================================================

The bit-table macro model holds its inputs to the macro's 50 ps of setup
and hold and inverts a row that a late input reaches. With it, apb_collisions
failed the first repair of the enables (263d6fb), whose lookup term still
passed through reset_now_n: "table row of line 3, tone 0, reads 99999999
after rst_core_n fell 40 ps before a clk_core edge during lookups, expected
66666666". Commit 9556fad takes the lookup term from the tone input with
reset_n, and the run passes.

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

Runs 57 and 58: the release layouts and sign-off
------------------------------------------------

CI on commit dcc10c6 failed its function step: the sign-off command's
mutant check builds black boxes of the macro models from their text, took
the new model's message "input changed ..." for a port declaration, and
Yosys failed on the boxes ("syntax error, unexpected '%'"). Commit 151f739
rewords the message ("a pin changed"), and the mutant check then passed.

Fresh clones of commit dcc10c6 (the RTL of 9556fad) with an empty build
folder, one for each grade, side by side: ``make all GRADE=800|1g
THREADS=7`` laid out each grade in about 6 minutes. The clones were then
brought to commit 151f739, which changes only the bench's macro model, and
``make signoff-level RECORD=1 THREADS=7 SIGNOFF_JOBS=7`` reused the layouts
(no stage was redone) and gave SIGNOFF PASS on both levels (27 passed; lock,
frozen, antenna, rebuilt, levels and faults not applicable, record written),
renewing their rows of runs/signoff.csv. Every own check passed at 1.0 GHz.
At 800 MHz the scan-shift check failed: the simulator stopped with
"processes wake each other without end", because the new macro model
inverted its read data on every late input change, and the table's write
word, formed from the read data, changed again in the same instant; in the
cell models' 20 ps delays every scan shift edge is late for the macro.
Commit 1bcfb75 spoils an access once an edge; the shift check then passed
on the same netlist, the twelve runs passed on the RTL, and apb_collisions
still failed on the RTL of 263d6fb as above.

On the same databases, brought to commit 1bcfb75, ``signoff run
signoff/LEVEL.toml --release -j 6`` gave SIGNOFF PASS on both levels (28
passed, record 18 of 18), and ``make own-checks``
passed every own check in both grades.

=========================== ============== ============== ============== ==============
figure                      800 MHz 1.3.1  800 MHz 1.4    1.0 GHz 1.3.1  1.0 GHz 1.4
                            (run 40)       (run 57)       (run 41)       (run 58)
=========================== ============== ============== ============== ==============
setup slack at SS           +57.8 ps       +73.4 ps       +40.3 ps       +43.2 ps
hold slack (FF)             +8.5 ps        +8.7 ps        +8.0 ps        +8.1 ps
synthesized cells           53,333         53,239         54,205         53,900
standard-cell area          8,946 um2      8,864 um2      8,960 um2      8,875 um2
cells at the floorplan      7,278 um2      7,315 um2      7,428 um2      7,410 um2
starting utilization        53.50%         53.6%          53.9%          53.8%
wire length                 666 mm         646 mm         651 mm         657 mm
power (TT, workload)        59.13 mW       59.29 mW       71.42 mW       71.70 mW
leakage (TT)                1.32 mW        1.31 mW        1.35 mW        1.36 mW
IR drop                     0.65%          0.74%          0.81%          0.81%
clk_core insertion, skew    310, 41 ps     296, 31 ps     291, 35 ps     291, 28 ps
(SS)
hold buffers                1.90%          1.99%          1.88%          1.79%
SLVT share                  0%             0%             5.26%          6.11%
rtl check, random points    10             9              74             78
coverage (lines, branches)  99.6, 98.5%    99.6, 98.5%    99.6, 98.5%    99.6, 98.5%
mutants (all, control)      29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
=========================== ============== ============== ============== ==============

Release 1.3.1's areas include its 88 spare groups (94 um2), and its
floorplan figures are release 1.3's. The worst setup path is a branch metric
into the ACS's path metrics at 800 MHz (u_front.subset_metrics.branch_metrics[48]
to u_front.trellis_acs.path_metric[11][0]) and the deinterleaver's head line
into a line's accepted count at 1.0 GHz (u_deinterleaver.head_line[2] to
u_deinterleaver.accepted_count[3][9]). Against runs 55 and 56, whose RTL
still looked the tables up through reset_now_n, setup rose by 4 ps at
800 MHz and by 20 ps at 1.0 GHz, where run 56's worst path was the
deinterleaver's line choice. The excepted endpoints are 1,345 in both
grades (1,346 in release 1.3.1), and the record now holds that figure.
The control survivor of runs 55 and 56 (config_regs.sv, the acknowledge's
condition inverted) is caught by the new reset tests, so the draw leaves
release 1.3.1's two survivors in the bit packer (tb/pending).

::

    SIGNOFF PASS duxbury_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS duxbury_fec_1g: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    (release runs, 1bcfb75)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS duxbury_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS duxbury_fec_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Runs 59 to 64: the mutant draws with seeds 1 to 6
-------------------------------------------------

``signoff run signoff/duxbury_fec.toml --only mutants --seed N -j 3`` for N =
1 to 6, one after another in a clone of commit 1bcfb75 (5 to 7 minutes
each, beside the release runs). With the default draws of runs 57 and 58:

======= ============= ============= ==========================================
draw    all           control       survivors
======= ============= ============= ==========================================
default 29 of 30      19 of 20      bit_packer 140, 139
seed 1  29 of 30      19 of 20      trellis_front 177, bit_packer 93; 29 and
                                    31 set aside by the command's rule
seed 2  28 of 30      19 of 20      slicer 66, trellis_back 39,
                                    deinterleaver 710
seed 3  26 of 30      20 of 20      deinterleaver 252, acs 23, received
                                    buffer read enable, chien clock gate test
                                    pin
seed 4  28 of 30      19 of 20      deinterleaver 336, APB clock mux test
                                    input, config_regs 355
seed 5  27 of 30      16 of 20      packet clock mux test input, received
                                    buffer write enable, survivor bank 3 read
                                    enable, reset_sync 39, deinterleaver 688,
                                    tone_in 180, rs_kes 41
seed 6  28 of 30      17 of 20      apb_slave 77, branch_metric 43,
                                    apb_slave 61, out_fifo 177,
                                    deinterleaver 166; 19 set aside
======= ============= ============= ==========================================

Every survivor but one is one of release 1.3.1's (runs 43 to 49), at its
new number and line; tb/pending gives each its reason or says that it is
not answered. The new one, reset_sync.sv line 39 (test_mode dropped from
reset_now_n), acts only with test_mode high. The received buffer's and
survivor bank 3's read enables, which the command set aside in release
1.3.1's draws, now count as survivors. Seed 1's numbers 29 and 31 (an
address bit of a table macro, the Chien gate's test pin) were set aside by
the command's rule without proof and were not examined. Seed 5 loses one
control mutant against release 1.3.1 (the new survivor), seed 6 gains one.

What was not done
-----------------

* The layouts hold no spare cells, since the base flow places none; release
  1.3.1's spare groups came with its ECO stage.
* The other macros' enables still fall with the pin; their contents are
  not used after a core reset.
* The bench does not check that whole codewords held in out_fifo at a
  packet reset stay out of LOST_CODEWORDS, nor the bytes outside
  byte_tkeep on a last beat.
* The new survivor reset_sync.sv line 39 and the six earlier survivors
  that the bench does not answer stay open (tb/pending).
