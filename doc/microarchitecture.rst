Microarchitecture
=================

Data flows west to east through the units below. Every unit is one module in
its own file under ``rtl/``. Macros, clock gates, clock muxes and synchronizers
sit behind wrapper modules, and no other module names a kit cell or a macro.

Hierarchy
---------

=================== ==================================================================
module              contents
=================== ==================================================================
duxbury_fec         clock muxes, reset synchronizers, the trellis clock gate, sections
trellis_front       tone_in, bit_table (2 x bit_table_ram), 2 x slicer, branch_metric,
                    acs
trellis_back        survivor (4 x survivor_ram), traceback, received_buffer
                    (two_port_ram_128x64), reslicer, bit_packer
deinterleaver       region pointers, SECDED, 2 x deinterleave_ram
rs_decoder          rs_syndrome, rs_kes, rs_chien_forney, codeword buffer
                    (two_port_ram_128x64)
out_fifo            beat packing, asynchronous FIFO, reset handshake
axis_out            AXI4-Stream master
apb_slave           APB in pclk, request half of the handshake
config_regs         registers in clk_core, response half of the handshake
vec_pipe            two clk_vec stages
=================== ==================================================================

Wrappers
--------

====================== ====================== ====================================================
wrapper                contents               ports
====================== ====================== ====================================================
bit_table_ram          fakeram7_256x256       clk, enable, write, address[7:0], write_data[255:0],
                                              read_data[255:0]
survivor_ram           fakeregfile_64x64      clk, read_enable, read_address[5:0], read_data[63:0],
                                              write_enable, write_address[5:0], write_data[63:0]
two_port_ram_128x64    fakeregfile_128x64     clk, read_enable, read_address[6:0], read_data[63:0],
                                              write_enable, write_address[6:0], write_data[63:0],
                                              write_mask[63:0]
deinterleave_ram       fakeram7_2048x39       clk, enable, write, address[10:0], write_data[38:0],
                                              read_data[38:0]
clock_gate             ICGx1 cell             clk, enable, test_enable, gated_clk
clock_mux              scan clock select      functional_clk, scan_clk, test_mode, clk
reset_sync             two async-clear flops, clk, reset_in_n, test_mode, reset_now_n, reset_n
                       then two plain flops
bit_sync               two flops              clk, reset_n, data_in, data_out (parameter WIDTH)
====================== ====================== ====================================================

The read data of every macro is valid after the clock edge that follows the
read, and stays until the next read (the 64x64 and 128x64 parts from their own
read port). A write and a read of one address in one cycle on the two-port
parts read the old word. Macro models are in ``tb/models`` and are written from
the Liberty pins.

Trellis section
---------------

