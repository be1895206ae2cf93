Runs
====

Runs 1 to 12 lay out the netlist of 49,575 cells (KES_PE_COUNT 10), runs
13 to 16 the RTL after the constellation change (53,009 cells with
KES_PE_COUNT 10 in run 13, 52,890 with 9 from run 14), runs 17 and 18 the
RTL of release 1.1 (52,701 cells), runs 19 to 25 the 1.0 GHz grade and
the RTL of release 1.2 (runs 19 and 20 the release 1.1 RTL at 1000 ps),
runs 28 to 37 the area recovery of release 1.3, runs 38 to 41 the first
ECO (release 1.3.1), runs 42 to 53 the revision of release 1.3.1's
specification and testbench, runs 54 to 64 the repairs of release 1.4, and runs 65 to 69 the
SECDED injection in every bit of a word. Setup is
taken at the slow corner and hold at the slow and the fast corner, both for
clk_core, the clock with the least slack. Trial global routes time ideal
clocks on the global routes. The flow's stages time propagated clocks, with
extracted parasitics from detailed routing on. Area counts cells and macros.
The record of each run that decided something is named in the last column.

=== ==================================== ================= ========= ========= ========= ============ ============ ======= ==================
run change                               stage reached     setup WNS setup TNS hold WNS  overflow     DRC          area    record
=== ==================================== ================= ========= ========= ========= ============ ============ ======= ==================
1   first placement                      trial route       -228 ps   -37.2 ns  no clocks 1 edge       not routed   22,048  congestion
2   placement density 0.50               trial route       -592 ps   -18.0 ns  no clocks 0            not routed   22,123  congestion
3   regions for the deinterleaver and    trial route       -136 ps   -11.6 ns  no clocks 0            not routed   22,105  congestion
    the configuration
4   run 3 with the clock trees           global route      -189 ps   -41.3 ns  -36 ps    20 edges     not routed   22,307  congestion
                                         failed
5   deinterleaver in both strips,        placement         not timed                     109,000      not routed   22,200  congestion
    channel at 25%                       dropped                                         crowding
6   channel at 45%                       detailed route    -9 ps     -0.04 ns  +4 ps     0            16,718       23,136  congestion
                                         stopped
7   stitch order, column regions         final             +77 ps    0         +8 ps     0            0            22,254  congestion,
                                                                                                                           clock_tree, eco
8   port buffers, no copies of the       final             +68 ps    0         +10 ps    0            0            22,323  signoff_layout
    clock muxes, scan shift in the
    ECO's hold repair
9   run 8 by make, from the floorplan    final             +74 ps    0         +10 ps    0            0            22,358  signoff_layout
10  scan_clk port buffer, limits of      final             +85 ps    0         +9 ps     0            0            22,397  signoff_layout
    constant nets in the ECO
11  ECO slew limit 290 ps                final             +85 ps    0         +9 ps     0            0            22,398  signoff_layout
12  run 11 rebuilt by make from the      SIGNOFF PASS      +85 ps    0         +9 ps     0            0            22,398  full_signoff
    frozen RTL
13  constellation RTL, scan_clk          final             +46 ps    0         +10 ps    0            0            22,852  kes_pe_count,
    branches                                                                                                               closure
14  KES_PE_COUNT 9; make signoff from    SIGNOFF FAIL      +89 ps    0         +9 ps     0            0            22,823  closure
    a fresh clone                        (crossings)
15  chain ends, chain order along the    SIGNOFF FAIL      +45 ps    0         +9 ps     0            0            22,729  closure,
    clock leaves; make signoff from      (crossings)                                                                       scan_reorder
    a fresh clone
16  the order keeps each chain's last    SIGNOFF PASS      +91 ps    0         +9 ps     0            0            22,760  closure,
    flop; make signoff from a fresh                                                                                        release
    clone
