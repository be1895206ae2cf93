Area recovery (release 1.3)
===========================

Release 1.2 closed the 1.0 GHz grade with RTL speed structures that both
grades carry, and its netlists started at 56.6% (800 MHz, run 25) and 56.7%
(1.0 GHz, run 24) in the frozen outline, against the specification's 53%
(runs/utilization.rst). Release 1.3 takes the area back in the same die,
outline, pins and macro places. The core is 167.99 x 235.17 um (39,507 um2)
and the ten macros take 13,858 um2, so the utilization at the floorplan is
(cells + 13,858) / 39,507: 53.5% is 7,278 um2 of cells, 55% is 7,871 um2.
The targets were 53.5% or less for the 800 MHz grade, as near 53% as its
timing allows, and 55% or less for the 1.0 GHz grade.

Fixed throughout: the ACS in one cycle and the traceback one step a cycle,
pairs per kcycle of at least 990 and bytes per kcycle of 937 and 916, the
port and register behaviour of release 1.2, the locked testbench,
KES_PE_COUNT 9, SLVT at most 35% of cells and hold buffers under 8% of cell
area.

Runs
----

Every run below is ``make`` of one grade's flow from the synthesized
netlist to the routed, extracted layout (eight layout threads), and the
release runs add the hand-off views, the GDS and the sign-off command. The
floorplan figure is the floor-planning log's; "placed" is the design area
after the placement repair and "routed" the area of the final DEF, both
without the macros and the 154 um2 of tap and end cells; routed utilization
counts cells and macros over the core (the own cell-share check). Setup and
hold are the flow's figures for clk_core after the ECO stage, on its own
extraction; the release runs' sign-off figures are further below.

=== ================================ ============= ========= ========= ======== ======== =========
run RTL and synthesis                cells at the  placed    routed    routed   clk_core hold
                                     floorplan     (um2)     (um2)     util.    setup    (flow)
=== ================================ ============= ========= ========= ======== ======== =========
28  02fb3ff, 800 MHz                 7,297 um2,    8,470     8,763     57.65%   +54.3 ps +10.8 ps
                                     53.55%
29  02fb3ff, 1.0 GHz                 7,566 um2,    8,782     8,996     58.24%   +24.4 ps +7.8 ps
                                     54.2%
30  02fb3ff, 800 MHz, synthesis      7,235 um2,    8,466     8,764     57.65%   +66.7 ps +10.2 ps
    effort high                      53.4%
31  02fb3ff, 1.0 GHz, synthesis      7,448 um2,    8,718     8,915     58.03%   +22.8 ps +9.8 ps
    effort high                      53.9%
32  2b75d90, 800 MHz (release run)   7,278 um2,    8,509     8,852     57.87%   +53.1 ps +8.7 ps
                                     53.50%
33  2b75d90, 1.0 GHz, effort high    7,428 um2,    8,652     8,866     57.91%   +39.2 ps +8.1 ps
    (release run)                    53.9%
34  run 28 again, from a clone of    7,297 um2     8,470     8,763     57.65%   +54.3 ps +10.8 ps
    d311920
35  run 25 again (release 1.2,       8,509 um2,    9,823     10,004    60.79%   +72.4 ps +7.5 ps
    800 MHz), from a clone of        56.6%
    d127018
36  run 24 again (release 1.2,       8,536 um2,    9,779     10,161    61.19%   +42.2 ps +10.3 ps
    1.0 GHz), from a clone of        56.7%
    d127018
37  2b75d90, 800 MHz, synthesis      7,278 um2,    8,509     8,852     57.87%   +53.1 ps +8.7 ps
    effort high                      53.50%
=== ================================ ============= ========= ========= ======== ======== =========

Runs 35 and 36 rebuilt release 1.2's release runs 25 and 24 through the
final stage and the views, with the same final areas and slacks as those
runs, for the placed areas and the path classes below, which release 1.2 did
not record for both grades.

