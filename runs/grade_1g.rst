The 1.0 GHz grade: the cause first
===================================

Before any change, the release 1.1 layout (run 18, commit 93b92ad) was timed
with clk_core at 1000 ps: its routed database with the sign-off command's SS
parasitics, the functional constraints with ``CLK_CORE_PERIOD=1000``, SS
Liberty, 5% OCV derates, 30 ps setup uncertainty and propagated clocks
(``make paths GRADE=1g PATHS_ODB=... PATHS_SPEF=...``, which runs
``scripts/timing_paths.tcl`` and ``scripts/path_classes.py``).

======================== ==============
figure                   release 1.1 at 1000 ps
======================== ==============
failing endpoints        2,355
worst setup slack        -166.0 ps
total negative slack     -157.1 ns
median data delay of a   982 ps
failing path
======================== ==============

Classes
-------

Each failing path is put in the first class that fits, in this order:

* macro pin: it starts or ends at a macro;
* wire: wire delay is over a quarter of the data delay;
* fanout: nets of fanout 16 or more take over a fifth of the data delay, or
  buffers and inverters over 35% of it (a load driven through a tree);
* logic depth: 12 or more logic stages, buffers and inverters not counted;
* cell speed: the rest, short paths of slow cells.

======================== ======= ====== ====== ====== ====== ====== =====
unit                     worst   logic  wire   fanout macro  cell   total
                         (ps)    depth                pin    speed
======================== ======= ====== ====== ====== ====== ====== =====
deinterleaver            -166.0  1,179  0      110    0      83     1,372
trellis front end        -160.6  536    0      66     3      0      605
reslicer                 -103.8  30     0      100    166    0      296
port (tone_ready)        -101.5  0      0      0      0      1      1
Reed-Solomon decoder     -69.2   6      0      5      1      2      14
configuration registers  -61.8   4      0      16     0      6      26
trellis clock gate       -30.8   1      0      0      0      0      1
bit packer               -16.2   40     0      0      0      0      40
all                              1,796  0      297    170    92     2,355
======================== ======= ====== ====== ====== ====== ====== =====

No path is wire-bound: the floorplan's columns keep each unit together, and
the worst wire share is 7%. Three paths in four are logic depth.

Worst paths
-----------

Stage delays in ps at SS, clock-to-output first.

Logic depth, deinterleaver, ``pick_line`` to a region's ``base_count``,
-166.0 ps (1,081 ps of data, 22 logic stages of 36). The picked line number
selects that line's count, length and region size through a 16-way mux (about
200 ps), the count and the codeword length are added in a ripple of full
adders (about 330 ps with the buffers between them) and the sum is compared
with the region end before the write-back (about 200 ps)::

    SDFHx4 63, INVx1 10, OR2x2 31, OR3x1 36, BUFx6f 27, OA22x2 31, OA331x1 21,
    AND3x1 24, AND3x4 40, INVx8 22, INVx8 16, INVx8 17, BUFx12f 29, BUFx6f 23,
    AND2x6 34, FAx1 26, BUFx3 31, FAx1 26, BUFx3 31, FAx1 29, FAx1 37,
    BUFx6f 34, INVx8 13, INVx8 14, FAx1 25, BUFx6f 30, FAx1 24, BUFx3 30,
    FAx1 25, OR2x2 36, OR2x2 30, OR3x2 43, OR2x6 34, NOR2x2 16, XNOR2x1 24,
    AO32x1 29

Logic depth, ACS loop, ``path_metric[2][0]`` to ``path_metric[10][14]``,
-160.6 ps (1,085 ps of data). The metric and the branch metric are added
(about 230 ps), then the sums are compared in a ripple of ten MAJ cells
(about 420 ps), and the winner is selected (about 200 ps)::

    SDFHx2 92, OR2x2 44, FAx1 40, FAx1 144, MAJx2 82, MAJx2 46, MAJx2 42,
    MAJx2 43, MAJx2 43, MAJx2 46, MAJx2 42, MAJx2 43, MAJx2 32, AO332x1 50,
    OA332x1 56, XOR2x1 34, OR3x4 81, OA33x2 52, OA211x2 45, INVx2 9, AO21x1 17

