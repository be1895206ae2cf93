First ECO: the release in the ID register (release 1.3.1)
=========================================================

The ID register read D0FEC001 in every release from 1.0 to 1.3. Release
1.3.1 puts the release into bits 11:0 (major 11:8, minor 7:4, ECO number
3:0), so that both grades read D0FEC131. Against D0FEC001 only read-data
bits 4, 5 and 8 change, from 0 to 1 when the ID is read. Release 1.3's RTL
and scripts are frozen, so the change is an ECO on the routed database of
each grade, and the same ECO leaves spare-cell groups for the next fix.

The patch
---------

``eco/config_regs.patch`` changes the ID constant in rtl/config_regs.sv and
``eco/testbench.patch`` the testbench's expected ID in its two checks. The
testbench patch also writes the read-only ID (with ~D0FEC131) one idle pclk
cycle after an ID read, and then reads D0FEC131 again. The bench's APB
master checks that every write returns apb_prdata zero and apb_pslverr low.
``make eco-copy`` applies both patches to copies under build/eco1, which the
ECO levels' design JSONs name.

Each ECO level's reference netlist (files.synth) is the patched copy
synthesized with the grade's own settings. No tool computes the netlist
patch. ``eco/find_objects.py`` reads release 1.3's final netlist and finds:

* read-data bits 4, 5 and 8 and the ID decode register
  (``u_config.response_data[N]``, ``u_config.decoded_word[0]``), by name;
* the read load, which is the condition on which response_data loads the
  read mux (DECODE of a read to a valid address). It simulates the
  fan-in cone of the three bits' next states with 4,096 random vectors and
  takes every net whose value equals ``state == DECODE & ~held_write &
  decoded_valid``, or its complement, computed from those registers' outputs.
  A read's only error is an invalid address, so this is the load of
  response_data for reads;
* the ID decode's true and complemented copies, through the inverters and
  buffers behind the decode register, since the ID word has no bit at 4, 5
  or 8 and the decode is not in the bits' cone.

=============== ======================================= =====================================
grade           read load, true or complemented         ID decode
=============== ======================================= =====================================
800 MHz         ``_040739_`` (AND2x4), ``_040740_``,    decoded_word[0] QN and one inverter
                ``net25291``
1.0 GHz         ``net29833`` (INVx1), ``_031972_``,     decoded_word[0] QN, one inverter and
                ``net24971``, ``net24972``,             two buffers
                ``net29834``
=============== ======================================= =====================================

``eco/eco1.tcl`` then reads each candidate's worst setup slack on release
1.3's extraction and builds the term from the copy with the most slack:
the complemented load ``net25291`` (+277.9 ps) at 800 MHz and ``net24971``
(+179.1 ps) at 1.0 GHz, with the decode register's complemented output, so
the term is one NOR2 (``eco1_id_term``). Each bit's next state goes through
an OR2 (``eco1_id_bit4``, ``bit5``, ``bit8``) with the term. The equivalence
check of the sign-off command proves the edited netlist equal to the
reference register by register, and its rtl check proves it equal to the
patched RTL.

Runs 38 and 39: an and-or gate per bit
--------------------------------------

The first script put an AO21 on each bit (the decode and the load ANDed and
ORed with the old next state), with the first true copy of the load, in the
working tree from the rebuilt release 1.3 layouts. At 800 MHz (run 38) the
layout tool's timing was that of the start (+53.1 ps setup, +8.7 ps hold).
At 1.0 GHz (run 39) clk_core setup fell to -24.2 ps (TNS -54.2 ps). The only
true copy of the load there is ``net29833``, an INVx1 output in the read
mux, and the three new pins raised that inverter's delay to 211 ps:

::

    61.54  464.14 ^ _068194_/Y (AND2x2_ASAP7_75t_L)
   ...
   210.83  891.63 ^ rebuffer29832/Y (INVx1_ASAP7_75t_L)
   127.17 1018.80 v rebuffer29833/Y (INVx2_ASAP7_75t_R)
    70.85 1089.66 v _098900_/Y (OA331x1_ASAP7_75t_SL)
   ...
    32.20 1203.44 ^ eco1_id_bit5/Y (AO21x1_ASAP7_75t_SL)
           -6.17   slack (VIOLATED)

Taking the AO21s to LVT and then SLVT, which keeps their footprint and the
routing, left -8.8 ps. The fix was structural, not a stronger gate: one
shared term gate puts a single pin on the load, and the copy with the most
slack is chosen by query. With it both grades keep their start slack in the
layout tool's timing (+53.1 ps and +39.3 ps setup, +8.7 ps and +8.1 ps hold),
and the threshold-voltage step, which the script keeps for the new gates
alone, changes nothing.

