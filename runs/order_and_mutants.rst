Order between lines and the survivors of seven mutant draws
============================================================

Runs 42 to 53 revise the specification and the testbench of release 1.3.1.
The RTL, the layouts and the ID (D0FEC131) are release 1.3.1's. The
testbench, the vector cases and the documents changed, and
``eco/testbench.patch`` was remade for the revised testbench with the same
two hunks. The mutant draws (runs 43 to 49) ran on commit 52bcbd4 and the
sign-off runs (50 to 53) on fresh clones of commit dd709c4, which has the
same RTL and testbench.

Order between lines
-------------------

The specification said that codewords of different lines leave in the
order in which they complete, the deinterleaver document described a round
robin, and the model lists codewords by the decode of their last needed
byte. The testbench checked each line's codewords in order but never the
order between lines, so the mutant that stops the round-robin pointer
(seed 5, number 97, ``deinterleaver.sv`` line 436) survived.

Run 42 put lines 0 to 3 at N = 1 (R = 0, no interleaving) in a copy of the
testbench with a probe on the deinterleaver's choice, outside the
repository. A line 15 at N = 40 was sent first with byte_tready low, so
that the engine stalled on its last codeword while the four lines became
readable with four codewords each and pick_pointer at 0. The starts then
fell in consecutive cycles:

.. code-block:: text

   18378 start 0 (pick_pointer 0, started_last 0000)
   18379 start 1 (pick_pointer 1, started_last 0001)
   18380 start 2 (pick_pointer 2, started_last 0002)
   18381 start 3 (pick_pointer 3, started_last 0004)
   18382 start 0 (pick_pointer 4, started_last 0008)
   start order  0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3
   byte port    15 x7, then 0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3

This is round robin. The cycle model of the plan's review had predicted
1, 0, 2, 1, 3, 2, 0, 3 for the same case. A start right after a one-byte
codeword takes the choice made from the pointer of one start earlier, with
the two lines last started left out, and that gives the round-robin line as
long as no readable flag changes between the two choices. The same run with
the lines running out of codewords, and with the flags rising at different
cycles (byte_tready high), also gave the round-robin order. A cycle model of
the choice, which matched the RTL's start cycles in these cases, found the
departure: lines 0, 12 and 13 at N = 1 and line 8 at N = 3, line 12 started
in the cycle in which line 8's flag rose, and the next start took line 8
ahead of the waiting line 13. The specification, the interface and the
deinterleaver document now state the registered choice, plain round robin
with a bound of 15 codewords of other lines when starts are two or more
cycles apart, and the order free, with a bound of 30, for a codeword that
starts right after a one-byte codeword. ``python3 model/line_order.py``
holds that cycle model. It gives the one-byte order and the departure
above, and over 5,000 random cases each the longest wait behind other lines
was 15 codewords with fresh choices and 19 with one-byte codewords. With the
pointer held at line 0 (``--planted``) all three fail.

The order check is part of the backpressure run. With byte_tready low,
line 2 (N = 40, R = 4) fills the output path, so that the codewords chosen
before the hold are all of line 2 and the pointer stands at 3. Lines 0
(N = 63, I = 7, D = 8), 1 (N = 1), 11 (N = 20), 13 (N = 60) and 15 (N = 2)
are then completed behind it, and byte_tready toggles at random while they
drain. After the leading codewords of line 2, each codeword must come from
the first line after the previous codeword's line that still holds a
readable codeword, except after a one-byte codeword, and the count must
match. On the pointer mutant it fails at once:

.. code-block:: text

   MISMATCH at 125246.806 ns: order: codeword of line 0 after line 2, expected line 11
   MISMATCH at 125324.678 ns: order: codeword of line 0 after line 0, expected line 1

Survivors
---------

The default draw and the draws ``--seed 1`` to ``6`` of release 1.3 (runs
32 and 33, and the six draws of doc/verification) left 46 survivors. Runs
43 to 49 repeat the seven draws with the revised testbench on the same RTL.