Fanout, deinterleaver, ``pick_line`` to ``base_count[7][11]``, -113.7 ps: the
same path as the first, where the picked line's select drives every line's
count through buffer trees (367 ps of buffers and inverters). Among the
fanout paths is also ``tone_valid`` to the input stage's ``slice_data``
(-79.4 ps, 63 endpoints), whose enable reaches every slice register.

Macro pin, reslicer, received-buffer read to ``held_quarter``, -103.8 ps
(1,027 ps of data). The register file's read (240 ps) is followed by the
requantization's carry chain before the first register::

    fakeregfile_128x64 240, OR2x2 29, OR2x2 31, OR2x2 31, OR2x2 42, AO21x1 50,
    FAx1 53, FAx1 53, FAx1 58, FAx1 55, FAx1 64, FAx1 53, FAx1 50, AND2x2 60,
    AND4x1 51, INVx1 31, OA332x1 71

The other macro paths are the codeword buffer's write (``d_index`` to the
buffer's address, -69.2 ps) and the bit tables into the trellis clock-gate
enable (-30.8 ps).

Cell speed, input stage ``slice_pair`` to the ``tone_ready`` port, -101.5 ps:
546 ps of logic against 470 ps that the 500 ps output budget leaves::

    SDFHx3 120, AND2x4 53, BUFx2 55, AND5x1 69, AO32x1 60, AND2x2 35, NOR2x1 25,
    BUFx3 50, BUFx2 47

Register groups
---------------

The worst groups, with their worst slack and failing endpoints:

========= ===== ===========================================================
worst     paths start and end
========= ===== ===========================================================
-166.0    151   deinterleaver ``pick_line`` to ``base_count``
-160.6    155   ACS ``path_metric`` to ``path_metric``
-156.4    208   deinterleaver ``pick_line`` to ``base_word``
-152.5    10    deinterleaver ``encode_line`` to ``slot_macro``, ``slot_address``
-142.0    101   ``branch_metrics`` to ACS ``path_metric``
-139.1    ~40   deinterleaver ``head_line`` to the head, spare and encode
                registers
-134.7    4     ACS ``quarter_metric`` to ``step_best_state``
-121.8    32    ACS ``path_metric`` and ``branch_metrics`` to ``decisions``
-103.8    166   received buffer to the reslicer's ``held_quarter``, ``held_level``
-101.5    1     input stage ``slice_pair`` to ``tone_ready``
-95.3     ~90   slicer coset stage (``entry_point`` to the roots, roots to
                ``coset_metrics``, ``coset_metrics`` to ``branch_metrics``)
-85.0     624   deinterleaver ``head_line`` to ``partial_word``,
                ``accepted_count``
========= ===== ===========================================================

Plan by class
-------------

* Logic depth (1,796): the RTL, unit by unit. The deinterleaver's picked and
  head lines select their state a cycle ahead, the ACS compares metric and
  branch-metric differences in one carry chain rather than adding first, the
  slicer's coset stage is split, and the bit packer's path shortened.
* Macro pin (170): the received-buffer read gets a register stage ahead of
  the requantization, and the codeword buffer's write address and the bit
  tables' path into the trellis clock-gate enable are registered or shortened
  (design review G2, G3). Skew is not used on these.
* Fanout (297): mostly the deinterleaver's line selects, which the change
  above removes, and ``tone_valid``, whose slice enable is registered.
* Cell speed (92): ``tone_ready`` comes from a register; the rest is left to
  the flow's sizing and, where paths still fail, to SLVT cells.
* Wire (0): no placement change is called for by this class. The ACS array
  is still placed compact around its branch-metric registers, since its loop
  can't take skew.

