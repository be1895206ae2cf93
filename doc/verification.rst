Verification
============

The design is checked by a self-checking top-level testbench (``tb/``) against
vectors that the reference model (``model/``) writes into ``tests/cases``,
and one case typed by hand (recommendation_trellis). The
model holds a transmitter (RS encoder, convolutional interleaver, trellis
encoder with termination, constellation mapper), a channel (noise on the
coordinates and byte errors before the trellis encoder) and the decoder of
:doc:`specification`, bit for bit.

Test vectors
------------

Each case is a folder ``tests/cases/NAME`` with these files, one hexadecimal
word a line, readable by ``$readmemh``:

=============== =========== ===================================================================
file            digits      word
=============== =========== ===================================================================
config.hex      12          [47:32] APB byte address, [31:0] write data, in order of writing
tones.hex       20          [79:76] line, [74] last, [73:64] pair, [63:0] data; in order of sending
expect.hex      12          [42:37] tuser, [36] tlast, [35:32] tkeep, [31:0] tdata; one output beat
summary.hex     8           counts, in this order: pairs, beats, codewords, RS_CORRECTED,
                            RS_UNCORRECTABLE, bytes, symbols, config writes
=============== =========== ===================================================================

The order of beats within a line is fixed and is the order in expect.hex.
Codewords of different lines may leave in another order than the file's, so
the testbench compares each line's beats on their own. A line's last codewords,
whose bytes are still incomplete in the deinterleaver when the input ends, are
not in expect.hex. config.hex ends with the LINE_ENABLE write.

Testbench runs
--------------

The sign-off command builds the testbench with the RTL and runs each of the
twelve runs below. It also runs every one of them on the synthesized and on the
routed netlist (its gate-simulation check), from three random starts and from
all ones. ``tb/README.rst`` says what each run drives and checks.

=================== ==============================================================
run                 scope
=================== ==============================================================
workload            16 lines back to back, ``FIGURE pairs_per_kcycle``; heavy load;
                    the pass-through bus
random_symbols      one 1024-pair symbol at 15 + 15 bits with random byte_tready;
                    random sizes, codes and interleavers, zero-entry lines, noise
constellations      odd sizes 3 to 15, zero entries, 1-bit pairs, points written
                    out from the constellation rules, the trellis case typed from
                    the recommendation's encoder, own traffic at the outer points;
                    idle gaps after symbol ends, one- and two-pair symbols,
                    CONFIG_ERROR and CHECK_ERROR
reset_core          every register and three core and APB reset pulses in traffic
reset_pkt           packet-side reset pulses in mid-codeword; resets with the output
                    FIFO full
apb_collisions      table rewrites under the update hold, lookups against APB
                    accesses, disable of a busy line
rs_errors           Reed-Solomon errors up to T + 4, ties, SECDED injection, heavy
                    noise (noisy, and noisy_cross on cross constellations)
backpressure        long byte_tready stretches at D = 8 and 64
sustained_load      byte rate in the steady state, ``FIGURE bytes_per_kcycle`` and
                    ``FIGURE bytes_per_kcycle_hardest_rs``
close_metrics       paths into state zero within two metric units, R = 0
one_data_byte       codewords with one data byte, with errors up to T
hold_order          a pair 4 of a held line dropped, not held
=================== ==============================================================

The sign-off command allows twelve runs. The earlier runs long_symbol,
flush_gaps and fifo_reset are parts of random_symbols, constellations and
reset_pkt, each after a core reset, and check what they checked before.

The reference model carries eleven self-checks (``python3 model/check.py``), each
seen to fail on a planted fault (see :doc:`model`). The project's own checks
of the layout (scan shift through every chain, four-state reset of the RTL and
the synthesized netlist, clock figures, cell shares) are in :doc:`checks`, and
the equivalence proofs of the placed netlist in ``tools/README.rst``.

Coverage and mutants
--------------------

