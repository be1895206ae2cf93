Integration notes
=================

Duxbury-FEC is delivered as a hard block for the line-card processor, which
places four copies. This page gives what the chip needs to place, connect,
clock and time it. Ports and registers are in :doc:`interface`, and the
floorplan in :doc:`floorplan`.

Hand-off views
--------------

The block comes in two grades, which differ only in the clk_core period:
the 800 MHz grade (level ``duxbury_fec``) and the 1.0 GHz grade (level
``duxbury_fec_1g``). Each grade is laid out and characterized on its own, and
the views of one grade must not be mixed with those of the other. The two
share the outline and every pin's position and layer, so the chip places
either abstract in the same place, but each has its own timing model, clock
table and constraints.

Every view is written by make from the routed layout, under
``build/duxbury_fec/final`` for the 800 MHz grade and
``build/duxbury_fec_1g/final`` for the 1.0 GHz grade, and none is committed.
``make views`` builds all of them (``make views GRADE=1g`` for the 1.0 GHz
grade), and ``make`` builds them with the layout. A single file is built by
its path, for example ``make build/duxbury_fec/final/duxbury_fec.typical.lib``.
The file names below are the same in both folders.

Release 1.4 is a new layout run of both grades from the repaired RTL, in the
same outline, with the same pins and macro places, and its ID register reads
D0FEC140. Its views replace those of release 1.3.1 (the first ECO's levels
``duxbury_fec_eco1`` and ``duxbury_fec_1g_eco1``, built with the Makefile of
commit 6dd8267). The timing views differ from release 1.3.1's, since the
netlist, placement and clock trees are new.

=========================== ========================================= ==============
view                        file in the grade's final folder          make command
=========================== ========================================= ==============
GDS                         duxbury_fec.gds                           ``make gds``
LEF abstract                duxbury_fec.lef                           ``make final``
routed netlist              duxbury_fec.v                             ``make final``
DEF of the routed layout    duxbury_fec.def                           ``make final``
SPEF at SS, TT and FF       duxbury_fec.slow.spef, .typical.spef,     ``make final``
                            .fast.spef
Liberty at SS               duxbury_fec.slow.lib                      ``make views``
Liberty at TT               duxbury_fec.typical.lib                   ``make views``
Liberty at FF               duxbury_fec.fast.lib                      ``make views``
SDC, functional mode        duxbury_fec.func.sdc                      ``make views``
SDC, scan shift mode        duxbury_fec.shift.sdc                     ``make views``
clock table at SS and FF    duxbury_fec.slow.clocks.csv,              ``make views``
                            .fast.clocks.csv
=========================== ========================================= ==============

The LEF abstract has the signal pins on M4 (east and west edges) and M5 (north
and south edges), the M7 supply straps as the VDD and VSS pins, and
obstructions on M1 to M7 over the rest of the block.

The kit has one set of extraction rules, so the three SPEF files are equal.
Each Liberty model is written in a session of its own with the libraries of
that corner alone (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at
0.77 V and 0 C), because with several corners loaded the fast model takes the
slow clock-to-output times. The models come from the functional constraints
without a driving cell on the clock ports, since the model would count that
driver into every arc. The macros have a typical view only, which serves
every corner, so each figure through a macro is an estimate. In the views of
the release runs, byte_tlast's clock-to-output at the smallest load of its
table reads 266.8, 182.4 and 134.9 ps at SS, TT and FF in the 1.0 GHz grade
(run 33) and 254.8, 175.3 and 130.9 ps in the 800 MHz grade (run 32), so
each model carries its own corner's delays (release 1.2: 305.9, 209.0 and
155.0 ps in run 24, 264.7, 180.9 and 134.3 ps in run 25).

Flat timing of a chip can read hold inside a block a few ps worse than the
block alone, with the chip's own clock drivers. Inside the block the least
hold slack at FF, above the 10 ps hold uncertainty, is +8.0 ps in the
1.0 GHz grade (run 33) and +8.5 ps in the 800 MHz grade (run 32), both into
the scan input of a deinterleaver register from its neighbour in the chain;
these are the worst hold figures of the targets tables. In release 1.2 the
worst figures (+8.4 and +4.8 ps) were vec_in port paths, which the chip
times against its own launch registers.

The SDC files are the constraints of each mode as the block was signed off,
read on the routed layout with propagated clocks, with the grade's clk_core
period (1250 or 1000 ps) and the bounds that follow from it. The port budgets in them
count from the mean clock arrival at the port registers, which is written out
as a reference pin inside the block, so they serve timing of the block alone.

The clock tables give the latency of each clock at SS and FF, in ps, at the
clock pins of the registers and macros:

=============== ==============================================================
column          content
=============== ==============================================================
clock           the clock's name in the constraints
group           ``clock`` for all sinks of the clock apart from offset sinks,
                ``pass_through`` for the vectoring flops, ``macro`` for one
                macro clock pin, ``offset`` for one scheduled sink
sink            the clock pin, in macro and offset rows
count           number of sinks in the row
earliest_ps     earliest latency of the row
mean_ps         mean latency; in a ``clock`` row the nominal latency
latest_ps       latest latency, the insertion delay of the row
skew_ps         latest less earliest
planned_ps      planned latency of an offset sink at this corner
achieved_ps     its measured latency
difference_ps   achieved less planned
=============== ==============================================================

Offset sinks are planned in ``flow/skew_schedule.csv``, which holds none in
either grade. The clock tables of runs 32 and 33 are summarized under Clocks
below.

Pins
----

The block is a rectangle about 1.4 times as tall as it is wide (see
:doc:`floorplan` for the outline). Tone input, clk_core and rst_core_n are on
the west edge, the vectoring bus enters on the north edge and leaves on the
south edge over the centre column, and the byte output, APB, test and the
other clocks and resets are on the east edge. The table gives each interface's
side, layer and span along its edge in the LEF of run 18, in um from the
block's lower left corner (y on the west and east edges, x on the north and
south edges). It is written by ``python3 scripts/pin_table.py`` from the LEF.
From release 1.2 on, both grades place every pin from the pin plan
(``flow/pin_plan.csv``), which ``scripts/pin_plan.py`` took from the LEF of
run 18, so the pins stand where release 1.1 put them. The LEFs of runs 24 and
25 (release 1.2) and 32 and 33 (release 1.3) have every one of the 893
signal pins in the same place and layer as run 18's (``python3 scripts/pin_plan.py A.lef B.lef`` compares two abstracts).
Release 1.0's pins lay elsewhere within the same ranges.

======================= ===== ====== ===== ==========================
interface               pins  side   layer span, um
======================= ===== ====== ===== ==========================
tone input                 81 west   M4    109.920 to 129.624
core clock and reset        2 west   M4    109.824 to 129.720
vectoring input           320 north  M5    96.000 to 135.480
vectoring output          320 south  M5    97.728 to 135.576
vectoring clock             1 north  M5    135.552 to 135.576
byte output                45 east   M4    124.416 to 147.192
packet clock and reset      2 east   M4    126.816 to 139.608
APB                        87 east   M4    77.856 to 234.840
test                       35 east   M4    85.920 to 237.336
======================= ===== ====== ===== ==========================

Signals use M1 to M7. VDD and VSS are the M7 straps, 0.544 um wide at a
10.8 um pitch across the whole block, which the chip grid joins from M8 at
every crossing.

Supplies and IR drop
--------------------

The sign-off command's static analysis of the release 1.2 runs, with ideal
supplies on the 16 M7 pin shapes of each rail, gives the block's own drop.
The 1.0 GHz grade takes the macros' power at 1.25 times the 800 MHz figures.

======== ====== ========================== =====================================
grade    rail   drop                       worst point
======== ====== ========================== =====================================
800 MHz  VDD    0.58% (4.1 mV of 0.7 V)    the Reed-Solomon buffer macro
800 MHz  VSS    0.87% (6.1 mV)             a clock buffer in the centre column
1.0 GHz  VDD    0.73% (5.1 mV)             the Reed-Solomon buffer macro
1.0 GHz  VSS    0.81% (5.7 mV)             the Reed-Solomon buffer macro
======== ====== ========================== =====================================

The limit for the block and the chip grid above it together is 3% per rail,
so the chip grid from its bumps to the M7 pins may use the remaining 2.1%
in either grade.
The macros' currents come from their stated power (see Power below), so the
drop near them is an estimate.

Clocks
------

============ ======== ==================================================================
clock        period   what the chip provides
============ ======== ==================================================================
clk_core     1.25 ns  DSP PLL; insertion inside the block at most 350 ps at SS; 1.00 ns
                      in the 1.0 GHz grade
clk_vec      1.00 ns  DSP PLL, own root; 300 ps +- 30 ps of insertion at SS to the
                      pass-through flops, to match the neighbouring blocks
clk_pkt      1.25 ns  packet PLL, asynchronous to the others
pclk         10 ns    APB, asynchronous
scan_clk     10 ns    tester clock, shift mode only
============ ======== ==================================================================

The insertion delay inside the block, from the clock pin to the register and
macro clock pins, in the release runs of release 1.3 (clock tables at SS and
FF), run 32 for the 800 MHz grade and run 33 for the 1.0 GHz grade:

======== ============ ========================= =========================
grade    clock        SS, earliest / mean /      FF, earliest / mean /
                      latest (ps)                latest (ps)
======== ============ ========================= =========================
800 MHz  clk_core     269.1 / 279.7 / 309.6         156.0 / 166.4 / 180.4
800 MHz  clk_vec      293.3 / 295.6 / 298.6         172.6 / 177.3 / 180.0
800 MHz  clk_pkt      111.7 / 113.1 / 113.8         65.2 / 66.4 / 67.0
800 MHz  pclk         200.9 / 202.2 / 202.7         123.1 / 124.2 / 124.8
1.0 GHz  clk_core     256.0 / 267.8 / 290.8         149.6 / 159.8 / 172.0
1.0 GHz  clk_vec      298.9 / 301.9 / 304.5         178.4 / 181.2 / 183.5
1.0 GHz  clk_pkt      110.1 / 110.7 / 111.3         64.1 / 64.7 / 65.3
1.0 GHz  pclk         158.1 / 160.0 / 162.1         93.5 / 95.0 / 96.2
======== ============ ========================= =========================

The macros' clock pins lie within the clk_core figures (284.6 to 309.6 ps at
SS and 162.1 to 180.4 ps at FF in the 800 MHz grade, 272.3 to 290.8 ps and
155.5 to 172.0 ps in the 1.0 GHz grade). The chip balances each clock to the
means of the grade that it places. The neighbouring blocks plan their hold on
the vectoring bus against the FF figure of clk_vec, whose sinks are all
pass-through flops.

Port budgets count from the mean clock arrival at the block's port registers:
tone input 500 ps in and out, byte output 550 ps in and out, vec_in 450 ps,
vec_out 500 ps, APB 4.5 ns each way, and the scan ports 2 ns against scan_clk
in shift mode. clk_vec and clk_core are synchronous but no path joins them
inside the block.

Resets
------

Each reset pin is asynchronous, active low and synchronized inside the block,
and a short pulse acts like a long one. The three domains may be reset alone
and in any order. rst_core_n clears the trellis, deinterleaver and decoder and every
register (all lines disabled), keeps the macro contents, ends a codeword cut on
the byte output with one abort beat, and fails APB accesses until pclk has seen
the core leave reset (about five pclk cycles). rst_pkt_n resets the AXI4-Stream
master and empties the output FIFO; the core drops the rest of the codeword in
progress and counts it in LOST_CODEWORDS. presetn resets the APB slave only.
The specification's section Reset of one domain alone gives the details.

Scan
----

The block has 16 scan chains between scan_in[15:0] and scan_out[15:0], of 656
or 657 flops each, with three lockup latches in all, in both grades of
release 1.2.
The kit's scan flop has only an inverted output, so each flop inverts the
bit it passes on, and a bit that passes a whole chain leaves scan_out
inverted when the chain has an odd number of flops. Lockup latches stand at
each change of clock domain inside a chain. scan_en selects the scan inputs
and test_mode passes scan_clk to every domain through the clock muxes.
test_mode must change only while every functional clock is stopped, and every
domain must be reset after shift mode is left. Shift mode is timed at
scan_clk 10 ns (100 MHz) with 2 ns budgets on the scan ports, counted from the
mean scan_clk arrival at the registers.

Power
-----

The sign-off command's power analysis gives, at TT for the testbench's
workload run (16 lines back to back with byte_tready high), with the activity
of that run from a simulation without cell delays, so glitch power is left
out:

======== ========== ========= ========== ========= ==============
grade    total      macros    standard   leakage   clock network
                              cells
======== ========== ========= ========== ========= ==============
800 MHz  60.6 mW    44.9 mW   15.7 mW    1.31 mW   3.1 mW
1.0 GHz  73.6 mW    55.4 mW   18.2 mW    1.32 mW   3.9 mW
======== ========== ========= ========== ========= ==============

The macros' figures come from the power that the limits state for each macro
(5.0 mW for a bit-table macro, 3.0 mW for a deinterleaver macro and 1.5 mW
for a register file in the 800 MHz grade, 1.25 times that in the 1.0 GHz
grade), since their Liberty views give none. Neither grade has SLVT cells.
Leakage at SS is several times that at TT.

Macro timing
------------

The SRAM macros have a typical-corner timing view only. The block's
constraints derate their cell delays by 10% early and late at every corner,
and every figure through a macro (the bit-table lookup, the survivor and
received-point reads, the deinterleaver and the Reed-Solomon buffer) is an
estimate until the macros have corner views.