======= ========= =================
draw    before    after (runs 43-49)
======= ========= =================
default 29 / 19   29 / 19
seed 1  27 / 17   29 / 19
seed 2  26 / 17   28 / 19
seed 3  23 / 19   26 / 20
seed 4  27 / 17   28 / 19
seed 5  25 / 16   27 / 17
seed 6  26 / 16   27 / 17
======= ========= =================

The figures are caught of 30 in the whole draw and of 20 in control logic
(bars 26 and 14). Seeds 3 and 5 were under the first bar and now pass it.
Twenty survivors are caught by new checks, each seen caught in its draw's
rerun, and no mutant that was caught before survived. Seventeen have a
written reason that no output can change, three fall under the sign-off
command's set-aside rule, and six remain open. The reasons, with the RTL
lines that show them, are in ``tb/pending``.

======= ===== ================================== ===================================== ==================
draw    no.   place and change                   answer                                after
======= ===== ================================== ===================================== ==================
default 0     bit_packer 140, byte of an entry   reason                                survived
              without one
default 97c   bit_packer 139, step_real stuck 1  reason                                survived
1       3     config_regs 216, CONFIG_ERROR      constellations: LINE_ENABLE read      caught
              decoded on every global access     before CONFIG_ERROR
1       15    trellis_front 175, line 11 busy    reason                                survived
1       32    duxbury_fec 241, line 7 busy       constellations: drained line 7        caught
                                                 retired, nothing may leave
1       91c   bit_packer 101, line 12 enable     constellations: line 12 enabled again caught
                                                 starts with an empty residue
1       97c   trellis_front 166, stages 2 and 3  constellations: 2-pair symbol into    caught
              not busy                           the idle block must leave
1       104c  bit_packer 93, residue reset       reason                                survived
2       2     config_regs 286, read clear        rs_errors: RS_CORRECTED read last     caught
              inverted                           before the first correction
2       3     slicer 66, bit 4 of a sign compare reason                                survived
2       15    secded_decoder 24, flip[10]        rs_errors: single-bit injection in    caught
                                                 bit 10
2       27    trellis_back 39, step_count bit 7  reason                                survived
2       96c   config_regs 432, SECDED_DOUBLE     rs_errors: SECDED_DOUBLE 1 to 4       caught
              bit 9
2       102c  deinterleaver 710, out_line reset  reason                                survived
2       108c  out_fifo 82, write_running         reset_pkt: rst_pkt_n held 1.2 us      caught
                                                 from the first pair
3       0     deinterleaver 252, head_stall      open: timing of the byte path only    survived
3       5     acs 23, bit 11 of a difference     reason                                survived
3       11    rs_chien_forney 240, error_valid   rs_errors: N = 255 at R = 16, first   caught
              stuck 1                            error in the last check byte
3       17    slicer 71, outer offset bit 5      constellations: coordinates moved 31  caught
                                                 units toward zero
3       22    secded_decoder 24, compare         rs_errors: injections                 caught
              inverted
3       24    received buffer read enable in     set aside                             survived
              reset
3       26    clock_gate 8, error-search test    reason                                survived
              pin inverted
3       109c  out_fifo 133, in_codeword          reset_pkt: LOST_CODEWORDS after a     caught
                                                 pulse at a drained output
4       4     deinterleaver 336, read_fire       open: timing of the byte path only    survived
4       18    clock_mux 16, APB mux test input   open: shows only with test_mode high  survived
4       22    secded_decoder 24, constant bit 2  rs_errors: injections                 caught
4       99c   config_regs 344, TABLE load        reason                                survived
4       104c  bit_packer 188, fifo_last of line  constellations: line 9's LINE_BUSY    caught
              9 never written                    must fall
4       105c  rs_chien_forney 242, error_valid   rs_errors: N = 255 line               caught
              reset value
5       7     bit_packer 189, fifo_last one      constellations: line 10's LINE_BUSY   caught
              past the last entry                must fall