The coverage and mutant checks of the sign-off command run the testbench on the
RTL. On the RTL of release 1.4, runs 57 (800 MHz grade) and 58 (1.0 GHz
grade) passed all twelve runs with the figures of release 1.2 (1000 pairs
per kcycle in workload, 937 bytes per kcycle in the steady state and 916 in
the hardest Reed-Solomon case) and reached:

=================================== =========== ===========
figure                              bar         reached
=================================== =========== ===========
lines                               90%         99.6%
branches                            90%         98.5%
mutants, all                        85%         29 of 30 caught
mutants, control                    70%         19 of 20 caught
=================================== =========== ===========

Release 1.3's release runs 32 and 33 (commit 2b75d90) reached 99.6%, 98.3%,
29 of 30 and 19 of 20.

Runs 26 and 27, the same checks on the RTL of release 1.2 with the main
testbench of commit b395d37, reached 99.6%, 98.6%, 29 of 30 and 19 of 20
(runs/testbench.rst); the release runs 24 and 25 reached 26 of 30 and 19 of
20 with the main testbench of release 1.2, and release 1.1's RTL (run 18)
reached 99.5%, 98.1%, 29 of 30 and 20 of 20.

The points not reached, listed in the check's ``uncovered.txt``, are corner
states of the core-reset handshake and the read of KES_CONFIG in the
configuration registers, and one arm each in the deinterleaver's span
computation, the output FIFO's phase decode, the reslicer's choice of range,
the Chien-Forney unit and the key-equation unit. The reslicer's arm cannot be
reached: it needs the inner metric of both axes below a sum in which the Y
metric is already the smaller outer one.

Three runs answer the three mutants that the release 1.2 draw left alive with
release 1.2's testbench, in logic that the 1.0 GHz grade changed. Their lines
in the mutant check's ``mutants.csv`` (number, draw, verdict, the run that
caught it, change), the same in runs 26 and 27:

.. code-block:: text

   12,all,caught,test=one_data_byte,"rtl/rs_decoder.sv:337: 'start_info.length - {3'd0, start_info.check} == 8'd1' stuck at 0 in 'if (d_start) begin', in the logic of u_rs.d_final"
   16,all,caught,test=hold_order,"rtl/tone_in.sv:156: u_front.input_stage.slice_pair_next[2] stuck at 0 in 'slice_pair_next == 10'd0', in the logic of u_front.input_stage.held (Yosys's $logic_not, pin A, bit 2 of 10)"
   23,all,caught,test=close_metrics,"rtl/branch_metric.sv:37: bit 1 of '~{2'd0, d}' stuck at 1 in 'first_sum ^ first_carry ^ second_c', in the logic of u_front.subset_metrics.metrics (Yosys's $xor, pin B, bit 1 of 13)"

one_data_byte sends codewords with one data byte, where the decoder's output
pass must flag its first byte as the last. hold_order sends a pair with
tone_pair 4 on a line under the update hold, which the interface (Update
hold) says is never held but dropped with CHECK_ERROR; a hold decision that
takes pair 4 for the start of a symbol holds it, and the pair behind it is not
taken within 40 cycles. close_metrics sends symbols whose paths into state
zero end within two metric units while one subset's two coset-pair sums differ
by at most two, with R = 0, so that a compare off by two in the branch-metric
unit changes decoded bytes. Each checks the block against the reference
model's expected output (close_metrics, one_data_byte and the case behind the
stray pair of hold_order) or against the interface's rule (the stray pair).

The draw on the release 1.1 RTL first left a second survivor, a bit of the
second tone's outer-Y metric for 2D coset 3 in the slicer, which changes the
output only where path decisions are close on cross constellations. The
vector case noisy_cross was added for it and catches it (run record
recommendation_trellis).

Two mutants of the default draw survive in both grades, in runs 32 and 33 as
in runs 26 and 27, and no port can observe either:

* Number 0 (all) inverts bit 0 of the byte value written into the bit
  packer's FIFO for an entry that carries no byte (``bit_packer.sv``, the FIFO
  write). Such an entry only carries the mark of a symbol end, with its byte
  flag clear, and the deinterleaver takes the byte only when that flag is set,
  so the changed value reaches no register that any output depends on. It
  survived the release 1.1 and release 1.2 draws too.
* Number 97 (control) lets a step without real bits write the bit packer's
  FIFO (``step_real`` stuck at 1). Such a write covers at most four slots at
  the write pointer, which does not move. The FIFO is written only at an
  advance, which needs pack_room, registered from an occupancy of 16 or less,
  so at most 20 entries are unread at that edge and the four slots are free.
  The next real step writes them again before they are read.

Mutants on the lines that release 1.3 changed
---------------------------------------------

The sign-off command draws its mutants from each expression's own text and
cannot be aimed at lines, so the lines that release 1.3 added or changed
against release 1.2 (``git diff -U0 d127018 2b75d90 -- rtl``, 203 lines,
most of them in the ACS, the reslicer and the deinterleaver) were met by
six further draws, ``signoff run signoff/duxbury_fec.toml --only mutants
--seed N`` for N = 1 to 6, on the RTL of commit 2b75d90 (the RTL is the same
in both grades), with the mutants that fell on those lines taken from each
draw's ``mutants.csv``. With the default draw of runs 32 and 33, 27 mutants
fell on them:

=============================== ========= ======================================
file                            mutants   verdict
=============================== ========= ======================================
rtl/deinterleaver.sv            12        11 caught, 1 survived (line 436)
rtl/reslicer.sv                 4         3 caught, 1 proved equivalent
rtl/acs.sv                      3         2 caught, 1 survived (line 23)
rtl/slicer.sv                   2         caught
rtl/branch_metric.sv            2         caught
rtl/received_buffer.sv          2         caught
rtl/bit_table.sv                1         caught
rtl/rs_decoder.sv               1         caught
=============================== ========= ======================================

The runs that caught them were hold_order, close_metrics,
one_data_byte, rs_errors, apb_collisions, workload and backpressure. The
survivors among them were rtl/acs.sv line 23 (seed 3), bit 11 of the
difference in ``below()``, which reads bit 15 alone, and rtl/deinterleaver.sv
line 436 (seed 5), the round-robin pointer that never moves. The first
stands as a survivor with its reason in ``tb/pending``, since the command's
proof did not end within its minute. The order check below now catches the
second.

Over the six draws the testbench of release 1.3 caught 154 of 180 mutants
of the first kind and 102 of 120 in control logic, and the draws of seeds 3
and 5 fell below the first bar (23 and 25 of 30).

Order between lines
-------------------

The backpressure run checks the order of codewords between lines at the
byte port by the rule of the specification (Byte output). Line 2 fills the
output path while byte_tready is low, so that every codeword chosen before
the hold is of line 2, and five lines at N = 1, 2, 20, 60 and 63 (one with
I = 7 and D = 8) are completed behind it. After the leading codewords of
line 2, each codeword must come from the next line in round-robin order
that still holds a readable codeword, and the line of a codeword that
follows a one-byte codeword is left free, as the specification leaves it.
The check fails at once on the pointer mutant (seed 5, number 97):
"order: codeword of line 0 after line 2, expected line 11". The vector
cases are compared line by line only, since the model's listing does not
follow the block's order between lines (:doc:`model`).

Survivors of the seven draws
----------------------------

Every survivor of the default draw and of the draws with seeds 1 to 6 (46
in all) has an answer, listed with its draw, number, line and change in the
run record order_and_mutants. Twenty are caught by checks added to existing
runs, each seen caught in a rerun of its draw (runs 43 to 49):

* constellations: a read of LINE_ENABLE before CONFIG_ERROR, a drained line
  retired and set up again with nothing leaving, symbols with every
  coordinate 31 units toward zero with RS_CORRECTED at zero, short symbols
  of lines alone in the pipeline whose LINE_BUSY bits must fall, a line
  enabled again from an empty residue, and a 2-pair symbol sent into the idle
  block;
