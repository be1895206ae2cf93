Clock-domain crossings
======================

Duxbury-FEC has four functional clock domains: clk_core, clk_pkt, pclk and
clk_vec. Signals pass between clk_core and pclk in the APB handshake of
apb_slave and config_regs, and between clk_core and clk_pkt in out_fifo. No
signal passes between clk_vec and any other domain. Every synchronizer is a
``bit_sync`` wrapper (two flops), and every signal that enters one comes
straight from a flop of its source domain.

Crossings
---------

================================= ========= ========= ================ ==========================================
signal                            from      to        scheme           held stable while it crosses
================================= ========= ========= ================ ==========================================
request                           pclk      clk_core  synchronizer     not applicable
request_address, request_write,   pclk      clk_core  qualified        from the rise of request until the core's
request_data                                          (request)        acknowledge has been seen
acknowledge                       clk_core  pclk      synchronizer     not applicable
response_data, response_error     clk_core  pclk      qualified        from the rise of acknowledge until it
                                                      (acknowledge)    falls
core_in_reset                     clk_core  pclk      synchronizer     held until pclk acknowledges it
core_reset_ack                    pclk      clk_core  synchronizer     follows core_in_reset
write phase (2 bits, Gray)        clk_core  clk_pkt   synchronizer     one bit changes at a time
read phase (2 bits, Gray)         clk_pkt   clk_core  synchronizer     one bit changes at a time
write pointer (5 bits, Gray)      clk_core  clk_pkt   synchronizer     one bit changes at a time
read pointer (5 bits, Gray)       clk_pkt   clk_core  synchronizer     one bit changes at a time
out_fifo words (16 x 43 bits)     clk_core  clk_pkt   qualified        a word is written before the write
                                                      (write pointer)  pointer covers it, and is not written
                                                                       again until the read pointer has passed it
rst_core_n, rst_pkt_n, presetn    pin       own       reset_sync       not applicable
================================= ========= ========= ================ ==========================================

The synchronizers of request, acknowledge, core_in_reset, core_reset_ack and
the two phases are never reset, so that they always show the live level of
their source. The two pointer synchronizers are cleared by the reset
handshake of out_fifo (see below), and only by it.

Every crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``. A bound of one clk_core
period (1250 ps) keeps the bits of a Gray pointer within one sampling edge of
each other, and keeps the qualified data ahead of its qualifying signal,
which needs at least one more edge of the receiving clock to pass its
synchronizer.

Module ports
------------

Each module also has the clock and reset inputs listed below its name. The
reset inputs are the two outputs of the domain's reset synchronizer
(reset_now_n and reset_n, see the Resets section of the specification).

apb_slave (pclk, reset_n, reset_now_n):

==================== ===== ===== ==================================================
port                 dir   bits  function
==================== ===== ===== ==================================================
apb_psel             in    1     APB select
apb_penable          in    1     APB enable
apb_pwrite           in    1     APB write
apb_paddr            in    14    byte address bits 15:2
apb_pwdata           in    32    write data
apb_prdata           out   32    read data, zero except with a successful read
apb_pready           out   1     transfer ends, gated by reset_now_n
apb_pslverr          out   1     transfer failed, gated by reset_now_n
request              out   1     to config_regs
request_address      out   14    word address, held
request_write        out   1     held
request_data         out   32    held
acknowledge          in    1     from config_regs
response_data        in    32    held by config_regs
response_error       in    1     held by config_regs
core_in_reset        in    1     reset status of the core
core_reset_ack       out   1     acknowledge of the reset status
==================== ===== ===== ==================================================

config_regs (clk_core, reset_n, reset_now_n, test_enable; parameter
KES_PE_COUNT):

==================== ===== ============ ==============================================
port                 dir   bits         function
==================== ===== ============ ==============================================
request              in    1            from apb_slave
request_address      in    14           word address
request_write        in    1
request_data         in    32
acknowledge          out   1            to apb_slave
response_data        out   32           read data, zero on writes and errors
response_error       out   1            the access failed
core_in_reset        out   1            reset status
core_reset_ack       in    1
line_enable          out   16           LINE_ENABLE
update_hold          out   16           UPDATE_HOLD
region_base          out   [15:0][11:0] REGION_BASE of each line
region_size          out   [15:0][12:0] REGION_SIZE of each line
il_block             out   [15:0][7:0]  INTERLEAVE bits 7:0 of each line
il_depth             out   [15:0][7:0]  INTERLEAVE bits 15:8 of each line
cw_length_setting    out   [15:0][7:0]  CODEWORD bits 7:0 of each line
cw_check_setting     out   [15:0][4:0]  CODEWORD bits 12:8 of each line
inject_mask          out   39           {SECDED_INJECT_HI[6:0], SECDED_INJECT_LO}
inject_arm           out   1            one-cycle pulse, with the new mask
hold_active          in    16
front_line_busy      in    16
back_line_busy       in    16
di_line_busy         in    16
config_error         in    16           one-cycle pulses
check_error          in    16           one-cycle pulses
secded_fixed         in    1            one-cycle pulse
secded_double        in    1            one-cycle pulse
rs_corrected         in    1            one-cycle pulse
rs_uncorrectable     in    1            one-cycle pulse
lost_codeword        in    1            one-cycle pulse, from out_fifo
bt_request           out   1            held until bt_done
bt_write             out   1
bt_word              out   12           {line, tone, pair[9:3]}
bt_write_data        out   32
bt_done              in    1
bt_read_data         in    32
==================== ===== ============ ==============================================

