Release runs
============

Release 1.3 (runs 32 and 33)
----------------------------

Runs 32 and 33 are the release runs of release 1.3, the 800 MHz grade and
the 1.0 GHz grade. Two fresh clones of commit 2b75d90 at the project's place
beside the locked limits, each with build/ an empty folder, ran ``make
signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS="--release --record"`` and the same
with ``GRADE=1g``, side by side, eight layout threads each: synthesis, every
layout stage, the hand-off views and the GDS, then the sign-off command,
then the project's own checks. The sign-off command refused the two flags
together (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``) and ran nothing; the own checks passed::

    CHECK scan_shift PASS 16 chains of 593 to 594 flops, 3 lockup latches, at least 64 bits checked on each
    CHECK reset_x_rtl PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK reset_x_synth PASS 0 of 10414 samples unknown, 0 apb reads not ended

and, run 32 then run 33::

    CHECK clocks_ss PASS clk_core insertion 309.6 ps, skew 40.5 ps, no offset sinks, clk_vec 293.3 to 298.6 ps
    CHECK clocks_ff PASS clk_core insertion 180.4 ps, skew 24.4 ps, no offset sinks, clk_vec 172.6 to 180.0 ps
    CHECK cell_shares PASS hold buffers 1.92% of cell area (1964), slvt 0.00% of cells, utilization 57.9%

    CHECK clocks_ss PASS clk_core insertion 290.8 ps, skew 34.8 ps, no offset sinks, clk_vec 298.9 to 304.5 ps
    CHECK clocks_ff PASS clk_core insertion 172.0 ps, skew 22.4 ps, no offset sinks, clk_vec 178.4 to 183.5 ps
    CHECK cell_shares PASS hold buffers 1.90% of cell area (1964), slvt 5.34% of cells, utilization 57.9%

The scan and reset lines were the same in both runs. In each clone
``signoff run CONFIG -j 6 --record`` then ran on the built databases (48 and
49 minutes side by side) and wrote the figures of runs/signoff.csv.

Run 32, ``duxbury_fec``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 180 s
    PASS  bench        19 of 19 items passed, 851 s
    PASS  coverage     3 of 3 items passed, 971 s
    PASS  slack        42 of 42 items passed, 986 s
    PASS  power        6 of 6 items passed, 1342 s
    PASS  ir           2 of 2 items passed, 1894 s
    PASS  rtl          7 of 7 items passed, 2263 s
    PASS  gatesim      24 of 24 items passed, 2270 s
    PASS  drc          3 of 3 items passed, 2785 s
    PASS  mutants      2 of 2 items passed, 2869 s
    figures: ... synth_cells=52700 ... cell_area_um2=8851.8 ... power_mw=59.143 ... setup_slack_ns=0.057658 hold_slack_ns=0.008464 timed_endpoints=40488 ...
    SIGNOFF PASS duxbury_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 33, ``duxbury_fec_1g``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 203 s
    PASS  slack        42 of 42 items passed, 1108 s
    PASS  bench        19 of 19 items passed, 1174 s
    PASS  power        6 of 6 items passed, 1431 s
    PASS  coverage     3 of 3 items passed, 1463 s
    PASS  ir           2 of 2 items passed, 1771 s
    PASS  rtl          7 of 7 items passed, 2070 s
    PASS  gatesim      24 of 24 items passed, 2407 s
    PASS  drc          3 of 3 items passed, 2833 s
    PASS  mutants      2 of 2 items passed, 2964 s
    figures: ... synth_cells=54156 ... cell_area_um2=8866 ... power_mw=71.44 ... setup_slack_ns=0.04207 hold_slack_ns=0.008033 ...
    SIGNOFF PASS duxbury_fec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed as well in both runs. The rtl check's comparison of
the RTL with the final netlist rests on 20,000 random cycles for 15 of its
30,528 compare points in run 32 and 75 in run 33 (the deinterleaver's
out_bad flags and slot word bits among them), which the check allows where a
proof does not end.

``signoff run CONFIG --release -j 7 --out build/signoff/release`` then ran
on each database in its own clone, with the renewed runs/signoff.csv beside
it:

Run 32, ``duxbury_fec``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 145 s
    PASS  bench        19 of 19 items passed, 475 s
    PASS  slack        42 of 42 items passed, 753 s
    PASS  drc          3 of 3 items passed, 2512 s
    PASS  mutants      2 of 2 items passed, 2605 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS duxbury_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 33, ``duxbury_fec_1g``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 521 s
    PASS  slack        42 of 42 items passed, 755 s
    PASS  bench        19 of 19 items passed, 1491 s
    PASS  drc          3 of 3 items passed, 2723 s
    PASS  mutants      2 of 2 items passed, 2772 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS duxbury_fec_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the recorded figures of each level with
runs/signoff.csv of its run, and runs/signoff.csv in the repository holds
both.

Release 1.2 (runs 24 and 25)
----------------------------