* rs_errors: single-bit SECDED injections, bit 10 among them, with
  RS_CORRECTED at zero, SECDED_DOUBLE read after a double-bit injection, an
  N = 255 line at R = 16 with the first error of each codeword in its last
  check byte, and RS_CORRECTED read just before the first correction;
* reset_pkt: rst_pkt_n held low from the first pair, and LOST_CODEWORDS
  read after a pulse at a drained output;
* backpressure: the order check.

Seventeen survivors have a written reason that no output can change, with
the RTL lines, and three fall under the sign-off command's set-aside rule
(reads that no output uses, a RAM's pins while idle). Six stay open: two
that change only the byte path's timing in the deinterleaver and one that
lengthens the key-equation solver for R up to 8 (no run checks port timing
to the cycle), two in the clock muxes' test inputs, which act only with
test_mode high or scan_clk running, and one extra partial-word write whose
effect at the ports was not worked out. All of these are in ``tb/pending``.
After the revision the draws catch 29, 29, 28, 26, 28, 27 and 27 of 30 and
19, 19, 19, 20, 19, 17 and 17 of 20 (default, then seeds 1 to 6), so every
draw passes both bars.

Release 1.4
-----------

Each of release 1.4's four repairs has a test in an existing run that fails
on the RTL before the repairs (commit cd3e601) and passes after them:
rs_errors (words whose locator has a lower degree than its length, at R =
2, 4 and 6), reset_pkt and reset_core (pulses that hold no clock edge),
reset_core and apb_collisions (rst_core_n swept across refused, failing and
table accesses) and apb_collisions (rst_core_n 20 to 40 ps from clk_core
edges, with the bit-table macro model's setup and hold check). The model
check failed the first repair of the bit-table enables, whose lookup term
still passed through the pin (RTL of 263d6fb: "table row of line 3, tone 0,
reads 99999999 after rst_core_n fell 40 ps before a clk_core edge during
lookups"). ``tb/README.rst`` gives each test, and the run record
release_1_4 the runs. The control survivor of release 1.3.1's bench on the
repaired RTL, the acknowledge's condition in config_regs inverted, is caught
by the reset tests.

The default draw and the draws with seeds 1 to 6 were drawn again on the
RTL of commit 1bcfb75 (runs 57, 58 and 59 to 64):

======= ================ ================
draw    release 1.3.1    release 1.4
======= ================ ================
default 29 / 19          29 / 19
seed 1  29 / 19          29 / 19
seed 2  28 / 19          28 / 19
seed 3  26 / 20          26 / 20
seed 4  28 / 19          28 / 19
seed 5  27 / 17          27 / 16
seed 6  27 / 17          28 / 17
======= ================ ================

Every draw passes both bars (26 of 30 and 14 of 20). The survivors are
release 1.3.1's, at their new numbers and lines, and one new one in seed 5:
test_mode dropped from reset_now_n, which acts only with test_mode high,
which no run drives (``tb/pending``). Eleven of the drawn mutants fall on
lines that release 1.4 changed (``git diff -U0 dc03b35 1bcfb75 -- rtl``, 64
lines): eight are caught (one_data_byte, rs_errors and apb_collisions),
the test_mode mutant and the slave's answer without its access term
(apb_slave.sv 61, a reason in ``tb/pending``) survive, and one is set aside
by the command's rule. The command draws from each expression's own text,
so the 26 changed lines of config_regs drew only one mutant.

SECDED check bits
-----------------

The decoder recomputes the check bits of each word it reads with the
encoder's own module (secded_decoder holds a secded_encoder), so a change to
the encoder's matrix changes the stored check bits and the decoder's
expectation alike. A clean word then decodes to its data, and on traffic
without injected errors no output can show the change. An injected
single-bit error can: with one data bit's column changed, an error in that
bit gives the syndrome of the new column, and the decoder flips another data
bit, flips none (a check bit's position, or zero with odd parity) or counts a
double error (a position above 38). The codeword then reaches the
Reed-Solomon decoder with a wrong byte, which it corrects and counts in
RS_CORRECTED, or SECDED_CORRECTED stays at zero.

rs_errors therefore arms one single-bit injection in each of the 39 bits of
a word in turn and reads SECDED_CORRECTED (1 to 4) and RS_CORRECTED (zero)
1500 cycles after each arming. On the RTL with COVER5 = 32'hFC00_0001 in
secded_encoder (data bit 0 also in check bit 5, so that its column is 35,
that of data bit 28), rs_errors fails with "RS_CORRECTED is 1 after a
single-bit injection in bit 0" and the other eleven runs pass (run 66),
where the earlier bench, with injections in data bits 8, 10, 22, 27 and 31
only, passed every run (run 67). On
the RTL of this tree every run passes, SECDED_CORRECTED 4 after each
injection (run 65). Other changes to the matrix were not run; the reasoning
above is what says that the sweep shows a change to any one data bit's
column.

The first ECO (release 1.3.1)
-----------------------------

The ECO levels run the same checks on the patched copies that ``make
eco-copy`` writes with the Makefile of commit 6dd8267: rtl/config_regs.sv with the ID D0FEC131, and the
testbench with the expected ID and a write to the read-only ID one idle
pclk cycle after an ID read, whose zero response the bench's APB master
checks like every write's. Release 1.3.1 left the base testbench unchanged.
The patched testbench fails every run on the unpatched RTL ("register 0000
reads d0fec001, expected d0fec131") and on an RTL copy with the bare ID
decode ORed onto read-data bits 4, 5 and 8 ("apb_prdata 00000130 is not zero
on a write or an error"), which the testbench with the expected ID alone
passed.

Release 1.3.1's release runs 40 (800 MHz) and 41 (1.0 GHz) ran the patched
testbench on the patched RTL and on each ECO netlist (gate simulation), with
every run passing at 1000 pairs and 937 and 916 bytes per kcycle. Coverage
reached 99.6% of lines and 98.5% of branches, and the mutants 29 of 30 and
19 of 20 in both, one more of each draw proved equivalent. The two survivors
are release 1.3's in the bit packer, listed in tb/pending. The equivalence
check proved each edited netlist equal to the patched copy's synthesis
register by register, and the rtl check proved it equal to the patched RTL,
with 10 and 74 of 30,528 compare points resting on random cycles
(runs/eco1.rst).

Until release 1.4, CI ran the 800 MHz ECO configuration's lock, design and
bench checks on every landing; release 1.4 builds no ECO level, and the
ECO's configurations run with the Makefile of commit 6dd8267.

Not checked
-----------

* The encoder's state machine follows the reading of the recommendation's
  drawing that the specification states (Trellis code, Conformance with the
  recommendation). The copy that the project holds does not show the drawing
  legibly, so the typed case recommendation_trellis checks the design against
  that reading, not against the drawing itself.
* The labels of the size-3 constellation rest on the specification's reading
  of a garbled copy. The model, the bench and the RTL follow the
  specification, so they agree with each other whichever way the
  recommendation reads.
* The joining of 1-bit subcarriers is the equalizer's job and is not modelled;
  the block sees only the joined size-2 tones.
* For a pair with x = 0 the slicer does not use the repetition of u2 and u3 in
  w2 and w3, which a maximum-likelihood receiver would. The bench and the model
  hold the block to the specification's rule, not to the best decision.
* A termination pair with x = 0 occurs only in a symbol of one or two pairs.
  The flush_gaps part of the bench's constellations run sends one such
  symbol; no vector case has one.
* Simulation with back-annotated delays is not run. Timing is judged by the
  sign-off command's static timing at SS and FF with extracted parasitics.
* Fault coverage of the scan chains (test patterns) is not measured; the
  limits set no bar for it, and the own scan check flushes every chain.
