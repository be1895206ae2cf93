Own sign-off checks
===================

The sign-off command measures timing, the testbench, equivalence, the layout
and the power grid. Six short checks of the project cover the targets that it
does not measure: the scan chains, unknown control outputs after reset, the
clock tree figures at both corners, the shares of hold buffers and SLVT
cells, and the pins against the pin plan. The first ECO's levels added a
seventh, the spare-cell check, which runs with the Makefile of commit
6dd8267 (``ECO=1``), since release 1.4 has no ECO level. Each prints one line ``CHECK name PASS figure`` or ``CHECK name FAIL
figure`` and exits non-zero on a failure. A check that can't run fails: a
missing file, an unparsed line, a crash, a time-out or a run that prints no
result line is a failure, never a pass.

``make own-checks`` runs them all and fails if any fails. ``make signoff`` runs
them after the sign-off command, also when that command fails. Each check has
its own target, listed below. The checks read what the flow has built and
build nothing themselves. Their logs are kept in ``build/duxbury_fec/checks``.

========================= =============== ======================================= ==========================================
target                    check           input (make variable)                   limit
========================= =============== ======================================= ==========================================
``make scan-shift``       scan_shift      netlist after scan stitching            every chain shifts every bit, at its traced
                                          (``SCAN_NETLIST``)                      length and polarity
``make reset-x-rtl``      reset_x_rtl     RTL and the macro models                no unknown control output
``make reset-x-synth``    reset_x_synth   synthesized netlist (``RESET_NETLIST``) no unknown control output
``make clocks-ss``        clocks_ss       clock table at SS (``CLOCK_TABLE_ss``), see the table of clock limits
                                          skew schedule (``SKEW_SCHEDULE``)
``make clocks-ff``        clocks_ff       clock table at FF (``CLOCK_TABLE_ff``), see the table of clock limits
                                          skew schedule
``make cell-shares``      cell_shares     placed or routed DEF (``SHARES_DEF``)   hold buffers under 8% of standard-cell
                                                                                  area, SLVT at most 35% of cells
``make pin-plan``         pin_plan        LEF abstract, ``flow/pin_plan.csv``     all 893 signal pins on the plan's layer
                                                                                  and shape, and no other signal pin
``make spare-cells``      spare_cells     ECO level's final netlist and DEF,      see Spare cells below
(``ECO=1``, commit                        ``eco/spare_group.csv``
6dd8267)
========================= =============== ======================================= ==========================================

Until the routed views exist, ``SCAN_NETLIST`` and ``SHARES_DEF`` name the
outputs of the placement repair. They are moved to the routed design once the
flow writes it, and can be set on the command line (``make scan-shift
SCAN_NETLIST=...``). The clock tables are written by ``make views``.

Scan shift
----------

``scripts/scan_shift.py`` traces each of the 16 chains in the netlist from its
scan_in port, through the scan input and inverted output of every SDFH flop,
through lockup latches and through the buffers and inverters that repair may
have added, to its scan_out port. A chain that ends, forks, meets a flop twice
or leaves on another chain's port fails the check, as does a scan flop that
lies on no chain. The one exception is an unused spare flop of an ECO
(``spare_NNN_flop``, its QN open and its data, scan and clock inputs tied by a
tie cell), which is counted and accepted off the chains. A spare flop that
is used and lies on no chain fails by name, so a later fix that uses one must
stitch it into a chain. The chain lengths and polarities found this way set the
expected values of the simulation.

The simulator then runs the netlist in shift mode (test_mode and scan_en high,
resets inactive, functional clocks stopped) from an unknown state, with the
kit's cell models and the macro models of the testbench. A different
pseudo-random bit enters each scan_in on every scan_clk period, for the
longest chain plus 64 periods. Each scan_out must stay unknown until exactly
the chain's traced length of shifts has passed, and then give back every bit,
inverted where the chain has an odd number of inversions. A chain that is
shorter or longer than traced, or that gives a wrong bit, fails.

The kit's models switch a register's output in the same instant as its clock,
so that in a zero-delay run a flop behind a deeper clock tree can take its
neighbour's new value, depending on the simulator's order of events. The check
gives every flop and latch output 20 ps in a run-time copy of the models to
avoid that race. Lockup latches are therefore not needed in this
simulation, and their presence at each domain change is held by the floorplan
check instead.

Seen to fail:

* The scan enable of one flop of chain 0 was tied to a functional input that
  the bench holds low. The chain delivered its first bit after 566 shifts
  instead of 573, with 42 wrong bits.
