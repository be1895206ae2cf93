Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added the cases R1 to R5. Each row gives the failing case, its severity,
the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A 1024-pair symbol at 29 bits a pair from an empty pipeline: a byte
       credit for all bits in flight needs about 500 bytes of FIFO, and with
       less tone_ready falls mid-symbol and never rises, because the
       traceback moves only on new steps.
     - serious
     - The trellis section advances as one pipeline under one clock gate, and
       tone_ready needs room for two steps of bits only (byte FIFO of about 32
       bytes).
     - bench run random_symbols, its long_symbol part (byte_tready toggling,
       against the model)
   * - S2
     - Reversal through the decoded block's own bank meets block j+4's
       survivor writes and the merge reads on the same ports at every block
       boundary; a stall per block gives 969 pairs per kcycle.
     - serious
     - Block b is reversed into the upper half of bank (b+1) mod 4 and read
       forward while block b+5 is written; the received point is written in
       the same advance as the survivor word.
     - bench runs workload (pairs_per_kcycle) and random_symbols
   * - S3
     - A symbol ends at offset 10 of a block and the next starts 65 cycles
       later: a separate flush pass reads banks that the new symbol already
       overwrites.
     - serious
     - Flush steps (state zero, no bits) go through the normal pipeline on
       idle cycles, and a real pair takes the next slot.
     - bench run constellations, its flush_gaps part (gaps of 0 to 200 cycles)
   * - S4
     - rst_pkt_n low for two cycles with the FIFO not empty: the reader
       restarts at zero against an old write pointer and streams stale beats.
     - serious
     - Reset handshake across out_fifo: either reset stops both sides, and
       pointers are cleared only while both are stopped.
     - bench run reset_pkt, its fifo_reset part; crossings check
   * - S5
     - The east half could not hold the deinterleaver pair beside a bus
       corridor.
     - serious
     - The bus runs on M7 and M5 over the deinterleaver pair in a centre
       column; halos of 5 um or less.
     - first placement, its congestion map; floorplan check in CI
   * - M1
     - Per-step line and symbol tags had no storage.
     - moderate
     - 2-bit decisions (32 bits) and the tags in the other half of the
       survivor word.
     - bench run constellations, its flush_gaps part (1- and 2-pair symbols of
       alternating lines)
   * - M2
     - A 2-cycle core reset after the core took a write makes the core apply
       it again on default registers.
     - moderate
     - Core reset status crosses to pclk as a held level; a pending access
       ends with apb_pslverr; the core takes a request only after seeing it
       low.
     - bench run reset_core
   * - M3
     - tone_ready and byte_tvalid stayed high after their reset pins
       asserted.
     - moderate
     - Both are gated by the reset synchronizer output that falls with the
       pin.
     - bench runs reset_core and reset_pkt
   * - M4
     - A bit swap of a running line is not atomic over two writes.
     - moderate
     - Update hold per line.
     - bench run apb_collisions (bit swap)
   * - M5
     - The RS code for R under 16 was ambiguous.
     - moderate
     - RS(255, 255 - R) with roots alpha^0 to alpha^(R-1), no puncturing.
     - model and bench run rs_errors at R = 2, 8 and 16
   * - M6
     - The deinterleaver macros' pins faced the other macro's back.
     - moderate
     - The pair is mirrored, pin edges facing across a channel of 14 um or
       more.
     - floorplan check in CI; hold at FF on the macro inputs (sign-off
       slack check)
   * - M7
     - One planned latency per clock sink cannot hold at both corners.
     - moderate
     - A planned latency for each corner; the clk_vec window applies at SS.
     - own clock-figure check at SS and FF
   * - m1
     - D a multiple of 8 put every read of a codeword on one macro.
     - minor
     - Macro chosen by the XOR of the word-address bits.
     - bench run backpressure with D = 8 and 64 (bytes_per_kcycle)
   * - m2
     - The kit's Verilog views of the macros are wrong.
     - minor
     - Own behavioural models from the Liberty pins.
     - every bench run; gate simulation
   * - m3
     - Region writes to a running line and codewords waiting on a partial
       word.
     - minor
     - Settings written only while the line is disabled and not busy; a
       partial word at each symbol end.
     - bench run apb_collisions
   * - m4
     - The branch-metric fanout was overstated.
     - minor
     - Registered metrics, fanout 8.
     - synthesis report
   * - R1
     - A pair is looked up, then an APB access takes the bit-table macro
       before the next advance and the macro output changes, so the pair
       takes another line's sizes.
     - serious
     - Looked-up sizes are held in registers outside the clock gate.
     - bench run apb_collisions with different sizes per line
   * - R2
     - The update hold stops only a symbol about to start; writes during a
       symbol in progress change its later lookups.
     - serious
     - HOLD_ACTIVE per line; a table write to an enabled line fails unless
       its bit is set.
     - bench run apb_collisions
   * - R3
     - A pair with a zero-bit tone (odd tone count) has no defined metric or
       bit extraction, odd sizes use a rectangular constellation and 1-bit
       subcarriers have no tone, so a VDSL2 transmitter's symbols decode
       wrongly.
     - serious
     - The specification states the recommendation's code: the zero entry
       decoded as a pair with x = 0, cross constellations from the top-bits
       table, the size-3 constellation, 1-bit pairs joined ahead of
       tone_data, and slicing inside the real constellation with one more
       front stage.
     - bench runs constellations (with its flush_gaps part), random_symbols
       and apb_collisions; the model's self-checks
   * - R4
     - A disabled line is reconfigured while its old data is in flight.
     - serious
     - LINE_BUSY; settings writes and re-enabling fail while busy; pointers
       and residue restart at the next symbol.
     - bench run apb_collisions
   * - R5
     - The asynchronous assertion of a reset reaches synchronous-reset flops
       untimed, and a macro write can take a mixed address and enable.
     - serious
     - Reset synchronizer with two asynchronous capture stages and two plain
       stages that make the logic reset synchronous at both edges. The ports
       and most macro enables are gated by the second capture stage ANDed
       with the last stage, so they shut with the pin and open only once the
       logic has been reset, also after a pulse that holds no clock edge. The
       bit-table macros, whose rows survive a core reset, take their enables
       from the synchronous reset alone, so the pin never reaches them, and
       the core decides each APB answer at the edge at which its access takes
       effect.
     - reset runs of the bench, with pulses that hold no clock edge, APB
       transfers swept across a core reset and the bit-table macro model's
       setup and hold check; timing of the reset paths in sign-off
   * - R6
     - The encoder's state machine was fitted to the recommendation's coset
       table and termination rule, which more than one machine satisfies.
       The drawing of the machine (ITU-T G.992.1, clause 7.8) gives another
       code (parity checks 31, 02, 14 against 23, 04, 16), so release 1.0
       decodes a trellis code that no VDSL2 transmitter sends. Tests against
       the project's own encoder could not show it, since both codes share
       u0 on the branches into and out of each state.
     - serious
     - Release 1.1 states the machine as drawn and the termination rule in
       its own names. The RTL derives every table of the decoder from the
       next-state equations in one package, and the model derives its tables
       the same way.
     - vector case recommendation_trellis, typed by hand from the drawing's
       sequence, in run constellations (it fails on release 1.0: run record
       recommendation_trellis); the model's self-checks recommendation
       sequence and termination