The own checks and the first frozen checks of the ECO layouts found three
faults of the script, each fixed before the release runs:

* the spare flops' clock pins were skipped as non-signal pins and left open
  (the structure check's "88 undriven nets and pins", and the spare check);
* the term gate and its output net had one name, which the sign-off
  command's netlist reader refused;
* with the TIEHI output open, the frozen check counted 796 added cells, since
  a cell with no connection does not count. Each group's TIEHI now ties the
  NAND2's inputs high, and the check counts all 884.

The slew of the term net
------------------------

The first sign-off of the 800 MHz ECO level, on a fresh clone of commit
36fef10, failed its electrical check:

::

    FAIL  electrical   11 of 13 items passed, 1272 s
            fail slew/func/SS: 3 pins over; worst eco1_id_bit8/B 0.4471 ns (at most 0.32), eco1_id_bit5/B 0.4446 ns (at most 0.32)

The term gate, a NOR2x1 at the three registers' mean position, drove a net
that reaches registers up to 160 um apart. The layout tool's own timing
had not shown it, because its ECO reports covered slack only. The script now
runs the flow's slew and load repair (at the flow's 290 ps margin) on the
placement's wire estimate before routing, with every start cell and net
held by dont_touch while it runs, so that it can only size or buffer new
cells. At 800 MHz it put two BUFx3 on the term net and took the term gate to
LVT; at 1.0 GHz it sized the term gate to NOR2x2. The term net's slews at SS
are now 52 to 74 ps (800 MHz) and 150 ps (1.0 GHz), and clk_core keeps
+53.0 ps and +39.3 ps setup and +8.7 ps and +8.1 ps hold in the layout
tool's timing. The same first sign-offs passed the frozen, structure,
crossings, placement, LVS, grid, parasitics and slack checks before they
were stopped.

Runs 40 and 41: the release runs
--------------------------------

Run 40 (800 MHz) and run 41 (1.0 GHz) are fresh clones of commit dc03b35
with build/ empty. In each, ``make`` rebuilt release 1.3's layout of the
grade, and its final DEF and netlist matched the checksums of runs 32 and 33
(``eco/start_800.sha256``, ``eco/start_1g.sha256``). ``make ECO=1`` then ran
the ECO, views, GDS, pictures, the reference netlist and the patched copies,
the sign-off command signed off the ECO level with ``--record`` at six
cores, the own checks ran, and the ECO level's release run followed. The
base levels were signed off without recording on fresh clones of commits
baf543b (1.0 GHz) and 36fef10 (800 MHz), whose release 1.3 layouts match
the same checksums.

Four sign-off runs side by side at four cores each ran the machine (47 GB)
out of memory, and the kernel stopped two of them. Later runs kept to three
at a time.