* The scan input of the same flop was left open. The trace stopped with
  "chain 0 ends after 7 flops".
* In a copy of release 1.3.1's 800 MHz netlist, spare_000_flop drove a spare
  inverter: "spare flop spare_000_flop is used (QN drives
  spare_000_inv_0.A) and lies on no chain".
* A simulator command that fails stopped the check with the simulator's exit
  status, and one that exits at once with "the simulation did not finish".

Reset from an unknown state
---------------------------

``scripts/reset_x.py`` runs ``scripts/reset_x_tb.sv`` on the RTL of the
design description or on a gate netlist, in four states from an unknown start,
with every clock running at its own rate. All three resets are applied from
time zero and released together. Each reset is then applied alone for a long
and a short pulse (one clock cycle or less), away from the clock edges, and an
APB read follows each release. From the end of the power-on reset to the end
of the run, the control outputs are sampled on the falling edge of their own
clock:

=================== ========
output              clock
=================== ========
tone_ready          clk_core
byte_tvalid         clk_pkt
byte_tlast          clk_pkt
apb_pready          pclk
apb_pslverr         pclk
=================== ========

The check fails if any sample is unknown, if an APB read does not end within
100 pclk cycles, or if the run does not reach its end.

Seen to fail:

* In a copy of the RTL whose AXI4-Stream master no longer cleared its output
  beat on reset, byte_tlast was unknown in 3,205 of 10,414 samples.
* In a copy of the synthesized netlist whose rst_pkt_n pin was cut from its
  reset synchronizer, byte_tvalid and byte_tlast were unknown in 6,410 of
  10,414 samples.

Clock figures
-------------

The flow writes a clock table of the routed layout for each of SS and FF
(``flow/clock_table.tcl``, part of ``make views``), and the check reads it. The
table's rows and columns are described in :doc:`integration`, under Hand-off
views. The writer loads the libraries of one corner, the functional
constraints, the routed database and its SPEF, and propagates the clocks.
An earlier database can be given as ``CLOCK_DB`` without ``CLOCK_SPEF``, and
is then timed from its placement, as the flow does before routing.

The latency of a sink is the arrival of the rising clock edge at its clock pin,
midway between the early and the late arrival, so that the constraints'
derates cancel. Sinks are the edge-triggered flops and every clock pin of each
macro, the write clocks of the two-port macros included. Lockup latches, which
carry no functional data, are not counted. The pass-through flops are found
from the ports, as the flops that vec_in reaches and those that drive vec_out.
Each clock's own row covers all of its sinks apart from the scheduled ones.
Its mean is the nominal latency, and its spread is the skew.

Scheduled sinks are read from the skew schedule, a CSV file with the columns
clock, sink, planned_slow_ps and planned_fast_ps. A sink names a clock pin or
a macro or register instance, whose clock pins are then all scheduled. Each
scheduled sink gets an offset row with its planned and achieved latency. A
sink that is no sink of its clock stops the writer, so the table is not
written.

``scripts/clock_figures.tcl`` reads the table of its corner
(``CLOCK_TABLE_ss`` or ``CLOCK_TABLE_ff``) and the skew schedule
(``SKEW_SCHEDULE``). The clk_core insertion delay is the latest of its
unscheduled sinks and its offset sinks. Every offset row must stand in the
schedule with the same planned latency, and every scheduled sink must have an
offset row, so that a table written before the schedule changed fails. A
missing file or column, an unparsed line or a table without the clk_core or
pass-through rows fails the check.

==================================== ============================= =========
figure                               limit                         corners
==================================== ============================= =========
clk_core insertion delay             at most 350 ps                SS, FF
clk_core skew, unscheduled sinks     at most 80 ps                 SS, FF
offset sink against its plan         within 15 ps                  SS, FF
offset sink from its clock's mean    within 120 ps                 SS, FF
clk_vec latency at every             300 ps, plus or minus 30 ps   SS
pass-through flop
==================================== ============================= =========

The clk_vec latency at FF is printed for the integration notes and is not
judged.

Seen to fail:

* On a trial clock tree, built with the tree builder's defaults on the placed
  database, the SS run gave 377.4 ps of insertion delay and 144.2 ps of skew,
  and the FF run 85.5 ps of skew. Both failed. The bit-table macros were
  clocked about 130 ps before the flops.