Runs 28 to 31 were made in the working tree and their build folders were
not kept; their figures are the ones read from their logs at the time. Run
34 rebuilt run 28 on another machine from a clean clone and gave the same
floorplan, placed and final areas and the same slacks, and runs 35 and 36 did
the same for runs 25 and 24, so the flow repeats exactly at a pinned thread
count. Runs 32 and 33 are the release runs (see
Release runs below). Two runs of the 1704242 RTL in the working tree were
cut off at global routing when the machine was replaced; runs 32 and 33
repeat them from a clean clone.

Levers
------

The levers were taken in the plan's order, each chosen from the unit areas
of ``make unit-area``, a flat synthesis of the grade at its own period, and
the routed slack of the paths that a structure had been added for.

**1. Release 1.1's forms in one RTL (commit 02fb3ff).** acs.sv,
branch_metric.sv, slicer.sv, reslicer.sv, received_buffer.sv and
deinterleaver.sv are release 1.1's text again: the ACS adds then compares,
with no copy of the path metrics (256 flops) and no shared branch
differences; the branch-metric unit keeps no copy of the subset metrics;
the slicer compares sums, not coset roots; the reslicer reads the received
point from the macro and holds no early copy; and the deinterleaver counts
line numbers and offsets from the codeword base, with no one-hot selects or
per-line write offsets (428 flops). At 800 MHz (run 28) the floorplan figure
fell from 8,509 to 7,297 um2 and the routed area from 10,004 to 8,763 um2.
At 1.0 GHz (run 29) the grade closed with SLVT cells in the repair behind
the clock tree, as run 20 had on the release 1.1 RTL: +24.4 ps routed, 9.1%
SLVT, 7,566 um2 (54.2%) at the floorplan and 8,996 um2 routed. The ACS loop
closed in its release 1.1 form (+48.3 ps in run 29), so the ACS sums written
as ``+`` were not needed.

**2. Kept in both grades.** tone_in's registered hold and order check, the
configuration registers' decode cycle and the bit packer's records on the
trellis clock stay as in release 1.2, since they set the port and register
behaviour (design review A4, below). Of the macro-read stages of design
review G3, run 29 showed the received-buffer read at +88.3 ps and the
codeword-buffer read at +414.8 ps at 1.0 GHz in their release 1.1 forms, so
neither stage came back. Commit 1704242 then took back the two release 1.2
structures on the bit-table and codeword-buffer paths that the first step
had kept: the one-hot copy of the bit-table entry in tone_in (64 flops; the
bit table now picks the entry by ``slice_pair[5:0]``, which holds the same
value in every cycle), and the codeword buffer's counted address and
registered end flags (the address is the base plus the index again). Runs
32 and 33 carry them.

**3. Synthesis effort high (commit 4a9fed8).** Synthesis at high effort
(tools/README.rst) keeps every register (9,540 in the netlists of both
grades), ``make equivalence`` proves both grades' placed netlists equal to the RTL, and the
sign-off rtl check passes on both (runs 32 and 33), though in the 1.0 GHz
netlist 75 of its 30,528 compare points rest on 20,000 random cycles where
the proof did not end, against 15 in the 800 MHz netlist. At 1.0 GHz it took the floorplan figure from
7,566 to 7,448 um2 and the routed area from 8,996 to 8,915 um2 (runs 29 and
31), with 3.9% SLVT in place of 9.1%, so the grade uses it. At 800 MHz it took
the floorplan figure from 7,297 to 7,235 um2 but the routed area stayed at
8,763 um2 (runs 28 and 30): the placement repair put the difference back,
so the 800 MHz grade keeps the default effort.

**4. Grade define.** Not used: after levers 1 to 3 the 1.0 GHz grade needed
none of release 1.2's structures, so both grades are built from one RTL as
before.

The 800 MHz grade between runs 28 and 32
----------------------------------------

Commit 1704242 lowered the 800 MHz grade's floorplan figure by 19 um2, from
53.55% to 53.50%, but its routed area rose by 89 um2, from 8,763 to
8,852 um2. The cell areas of the two final DEFs (run 34, the exact
repeat of run 28, against run 32), by the instance-name prefix that each
repair gives its cells:

==================================== ========== ========== =========
cells                                run 34     run 32     change
==================================== ========== ========== =========
synthesized cells (as sized)         8,067.6    8,079.9    +12.3
buffers of the setup repair          165.9      245.3      +79.4
("rebuffer")
slew and load buffers                191.4      207.2      +15.8
hold buffers                         171.0      170.3      -0.7
clock buffers, port buffers, wire    166.9      149.2      -17.7
buffers
total                                8,762.9    8,851.8    +88.9
==================================== ========== ========== =========

The rise is in the timing repair, not in the logic. The repair on the global routes of
run 32 started from -104 ps at the ACS path metrics, with 242 endpoints
short of its margin, where run 28's started from +4.6 ps, and it mended
them with buffers and sizing. The
change of commit 1704242 touches the tone input, the bit table and the
Reed-Solomon decoder, not the ACS: the ACS's placement moved because the
netlist around it changed. So between these two runs the routed area did
not fall with the floorplan figure, and run 32's 53.50% is not matched by a
smaller layout than run 28's 53.55%. Both are at the 53.5% target to the
nearest tenth, and both lay out 1,150 um2 or more below release 1.2. The
release keeps commit 1704242, which the 1.0 GHz grade needs for its lower
figure (runs 31 and 33: 7,448 to 7,428 um2 at the floorplan, 8,915 to
8,866 um2 routed), so that both grades stay one RTL; the 800 MHz figure is
listed with this caveat in the README.

Where 53% is out of reach
-------------------------

The 800 MHz grade is at 53.50%. 53% needs 7,080 um2, 198 um2 less. Release
1.1 itself started at 7,267 um2, and the RTL now differs from release 1.1
only where release 1.2's port and register behaviour must stay (tone_in's
registered hold and order check, the configuration registers' decode
cycle, the bit packer's records on the trellis clock: about 11 um2 of
cells at the floorplan between them). What remains is synthesis effort,
and leaving out cells or functions, which the plan rules out. On the
02fb3ff RTL high effort moved area into the placement repair (run 30); on
the release RTL it gives the 800 MHz grade the very netlist of the default
effort (run 37: the synthesis kept its default build, which the high-effort
build did not improve on, and the netlist and the final DEF are byte for
byte those of run 32), so it has nothing left to give there.

Unit areas
----------

``make unit-area`` synthesizes a grade at its own period with every module
kept (the default synthesis effort in both grades) and
``python3 scripts/unit_area.py OLD NEW --least 2`` compares two such
reports. Release 1.2 is commit d127018 synthesized by the same script
(tools/unit_area.tcl) at each period; release 1.3 is commit 2b75d90. The
modules that changed by 2 um2 or more:

800 MHz grade (1250 ps):

================ ========= ========= =========
module           1.2 (um2) 1.3 (um2) change
================ ========= ========= =========
config_regs      665.7     673.7     +8.0
bit_packer       565.5     567.6     +2.1
rs_decoder       188.5     185.6     -2.8
rs_kes           209.0     205.2     -3.9
rs_syndrome      90.0      85.6      -4.4
rs_chien_forney  452.5     444.8     -7.7
gf_multiplier    322.5     312.1     -10.4
received_buffer  22.9      0.4       -22.5
tone_in          158.0     126.7     -31.3
branch_metric    179.1     101.5     -77.6
slicer           441.7     353.1     -88.6
reslicer         666.6     576.8     -89.9
deinterleaver    1,804.1   1,694.5   -109.6
acs              1,600.7   925.1     -675.6
all, macros      15,465.5  14,350.3  -1,115.2
included
================ ========= ========= =========

1.0 GHz grade (1000 ps):

