Closure of the 1.0 GHz grade
============================

The 1.0 GHz grade (level ``duxbury_fec_1g``) is the block of release 1.1 with
clk_core at 1000 ps, in the same outline and with the same pins. Its closure
took the RTL step of runs/grade_1g.rst, no placement change and no scheduled
skew. SLVT cells are allowed only where a path still fails after the repair
with RVT and LVT cells, and none did.

Runs
----

======= =================================================== =========== ===========
run     change                                              clk_core    hold WNS
                                                            setup WNS   (flow)
                                                            routed
======= =================================================== =========== ===========
18      release 1.1 at 1250 ps, timed at 1000 ps            -166.0 ps   +7.6 ps
        (runs/grade_1g.rst)
20      release 1.1 RTL, the grade's flow, SLVT in every    +36.0 ps    +8.7 ps
        setup repair behind the tree (8.8% SLVT)
22      the grade's RTL, SLVT as in run 20 (10.1% SLVT)     +42.0 ps    +8.1 ps
23      the grade's RTL, SLVT only where paths still fail   +48.3 ps    +8.6 ps
        (none did)
24      run 23 with the chain-end fix, from a fresh clone   +42.2 ps    +10.3 ps
        (the release run of release 1.2)
======= =================================================== =========== ===========

The routed figures are the flow's own, on its extraction, after the ECO.
Runs 20 and 22 went to sign-off as trials. Run 20's passed every check that
it reached (17, among them slack, crossings, electrical and coverage) and was
stopped when run 22 replaced it. Run 22's failed one item of the crossing
check, below, and was stopped.

By class
--------

=================================== ======================= =======================
class                               release 1.1 at 1000 ps  run 24
=================================== ======================= =======================
setup, SS (clk_core)                -166.0 ps, 2,355        +41.6 ps, none failing
                                    endpoints
hold, SS and FF, both modes         +7.6 ps                 +8.4 ps (FF)
slew, capacitance, fanout           pass                    pass (13 of 13)
port budgets                        tone_ready -101.5 ps    pass
crossings                           not run                 pass (9 of 9)
static IR drop, scaled macro power  not run                 0.81%
clk_core insertion, skew (SS)       307 ps, 40 ps           304 ps, 45 ps
clk_core insertion, skew (FF)       179 ps, 23 ps           175 ps, 26 ps
clk_vec at the pass-through flops   281 to 287 ps           286 to 288 ps
scheduled offsets                   none                    none
hold buffers, share of cell area    2.15%                   1.76%
SLVT share of cells                 0%                      0%
scan shift, 16 chains               pass                    pass
four-state reset, RTL and netlist   pass                    pass
utilization                         57.7%                   61.2%
=================================== ======================= =======================

The run 24 figures are the sign-off command's (setup, hold, electrical,
ports, crossings, drop) and the project's own checks' on the same database.
Setup was the only class that failed at 1000 ps, and the RTL step closed it
(runs/grade_1g.rst). The other classes did not depend on the period, apart
from the port budgets, where only tone_ready missed.

The crossing check of run 22 failed one item::

    fail synchroniser/u_out_fifo.write_pointer_gray: u_out_fifo.read_pointer_gray[1] reaches scan_out[15], which is no flip-flop

The grade's netlist left a bit of the output FIFO's Gray read pointer as the
last flop of chain 15. The scan stitch swaps a chain's last flop when its
output reaches another domain, but it followed only buffers and inverters,
two deep, and the pointer reaches its synchronizer through the gate that
clears the synchronizer. The stitch now follows every gate, eight deep. In
run 24 it swapped two chain ends, the pointer bit and a FIFO storage flop,
and the crossing check passed.

Cell speed
----------

After the RTL step no setup path failed at the clock-tree stage, on the
global routes or in the ECO stage of runs 23 and 24, so the last repair
with SLVT cells never ran and the grade has none. Run 22 shows what SLVT
cells bought where every post-tree repair could choose them: 10.1% of the
cells became SLVT while the repair aimed 40 ps past zero, and the routed
slack was no better. Power at TT for the workload, against release 1.1:

=================== ============ =============== ===============
figure              release 1.1  run 25, 800 MHz run 24, 1.0 GHz
                    (run 18)     grade           grade
=================== ============ =============== ===============
total               60.2 mW      60.6 mW         73.6 mW
macros              45.4 mW      44.9 mW         55.4 mW
leakage             1.31 mW      1.31 mW         1.32 mW
SLVT share          0%           0%              0%
=================== ============ =============== ===============

Skew
----

No sink is scheduled. The paths that an offset could serve are those into and
out of the macros, and they keep +42.7 ps (the tone inputs into the bit-table addresses, which an offset at the macro would only take from the port budget) and +71.1 ps or more on every read and write (the received-buffer word into the reslicer +71.1 ps, the bit-table reads +104.6 ps, the codeword buffer +328 ps), from a query of run 24's final netlist with the sign-off command's SS parasitics, at SS in run 24 without
one. The ACS loop keeps +54.1 ps and the traceback +203.8 ps in the same
query; they start and end in one register group, where an offset only moves
slack between cycles.

Crossing bounds (design review G1)
----------------------------------

The grade's functional constraints as the sign-off command read them in run
24 (its timing folder for the functional mode at SS), clk_core's clock and
every bound that follows from its period::

    create_clock   -name clk_core -period 1.000000 ports:clk_core
    create_clock   -name clk_pkt  -period 1.250000 ports:clk_pkt
    set_max_delay  -ignore_clock_latency -from clocks:clk_core -to clocks:clk_pkt  1.000000
    set_max_delay  -ignore_clock_latency -from clocks:clk_core -to clocks:pclk     1.000000
    set_max_delay  -ignore_clock_latency -from clocks:clk_pkt  -to clocks:clk_core 1.000000
    set_max_delay  -ignore_clock_latency -from clocks:pclk     -to clocks:clk_core 1.000000
    set_max_delay  -ignore_clock_latency -from ports:rst_core_n ...                1.000000

In run 25 the same lines read 1.250000. The crossing check passed in both
runs (9 of 9 items).

Pins
----

Both grades place every pin from ``flow/pin_plan.csv``, which
``python3 scripts/pin_plan.py RUN18.lef --plan flow/pin_plan.csv`` wrote from
the LEF of run 18 (release 1.1). The comparison of the abstracts, by
``python3 scripts/pin_plan.py A.lef B.lef`` (name, layer and rectangle of
every signal pin)::

    run 24 (1.0 GHz) against run 25 (800 MHz):   893 and 893 pins, 0 differ
    run 18 (release 1.1) against run 24:          893 and 893 pins, 0 differ
    run 16 (release 1.0) against run 24:          893 and 893 pins, 879 differ

The last line is the comparison seen to fail: release 1.0 placed its pins
from its own netlist. Writing the plan again from run 18's LEF gives the
committed file unchanged.
