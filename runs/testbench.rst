Main testbench with the three mutant runs (runs 26 and 27)
==========================================================

Runs 26 and 27 are the sign-off command's design, bench, coverage and mutant
checks of the two grades on the RTL of release 1.2, with the main testbench
of commit b395d37 alone. That commit moves the three runs of the second
testbench (close_metrics, one_data_byte and hold_order) into the main one
and removes the second testbench and its entry in the sign-off
configuration. No layout was made: the checks need only the sources.

What was run
------------

Two clean clones of b395d37, each with build/ linked to an empty folder, ran
at the same time, seven runs of the bench at a time each::

   signoff run signoff/duxbury_fec.toml -j 7 --only design,bench,coverage,mutants --record --out ...     (run 26)
   signoff run signoff/duxbury_fec_1g.toml -j 7 --only design,bench,coverage,mutants --record --out ...  (run 27)

Run 26 (800 MHz grade), as printed::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        19 of 19 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 574 s
           note: survivor 0 (all): rtl/bit_packer.sv:140: bit 0 of a constant inverted in 'has_byte ? joined[8 * position[1:0] +: 8] : 8'd0', in the logic of u_back.u_bit_packer.fifo (Yosys's $mux, pin A, bit 0 of 8)
           note: survivor 97 (control): rtl/bit_packer.sv:139: u_back.u_bit_packer.step_real stuck at 1 in 'step_real && position < 5'(entries)', in the logic of u_back.u_bit_packer.fifo
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: bench_pairs_per_kcycle=1000 bench_bytes_per_kcycle=937 bench_bytes_per_kcycle_hardest_rs=916

Run 27 (1.0 GHz grade) printed the same lines apart from the check times
(12, 155, 176 and 571 s). In both, the items read:

======================= ===========================================================
item                    text (shortened)
======================= ===========================================================
coverage, lines         99.609 % (at least 90), 1529 of 1535 covered
coverage, branches      98.602 % (at least 90), 635 of 644 covered
mutants, all            96.667 % (at least 85), 29 of 30 caught (1 others proved
                        equivalent)
mutants, control        95 % (at least 70), 19 of 20 caught (1 others proved
                        equivalent)
======================= ===========================================================

The three figures that the record wrote are equal to those already in
runs/signoff.csv for each grade, so the file did not change. The coverage and
mutant percentages are not recorded figures.

The three mutants
-----------------

The lines of ``mutants/mutants.csv`` for the three mutants that the release
runs 24 and 25 left alive, equal in runs 26 and 27::

   12,all,caught,test=one_data_byte,"rtl/rs_decoder.sv:337: 'start_info.length - {3'd0, start_info.check} == 8'd1' stuck at 0 in 'if (d_start) begin', in the logic of u_rs.d_final"
   16,all,caught,test=hold_order,"rtl/tone_in.sv:156: u_front.input_stage.slice_pair_next[2] stuck at 0 in 'slice_pair_next == 10'd0', in the logic of u_front.input_stage.held (Yosys's $logic_not, pin A, bit 2 of 10)"
   23,all,caught,test=close_metrics,"rtl/branch_metric.sv:37: bit 1 of '~{2'd0, d}' stuck at 1 in 'first_sum ^ first_carry ^ second_c', in the logic of u_front.subset_metrics.metrics (Yosys's $xor, pin B, bit 1 of 13)"

No second testbench exists in these runs, so each was caught by a run of the
main testbench. The two survivors are the ones that no port can observe
(doc/verification, Coverage and mutants).

Vectors
-------

The two cases of the three runs moved from the second testbench's folder to
tests/cases, and model/generate.py writes them. ``make cases`` then rewrote
every generated case, and git showed no file changed, so the moved files are
the generator's. ``python3 model/check.py --alignment`` passed on all 21 case
folders (the model decodes each case to its expect.hex, also with other block
alignments), and ``python3 model/check.py --alignment --fresh close_metrics
one_data_byte sustained_load`` passed.

Run time
--------

The bench check's sum of the runs' wall times, against the sign-off command's
guide of 40 s:

============================================== ========= ==================
bench                                          runs      runs' time in all
============================================== ========= ==================
commit 1a795a5 (release 1.2's main testbench),  12        42.0 s
bench check alone, ten runs at a time
commit b395d37, bench check alone, ten runs    12        34.9 s
at a time
run 26, beside run 27, seven runs at a time    12        39.9 s
run 27, beside run 26, seven runs at a time    12        39.4 s
============================================== ========= ==================

The two checks alone ran one after the other on a machine with nothing else
running. Each run's wall time grows when other runs share the machine, so
the same bench reads 5 s more beside a second check. The simulated time of
all runs is 1,455 us against 1,437 us before: the three new runs take 17 us
together. The time saved comes from clk_vec, which the bench now starts with
the pass-through check in workload and leaves stopped in the other runs
(commit 8e15ee2): clk_vec clocks nothing but the pass-through bus, and its
edges cost about a tenth of each run's simulation.

==================== ============== ========= ===================================
run (b395d37)        simulated      wall time part of
==================== ============== ========= ===================================
workload             107 us         3.8 s
random_symbols       192 us         3.5 s     long_symbol, then random_symbols
constellations       111 us         3.5 s     constellations, then flush_gaps
reset_core           163 us         3.1 s
reset_pkt            148 us         3.2 s     reset_pkt, then fifo_reset
apb_collisions       86 us          2.0 s
rs_errors            154 us         3.9 s
backpressure         123 us         3.3 s
sustained_load       354 us         8.4 s
close_metrics        6 us           0.1 s     new
one_data_byte        5 us           0.1 s     new
hold_order           6 us           0.1 s     new
==================== ============== ========= ===================================

Wall times are from the bench check alone at ten runs at a time.

Gate simulation
---------------

The gate-simulation check is not part of this job's checks, but the next
release needs it with this testbench. It ran on the release 1.2 netlists of
runs 25 and 24 (the synthesized and the routed netlist of each grade, from
the release databases), from a clone of commit 1fa9f00, one grade after the
other at fourteen runs at a time::

   signoff run signoff/duxbury_fec.toml -j 14 --only gatesim --out ...
   PASS  gatesim      24 of 24 items passed, 536 s
   signoff run signoff/duxbury_fec_1g.toml -j 14 --only gatesim --out ...
   PASS  gatesim      24 of 24 items passed, 518 s

Each of the twelve runs passed on both netlists of each grade, from the
check's random starts and from all ones. Run 25's gate simulation took
4,637 s, ten runs at a time, with release 1.2's testbench.

CI
--

``.ci/run`` on a clean clone of commit e545122 (the testbench of b395d37 and
the documents of runs 26 and 27), started with an empty HOME and only PATH
set, passed all nine steps in 28 minutes 24 seconds:

====================== ========
step                   time
====================== ========
grade-designs          0 s
sign-off-function      377 s
flow                   108 s
equivalence            75 s
early                  521 s
floorplan              8 s
flow-1g                84 s
early-1g               524 s
floorplan-1g           7 s
====================== ========

Both floorplan steps printed the listed miss of the starting utilization
(56.6% and 56.7%) and passed. The two CI runs on clean clones of 5835332 and
802d548, with the second testbench, took 35 minutes 56 seconds and 34 minutes
6 seconds, with the function step at 636 s and 567 s and the early steps at
576 to 607 s. The function step is the one that the testbench changes; the
early steps run no testbench, so their 80 s less here is the machine's
variation.