Runs 24 and 25 are the release runs of release 1.2, the 1.0 GHz grade and
the 800 MHz grade. Two fresh clones of commit d127018 at the project's place
beside the locked limits, each with build/ an empty folder, ran ``make
signoff GRADE=1g`` and ``make signoff`` side by side, six layout threads and
seven sign-off cores each: synthesis, every layout stage, the hand-off views
and the GDS, then the sign-off command with ``--record``, then the project's
own checks (110 and 109 minutes). The figures of each level in
runs/signoff.csv are from these runs.

Run 24, ``duxbury_fec_1g``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 484 s
    PASS  bench        19 of 19 items passed, 1712 s
    PASS  slack        42 of 42 items passed, 1862 s
    PASS  coverage     3 of 3 items passed, 1867 s
    PASS  rtl          7 of 7 items passed, 3136 s
    PASS  gatesim      24 of 24 items passed, 3904 s
    PASS  power        6 of 6 items passed, 4146 s
    PASS  ir           2 of 2 items passed, 4902 s
    PASS  drc          3 of 3 items passed, 5020 s
    PASS  mutants      2 of 2 items passed, 5326 s
    figures: ... synth_cells=61990 power_mw=73.593 setup_slack_ns=0.041639 hold_slack_ns=0.00844 ...
    SIGNOFF PASS duxbury_fec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    CHECK scan_shift PASS 16 chains of 656 to 657 flops, 3 lockup latches, at least 64 bits checked on each
    CHECK reset_x_rtl PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK reset_x_synth PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK clocks_ss PASS clk_core insertion 304.1 ps, skew 44.5 ps, no offset sinks, clk_vec 285.5 to 288.0 ps
    CHECK clocks_ff PASS clk_core insertion 175.2 ps, skew 26.1 ps, no offset sinks, clk_vec 170.7 to 173.4 ps
    CHECK cell_shares PASS hold buffers 1.76% of cell area (2087), slvt 0.00% of cells, utilization 61.2%

Run 25, ``duxbury_fec``::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  crossings    9 of 9 items passed, 452 s
    PASS  slack        42 of 42 items passed, 1750 s
    PASS  bench        19 of 19 items passed, 1778 s
    PASS  power        6 of 6 items passed, 2942 s
    PASS  coverage     3 of 3 items passed, 2994 s
    PASS  rtl          7 of 7 items passed, 3447 s
    PASS  ir           2 of 2 items passed, 4068 s
    PASS  gatesim      24 of 24 items passed, 4637 s
    PASS  drc          3 of 3 items passed, 5078 s
    PASS  mutants      2 of 2 items passed, 5307 s
    figures: ... synth_cells=61752 power_mw=60.615 setup_slack_ns=0.08202 hold_slack_ns=0.004783 ...
    SIGNOFF PASS duxbury_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    CHECK scan_shift PASS 16 chains of 656 to 657 flops, 3 lockup latches, at least 64 bits checked on each
    CHECK reset_x_rtl PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK reset_x_synth PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK clocks_ss PASS clk_core insertion 297.6 ps, skew 30.6 ps, no offset sinks, clk_vec 288.9 to 294.6 ps
    CHECK clocks_ff PASS clk_core insertion 177.6 ps, skew 21.6 ps, no offset sinks, clk_vec 172.1 to 178.0 ps
    CHECK cell_shares PASS hold buffers 1.86% of cell area (2153), slvt 0.00% of cells, utilization 60.8%

The other checks passed as well in both runs, and frozen, antenna and rebuilt
were not applicable for the reasons given under release 1.0 below. The
rtl check's comparison of the RTL with the final netlist rests on 20,000
random cycles for two of its 33,520 compare points in both runs (bit 38 of
each deinterleaver slot word), which the check allows where a proof does not
end.

``signoff run CONFIG --release -j 7 --out build/signoff/release`` then ran
on each database in its own clone. The first pair of these runs ended with
errors when the disk filled while they ran (openroad, ABC and the
activity build could not write their files; the checks that had finished
before then had passed), so both were run again after the scratch space was
cleared. The second pair:

Run 24, ``duxbury_fec_1g``::

    signoff 1.6d: duxbury_fec_1g (block, asap7); logs in /var/cache/duxbury/rel1gbuild/signoff/release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 417 s
    PASS  slack        42 of 42 items passed, 1480 s
    PASS  bench        19 of 19 items passed, 2487 s
    PASS  drc          3 of 3 items passed, 4428 s
    PASS  mutants      2 of 2 items passed, 4668 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS duxbury_fec_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 25, ``duxbury_fec``::

    signoff 1.6d: duxbury_fec (block, asap7); logs in /var/cache/duxbury/rel800build/signoff/release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 395 s
    PASS  slack        42 of 42 items passed, 1486 s
    PASS  bench        19 of 19 items passed, 1987 s
    PASS  drc          3 of 3 items passed, 4427 s
    PASS  mutants      2 of 2 items passed, 4601 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS duxbury_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty. The record check compared the recorded figures of each
level with runs/signoff.csv of its run.

Release 1.1 (run 18)
--------------------