Review of the constellation change
----------------------------------

The changed parts of the specification (tone order, bit table, trellis code,
slicing, reslicing and the seven-stage front half) were read against the
requirements before the RTL was changed, and four cases were worked through
them with a script of their own. The findings were fixed in the specification
before the RTL change: the inner range wins an equal metric of the two ranges
of an axis, the term with the inner X wins equal terms of the cross metric,
the slicer's point is the one of smallest metric rather than the nearest, a
termination pair with x = 0 carries max(0, y - 3) bits, b = 5 takes only v1
and v0 between the top bits and the final 1, 1-bit pairs count as one entry of
the re-ordered table, and the host's timing of a re-ordered table is stated.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - result
     - covered by
   * - A (0, b) pair at a symbol start, b = 5 and b = 2
     - u1 to u4 = 1, 0, 1, 1 with b = 5 go to subset 2 and the point
       (-3, -5); the branch metrics tie in pairs (BM(i) = BM(i xor 4)), and
       a point that noise moves across the repetition of u2 and u3 changes
       only u4. With b = 2 the pair carries u1 alone.
     - vector case odd_tone_count (second sizes 2, 3, 4, 5 and 15) in run
       constellations; zero-entry lines in random_symbols; a (0, 2) one-pair
       symbol in the flush_gaps part of constellations; the model's
       zero-entry round trip
   * - A corner point of the size-7 cross under noise
     - for every received point tried the metric equals the smallest over
       every real point of the coset; on equal terms the point with the inner
       X is taken (at r = (336, 336) both (7, 11) and (11, 7) give 800)
     - vector case odd_sizes (noise out to the corners) and
       recommendation_points; the model's slicer check against a search over
       every point; the bench's own traffic pushed past the outer points
   * - A size-3 tone beside a size-15 one
     - 17 data bits, subset 6, points (3, -3) and (-139, 75); the next pair
       (15, 3) from state 5 is subset 1 (worked with the state machine of
       release 1.0)
     - vector case odd_sizes (every pair of odd sizes, both orders)
   * - A bit-table change from 1-bit to 2-bit entries under the update hold
     - the tone count turns odd, the table gains the zero entry and is
       rewritten under the hold; the held symbol's first pair is looked up
       with the new table, and symbols before it keep the old one
     - vector case one_bit_reorder in run apb_collisions (18 table writes
       under the hold)