Every register and macro from the bit-table lookup to the bit packer moves one
step on an advance and holds otherwise. They share the gated clock
``clk_trellis`` (clock_gate in duxbury_fec, enable ``advance`` from tone_in,
test enable scan_en). A step enters on each accepted pair and on each flush
step. Registers that must see every cycle (tone_in's control, the size hold,
the bit table's APB port) run on clk_core.

trellis_front ports (besides clk_core, clk_trellis, reset_n, reset_now_n):

================== ===== ===============================================================
signal             dir   function
================== ===== ===============================================================
tone_*             in    the tone input ports; tone_ready out
advance            out   the trellis section moves one step at the next clk_core edge
step_decisions     out   [31:0] state s decision d = 2 u2 + u1 in bits 2s + 1 to 2s
step_best_state    out   [3:0] state with the smallest new metric (lowest number on ties)
step_tags          out   [7:0] {flush, term, sym_end, sym_start, line[3:0]}
step_point         out   [63:0] {size1[3:0], size0[3:0], Q1, I1, Q0, I0} (14 bits each)
pack_room          in    the packer can take two more steps of bits
back_busy          in    a real step is in trellis_back or its bits in the packer
line_enable        in    [15:0] from config_regs
update_hold        in    [15:0] from config_regs
hold_active        out   [15:0]
front_line_busy    out   [15:0] the line is enabled at the input, or has a step in the front
config_error       out   [15:0] one-cycle pulses
check_error        out   [15:0] one-cycle pulses
bt_request         in    APB bit-table access held until bt_done
bt_write           in    write (else read)
bt_word            in    [11:0] {line, tone, pair[9:3]}
bt_write_data      in    [31:0]
bt_done            out   one-cycle pulse, bt_read_data valid
bt_read_data       out   [31:0]
================== ===== ===============================================================

step_* are registers that change only on an advance. At each advance edge
trellis_back takes the step that step_* show before the edge. After reset, and
whenever no real step is there, the tags show a flush step (flush = 1). term is
set on the two termination pairs of a symbol, sym_start on the first pair and
sym_end on the last.

The front half is seven advances deep. The tags and the point of each step
travel beside its metrics (tags[1:7] and point[1:7] in trellis_front), and the
term flag of the pair before a symbol's last pair is set as it moves from the
entry register to the line stage. After a core reset every stage holds a flush
step.

===== ============== ==============================================================
stage register       contents
===== ============== ==============================================================
1     entry          point and tags of the accepted pair (tone_in), or a flush step
2     line           for each tone, axis and 1D coset: floor(d / 4) for the inner
                     and the outer range, and flags for sizes 0 and 3 (slicer)
3     coset          the 2D metric of each tone and coset, 11 bits (slicer)
4     branch         the eight branch metrics, zero on a flush step (branch_metric)
5     acs            path metrics and decisions (acs)
6     best           smallest metric of each quarter of the states, decisions
7     step           step_decisions, step_best_state, step_tags, step_point
===== ============== ==============================================================

The line stage compares the coordinate with the ends of each range, taken from
a table indexed by the size and, for the outer range, by the sign of the
coordinate. The squares are looked up at the start of the coset stage, where the metric
min(mx_i + my_f, mx_f + my_i) is taken as the smallest of mx_i + my_i,
mx_i + my_o and mx_o + my_i, so the three adds run before any compare. Size 3
takes the smaller of mx_i + my_i and mx_o + my_o, and size 0 gives 0. An empty
outer range is held as floor(d / 4) = 31 (metric 961). The outer range of
sizes 7 and more is taken on the side of zero that the coordinate lies on,
because on the other side its distance is at least 288 units and saturates.

trellis_back ports (besides clk_core, clk_trellis, advance, reset_n,
reset_now_n): the step_* inputs, line_enable[15:0] in (the packer clears a
line's residue when its bit rises), pack_room and back_busy out,
back_line_busy[15:0] out, and the packer's byte stream:

=============== ===== ===============================================================
signal          dir   function
=============== ===== ===============================================================
pk_valid        out   a byte or a symbol-end mark is offered
pk_ready        in    the deinterleaver takes it
pk_byte         out   [7:0]
pk_line         out   [3:0]
pk_has_byte     out   pk_byte is a byte (else a mark only)
pk_symbol_end   out   the line's symbol ended with this entry
=============== ===== ===============================================================

Byte path
---------

deinterleaver ports (besides clk_core, reset_n, reset_now_n): the pk_* stream
in, the per-line settings from config_regs (region_base[15:0][11:0],
region_size[15:0][12:0], il_block[15:0][7:0], il_depth[15:0][7:0],
cw_length_setting[15:0][7:0], cw_check_setting[15:0][4:0], line_enable[15:0]),
trellis_line_busy[15:0] (front_line_busy or back_line_busy of the line),
inject_mask[38:0] and inject_arm, and out:

=============== ===== ===============================================================
signal          dir   function
=============== ===== ===============================================================
cw_valid        out   a codeword byte is offered
cw_ready        in    rs_decoder takes it
cw_byte         out   [7:0]
cw_line         out   [3:0]
cw_first        out   first byte of a codeword
cw_last         out   last byte of a codeword
cw_length       out   [7:0] N of this codeword, with cw_first
cw_check        out   [4:0] R of this codeword, with cw_first
cw_bad          out   a SECDED double error was found in this byte's word
secded_fixed    out   one-cycle pulse per corrected word
secded_double   out   one-cycle pulse per double error
di_line_busy    out   [15:0] a codeword of the line is being read or can be read
=============== ===== ===============================================================

rs_decoder takes the cw_* stream and gives the ob_* stream to out_fifo:
ob_valid, ob_ready, ob_byte[7:0], ob_line[3:0], ob_last (last data byte of the
codeword), ob_uncorrectable (set on every byte of such a codeword), and pulses
rs_corrected and rs_uncorrectable.

out_fifo packs the ob_* bytes into beats {tuser[5:0], tlast, tkeep[3:0],
tdata[31:0]} in clk_core and passes them to clk_pkt. It carries the reset
handshake, drops the rest of a codeword cut by rst_pkt_n, pulses
lost_codeword, and gives axis_out the beats and the abort request.

SECDED
------

The (39, 32) code is an extended Hamming code. Data bit j (0 to 31) is placed at
position q(j) of a 38-position Hamming word, where q runs over 1 to 38 skipping
the powers of two. Check bit c (0 to 5) is the XOR of the data bits whose
position has bit c set, and check bit 6 is the XOR of all 32 data bits and the
six check bits. The word is {check[6:0], data[31:0]}. On a read the syndrome
is recomputed: a zero syndrome with even overall parity is clean, a non-zero
syndrome with odd overall parity is a single error at that position (a
syndrome above 38 is a double error), a zero syndrome with odd parity is an
error in check bit 6, and a non-zero syndrome with even parity is a double
error.
