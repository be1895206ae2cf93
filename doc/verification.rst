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
workload            16 lines back to back, ``FIGURE pairs_per_kcycle``; heavy load
long_symbol         one 1024-pair symbol at 15 + 15 bits with random byte_tready
random_symbols      random sizes, codes and interleavers, zero-entry lines, noise
constellations      odd sizes 3 to 15, zero entries, 1-bit pairs, points written
                    out from the constellation rules, the trellis case typed from
                    the recommendation's encoder, own traffic at the outer points
flush_gaps          idle gaps after symbol ends, one- and two-pair symbols,
                    CONFIG_ERROR and CHECK_ERROR
reset_core          every register and three core and APB reset pulses in traffic
reset_pkt           packet-side reset pulses in mid-codeword
apb_collisions      table rewrites under the update hold, lookups against APB
                    accesses, disable of a busy line
rs_errors           Reed-Solomon errors up to T + 4, ties, SECDED injection, heavy
                    noise (noisy, and noisy_cross on cross constellations)
backpressure        long byte_tready stretches at D = 8 and 64
fifo_reset          resets with the output FIFO full
sustained_load      byte rate in the steady state, ``FIGURE bytes_per_kcycle`` and
                    ``FIGURE bytes_per_kcycle_hardest_rs``
=================== ==============================================================

The reference model carries eleven self-checks (``python3 model/check.py``), each
seen to fail on a planted fault (see :doc:`model`). The project's own checks
of the layout (scan shift through every chain, four-state reset of the RTL and
the synthesized netlist, clock figures, cell shares) are in :doc:`checks`, and
the equivalence proofs of the placed netlist in ``tools/README.rst``.

Coverage and mutants
--------------------

The coverage and mutant checks of the sign-off command run the testbench on the
RTL. On the RTL of release 1.2 (commit d127018), in runs 24 and 25 (the
release runs recorded in runs/), the main testbench alone reached:

=================================== =========== ===========
figure                              bar         reached
=================================== =========== ===========
lines                               90%         99.6%
branches                            90%         98.6%
mutants, all                        85%         26 of 30 caught
mutants, control                    70%         19 of 20 caught
=================================== =========== ===========

Release 1.1's RTL (run 18) reached 99.5%, 98.1%, 29 of 30 and 20 of 20.

The points not reached, listed in the check's ``uncovered.txt``, are corner
states of the core-reset handshake and the read of KES_CONFIG in the
configuration registers, and one arm each in the deinterleaver's span
computation, the output FIFO's phase decode, the reslicer's choice of range,
the Chien-Forney unit and the key-equation unit. The reslicer's arm cannot be
reached: it needs the inner metric of both axes below a sum in which the Y
metric is already the smaller outer one.

The draw on the release 1.1 RTL first left a second survivor, a bit of the
second tone's outer-Y metric for 2D coset 3 in the slicer, which changes the
output only where path decisions are close on cross constellations. The
vector case noisy_cross was added for it and catches it (run record
recommendation_trellis). One mutant survived that draw, and survives the
release 1.2 draw too. It inverts bit 0 of the byte value written into the bit
packer's FIFO for an entry that carries no byte (``bit_packer.sv``, the FIFO
write). Such an entry only carries the mark of a symbol end, with its byte
flag clear, and the deinterleaver takes the byte only when that flag is set,
so the changed value reaches no register that any output depends on. No port
can observe it.

Extra testbench
---------------

The draw on the RTL of release 1.2 left three more survivors with the main
testbench, in logic that the 1.0 GHz grade changed: the last-byte flag of the
decoder's output pass for a codeword with one data byte, the input stage's
hold decision, and a bit of the branch-metric unit's compare. A second
testbench, ``duxbury_fec_extra_tb`` in ``tb/extra``, answers them. The
coverage and mutant checks run it beside the main testbench, but it does not
count at a release, where the main testbench alone must reach the bars. Its
vectors are in ``tests/extra``, written by ``model/generate_extra.py``. Each
run starts from the core reset and sends its pairs back to back.

=============== ==============================================================
run             scope
=============== ==============================================================
close_metrics   eight short symbols, one per line, received so that two paths
                into state zero end within two metric units while one
                subset's two coset-pair sums differ by at most two, R = 0
one_data_byte   codewords with one data byte (N = 3 with R = 2, N = 17 with
                R = 16) with errors up to T, beside N = 1 with R = 0
hold_order      a pair with tone_pair 4 on a line under the update hold is
                dropped with CHECK_ERROR and the next pair is taken within 40
                cycles, then the close_metrics case follows
=============== ==============================================================

close_metrics catches a branch-metric compare that is off by two near equal
sums, one_data_byte a wrong last-byte flag when N - R = 1, and hold_order a
hold that takes pair 4 for the start of a symbol. Each was seen to fail with
its mutation applied by hand. With both testbenches the draw catches 29 of 30
and 19 of 20. The survivor in control logic lets a step without real bits
write the bit packer's FIFO. Such a write covers at most four free slots at
the write pointer, which the next real step writes again before they are
read, so no port can observe it either.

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
  The bench's flush_gaps run sends one such symbol; no vector case has one.
* Simulation with back-annotated delays is not run. Timing is judged by the
  sign-off command's static timing at SS and FF with extracted parasitics.
* Fault coverage of the scan chains (test patterns) is not measured; the
  limits set no bar for it, and the own scan check flushes every chain.
