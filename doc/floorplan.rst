Floorplan
=========

The block is laid out as three columns that follow the data flow from west to
east. The trellis section and its macros fill the west column, the
deinterleaver pair and the vectoring bus the centre column, and the
Reed-Solomon decoder with the packet and APB interfaces the east column. Tone
pairs enter on the west edge, bytes and APB leave on the east edge, and the
320-bit vectoring bus passes from the north edge to the south edge over the
deinterleaver pair.

Outline
-------

The outline was derived from the first synthesis of the complete RTL at the
slow corner, which gave 7,088 um2 of standard cells and 13,858 um2 of macros.
At the starting utilization of 53% (cells and macros over the core) the core
holds 39,520 um2. A core 1.4 times as tall as it is wide is then 168.0 um by
235.2 um, which snaps to 167.99 um (3,111 sites) by 235.17 um (871 rows). The
die adds 2.16 um on every side for the pins.

The outline is frozen in the flow settings. The CI floorplan check recomputes
the utilization of the current netlist in this outline and fails outside
51% to 55%, unless the level lists the miss in ``flow/floorplan_misses.csv``
with the largest figure that stands. Release 1.1's netlist gives 53.5%.
Release 1.2's gives 56.6% (800 MHz) and 56.7% (1.0 GHz), since its RTL adds
1,242 um2 of cells for the 1.0 GHz grade while both grades keep this outline
and its pins, and the die goal leaves no room to grow it; release 1.2 listed
that miss for both levels (runs/utilization.rst). Release 1.3 takes the area
back in the RTL and gives 53.5% (800 MHz) and 53.9% (1.0 GHz), so no miss is
listed (runs/area_recovery.rst).

=================== ==================== =========================================
quantity            value                derivation
=================== ==================== =========================================
core                167.99 x 235.17 um   (7,088 + 13,858) / 0.53 at 1.4 : 1
die                 172.31 x 239.49 um   core and 2.16 um margins
west column         0 to 72.4 um         75 / 174 of the core width
centre column       72.4 to 135.2 um     65 / 174 of the core width
east column         135.2 to 168.0 um    the rest
=================== ==================== =========================================

Coordinates below are in um from the lower left corner of the core.

Macros
------

Every macro has its pins on one long edge, on M4, and obstructs M1 to M4
only. Each is placed so that its pin edge faces the logic that uses it.

=================== ========== ================= =========== ==================================
macro               count      place             orientation pins face
=================== ========== ================= =========== ==================================
fakeram7_256x256    2          x 0, y 21.6 and   MY          east, toward the tone input and
(bit table)                    129.6                         the slicers
fakeregfile_64x64   4          x 61.8, stacked   R0          west, toward the traceback
(survivor banks)               from y 74.4
fakeregfile_128x64  1          x 61.8, y 36.8    R0          west, below the survivor banks
(received buffer)
fakeram7_2048x39    2          x 74.2 and 113.1, MY, R0      each other, across the channel
(deinterleaver)                y 34.3
fakeregfile_128x64  1          x 159.6, y 40.0   R0          west, toward the decoder
(codeword buffer)
=================== ========== ================= =========== ==================================

The two bit-table macros (33.25 x 84 um) stand on the west edge with a gap of
24 um between them, and the tone pins enter through that gap. The west edge
carries 83 pins (tone input, clk_core and rst_core_n), which take 8 um at two
M4 tracks each, so the gap leaves room for the input buffers and the hold
buffers in front of the macro pins.

The four survivor banks and the received buffer form one column of 161.6 um
(four 28 um banks, the 33.6 um buffer and 4 um between them). The column
stands directly behind the western deinterleaver macro, with only the two
halos between them, so no narrow strip of rows is left there. Its pins face
the traceback and the add-compare-select array to the west.

The deinterleaver macros are 20.33 x 166.6 um. They are mirrored so that
their pin edges face each other across a channel of 18.6 um. The channel
holds the deinterleaver datapath and the hold buffers of the macro inputs.
Its width is the least row width of 14 um, two halos of 2 um, and 0.6 um so
that the rows keep 14 um after snapping to the site grid.

The codeword buffer stands on the east edge, flush with the core, so that the
rows between it and the deinterleaver are 22.2 um wide.

Halos and rows
--------------

Rows are cut 2 um from every macro, and row pieces narrower than 14 um are
removed, because the tap cells can't be placed in them. The tap cell is
placed every 25 um in every row. The macro halo is the keep-out for cells and
is at most 5 um by the floorplan check.

Pins
----

Pins are placed on M4 on the east and west edges and on M5 on the north and
south edges, at least two tracks apart.

=============================================== ======= ======================================
ports                                           edge    stretch
=============================================== ======= ======================================
tone_*, clk_core, rst_core_n                    west    between the bit-table macros
vec_in, clk_vec                                 north   over the deinterleaver pair
vec_out                                         south   over the deinterleaver pair
byte_*, apb_*, clk_pkt, rst_pkt_n, pclk,        east    above the codeword buffer
presetn, scan_*, test_mode
=============================================== ======= ======================================

The 321 north pins take 31 um of the 59.3 um span of the deinterleaver pair.
The vectoring bus runs from its first flop stage under the north pins to its
second stage above the south pins on M5 and M7 over the macros, where it takes
no placement area.

Power grid
----------