out_fifo (clk_core, core_reset_n, clk_pkt, pkt_reset_n):

==================== ===== ===== ========= ==========================================
port                 dir   bits  clock     function
==================== ===== ===== ========= ==========================================
ob_valid             in    1     clk_core  a byte is offered
ob_ready             out   1     clk_core  the byte is taken (or dropped)
ob_byte              in    8     clk_core
ob_line              in    4     clk_core
ob_last              in    1     clk_core  last data byte of the codeword
ob_uncorrectable     in    1     clk_core
lost_codeword        out   1     clk_core  one-cycle pulse per dropped codeword
beat_valid           out   1     clk_pkt   a beat is offered to axis_out
beat_ready           in    1     clk_pkt
beat                 out   43    clk_pkt   {tuser[5:0], tlast, tkeep[3:0], tdata[31:0]}
abort_request        out   1     clk_pkt   one-cycle pulse, the core side has stopped
==================== ===== ===== ========= ==========================================

axis_out (clk_pkt, reset_n, reset_now_n): beat_valid, beat_ready, beat and
abort_request as above, and the byte_* ports of the block. byte_tvalid is
gated by reset_now_n.

vec_pipe (clk_vec): vec_in and vec_out, 320 bits each.

APB request and acknowledge
---------------------------

apb_slave passes each transfer to clk_core by a four-phase handshake:

#. In the setup phase of a transfer, with the slave idle and the core's reset
   status low, the slave stores address, write flag and write data and raises
   request.
#. config_regs sees request high through its synchronizer, with its own
   acknowledge low, copies address, flag and data into its own registers,
   decodes the address in the next cycle and performs the access (three
   clk_core cycles for a register, until bt_done for the bit table).
#. config_regs sets response_data and response_error no later than the edge
   at which it raises acknowledge.
#. apb_slave sees acknowledge high, stores the response, drops request, and
   ends the transfer with apb_pready in the next pclk cycle.
#. config_regs sees request low and drops acknowledge.
#. apb_slave sees acknowledge low and returns to idle. A transfer whose setup
   phase comes earlier waits with apb_pready low.

acknowledge, response_data and response_error have no reset. They change
only while acknowledge is low, and acknowledge falls only when the core sees
request low, so the answer is stable from the rise of acknowledge until the
request falls, whatever either reset does. The interface gives the time of an
access.

STATUS bit 0 is kept in apb_slave, since its value must survive a core reset.
It is set when pclk sees the core's reset status rise and cleared by a
successful read of STATUS. presetn clears it, and a core reset whose status is
already high when presetn ends is not recorded, so STATUS reads 0 after a
power-on reset of both domains.

Core reset
~~~~~~~~~~

config_regs keeps a reset status that pclk must acknowledge:

#. While the core is in reset, core_in_reset is high. It rises in the first
   clk_core cycle of the reset.
#. apb_slave sees it high and raises core_reset_ack, which follows
   core_in_reset as seen through the synchronizer.
#. Once the core has left reset and sees core_reset_ack high, it lowers
   core_in_reset.
#. apb_slave sees it low and lowers core_reset_ack.

If the core is reset again before it has seen core_reset_ack fall, it keeps
core_in_reset low until the acknowledge has fallen and then raises it again,
so that every reset is seen in pclk.

Every request that apb_slave sends is answered by the core, and the answer
is decided at the clk_core edge at which the access takes effect or is
overtaken by the synchronous reset:

* An access that took effect before the synchronous reset overtook it
  completes with its normal answer, even when acknowledge rises after the
  pin has fallen. A read or a failed write takes effect when it is decoded, a
  register write at the edge that writes the register, and a bit-table access
  at the edge that writes the macro (bt_done high). Its effect is then
  undone by the reset like that of any earlier write, except a bit-table
  write, which stays, since the table is not reset.
* A request that the synchronous reset overtakes before its access took
  effect, and a request that arrives while the core counts as in reset
  (core_in_reset high, or a second reset waiting for core_reset_ack to
  fall), is answered at once with response_error set and changes nothing.

The bit-table macros' enables are gated by reset_n, a register output, so a
table write lands only at a clk_core edge and never after the edge that
decides its answer. The pin itself never reaches the macros, and a core reset
at any point of the cycle leaves every row as it was.