17  release 1.1 RTL (encoder state       final; sign-off   +83 ps    0         +9 ps     0            0            22,647  closure_1_1,
    machine), 52,701 cells               checks pass but                                                                   recommendation\_
                                         gatesim, power,                                                                   trellis
                                         goals not run
18  run 17 by make signoff from a        SIGNOFF PASS      +83 ps    0         +9 ps     0            0            22,647  closure_1_1,
    fresh clone of 93b92ad                                                                                                 release
19  1.0 GHz grade: release 1.1 RTL       global route      -39 ps    -5.30 ns  +8 ps     0            not routed   -       grade_1g
    through the grade's flow
20  run 19 with SLVT cells in every      final; sign-off   +36 ps    0         +9 ps     0            0            23,044  grade_1g,
    setup repair behind the tree         stopped, 17                                                                       closure_1g
                                         checks passed
21  the grade's RTL, RVT and LVT only    global route      +38 ps    0         +11 ps    0            not routed   24,117  grade_1g
22  run 21 with SLVT as in run 20        final; sign-off   +42 ps    0         +8 ps     0            0            24,032  closure_1g
                                         stopped, crossing
                                         check failed
23  run 21, SLVT only where paths still  final; own        +48 ps    0         +9 ps     0            0            24,131  closure_1g
    fail (none did)                      checks pass
24  chain-end fix; make signoff          SIGNOFF PASS      +42 ps    0         +10 ps    0            0            24,173  closure_1g,
    GRADE=1g from a fresh clone of                                                                                         release
    d127018
25  the 800 MHz grade of the same        SIGNOFF PASS      +72 ps    0         +8 ps     0            0            24,017  release
    commit, make signoff from a fresh
    clone
28  release 1.1's forms of the speed     final             +54 ps    0         +11 ps    0            -            22,775  area_recovery
    structures (02fb3ff), 800 MHz
29  the same RTL, 1.0 GHz, SLVT behind   final             +24 ps    0         +8 ps     0            -            23,008  area_recovery
    the tree
30  run 28, synthesis effort high        final             +67 ps    0         +10 ps    0            -            22,776  area_recovery
31  run 29, synthesis effort high        final             +23 ps    0         +10 ps    0            -            22,928  area_recovery
32  bit-table entry and codeword         SIGNOFF PASS,     +53 ps    0         +9 ps     0            0            22,864  area_recovery,
    address as in release 1.1; make      release run                                                               release
    signoff from a fresh clone of
    2b75d90, 800 MHz
33  the same, 1.0 GHz, effort high       SIGNOFF PASS,     +39 ps    0         +8 ps     0            0            22,878  area_recovery,
                                         release run                                                               release
34  run 28 again from a clean clone of   final             +54 ps    0         +11 ps    0            0            22,775  area_recovery
    d311920
35  run 25 again from a clean clone of   final             +72 ps    0         +8 ps     0            0            24,017  area_recovery
    d127018 (release 1.2, 800 MHz)
36  run 24 again from a clean clone of   final             +42 ps    0         +10 ps    0            0            24,173  area_recovery
    d127018 (release 1.2, 1.0 GHz)
37  2b75d90 at 800 MHz with synthesis    final             +53 ps    0         +9 ps     0            0            22,864  area_recovery
    effort high: the same netlist and
    routed DEF as run 32
38  first ECO on run 32's layout, an     final (ECO)       +53 ps    0         +9 ps     0            0            22,958  eco1
    and-or gate per read-data bit,
    800 MHz
39  the same on run 33's layout,         final (ECO)       -24 ps    -0.05 ns  +8 ps     0            0            22,972  eco1
    1.0 GHz; -9 ps with the gates at
    SLVT
40  release 1.3.1, 800 MHz: shared       SIGNOFF PASS,     +53 ps    0         +9 ps     0            0            22,958  eco1
    term gate, slew repair of the new    release run
    nets; fresh clone of dc03b35