Both ECO levels gave SIGNOFF PASS with ``--record`` (28 passed each; not
applicable: lock, antenna, rebuilt, levels, faults and record, which
recorded 17 figures each into runs/signoff.csv), and every own check passed
on the ECO layouts. The base levels gave SIGNOFF PASS without recording
(28 passed each, record 18 of 18 against release 1.3's rows), with every own
check passing. The release runs on the same databases followed (Release runs below).

=============================== ============ ============ ============ ============
figure (sign-off command, own   800 MHz,     800 MHz,     1.0 GHz,     1.0 GHz,
checks)                         1.3 (32)     1.3.1 (40)   1.3 (33)     1.3.1 (41)
=============================== ============ ============ ============ ============
setup, worst (SS)               +57.7 ps     +57.8 ps     +42.1 ps     +40.3 ps
hold, worst (FF)                +8.5 ps      +8.5 ps      +8.0 ps      +8.0 ps
standard-cell area, routed      8,851.8 um2  8,946.0 um2  8,866.0 um2  8,960.1 um2
utilization, routed             57.9%        58.1%        57.9%        58.1%
wire length                     665,110 um   665,976 um   650,070 um   650,758 um
cells of the reference netlist  52,700       53,333       54,156       54,205
hold buffers, share of area     1.92%        1.90%        1.90%        1.88%
SLVT share                      0%           0%           5.34%        5.26%
clk_core insertion, skew (SS)   310, 41 ps   310, 41 ps   291, 35 ps   291, 35 ps
static IR drop, worst rail      0.65%        0.65%        0.81%        0.81%
leakage at TT                   1.3152 mW    1.3153 mW    1.3509 mW    1.3510 mW
power at TT, workload           59.14 mW     59.13 mW     71.44 mW     71.42 mW
pairs, bytes per kcycle         1000, 937    1000, 937    1000, 937    1000, 937
=============================== ============ ============ ============ ============

The frozen check compared each ECO layout with its rebuilt start DEF:

=============================== ============ ============
figure                          800 MHz (40) 1.0 GHz (41)
=============================== ============ ============
cells added                     886          884
cells moved, removed, resized   0, 0, 0      0, 0, 0
nets rerouted                   281          264
ports, pins, pin order, outline 0 changes    0 changes
placement (start cells)         0 changes    0 changes
clock tree                      88 changes,  88 changes,
                                the spare    the spare
                                flops        flops
=============================== ============ ============

The ECO changed 187 nets at 800 MHz and 185 at 1.0 GHz (the two tie nets
of each group, the term net, the three old and three new next-state nets,
the decode and load nets, and at 800 MHz the two buffered pieces of the term
net). The router rerouted 94 and 79 neighbouring nets as well. At 1.0 GHz
the worst setup path is now tone_line[3] into the input stage's hold
register (+40.3 ps), 1.8 ps below run 33's worst, and at 800 MHz the worst
setup slack rose by 0.1 ps.

The cell count of the reference netlist rose by 633 at 800 MHz and by 49 at
1.0 GHz: synthesis of the patched copy takes other choices across the
netlist when one constant changes, while the layout keeps release 1.3's
cells and adds the ECO's. The equivalence check proves the edited netlist
equal to that reference register by register, and the rtl check proves it
equal to the patched RTL, with 10 (800 MHz) and 74 (1.0 GHz) of 30,528
compare points resting on 20,000 random cycles (15 and 75 in runs 32 and
33). Coverage reached 99.6% of lines and 98.5% of branches in both, and the
mutants 29 of 30 and 19 of 20, one more proved equivalent in each draw. The
two survivors are the bit packer's of release 1.3 (tb/pending).


Cells added
-----------

=========================== ========= ========= ===========================
cell                        800 MHz   1.0 GHz   use
=========================== ========= ========= ===========================
term gate                   NOR2x1    NOR2x2    the decode ANDed with the
                            (LVT)     (RVT)     load, in complement
OR2x2 (RVT)                 3         3         one per read-data bit
BUFx3 (RVT)                 2         0         on the term net, from the
                                                slew repair
spare groups                88 x 10   88 x 10   NAND2x1, NOR2x1, 2 INVx1,
                                                AO21x1, OA21x2, XOR2x2,
                                                SDFHx1, TIEHIx1, TIELOx1
cells added                 886       884
area added                  94.19 um2 94.07 um2 of which 93.66 um2 spares
=========================== ========= ========= ===========================

The groups stand on a 16.27 um grid over the standard-cell rows (doc,
Floorplan, Spare cells): 34 in the west column, 26 in the centre and 28 in
the east. Each group's ten cells lie in the free sites nearest its grid
point. The ECO gates stand next to their registers, and the term gate at
the three registers' mean position, since the registers lie up to 160 um
apart (bits 4 and 5 near the north edge at x = 97 and 116 um, bit 8 at the
east column's foot). The new cells were placed with every start cell
LOCKED, and the detailed placer moved none of the new ones.

.. image:: ../doc/images/eco1.png
   :width: 300

The 800 MHz grade's ECO layout of run 40 (``make picture ECO=1``), with the
ECO's gates and the spare cells in red.

Timing
------

Worst clk_core setup slack of each path class at SS, from ``make classes``
on the final databases (the flow's extraction), against release 1.3:

=================================== ========== ========== ========== ==========
class                               800 MHz,   800 MHz,   1.0 GHz,   1.0 GHz,
                                    1.3 (32)   1.3.1 (40) 1.3 (33)   1.3.1 (41)
=================================== ========== ========== ========== ==========
ACS loop                            +53.1 ps   +53.1 ps   +52.4 ps   +52.4 ps
branch metrics into the ACS         +53.4 ps   +53.3 ps   +48.9 ps   +48.7 ps
traceback                           +332.3 ps  +332.3 ps  +151.5 ps  +151.5 ps
into the survivor banks             +255.6 ps  +255.2 ps  +145.3 ps  +145.3 ps
tone input into the bit-table       +197.9 ps  +193.5 ps  +41.0 ps   +43.7 ps
address
bit-table reads                     +198.3 ps  +198.4 ps  +72.5 ps   +72.5 ps
received-buffer reads               +154.6 ps  +154.6 ps  +39.2 ps   +39.3 ps
into the received buffer            +467.8 ps  +467.4 ps  +261.3 ps  +261.2 ps
codeword-buffer reads               +581.5 ps  +581.5 ps  +402.5 ps  +402.5 ps
into the codeword buffer            +113.2 ps  +113.2 ps  +185.3 ps  +185.3 ps
deinterleaver reads                 +766.1 ps  +766.1 ps  +493.2 ps  +493.2 ps
into the deinterleaver macros       +324.5 ps  +324.3 ps  +194.3 ps  +194.3 ps
=================================== ========== ========== ========== ==========

No class loses more than 4.4 ps, and the tone input at 1.0 GHz gains 2.7 ps.
No start cell moved or changed, so these shifts come from the wiring: the
router rerouted neighbouring nets as well as the changed ones (the frozen
check's nets_rerouted below), and the new loads on the read mux's nets.

The new paths, from the layout tool's timing at the end of the ECO stage of
runs 40 and 41:

=================================== ============ ============
path                                800 MHz      1.0 GHz
=================================== ============ ============
setup at SS through the term        +246.0 ps    +301.5 ps
setup at SS through an OR's old     +190.6 ps    +93.0 ps
next state
hold at FF through the term         +124.9 ps    +132.5 ps
hold at FF through an OR's old      +82.6 ps     +73.8 ps
next state
=================================== ============ ============

Leakage at TT rose by 0.1 uW in both grades: the new cells and spares leak
0.1 uW together. Power at the workload fell by 0.02 mW, within the
simulation's spread.

The start checksum
------------------

The ECO stage refuses to start unless the rebuilt final DEF and netlist have
the committed checksums. With one line added to the 800 MHz grade's final
DEF in the working tree, ``make ECO=1 build/duxbury_fec_eco1/fill.odb``
stopped before the ECO:

::

    build/duxbury_fec/final/duxbury_fec.def: FAILED
    build/duxbury_fec/final/duxbury_fec.v: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    the start layout is not release 1.3's: build/duxbury_fec/final/duxbury_fec.def and .v must match eco/start_800.sha256
    make: *** [eco/eco1.mk:15: build/duxbury_fec_eco1/start.checked] Error 1

The DEF was put back and matched again.

Checks seen to fail
-------------------

* The patched testbench on the unpatched RTL: every run fails first with
  "register 0000 reads d0fec001, expected d0fec131".
* The patched testbench on an RTL copy with the bare decode ORed onto bits
  4, 5 and 8 (BLOCK_ID still D0FEC001): every run fails with "apb_prdata
  00000130 is not zero on a write or an error". The first testbench patch,
  with the expected ID alone, passed that copy (19 of 19).
* The scan check on a copy of run 40's netlist in which spare_000_flop drives
  spare_000_inv_0: "spare flop spare_000_flop is used (QN drives
  spare_000_inv_0.A) and lies on no chain".
* The spare check on small netlists and DEFs: a group input on a functional
  net, an output that drives a load, a missing member, a wrong master, a
  cell inside a macro halo, a region without a group and a cell out of reach
  each fail it, and on release 1.3's layout it fails with no groups.
* The pin-plan check on release 1.3's 800 MHz abstract with one pin moved by 0.5 um:
  "892 of 893 pins where the plan puts them".

Not checked
-----------

* The spare cells are not proved usable by a metal-only fix: no trial fix
  was made, and a fix that uses a spare flop must also stitch it into a scan
  chain.
* The router's moves of neighbouring nets were counted by the frozen check
  (94 and 79 nets), not inspected one by one; the clock nets' wiring is not
  held by any kept item, and the clock checks pass with the start's
  insertion and skew.
* The testbench's ID write is checked at the ports only. That an idle cycle
  after an ID read leaves bits 4, 5 and 8 alone inside the register is
  shown by the equivalence and rtl checks, not by the bench, since the next
  access re-decodes before the register loads again.
* The base levels' sign-off ran on a fresh clone of baf543b (1.0 GHz) and of
  36fef10 (800 MHz), whose base layouts match the start checksums, not on
  the release commit dc03b35.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on each ECO level's database,
in the same clone after the recording run:

::

    SIGNOFF PASS duxbury_fec_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS duxbury_fec_1g_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
