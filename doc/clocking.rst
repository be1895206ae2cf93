Clocking
========

Each functional clock enters on its own port and passes a clock mux that
selects scan_clk while test_mode is 1. Behind each mux the clock tree
synthesis of the layout flow builds one tree, so the same trees carry
scan_clk in shift mode. Four trees are built in the functional mode:
clk_core, clk_vec, clk_pkt and pclk. The trees use low-Vt buffers (BUFx4,
BUFx8 and BUFx12f, with a BUFx16f at each root), and the clock nets above
the leaves route on M5 to M7. Wire delays during the tree's construction are
estimated with the M5 values.

The figures below are taken from the final layout with extracted parasitics.
Latency is the mean of the early and late arrival at a register's clock pin,
counted from the clock port, as the port budgets count it.

Trees
-----

========= ====== ============ ==================== ==================== =============
clock     sinks  tree buffers latency, slow corner latency, fast corner skew, slow
========= ====== ============ ==================== ==================== =============
clk_core  8,400  302          265 to 303 ps,       156 to 183 ps,       38 ps
                              mean 276 ps          mean 165 ps
clk_vec   641    36 and 5     301 to 306 ps,       182 to 186 ps,       5 ps
                 pad buffers  mean 304 ps          mean 184 ps
clk_pkt   77     8            111 to 113 ps        66 to 67 ps          1 ps
pclk      97     14           180 to 182 ps        111 to 112 ps        3 ps
========= ====== ============ ==================== ==================== =============

clk_core must reach every sink within 350 ps at the slow corner, with at most
80 ps of skew apart from scheduled sinks. The latest sink of clk_core is the
codeword buffer's read clock at 303 ps, and the registers alone lie within
25 ps of each other. The clock gates of the trellis section, the
configuration registers, the key-equation array and the Chien and Forney unit
sit inside the clk_core tree, and their branches are balanced against the
rest.

Macro clock pins
----------------

The tree builder would put the macros on a tree of their own that is clocked
well ahead of the registers around them, and hold repair would then pay for
the difference. So the macros' clock pins are taken off their nets before the
trees are built. Afterwards each macro gets a leaf buffer of its own, of the
same cell and on the same parent net as the leaf buffer of a nearby register
on the same clock. That register is the nearest one whose clock arrives
within 15 ps of the mean of its clock net, since a register near the root of
a tree can be clocked far earlier than the rest. Both clock pins of a
two-port macro (rclk and wclk) share the buffer.

Vectoring clock
---------------

clk_vec has its own tree from its own port, and no path joins it to clk_core.
The neighbouring blocks expect the pass-through flops to be clocked 300 ps
after the clk_vec port, within 30 ps, at the slow corner. Five BUFx2 buffers
stand between the clk_vec port and its clock mux, so that scan_clk is not
delayed with it. They are added one at a time until the mean latency at the
pass-through flops reaches 300 ps, less half a buffer, with wires estimated
from the placement. On the routed layout the mean is 304 ps at the slow corner
and 184 ps at the fast corner. The fast-corner figure is the one that the
neighbouring blocks must plan their hold against.

Skew schedule
-------------

The first candidates for scheduled sinks are the survivor banks' read clocks
and the bit-table and deinterleaver clocks. With the macros on the register
tree, setup is met at the slow corner in both grades on the routed layout
(runs/closure_1g.rst gives the 1.0 GHz grade's figures), so no offset is
needed and the schedule (``flow/skew_schedule.csv``) holds no sink. Each line
of that file names a clock, a sink pin and its planned latency at the slow and
the fast corner. The clock tree step pads each listed sink to its slow-corner
latency with buffers in front of its clock pin, and checks both corners
against the plan within 15 ps.

An offset is bounded by the smaller of 120 ps and the room that the 350 ps
insertion limit leaves above the sink's own latency, which is about 43 ps on
the latest sinks, such as the codeword buffer's clock. The tree stage only
adds delay, so an early offset would need a tree built to give it, and none
is planned. The fast-corner plan of a sink is its parent net's fast-corner
arrival on the placed tree plus the fast-corner delay of its own pad
buffers, since clock latencies at FF are about 0.6 of those at SS (0.58 for
clk_core, 0.61 for clk_vec), not a fixed share of the slow plan. The ACS loop
and the traceback loop start and end in one register group, so an offset can
only move their slack from one cycle to the next.

Corners
-------

The trees are built and padded at the slow corner. Timing after the trees is
repaired with both corners loaded: setup at the slow corner, hold at the slow
and the fast corner. Cell delays at the fast corner are about 0.6 of those at
the slow corner, so every latency above has its own figure for each corner.
Hold buffers take 244 um2, 2.9% of the standard-cell area.

Scan clock
----------

In shift mode scan_clk reaches every register through the clock mux of its
domain and the functional tree behind it. Those trees differ in depth (about
238 ps for clk_core and 83 ps for clk_pkt at SS), so scan_clk is balanced at
the registers, not at the mux inputs. Once the functional trees stand, the
clock-tree stage gives each mux input a leaf buffer of its own on a clock net
from the port and adds delay buffers beside the shallower domains' muxes until
the mean scan_clk arrival at the registers of every domain is within 8 ps of
the latest. The stage stops if the domains end more than 30 ps apart at either
corner. The mux inputs are therefore skewed on purpose, by up to 160 ps at SS in
run 18 (167 ps in run 16).
Within each run of a chain that lies in one domain, the stage then orders the
flops so that those on one clock leaf net follow each other, nearest first.
Few chain links then join two leaf nets, and a link between two leaves goes
where possible to a leaf that is clocked no later, so the leaf-to-leaf skew
seldom costs hold in shift mode. Each chain keeps its last flop, which the
stitch chose so that no crossing reaches scan_out through it. The ECO stage
repairs the hold misses left in shift mode, at chain heads behind scan_in,
whose budget counts from the mean clock arrival, and at synchronizer inputs
(runs/scan_clock.rst and runs/scan_reorder.rst have the figures).