41  release 1.3.1, 1.0 GHz, the same     SIGNOFF PASS,     +39 ps    0         +8 ps     0            0            22,972  eco1
                                         release run
42  lines 0 to 3 at N = 1 on the RTL,    N = 1 run         -         -         -         -            -            -       order_and_mutants
    a probe in a copy of the testbench
43  default mutant draw, revised         mutants 29/30,    -         -         -         -            -            -       order_and_mutants
    testbench (52bcbd4)                  19/20
44  the same, seed 1                     29/30, 19/20      -         -         -         -            -            -       order_and_mutants
45  the same, seed 2                     28/30, 19/20      -         -         -         -            -            -       order_and_mutants
46  the same, seed 3                     26/30, 20/20      -         -         -         -            -            -       order_and_mutants
47  the same, seed 4                     28/30, 19/20      -         -         -         -            -            -       order_and_mutants
48  the same, seed 5                     27/30, 17/20      -         -         -         -            -            -       order_and_mutants
49  the same, seed 6                     27/30, 17/20      -         -         -         -            -            -       order_and_mutants
50  release 1.3, 800 MHz, by make        SIGNOFF PASS      +53 ps    0         +9 ps     0            0            22,864  order_and_mutants
    signoff-level from a fresh clone
    of dd709c4
51  release 1.3.1, 800 MHz, the same     SIGNOFF PASS      +53 ps    0         +9 ps     0            0            22,958  order_and_mutants
    clone after run 50
52  release 1.3, 1.0 GHz, as run 50      SIGNOFF PASS      +39 ps    0         +8 ps     0            0            22,878  order_and_mutants
53  release 1.3.1, 1.0 GHz, as run 51    SIGNOFF PASS      +39 ps    0         +8 ps     0            0            22,972  order_and_mutants
54  probe bench on the RTL of 263d6fb:   simulation        -         -         -         -            -            -       release_1_4
    one-line byte rate, APB time
55  release 1.4, 800 MHz, new layout     SIGNOFF FAIL      +69 ps    0         +10 ps    0            0            22,648  release_1_4
    by make signoff-level, clone of      (record only)
    0bff4b9 (RTL of 263d6fb)
56  release 1.4, 1.0 GHz, as run 55      SIGNOFF FAIL      +23 ps    0         +8 ps     0            0            22,800  release_1_4
                                         (record only)
57  release 1.4, 800 MHz: make all on a  SIGNOFF PASS      +73 ps    0         +9 ps     0            0            22,722  release_1_4
    clone of dcc10c6, signoff-level      (record), release
    RECORD=1 at 151f739, release run     run
    at 1bcfb75
58  release 1.4, 1.0 GHz, as run 57      SIGNOFF PASS      +43 ps    0         +8 ps     0            0            22,733  release_1_4
                                         (record), release
                                         run
59  mutant draw, seed 1, on 1bcfb75      29/30, 19/20      -         -         -         -            -            -       release_1_4
60  the same, seed 2                     28/30, 19/20      -         -         -         -            -            -       release_1_4
61  the same, seed 3                     26/30, 20/20      -         -         -         -            -            -       release_1_4
62  the same, seed 4                     28/30, 19/20      -         -         -         -            -            -       release_1_4
63  the same, seed 5                     27/30, 16/20      -         -         -         -            -            -       release_1_4
64  the same, seed 6                     28/30, 17/20      -         -         -         -            -            -       release_1_4
65  function checks on a clone of        PASS (lock N/A),  -         -         -         -            -            -       secded_injection
    e161655: injection in every bit      29/30, 19/20
66  bench on e161655 with COVER5 =       FAIL (rs_errors)  -         -         -         -            -            -       secded_injection
    32'hFC00_0001 in secded_encoder
67  bench on 70b3ac5 with the change     PASS (the change  -         -         -         -            -            -       secded_injection
    of run 66                            not seen)
68  gatesim on make all GRADE=800 of     PASS              -         -         -         -            -            -       secded_injection
    a clone of d75505f
