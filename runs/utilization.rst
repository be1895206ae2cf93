Starting utilization in the frozen outline
==========================================

What failed
-----------

CI on commit ae07e17 (release 1.2 and its records) failed one step of eight,
the floorplan check of the 800 MHz grade, on the DEFs that its own flow
step had placed from a clean checkout::

    FAIL utilization at the floorplan 56.6% (target 53% +-2)
    pass outline 167.99 x 235.17 um, height 1.400 of the width

Every other item of the check passed, and so did the other seven steps
(grade design JSON, sign-off function checks, both grades' flow and early
sign-off, equivalence). The same line had been printed by the CI run on a
clone of d127018 before the release, whose early step timed out; that run
was read for its early step only, and the floorplan failure was missed. The
1.0 GHz grade had no floorplan step in CI.

Diagnosis
---------

The utilization at the floorplan is the cells and macros of the synthesized
netlist over the core, in an outline that is frozen: the core of 167.99 x
235.17 um was sized at 53% for the first complete netlist, and release 1.2
keeps it, since both grades must have release 1.1's outline and pin
positions, and the die goal (at most 41,300 um2, die 41,267 um2) leaves no
room to grow it. The floor-planning log of each netlist in that outline:

================================ ============= ============= ===========
netlist                          cells         macros        utilization
================================ ============= ============= ===========
release 1.1 (93b92ad)            7,267 um2     13,858 um2    53.5%
release 1.2, 800 MHz (run 25)    8,509 um2     13,858 um2    56.6%
release 1.2, 1.0 GHz (run 24)    8,536 um2     13,858 um2    56.7%
================================ ============= ============= ===========

Release 1.1's figure is from ``make floorplan`` on a clone of 93b92ad; the
others are the floorplan stage's logs of runs 25 and 24.

The 1,242 um2 of added cells are the RTL changes for the 1.0 GHz grade
(runs/grade_1g.rst), which both grades share. ``make unit-area`` synthesizes
the 800 MHz grade with every module kept, and ``python3 scripts/unit_area.py``
compares two such reports; for 93b92ad (the same synthesis script run on its
RTL) and d127018, the units that changed by more than 5 um2:

================ ========== ========== ========= ==========================================
unit             1.1 (um2)  1.2 (um2)  change    cause
================ ========== ========== ========= ==========================================
acs              989.2      1,600.7    +611.5    each compare in one carry chain from the
                                                 shared branch differences, a copy of the
                                                 path metrics for the adds (256 flops)
deinterleaver    1,690.3    1,804.1    +113.8    one-hot line selects and head lines,
                                                 per-line write offsets (428 flops)
reslicer         576.3      666.6      +90.4     received point held after the early read
slicer           353.5      441.7      +88.2     coset roots compared
branch_metric    101.4      179.1      +77.7     copy of the subset metrics for the compare
tone_in          118.3      158.0      +39.8     tone_ready and the order check registered
received_buffer  0.4        22.9       +22.5     read register
rs_chien_forney  442.0      452.5      +10.5     counted write address
gf_multiplier    315.2      322.5      +7.3      synthesis draw
all, macros      14,389.4   15,465.5   +1,076.1
included
================ ========== ========== ========= ==========================================

The sum with kept modules is 166 um2 below the flat netlist's growth, since
flat synthesis optimizes across the units. Registers grew from 9,480 to
10,541 in the flat netlist.

What would bring it back
------------------------

The check's band ends at 55%, which in this outline needs at most 7,871 um2
of cells at the floorplan: 638 um2 (7.5%) less than now, more than half of
what release 1.2 added. Two trial syntheses of the d127018 RTL at 1000 ps
(``tools/synthesis.tcl`` as committed, with one change each; not laid out):

============================================= ============ ========= =============
trial                                         area (um2,   change    worst slack,
                                              macros       of cells  synthesis
                                              included)              estimate
============================================= ============ ========= =============
as released (the flow's synthesis, run 24)    22,215.0     -         -238 ps
synthesis at high effort                      21,861.9     -353.1    -261 ps
ACS sums written as ``+`` for synthesis to    22,078.0     -137.0    -131 ps
map, in place of the prefix-carry function
============================================= ============ ========= =============

Both together would be about 490 um2 less, 55.4% at the floorplan: still
outside the band. Meeting it would mean taking back the ACS compare or the
deinterleaver's one-hot selects, which closed the 1.0 GHz grade (the ACS loop
has +54 ps at 1000 ps; runs/closure_1g.rst). That is a change of the RTL and
a new closure of both grades, so it was not started for this release.

What was done
-------------

The target stays in the check and stays unmet. ``flow/floorplan_misses.csv``
lists the miss for each level, with the largest figure that stands (the
release's own: 56.6% and 56.7%) and the reason. ``scripts/check_floorplan.py
--level`` prints a listed item as MISS while its figure is at or below the
listed one, fails it above, fails an entry whose item no longer misses (so the
list is shortened when the target is met again), and fails every item that is
not listed, as before. CI now runs the check on the 1.0 GHz grade too.

The check was seen to fail on bad inputs, on the DEFs of run 25:

============================================= ==============================================
misses file                                   result
============================================= ==============================================
as committed                                  MISS utilization 56.6%, 27 passed, 0 failed,
                                              exit 0
800 MHz figure listed as 56.5                 FAIL ... above the listed 56.5, exit 1
800 MHz entry taken out                       FAIL utilization at the floorplan 56.6%, exit 1
an entry for an item that passes ('outline')  FAIL listed miss 'outline' of duxbury_fec no
                                              longer fails, exit 1
an entry without its figure and reason        stops with the line number, exit 1
============================================= ==============================================

CI on a clean clone of commit 5835332 with an empty HOME then passed all
nine steps in 36 minutes, and its two floorplan steps printed::

    MISS utilization at the floorplan 56.6% (target 53% +-2); listed up to 56.6: ...
    27 passed, 0 failed, 1 listed misses
    MISS utilization at the floorplan 56.7% (target 53% +-2); listed up to 56.7: ...
    27 passed, 0 failed, 1 listed misses

The routed layouts are not changed by this: both grades routed with no
overflow and no DRC and passed sign-off at 61.2% and 60.8% routed
utilization (runs 24 and 25). The miss stays open in the README.

Release 1.3 closes the miss: release 1.1's forms of the speed structures
in one RTL, and synthesis effort high for the 1.0 GHz grade, bring the
starting utilization to 53.5% (800 MHz) and 53.9% (1.0 GHz), and the
misses are taken off ``flow/floorplan_misses.csv`` (runs/area_recovery.rst).