================ ========= ========= =========
module           1.2 (um2) 1.3 (um2) change
================ ========= ========= =========
gf_multiplier    326.4     339.4     +13.0
rs_kes           204.9     211.7     +6.8
bit_table        136.5     142.1     +5.6
rs_chien_forney  445.2     450.7     +5.5
bit_packer       567.4     570.8     +3.3
bit_sync         8.1       4.1       -4.1
rs_decoder       191.9     187.7     -4.2
rs_syndrome      89.8      84.8      -5.0
received_buffer  23.0      0.9       -22.1
tone_in          158.8     127.1     -31.7
branch_metric    176.4     105.1     -71.3
reslicer         673.1     595.0     -78.1
deinterleaver    1,826.3   1,745.6   -80.7
slicer           443.4     359.9     -83.5
acs              1,595.6   1,054.9   -540.8
all, macros      15,498.1  14,612.6  -885.5
included
================ ========= ========= =========

config_regs did not change between the two commits (its +8.0 um2 at 800 MHz
and the units' other small moves are the synthesis draw), and tone_in lost
its one-hot entry copy. The kept-hierarchy synthesis cannot optimize across
units, so the change of its sums differs from that of the flat netlists at
the floorplan (-1,231 um2 at 800 MHz, and -1,108 um2 at 1.0 GHz, where the
flat synthesis also runs at effort high).

Release runs against release 1.2
--------------------------------

Runs 32 and 33 against release 1.2's release runs 25 and 24. Setup, hold,
power and leakage are the sign-off command's (setup at SS, hold at FF, power
for the workload at TT), the shares the own cell-share check's, and the
placed areas those of runs 35 and 36 for release 1.2.

=============================== ============ ============ ============ ============
figure                          800 MHz,     800 MHz,     1.0 GHz,     1.0 GHz,
                                run 25       run 32       run 24       run 33
=============================== ============ ============ ============ ============
cells at the floorplan          8,509 um2    7,278 um2    8,536 um2    7,428 um2
utilization at the floorplan    56.6%        53.50%       56.7%        53.9%
standard-cell area, placed      9,823 um2    8,509 um2    9,779 um2    8,652 um2
standard-cell area, routed      10,004 um2   8,852 um2    10,161 um2   8,866 um2
utilization, routed             60.79%       57.87%       61.19%       57.91%
cells after synthesis           61,752       52,700       61,990       54,156
cells after layout              67,919       61,267       70,368       61,953
setup, worst                    +82.0 ps     +57.7 ps     +41.6 ps     +42.1 ps
hold, worst (FF)                +4.8 ps      +8.5 ps      +8.4 ps      +8.0 ps
hold buffers, share of area     1.86%        1.92%        1.76%        1.90%
SLVT share of cells             0%           0%           0%           5.34%
leakage at TT                   1.31 mW      1.32 mW      1.32 mW      1.35 mW
power at TT, workload           60.6 mW      59.1 mW      73.6 mW      71.4 mW
static IR drop                  0.87%        0.65%        0.81%        0.81%
=============================== ============ ============ ============ ============

The placed, routed and floorplan figures all fall together in both grades.
The worst setup path of run 32 is in the deinterleaver (a line-pick register
into a base count), and that of run 33 the received-buffer read into the
reslicer, the path that release 1.2's early read had served.

By path class
-------------