The flow alone at 1000 ps
-------------------------

Run 19 put the release 1.1 RTL through the grade's flow unchanged (synthesis
and every repair at 1000 ps, pins from the plan) as far as global route, to
see what sizing and buffering win on their own. The flow's repair met the
period at placement with ideal clocks, and reached -6.3 ps after the clock
tree stage. On the global routes clk_core read -38.8 ps with 616 failing
endpoints, 565 of them in the deinterleaver:

========= ===== ===========================================================
worst     paths start and end, run 19 at global route
========= ===== ===========================================================
-39.6     83    deinterleaver ``pick_line`` to ``base_count``
-36.0     1     ``tone_line`` port to a bit table's address (hold buffers
                on the input, 280 ps of them)
-29.8     ~270  deinterleaver ``head_line`` to ``encode_offset``,
                ``partial_word``, ``accepted_count`` and the head registers
-20.6     45    ACS ``path_metric`` to ``path_metric`` (19 ps of wire)
-14.3     1     codeword buffer write address
========= ===== ===========================================================

So the deinterleaver's line selects are the binding class, and the ACS loop's
wire is 2% of its data delay, which no placement change can turn into the
20 ps it lacks.

Steps
-----

Each step was chosen by the class of the paths that were left and judged on
the global routes, with clk_core setup at SS from the flow's own timing.

========================================= ======= ======== ======== ======== ========
run and change                            cells   placed   clock    global   SLVT
                                                  (ideal)  tree     route    cells
========================================= ======= ======== ======== ======== ========
19: release 1.1 RTL, the grade's flow     55,653  +5.6     -6.3     -38.8    0
20: as 19, SLVT in setup repair behind    55,653  -128.6   +38.7    +18.6    8.8%
    the tree
21: the grade's RTL (logic depth, macro   62,000  -22.6    +8.1     +38.4    0
    pins, cell speed at tone_ready)
22: as 21, SLVT as in run 20              62,000  +41.9    +61.1    +40.9    10.1%
========================================= ======= ======== ======== ======== ========

The placed figure is the flow's after repair with ideal clocks, the clock-tree
figure after that stage's repair, which aims 40 ps past zero. The placement
repair of runs 19 and 20 differ only in the SLVT libraries that run 20 loads
and bars: its repair judged the target out of reach after its first sizing
pass and stopped early, and the clock-tree stage made up the difference.

RTL (run 21)
~~~~~~~~~~~~

The RTL step took every class of run 19 but wire: the deinterleaver's line
selects (logic depth and fanout), the ACS compare and the slicer's coset stage
(logic depth), the received-buffer read and the codeword-buffer write (macro
pin, design review G2 and G3), and tone_ready (cell speed). The commits name
each. The locked bench passes with the figures of release 1.1 (pairs 1000,
bytes 937 and 916 per kcycle). With RVT and LVT cells only, run 21 closed the
global routes at +38.4 ps with no failing endpoint. Synthesis at 1000 ps gave
62,000 cells, against 55,653 for the release 1.1 RTL at the same period and
52,691 at 1250 ps: the prefix carry chains, the ACS's shared differences and
metric copies and the deinterleaver's one-hot selects cost about 6,300.

A first version of the deinterleaver change held the head line's state in a
context register and chose lines two cycles ahead. It gave +62.5 ps placed in
the unit but lowered the byte figures to 927 and 854 per kcycle, so it was
dropped for the version that keeps the cycle behaviour of release 1.1.

Placement
~~~~~~~~~

No path of run 21 is wire-bound. On its global routes the ACS loop
(``path_metric`` to ``path_metric``) has +57.1 ps with 23 ps of wire in
871 ps of data, and the worst ACS endpoint, from the compare copy of the
branch metrics, +34.8 ps with 18 ps of wire. A compact ACS region could win a
part of those 20 ps at most, against the risk of crowding the west column, so
the placement, macros, bus channel and pins of release 1.1 stand.