69  the same, GRADE=1g                   PASS              -         -         -         -            -            -       secded_injection
=== ==================================== ================= ========= ========= ========= ============ ============ ======= ==================

Runs 42 to 53 revise the specification and the testbench of release 1.3.1
and change no layout (runs/order_and_mutants.rst). Run 42 is a probe run on
the RTL, runs 43 to 49 are the sign-off command's mutant check alone, and
runs 50 to 53 sign off release 1.3's and release 1.3.1's layouts again,
rebuilt by make with the same final DEF and netlist as runs 32, 33, 40 and
41, so their layout columns repeat those runs'.

Runs 38 to 41 are ECOs on the routed layouts of runs 32 and 33, rebuilt by
make, and record the layout tool's timing at the end of the ECO stage
(runs/eco1.rst). Their routes changed only on the nets that the ECO touched,
and their area includes the 88 spare groups.

Run 4's setup figures are from before the repair on the global routes, after
which 20 gcell edges overflowed. Run 5 was judged by the crowding marks of a
trial route of its placement, against 23,000 for run 6. Run 6 was stopped
after five rounds of detailed routing, with 16,718 markers left.

Runs 13 to 15 take their figures from the ECO stage's timing on its own
extraction, and so do runs 17 and 18, which wrote the same routed DEF, and
runs 20 to 25. Run 18 is the release run of release 1.1, and runs 24 and 25
are the release runs of release 1.2 (runs/release.rst). Its other clocks, at
the ECO stage:

========= ========== ========== ==========
clock     setup WNS  hold WNS   TNS
========= ========== ========== ==========
clk_vec   +252 ps    +9 ps      0
clk_pkt   +321 ps    +15 ps     0
pclk      +840 ps    +15 ps     0
scan_clk  +4,625 ps  +11 ps     0
crossings +612 ps    not timed  0
========= ========== ========== ==========

The macros have a typical view only, so the slacks of paths through them are
estimates.

runs/area_recovery.rst records runs 28 to 37, release 1.3's return to 53 +-2%
starting utilization: release 1.1's forms of the speed structures in one RTL
(runs 28 and 29), synthesis effort high (runs 30 and 31, kept for the
1.0 GHz grade only), and the release runs 32 and 33 with their figures
against release 1.2, the unit areas before and after and the routed slack
by path class. Runs 28 to 31 were made in the working tree and their build
folders were not kept, so their DRC figures are not given here; run 34
repeated run 28 exactly, and runs 35 and 36 repeated release 1.2's runs 25
and 24 for the placed areas and path classes that release 1.2 did not
record. The release runs' summary lines are in
runs/release.rst.

runs/utilization.rst records the floorplan check's miss of the starting
utilization on the netlists of runs 24 and 25 in the frozen outline, which
CI found after the release, with the area that each unit added and two
trial syntheses (not laid out).

runs/byte_rate.rst traces the byte rate of the testbench's sustained_load
run (937 and 916 bytes per kcycle) to the deinterleaver, with a cycle budget
from probe runs of the release 1.2 RTL.

runs/secded_injection.rst records runs 65 to 69: the sign-off command's
function checks on the bench that injects a single-bit SECDED error in each
of the 39 bits of a word, its bench check on the RTL with one column of the
SECDED matrix changed, which rs_errors fails, the earlier bench's check on
that RTL, which passes, and the gate-level check of the new bench on both
grades' netlists, laid out again by make for it.

runs/testbench.rst records runs 26 (800 MHz grade) and 27 (1.0 GHz grade):
the sign-off command's design, bench, coverage and mutant checks alone, on
clean clones of commit b395d37, whose main testbench holds the three runs
that a second testbench held after release 1.2. They made no layout. Both
reached 99.6% of lines, 98.6% of branches and 29 of 30 and 19 of 20
mutants, with the bench figures of runs 24 and 25.