5       15    secded_decoder 24, odd inverted    rs_errors: injections                 caught
5       16    clock_mux 16, clk_pkt OR scan_clk  open: shows only while scan_clk runs  survived
5       26    received buffer write enable in    reason                                survived
              reset
5       29    survivor bank 3 read enable        set aside                             survived
5       93c   deinterleaver 688, cw_valid        reason                                survived
              without reset_now_n
5       96c   tone_in 174, stale flag            reason                                survived
5       97c   deinterleaver 436, pointer stops   backpressure: order check             caught
5       106c  rs_kes 40, two_groups stuck 1      open: solver timing only              survived
6       6     bit_packer 164, step_pending of    constellations: line 2 last, its      caught
              line 2 clears early                codeword must leave
6       18    apb_slave 77, request loaded in    reason, for masters that keep to APB  survived
              every cycle
6       19    bit table read enable in MODIFY    set aside                             survived
6       24    branch_metric 43, reset removed    reason                                survived
6       91c   bit_packer 188, line compare       constellations: line 12's LINE_BUSY   caught
              inverted                           must fall
6       100c  apb_slave 61, answer without       reason, for masters that keep to APB  survived
              access
6       108c  out_fifo 177, read_clear in READY  reason                                survived
              only
6       110c  deinterleaver 166, head symbol end open: extra partial-word write        survived
======= ===== ================================== ===================================== ==================

A "c" marks the control draw. Four reasons hold only in functional mode,
with test_mode and scan_en at 0 as the configuration's inserted-port table
holds them: seed 5 number 96, seed 6 number 24 and the two received-buffer
enables, since raising test_mode just after the reset pin falls ends the
reset without clearing the logic. The two APB reasons hold only for masters
that keep the address, data, psel and penable stable until pready, which
the specification requires. They are listed, not proved for every input.

The six open survivors are these. Seed 3 number 0 and seed 4 number 4
write the same words in the same order and read the same data, and change
only the cycles in which the deinterleaver's head moves or a read issues,
which can move tone_ready and the byte port by cycles. Seed 5 number 106
lets the key-equation solver take R more cycles for R up to 8, with the same
results. No run checks port timing to the cycle, so none of the three is
caught. Seed 4 number 18 and seed 5 number 16 change the clock muxes' test
inputs, which act only with test_mode high or scan_clk running, and no run
does either: the set-aside rule names a clock gate's test pin, not a mux,
so they stay survivors. Seed 6 number 110 writes a waiting byte's partial
word once more before the whole word. A SECDED injection armed while the
writer waited did not tell it apart, and its effect at the ports was not
worked out.

Testbench time
--------------

The twelve runs simulate 1,452 us against 1,455 us before. The order check
adds 3 us to backpressure, paid in the same run by dropping the 400-cycle
idle tails after its two vector cases and its own traffic and by 200-cycle
drains after its core resets, and by 200-cycle instead of 600-cycle drains
after the core resets that follow a drained output in random_symbols,
apb_collisions and rs_errors. The checks for the other survivors ride
mostly on existing traffic. Their added time in constellations is paid
there by leaving out settling times that register accesses already cover
and a core reset before lines that are all set up again. In rs_errors, two
counter sweeps whose values nothing checked were removed, and the fill wait
before reset_pkt's output-FIFO resets went from 300 to 150 cycles.

========================= ============= ============= ==================================
run                       simulated     simulated     changed
                          before        after
========================= ============= ============= ==================================
random_symbols            192 us        190 us        drains
constellations            111 us        111 us        new checks, settling times
reset_pkt                 148 us        148 us        held packet reset, fill wait
apb_collisions            86 us         84 us         drains
rs_errors                 154 us        152 us        injections, N = 255 line, drains
backpressure              123 us        126 us        order check, tails and drains
other six runs            741 us        741 us        none
all twelve                1,455 us      1,452 us
========================= ============= ============= ==================================

