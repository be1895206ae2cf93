SECDED injection in every bit of a word
=======================================

Runs 65 to 69 check the rs_errors run of the bench, which from commit
e161655 arms one single-bit SECDED injection in each of the 39 bits of a word
in turn (data bits 0 to 31, check bits 0 to 6) and reads SECDED_CORRECTED
and RS_CORRECTED 1500 cycles after each arming. The reason for the sweep is
in the verification document, SECDED check bits. No RTL and no layout
changed. Runs 65 to 67 made no layout; runs 68 and 69 laid out both grades
again to run the gate-level check on the new bench.

Run 65
------

The sign-off command's lock, design, bench, coverage and mutant checks
(``signoff run signoff/duxbury_fec.toml --only
lock,design,bench,coverage,mutants -j 6``) on a clean clone of e161655. The
lock check found no copy to compare outside the repository and gave N/A; the
other four passed. Excerpts of its summary:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  bench        19 of 19 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 418 s
   lines     99.629 % (at least 90), 1344 of 1349 covered
   branches  98.483 % (at least 90), 649 of 659 covered
   all       96.667 % (at least 85), 29 of 30 caught
   control   95 % (at least 70), 19 of 20 caught
   figures: bench_pairs_per_kcycle=1000 bench_bytes_per_kcycle=937 bench_bytes_per_kcycle_hardest_rs=916

and of the rs_errors run's log:

.. code-block:: text

   single-bit injections in bits 0 to 38: SECDED_CORRECTED 4 to 4 after each
   BENCH PASS
   - Verilator: $finish at 235us; walltime 5.113 s; speed 46.308 us/s

The run took 5.1 s against the bench's limit of 35 s per run (235 us of
simulated time, against 156 us before the sweep). The coverage figures and
the default draw's survivors (bit_packer.sv 140 and 139) are those of runs
57 and 58.

Run 66
------

The bench check alone (``signoff run signoff/duxbury_fec.toml --only
bench -j 6``) on a clean clone of e161655 with one line of
rtl/secded_encoder.sv changed, COVER5 = 32'hFC00_0001 in place of
32'hFC00_0000. Data bit 0 then also counts in check bit 5, so its column
of the check matrix is 35, which is data bit 28's. The encoder and the
decoder's copy of it change alike. rs_errors fails at the injection in
bit 0, which the decoder takes for an error in bit 28, so that the
Reed-Solomon decoder corrects the two wrong bytes; the other eleven runs
pass:

.. code-block:: text

   FAIL  bench        18 of 19 items passed, 88 s
           fail run/test=rs_errors: BENCH FAIL, after: case rs_errors: 2696 pairs, 1699 beats checked
   MISMATCH at 148285.820 ns: RS_CORRECTED is 1 after a single-bit injection in bit 0

Run 67
------

The bench check alone on a clean clone of 70b3ac5, the bench before the
sweep, whose injections were in data bits 8, 10, 22, 27 and 31, with the
same change to COVER5. Every run passes, so that bench did not show it:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 80 s
   single-bit injections: SECDED_CORRECTED 20
   BENCH PASS

Runs 68 and 69
--------------

The gate-level check alone (``signoff run signoff/LEVEL.toml --only
gatesim -j 7``), which runs every bench run on the synthesized and the
final netlist from three random starts and from all ones, on layouts made
by ``make all GRADE=800 THREADS=7`` (run 68) and ``make all GRADE=1g
THREADS=7`` (run 69) on clean clones of d75505f with build/ empty. Only
this check was run on these layouts; they were not compared with the
databases of runs 57 and 58.

.. code-block:: text

   run 68  PASS  gatesim      24 of 24 items passed, 620 s
   run 69  PASS  gatesim      24 of 24 items passed, 616 s

Every rs_errors run on a netlist printed "single-bit injections in bits 0
to 38: SECDED_CORRECTED 4 to 4 after each" and BENCH PASS, in 21 to 55 s of
wall time each, with seven runs side by side.