Review of the 1.0 GHz grade plan
--------------------------------

The plan of the 1.0 GHz grade was read against its limits and the records of
release 1.1 before the grade was built. Four faults were found and the plan
was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The functional constraints wrote every clk_core bound as 1250 ps. At
       1000 ps the output FIFO's Gray pointer bits could arrive up to 1250 ps
       apart while they change every 1000 ps, and the held APB words could
       arrive after the core took the request. No limit bounds a
       set_max_delay, so sign-off would not see it.
     - serious
     - The constraints take the clk_core period from the grade (the mode's
       variable) and derive the clock, the rst_core_n bound and the pclk
       bounds from it. A crossing between clk_core and clk_pkt is bounded
       by the shorter of the two periods.
     - the grade's constraints as read at sign-off (1.000 ns on every
       clk_core crossing and on rst_core_n in run 24, 1.250 ns in run 25)
       and the crossings check of both runs (runs/closure_1g.rst)
   * - G2
     - The codeword buffer's clock is the latest clk_core sink (about 303 ps
       at SS), and its write path misses by about 64 ps at 1000 ps. A later
       macro clock would pass the 350 ps insertion limit, so a late offset
       there can be about 43 ps at most, not 120.
     - serious
     - An offset is bounded by the smaller of 120 ps and the room under
       350 ps. The write address is counted in a register of its own, so the
       write path is closed in the RTL and takes no offset.
     - the own clock check at SS and FF; the write path's slack in
       runs/closure_1g.rst
   * - G3
     - The received-buffer read into the reslicer (about -128 ps) needs more
       than the whole offset window, and the bit-table read also reaches the
       trellis clock-gate enable, which a later capture can't help. The tree
       stage only adds delay, so an early macro clock can't be planned.
     - serious
     - The received buffer is read one advance early and held in a
       register, the reslicer's range checks are shortened, and the input
       stage's order check and hold are registered ahead of the clock-gate
       enable. No early macro clock is used. Release 1.3 takes the early
       read and the held point back (release 1.1's form): with SLVT cells in
       the repair behind the tree the read closes at 1000 ps without them.
       The registered order check and hold stay.
     - runs/closure_1g.rst, by path class (release 1.2); for release 1.3
       runs/area_recovery.rst, by path class: the received-buffer read
       +39.2 ps and the bit-table reads +72.5 ps at 1000 ps (run 33), no
       early macro clock
   * - G4
     - Fast-corner latencies planned at 0.55 of the slow ones miss the 15 ps
       tolerance: release 1.1 measured 0.58 for clk_core and about 0.6 for
       clk_vec and pclk.
     - serious
     - The fast-corner plan of a scheduled sink is taken from the placed
       tree's fast-corner arrival at its parent net plus its pad buffers'
       own fast-corner delay, and the clocking document gives 0.6.
     - no sink is scheduled in either grade, and runs/closure_1g.rst gives
       the slack that shows none is needed (run 24); the own clock checks
       pass at SS and FF with no offset sink

Review of the area recovery plan
--------------------------------

The plan of release 1.3, which brings both grades back inside the 53 +-2%
starting utilization, was read against its limits and the records of
releases 1.1 and 1.2 before the RTL was changed. Four faults were found and
the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The 1.0 GHz grade could not reach 55% with the RTL structures that it
       kept. It needed 666 um2 less; the ACS sums written as ``+`` and
       synthesis effort high gave about 490 um2 in separate trials (55.4%),
       and what was left (reslicer and slicer, about 200 um2) left a margin
       inside the error of kept-hierarchy unit areas.
     - serious
     - Start from release 1.1's forms of the speed structures in one RTL
       for both grades, closed at 1000 ps with SLVT cells in the repair
       behind the tree, as run 20 did; cost each grade from a flat
       synthesis at its own period and record leakage.
     - runs 32 and 33 (runs/area_recovery.rst): 53.50% (800 MHz) and 53.9%
       (1.0 GHz) at the floorplan, routed setup by class all positive at SS
       (ACS loop +53.1 and +52.4 ps), 5.3% SLVT and 1.35 mW leakage at
       1.0 GHz
   * - A2
     - A grade choice in the design JSON would reach no netlist: synthesis,
       the equivalence reference and the unit-area synthesis read the RTL
       with no define, and both forms behave alike at the ports, so both
       grades would be built in one form and every check would pass.
     - serious
     - A grade define became the last lever, with the define passed to
       every reader, the forms in generate blocks, and a check that fails
       when a grade's netlist lacks a register of its own form.
     - not used: no grade define was needed (levers 1 to 3 closed both
       grades), so both grades are one RTL and there is no per-grade form
       to check
   * - A3
     - A second configuration would push CI well past its time (28 minutes
       then, about 450 s more for the 1.0 GHz form's function checks).
     - serious
     - With a grade define, each grade's chain runs as its own concurrent
       CI job.
     - not used: no grade define, so the function checks run once for the
       one RTL; CI's time on a clean clone is in runs/area_recovery.rst
   * - A4
     - Taking back tone_in's registered check would change release 1.2's
       register behaviour: the registered hold makes UPDATE_HOLD take
       effect one clk_core cycle after the write, and release 1.1's form
       reacts in the same cycle. The locked bench reads HOLD_ACTIVE eight
       cycles later and would not see it.
     - serious
     - tone_in's hold and order check and the configuration registers'
       decode cycle keep release 1.2's form in both grades.
     - ``git diff d127018`` shows rtl/config_regs.sv unchanged, and in
       rtl/tone_in.sv only the bit-table entry's form: the one-hot register
       ``slice_entry`` (loaded with ``1 << tone_pair[5:0]`` where
       ``slice_pair`` loads ``tone_pair``, reset to 1 where ``slice_pair``
       resets to 0) became ``slice_pair[5:0]``, the same entry in every
       cycle; the hold and order registers are untouched. The locked
       bench's hold_order and apb_collisions runs pass in runs 32 and 33

Review of the first ECO plan
----------------------------

The plan of release 1.3.1, which puts the release into the ID register by an
ECO on release 1.3's routed layouts and leaves spare cells for the next fix,
was read against its limits, release 1.3's RTL, testbench, Makefile, flow and
own checks, and the sign-off command's notes on the frozen, equivalence, lock
and record checks, before the first script was written. Four faults were
found and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An OR of the bare ID decode onto read-data bits 4, 5 and 8 breaks
       writes and idle cycles. response_data loads zero on a write and holds
       outside DECODE, and decoded_word[0] is not reset and stays set after
       an ID access, so a write to 0x0000 would return 0x00000130 and an
       idle cycle after an ID read would set the bits. The bench never
       wrote the ID, so bench and gate simulation would pass.
     - serious
     - The added term is the ID decode ANDed with the read load (DECODE of
       a read to a valid address), made once and ORed into each bit's next
       state. The ECO's testbench writes the ID one idle cycle after an ID
       read and checks the zero response.
     - equiv and rtl on both ECO netlists in runs 40 and 41; the patched
       bench's ID write, which fails an RTL copy with the bare decode
       ("apb_prdata 00000130 is not zero on a write or an error"), while the
       bench without the write passes it (runs/eco1.rst)
   * - E2
     - Nothing proved that the ECO starts from the released layout. make
       signoff passed --record, which writes runs/signoff.csv without
       comparing, and a comparison allows 2% of the period and the area
       (about 25 ps and 177 um2), so a drifted rebuild would overwrite
       release 1.3's rows and the ECO would start on it.
     - serious
     - The base levels are signed off without --record, and the ECO stage
       refuses to start unless the rebuilt final DEF and netlist have the
       checksums of runs 32 and 33 (``eco/start_800.sha256``,
       ``eco/start_1g.sha256``).
     - the refusal, seen on a DEF with one changed line; the base levels'
       record check in runs 40 and 41
   * - E3
     - A frozen except list that names the added gates fails: placement
       compares only start cells, no kept item lists added gates, and the
       check fails an except entry that matches no change.
     - serious
     - except lists only the spare flops, which the clock_tree item counts
       as added sinks, with the reason.
     - the frozen check of each ECO level in runs 40 and 41 (88 changes
       allowed under clock_tree, 0 cells moved, removed or resized)
   * - E4
     - Scan-less spare flops would break full scan at the next fix
       unnoticed: the scan shift check counted only scan flops, so a used
       plain spare flop on a clk_core leaf and on no chain would pass every
       check.
     - serious
     - The spare flops are SDFHx1 scan flops with their scan inputs tied.
       The scan check accepts an unused spare flop by name and fails a used
       one that is on no chain.
     - the scan shift check on both ECO layouts (88 unused spare flops off
       the chains); a copy of the 800 MHz ECO netlist in which one spare
       flop drives a spare inverter fails it ("spare flop spare_000_flop is
       used (QN drives spare_000_inv_0.A) and lies on no chain")

The review also found that the four-state reset simulation read design.json,
which would have simulated the unpatched RTL for an ECO level. It now reads
each level's own design JSON.

Review of the specification and testbench revision plan
--------------------------------------------------------

The plan to state the order of codewords between lines as the RTL makes it,
check it at the ports and answer every survivor of seven mutant draws was
read against release 1.3.1's RTL (the deinterleaver's choice, read engine and
output queue), testbench, design JSON, CI and ECO files, before the
testbench was changed. Two faults and one wrong statement were found, and
the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The plan's rule (the first readable line after the line last chosen)
       is not the RTL's when a start follows a one-byte codeword in the next
       cycle, since the choice is registered a cycle ahead and that start
       takes a choice made from the older pointer. A check written from the
       plain rule would fail on the released RTL, and its bound of 15
       codewords of other lines would not hold. The review's cycle model also
       predicted 1, 0, 2, 1, 3, 2, 0, 3 for lines 0 to 3 at N = 1 with four
       readable codewords each; the RTL run gave 0, 1, 2, 3, 0, 1, 2, 3, and
       departs from round robin only when a readable flag rises between the
       two choices.
     - serious
     - The documents state the registered choice, plain round robin when
       starts are two or more cycles apart, and the order free for a codeword
       that starts right after a one-byte codeword, with a bound of 30. The
       testbench's order check leaves the line of such a codeword unchecked.
     - the N = 1 run on the RTL (run record order_and_mutants); the order
       check in the backpressure run on the RTL and every netlist; the
       pointer mutant (seed 5, number 97) caught
   * - V2
     - A new check in the workload run would move the recorded power. The
       power figure and the IR-drop analysis take their activity from that
       run, and a few microseconds of held traffic would fail the base levels'
       record check with no layout change.
     - serious
     - The workload run's stimulus stays exactly as it was, and power and IR
       drop are among the figures that must not move.
     - the record check of all four levels in ``make signoff`` (Makefile of
       commit 6dd8267)
   * - V3
     - The start checksums were attributed to the wrong runs. They hold
       release 1.3's base DEF and netlist (runs 32 and 33), so renewing them
       from the ECO runs 40 and 41 would make the ECO stage refuse every
       rebuild.
     - serious
     - The start checksum files stay unchanged, and only the ECO outputs must
       match runs 40 and 41.
     - the ECO stage starting in ``make signoff`` from a fresh clone
       (Makefile of commit 6dd8267)

The review also set the testbench's total time as a limit, since the twelve
runs read close to 40 s beside CI's other chains.