The worst setup slack of each class of clk_core paths, at SS on the routed
layout with the flow's slow extraction, from ``make classes``
(scripts/slack_classes.tcl) on the final database of each run. The same
query was run on runs 35 and 36 for release 1.2. (The ACS figure of
+54.1 ps that runs/closure_1g.rst gives for run 24 is from a query with the
sign-off command's parasitics, so it differs from the +42.2 ps here.)

=================================== ========== ========== ========== ==========
class                               800 MHz,   800 MHz,   1.0 GHz,   1.0 GHz,
                                    1.2 (35)   1.3 (32)   1.2 (36)   1.3 (33)
=================================== ========== ========== ========== ==========
ACS loop                            +109.3 ps  +53.1 ps   +42.2 ps   +52.4 ps
branch metrics into the ACS         +80.2 ps   +53.4 ps   +49.3 ps   +48.9 ps
traceback                           +329.2 ps  +332.3 ps  +194.4 ps  +151.5 ps
into the survivor banks             +252.0 ps  +255.6 ps  +215.1 ps  +145.3 ps
tone input into the bit-table       +194.7 ps  +197.9 ps  +43.0 ps   +41.0 ps
address
bit-table reads                     +149.1 ps  +198.3 ps  +99.7 ps   +72.5 ps
received-buffer reads               +915.9 ps  +154.6 ps  +650.9 ps  +39.2 ps
into the received buffer            +517.8 ps  +467.8 ps  +212.7 ps  +261.3 ps
codeword-buffer reads               +594.9 ps  +581.5 ps  +351.9 ps  +402.5 ps
into the codeword buffer            +567.1 ps  +113.2 ps  +318.6 ps  +185.3 ps
deinterleaver reads                 +806.6 ps  +766.1 ps  +539.1 ps  +493.2 ps
into the deinterleaver macros       +280.0 ps  +324.5 ps  +183.0 ps  +194.3 ps
=================================== ========== ========== ========== ==========

Every class is positive in both grades. What the area cost in slack is where
release 1.2's structures stood: the received-buffer read, which release 1.2
read early into a register, is now a macro read into the reslicer (+39.2 ps
at 1.0 GHz, the grade's worst path); the codeword
buffer's address is the base plus the index again (+113.2 and +185.3 ps);
and at 800 MHz the ACS loop gives up 56 ps of the slack that its carry-chain
compare had bought. At 1.0 GHz the ACS loop closes with 10 ps more than in
release 1.2, in its release 1.1 form, in a layout with 5.34% SLVT cells. The traceback and the
survivor writes at 1.0 GHz lost 43 and 70 ps and keep more than 145 ps.

Die, pins and macros
--------------------

Both grades keep the die of 172.314 x 239.49 um (41,267 um2) and the core
of 167.994 x 235.17 um. The LEF abstracts of runs 32 and 33 have all 893
signal pins where ``flow/pin_plan.csv`` puts them: ``python3
scripts/pin_plan.py RUN32.lef RUN33.lef`` finds 0 of 893 different, the plan
written again from either LEF equals the committed file, and run 35's LEF
(release 1.2) against run 32's also differs in 0 pins. The ten macros have
the same places and orientations in the final DEFs of runs 32, 33 and 35.

Verification
------------

Both grades' netlists, synthesized and routed, passed the locked testbench
(12 runs; pairs 1000, bytes 937 and 916 per kcycle), coverage (99.6% of
lines, 98.3% of branches), the mutant draw (29 of 30 and 19 of 20), gate
simulation of both netlists from three random starts and all ones, the
equivalence check and the rtl check of the sign-off command, all in runs 32
and 33, and ``make equivalence`` in the clones of both runs. The mutants
drawn on the lines that release 1.3 changed, and their two survivors, are
in doc/verification.rst (Mutants on the lines that release 1.3 changed) and
``tb/pending``. The locked bench's hold_order and apb_collisions runs, which
judge the UPDATE_HOLD cycle and the APB access cycles that release 1.3
keeps, passed in both grades.

CI
--

CI ran nine steps one after another until release 1.3, 28 minutes on the
machine of release 1.2. On a clean clone of commit 6910457 with an empty
HOME it passed all nine in 27.2 minutes (the function checks 396 s, the
800 MHz grade's flow 72 s, equivalence 48 s, early sign-off 464 s, floorplan
check 7 s, the 1.0 GHz grade's flow 129 s, early sign-off 506 s, floorplan
check 8 s). The early sign-off spends nearly all of its time in the
constraint checks (459 of 464 s at 800 MHz).
From commit 6d21118 the function checks and each grade's chain run side by
side, as design review A3 planned for a grade define, with five sign-off
cores each. On a clean clone of 6d21118 with an empty HOME it passed all
nine steps in 702 s (11.7 minutes; the function checks 484 s, the 800 MHz
chain 702 s, the 1.0 GHz chain 684 s). With ``make`` and ``signoff``
replaced on the path by commands that exit 1, it printed "1 passed, 8
failed" and exited 1.