Wall and processor time depend on the load. With the old and the new
testbench built side by side and each run alternated between them three
times under the same load (sign-off runs beside them), the sums of each
run's median processor time were 19.8 s before and 19.2 s after, and the
sums of the minima 17.7 s and 17.6 s. The workload run and
sustained_load's measured windows are unchanged, and the figures read 1000
pairs and 937 and 916 bytes per kcycle. On the 800 MHz grade's final
netlist, the four changed runs with new checks passed from two random
starts before the sign-off runs. The mutant draws took 658 s (seed 3) and
674 s (seed 5) at three cores, against 647 s and 778 s before; the other
five ran at two cores with more runs beside them and took 1,069 to 1,314 s.

Sign-off
--------

Runs 50 to 53 ran the four levels of ``make signoff`` as ``make
signoff-level`` in two fresh clones of commit dd709c4 with build/ empty, one
for each grade, the base level first and then the ECO level, the same
commands that ``make signoff`` runs one after another. Each level was
compared with its rows of runs/signoff.csv (release 1.3's for the base
levels, release 1.3.1's for the ECO levels), and none was recorded again.
The rebuilt base layouts matched ``eco/start_800.sha256`` and
``eco/start_1g.sha256``, so the ECO stage started, and the ECO levels' final
DEF and netlist have the same checksums as those of runs 40 and 41.

.. code-block:: text

   SIGNOFF PASS duxbury_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS duxbury_fec_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS duxbury_fec_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS duxbury_fec_1g_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s      (each base level)
   PASS  record       19 of 19 items passed, 0 s      (each ECO level)

The lock check is not applicable in a clone outside the project's folder,
where the locked limits are not found; CI compares them in the project's
folder. The project's own checks passed at every level (scan shift, reset
simulation of the RTL and the netlist, clock tables at SS and FF, cell
shares, pin plan, and the spare cells at the ECO levels).

================================ ============ ============ ============ ============
figure                           800 MHz      800 MHz ECO  1.0 GHz      1.0 GHz ECO
================================ ============ ============ ============ ============
setup slack                      +57.7 ps     +57.8 ps     +42.1 ps     +40.3 ps
hold slack                       +8.5 ps      +8.5 ps      +8.0 ps      +8.0 ps
power, workload at TT            59.14 mW     59.13 mW     71.44 mW     71.42 mW
static IR drop                   0.65%        0.65%        0.81%        0.81%
lines, branches covered          99.6, 98.3%  99.6, 98.5%  99.6, 98.3%  99.6, 98.5%
mutants caught                   29/30, 19/20 29/30, 19/20 29/30, 19/20 29/30, 19/20
gate simulation, check time      2,995 s      2,801 s      3,298 s      2,767 s
mutant check time                3,862 s      3,482 s      3,988 s      3,557 s
================================ ============ ============ ============ ============

Every figure equals that of release 1.3's runs 32 and 33 and release
1.3.1's runs 40 and 41, where recorded. The check times ran with the other
grade's sign-off beside them, as the runs of release 1.3.1 did (gate
simulation 3,998 s and 3,036 s, mutants 4,991 s and 3,635 s at 800 MHz, base
and ECO), so they are not comparable to the second. Coverage did not move,
because the points left uncovered are the same.

CI, with its three chains, passed all ten steps in 743 s on a clean clone
of commit 2aae738 with an empty HOME, against 702 s for nine steps on
commit 6d21118. The function chain took 494 s and the ECO level's checks
78 s.

Not checked
-----------

* The N = 1 run used a probe inside the block in a copy of the testbench,
  outside the repository, so only its printed sequences are kept here. The
  departure from round robin after a one-byte codeword was found in the
  cycle model, not reproduced at the ports, and the bound of 30 rests on the
  argument in the deinterleaver document and a random search that reached
  19.
* The order check's two waits (250 cycles to stall the output path, 450
  cycles for the lines behind it to be written) have margins of about 1.5
  to 2 over what the run needed.
* The catch of seed 4 number 104 depends on the random start value of
  fifo_last[9], and the catch of seed 2 number 108 on a 1.2 us packet reset
  (1.0 us still caught it, 0.9 us did not).
* The reasons marked above for functional mode and for APB masters that
  keep to the protocol are not proofs under every input.