Run 18 is the release run of release 1.1. A fresh clone of commit 93b92ad at
the project's place beside the locked limits, with build/ an empty folder,
ran ``make signoff``: synthesis, every layout stage, the hand-off views and
the GDS, then the sign-off command with ``--record`` on ten cores (33
minutes), then the project's own checks. The figures in runs/signoff.csv are
from this run, and its routed DEF equals that of run 17 in the working tree.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        19 of 19 items passed, 184 s
    PASS  crossings    9 of 9 items passed, 201 s
    PASS  slack        42 of 42 items passed, 563 s
    PASS  gatesim      24 of 24 items passed, 1532 s
    PASS  power        6 of 6 items passed, 1537 s
    PASS  rtl          7 of 7 items passed, 1766 s
    PASS  ir           2 of 2 items passed, 1898 s
    PASS  drc          3 of 3 items passed, 1909 s
    PASS  mutants      2 of 2 items passed, 1998 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=52691 power_mw=60.221 setup_slack_ns=0.084408 hold_slack_ns=0.007622 ...
    SIGNOFF PASS duxbury_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 18 checks passed as well, and frozen, antenna and rebuilt were not
applicable for the reasons given under release 1.0 below. The own checks::

    CHECK scan_shift PASS 16 chains of 589 to 590 flops, 3 lockup latches, at least 64 bits checked on each
    CHECK reset_x_rtl PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK reset_x_synth PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK clocks_ss PASS clk_core insertion 307.2 ps, skew 40.4 ps, no offset sinks, clk_vec 280.6 to 287.0 ps
    CHECK clocks_ff PASS clk_core insertion 179.3 ps, skew 23.4 ps, no offset sinks, clk_vec 169.5 to 175.1 ps
    CHECK cell_shares PASS hold buffers 2.15% of cell area (2207), slvt 0.00% of cells, utilization 57.7%

``signoff run signoff/duxbury_fec.toml --release -j 10 --out
build/signoff/release`` then ran on the same database in the same clone (47
minutes)::

    signoff 1.6d: duxbury_fec (block, asap7); logs in /var/cache/duxbury/r17build/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        19 of 19 items passed, 237 s
    PASS  slack        42 of 42 items passed, 893 s
    PASS  drc          3 of 3 items passed, 2787 s
    PASS  mutants      2 of 2 items passed, 2776 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS duxbury_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty. The record check compared the 18 recorded figures
with runs/signoff.csv of run 18 and found them equal.

Release 1.0 (run 16)
--------------------

Run 16 is the release run of release 1.0. A fresh clone of commit 02d2195 at the project's
place beside the locked limits, with build/ an empty folder, ran ``make
signoff``: synthesis, every layout stage, the hand-off views and the GDS, then
the sign-off command with ``--record`` on ten cores (46 minutes), then the
project's own checks. The figures in runs/signoff.csv of release 1.0 were
from this run.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        19 of 19 items passed, 237 s
    PASS  crossings    9 of 9 items passed, 371 s
    PASS  slack        42 of 42 items passed, 932 s
    PASS  power        6 of 6 items passed, 1584 s
    PASS  ir           2 of 2 items passed, 2134 s
    PASS  gatesim      24 of 24 items passed, 2203 s
    PASS  rtl          7 of 7 items passed, 2271 s
    PASS  drc          3 of 3 items passed, 2710 s
    PASS  mutants      2 of 2 items passed, 2754 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.10011 hold_slack_ns=0.008259 power_mw=60.281 die_area_um2=41267 ...
    SIGNOFF PASS duxbury_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 18 checks passed as well (design, size, structure, grid, placement,
coverage, electrical, parasitics, equiv, corners, lvs, macros, routing,
exceptions, constrained, clocks, sdc, goals). Frozen, antenna and rebuilt
were not applicable: nothing is frozen, the kit has no antenna rules, and no
view is rebuilt.

The own checks::

    CHECK scan_shift PASS 16 chains of 589 to 590 flops, 3 lockup latches, at least 64 bits checked on each
    CHECK reset_x_rtl PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK reset_x_synth PASS 0 of 10414 samples unknown, 0 apb reads not ended
    CHECK clocks_ss PASS clk_core insertion 294.7 ps, skew 33.2 ps, no offset sinks, clk_vec 291.3 to 297.5 ps
    CHECK clocks_ff PASS clk_core insertion 175.7 ps, skew 23.6 ps, no offset sinks, clk_vec 174.8 to 178.8 ps
    CHECK cell_shares PASS hold buffers 2.07% of cell area (1997), slvt 0.00% of cells, utilization 57.6%

``signoff run signoff/duxbury_fec.toml --release`` then ran on the same
database in the same clone, with its own output folder:

::

    signoff 1.6d: duxbury_fec (block, asap7); logs in build/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        19 of 19 items passed, 218 s
    PASS  slack        42 of 42 items passed, 608 s
    PASS  drc          3 of 3 items passed, 2524 s
    PASS  mutants      2 of 2 items passed, 2555 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.10011 hold_slack_ns=0.008259 power_mw=60.281 die_area_um2=41267 ...
    SIGNOFF PASS duxbury_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars nothing may be open, and nothing was: signoff/pending
is empty. The record check compared the 18 recorded figures with
runs/signoff.csv of run 16 and found them equal. The run took 46 minutes on
ten cores.