While pclk sees core_in_reset high, a transfer that has no request pending
completes with apb_pslverr at once, with no request. The core counts as being
in reset for the APB until pclk has seen its reset status fall, which is
about five pclk cycles after rst_core_n rises.

The core takes a request only while its acknowledge is low. A request that
was pending during the reset has been answered by then, so it is never
performed after the reset.

presetn
~~~~~~~

presetn lowers request from the first pclk edge at which reset_now_n is low,
and apb_pready and apb_pslverr fall with the pin. A request that the core has
already taken is completed in the core. Its acknowledge, if it has risen,
falls when the core sees request low, and the answer is discarded. After its reset apb_slave waits
until it sees acknowledge low before it takes a transfer, so the first
transfer after presetn succeeds.

This relies on the core finishing a taken access within about ten clk_core
cycles, which holds when a bit-table access completes within two cycles of a
lookup as the interface requires. presetn holds the slave in reset for at
least four pclk edges, in which the acknowledge of the abandoned request has
risen and fallen.

out_fifo
--------

out_fifo packs the bytes from the RS decoder into beats in clk_core and holds
up to 16 beats in flops. The first byte of each beat is in tdata bits 7:0.
Every beat except the last of a codeword has tkeep = 1111. The last beat has
tlast set and tkeep marking its bytes from bit 0, and its unused bytes are
zero. tuser holds the line in bits 3:0 and the uncorrectable flag in bit 4.

The write side writes a word and advances its 5-bit pointer in the same
clk_core edge. The pointers cross in Gray code, and the word is read by the
read side only after the synchronized write pointer covers it. The FIFO is
full when the write pointer equals the synchronized read pointer with its two
top bits inverted, and empty when the two pointers are equal.

Reset handshake
~~~~~~~~~~~~~~~

Each side keeps a 2-bit phase that the other side reads through a
synchronizer. The phases step in the order RUN (00), STOP (01), READY (11), GO
(10), so one bit changes at each step. A side moves the data only in RUN and
GO. Steps of one side, with the other side's phase as seen through the
synchronizer:

=========== ================================================== =========================
phase       leaves when                                        to
=========== ================================================== =========================
RUN         the other side is in STOP or READY                 STOP
STOP        the other side is in STOP or READY                 READY
READY       the other side is in READY or GO                   GO
GO          the other side is not in READY                     RUN
=========== ================================================== =========================

While a side's own reset_n is low, its phase steps to STOP (from GO through
RUN) and stays there. A side clears its pointer and holds its synchronizer of
the other side's pointer at zero while it is in READY, or in STOP while the
other side is in STOP or READY.

A reset of the clk_pkt side runs as follows (a reset of the clk_core side is
the same with the roles exchanged):

#. The clk_pkt side enters STOP two edges after rst_pkt_n falls. axis_out
   has already dropped byte_tvalid with the pin.
#. The clk_core side sees STOP, stops writing and enters STOP.
#. Each side sees the other in STOP, clears its pointer and its pointer
   synchronizer, and enters READY. The clk_pkt side does this only after its
   reset has ended.
#. Each side sees the other in READY, enters GO and resumes. Both pointers
   are zero by then and cannot change until a side resumes.
#. Each side sees the other leave READY and enters RUN.

A reset pulse of one cycle or less, even one that holds no clock edge, keeps
reset_n low for at least two edges, in which the phase reaches STOP. The phase then stays in STOP
until the other side has stopped, so a short pulse always reaches the other
side. No pointer changes by more than one Gray step while the other side
samples it, because a pointer is cleared only while the other side is stopped
and holds its synchronizer at zero.

Dropped codewords
~~~~~~~~~~~~~~~~~

When the clk_core side stops while a codeword is in progress (at least one of
its bytes has been taken), the partly packed beat is discarded and the rest
of the codeword is taken from the RS decoder and dropped, also after the side
resumes. lost_codeword pulses once, with the last byte of that codeword. The
next codeword waits (ob_ready low) until the side is in GO or RUN. Beats of
earlier codewords that were already in the FIFO when it was cleared are lost
without being counted.

Abort beat
~~~~~~~~~~

When the clk_pkt side leaves RUN because the clk_core side has stopped, and
its own reset is not asserted, it pulses abort_request. If the last beat that
axis_out has loaded did not have tlast set, axis_out sends that beat and then
one beat with tlast = 1, tuser[5] = 1, tuser[3:0] = the line of that
codeword, tkeep = 0 and tdata = 0. A codeword cut by rst_pkt_n gets no abort
beat, because axis_out itself is reset.

axis_out
--------

axis_out holds one beat in an output register. A beat is loaded when the
register is empty or its beat is taken in the same cycle, so byte_tdata,
byte_tkeep, byte_tlast and byte_tuser are stable while byte_tvalid is high
and byte_tready is low. byte_tvalid and beat_ready fall as soon as rst_pkt_n
falls.

vec_pipe
--------

vec_pipe is two banks of 320 flops on clk_vec with no reset. It has no
crossing.