* A schedule that planned the deinterleaver macro at 300 ps, where it was
  clocked at 377.4 ps, failed on the plan, and one that scheduled the two
  bit-table macros failed on their offsets of -131.7 and -125.3 ps.
* A schedule without the planned_fast_ps column failed the check, and a sink
  name that matched no register stopped the writer with "is no sink of
  clk_core", leaving no table.
* On the routed layout, a temporary schedule row planned the clock pin of one
  bit-table macro at 280 ps at SS. The writer measured 298.6 ps, and the check
  failed on the plan (18.6 ps off) while the offset of +22.7 ps passed.
* A planted offset row at 150 ps, planned at 155 ps, against a nominal
  latency of 275.9 ps failed on its offset of -125.9 ps.
* The same schedule read against the table written without it failed with
  "scheduled sink ... is not in the table", and a missing table failed as
  missing.

Cell shares
-----------

``scripts/cell_shares.py`` reads the components of a DEF and the sizes and
classes of the cell and macro LEFs. Standard cells are all cells except
macros, taps, fillers and decaps. Hold buffers are the cells that hold repair
inserted, which the layout tool names ``hold`` followed by a number
(``--hold-pattern`` changes that). SLVT cells are those of the ``_SL``
library.

================================= ==================================================== ==============
figure                            measured as                                          limit
================================= ==================================================== ==============
hold buffers                      their area over the standard-cell area               under 8%
SLVT cells                        their count over the standard-cell count             at most 35%
utilization                       cells, taps and macros over the core                 printed only
================================= ==================================================== ==============

The core is the bounding box of the rows. A component whose master has no LEF
size, or a DEF whose component count differs from its header, fails the check.

Seen to fail:

* A copy of a clock-tree DEF with every RVT cell renamed to its SLVT twin gave
  81.6% SLVT cells.
* A copy in which the repair's other buffers were renamed as hold buffers gave
  10.4% of the cell area in hold buffers.
* A DEF cut off before its components failed as unparsed.

Floorplan check
---------------

CI also runs ``make floorplan-check`` on each grade's placed design. It holds
the placed DEF and the flow's settings to the floorplan and scan targets: the
utilization of the netlist at the floorplan (53% +- 2), the outline's aspect
ratio, the macros' places, orientations and halos, row pieces and keep-outs,
pin sides and layers, the routing layers, and the scan chains (complete,
balanced within 10%, each scan flop once, a lockup latch at every domain
change, no plain flop outside the synchronizers). It prints one line for each item and exits non-zero on a failure.

A target that the layout misses for a known reason is listed for its level in
``flow/floorplan_misses.csv`` with the largest figure that stands. The check
prints such an item as ``MISS`` at or below that figure and fails it above,
and it fails a listed item that no longer misses. Release 1.2 listed the starting
utilization of both grades (runs/utilization.rst, where the seen-to-fail
cases of the list are also recorded); release 1.3 meets it in both, and the
list is empty (runs/area_recovery.rst).

Pin plan
--------

``python3 scripts/pin_plan.py --check flow/pin_plan.csv LEF`` compares every
signal pin of a layout's abstract with the pin plan: the same layer and the
same rectangle to 0.5 nm, and no pin outside the plan. It passes with
"893 of 893". On release 1.3's 800 MHz abstract with apb_paddr[2] moved
down by 0.5 um it failed with "892 of 893 pins where the plan puts them".

Spare cells
-----------

``scripts/spare_cells.py`` finds the spare groups of an ECO layout by name
(``spare_NNN_KIND``, numbered from 000 without gaps) and checks that:

* every group has exactly the cells of ``eco/spare_group.csv``, with those
  masters in both the netlist and the DEF;
* every input is on the group's ``spare_NNN_low`` or ``spare_NNN_high`` net,
  as the table gives, each driven by the group's TIELO or TIEHI and reaching
  no other pin, and no tie net is a port;
* every other output is open, or on a net with no load;
* no spare cell lies inside a macro or its halo;
* every column of the floorplan holds a group;
* every logic cell lies within the reach (``SPARE_REACH``, 32 um along the
  routing axes) of a group's centre.

On release 1.3's layout it fails with no groups. On a copy of release
1.3.1's 800 MHz netlist with one NAND2 input moved onto the read-load net it
failed with "input spare_000_nand2.A is on functional net _040739_, not
spare_000_high". On small test layouts, written while every input was tied
low, it failed for a group input on a functional net, an output that drives
a load, a missing member, a wrong master, a cell inside a macro halo, a
column without a group and a logic cell out of reach.