=========== ============ ============ ==========================================
layer       width        pitch        use
=========== ============ ============ ==========================================
M1, M2      0.018 um     row          rails on every row
M5          0.12 um      5.4 um       vertical straps over the rows
M5          0.12 um      2.7 um       vertical straps over each macro's M4 rails
M6          0.288 um     5.4 um       horizontal straps
M7          0.544 um     10.8 um      vertical straps, the block's supply pins
=========== ============ ============ ==========================================

The chip grid joins the M7 straps from M8. The via arrays between M6 and M7
use a cut pitch of 0.34 by 0.08 um, because the default arrays put the cuts
closer than the spacing rule allows. The macro grid keeps 1 um from each
macro, half the row halo, so that the rails of the rows next to a macro still
get vias up to the M5 straps.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M5 to M7. M1 is used only for pin
access, and nothing is routed above M7.

Scan chains
-----------

Plain flops become scan flops (SDFH, same drive and threshold) after the
floorplan, except the synchronizer flops. The reset synchronizers' capture
stages are asynchronous-clear flops, which are never swapped, and the two
stages of every bit synchronizer keep their plain flops. scan_en reaches
every scan flop through its own buffer tree, which the repair after placement
builds.

After the first global placement the flops are stitched by location into 16
chains. Flops are taken by domain in the order clk_core, pclk, clk_vec,
clk_pkt, so that no chain joins clk_vec and clk_core, and within a domain in a
serpentine over eight horizontal bands (sorted by band, then x, then y). The
whole order is cut into 16 equal chains, so they differ by at most one flop. A
lockup latch (DLLx1, clocked by the domain that launches) stands at every
domain change. SDFH has only an inverted output, so every chain inverts at
each flop. Each chain ends on a scan flop and leaves through a buffer to its
scan_out pin.

================= =========== ==========================================
domain            scan flops  note
================= =========== ==========================================
clk_core          8,379
clk_vec           640         the two pass-through stages
pclk              90
clk_pkt           61
synchronizers     36          left as plain flops
================= =========== ==========================================

Placement
---------

Global placement is timing driven at a target density of 0.50. Each cell
is assigned to the unit it belongs to, and placement regions hold the units
to the columns of the floorplan: the trellis section west, the byte path and
the configuration registers east, the deinterleaver in the channel between its
macros and in a strip below them, and the vectoring-bus flops in bands under
the north pins and above the south pins. The channel between the
deinterleaver macros is held to 45% density, so that the router can reach the
macro pins. The regions are removed after global placement. After stitching,
the placement is legalized and repaired for slew, load and setup at the slow
corner with estimated wires and ideal clocks, and every port gets a buffer.

The first placement, without regions, spread the deinterleaver over all three
columns, and the scan stitch then sorted by y first, so each chain crossed the
die many times. About 2,000 nets crossed each deinterleaver macro on M6, the
only free horizontal layer over it, and a trial global route overflowed on
29,862 tracks. With the regions and the stitch order fixed, 55 and 25 nets
cross the two macros, global routing has no overflow and M6 use fell from 38%
to 11%. The runs are recorded in the congestion record of runs/.

Spare cells
-----------

Release 1.3.1's ECO placed 88 spare-cell groups in the layout of each grade,
so that a later fix could be made in the metal layers alone. Release 1.4 is
a new layout run of both grades, and the base flow places no spare cells, so
its layouts hold none. The groups below are those of release 1.3.1, placed
by ``eco/eco1.tcl`` with the Makefile of commit 6dd8267. A group is one
NAND2x1, one NOR2x1, two INVx1, one AO21x1, one OA21x2, one XOR2x2, one SDFHx1
scan flop and a TIEHI and a TIELO cell, all RVT (``eco/spare_group.csv``),
3.94 um of row and 1.064 um2. The group's TIELO ties every input low and its
TIEHI ties the NAND2's inputs high. Outputs are left open. The gates and tie
cells are dont_touch. The flop is not, because a dont_touch flop stops the
tree builder. It stays off the scan chains until it is used, and a fix that
uses it must also stitch it into a chain.

=================== ==================== =========================================
quantity            value                derivation
=================== ==================== =========================================
spare area          about 1%             of the 9,006 um2 of standard cells that
                                         the start layout of 800 MHz places
                                         (9,020 um2 at 1.0 GHz), 90 um2
groups wanted       85                   90 um2 / 1.064 um2
standard-cell rows  22,508 um2           the rows left after they are cut 2 um
                                         from every macro
pitch               16.27 um             (22,508 / 85) ^ 0.5
groups placed       88                   grid points at (i + 0.5, j + 0.5)
                                         pitches from the core's lower left
                                         corner, less those inside a macro or
                                         its halo
reach               32 um                two pitches along the routing axes,
                                         from any logic cell to a group's centre
=================== ==================== =========================================

Each group is placed in the free sites nearest to its grid point, so its ten
cells lie within a few rows of it. The columns hold 34 groups (west), 26
(centre, with the deinterleaver channel) and 28 (east). A logic cell is at
most 28.3 um from a group centre at 800 MHz and 28.2 um at 1.0 GHz, a port
buffer in the north-east corner in both. The spare check (``make own-checks
ECO=1`` at commit 6dd8267) counts the groups by column, checks their ties, open
outputs, halos and reach, and fails otherwise.
