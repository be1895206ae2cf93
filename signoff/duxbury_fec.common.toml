# both grades: macros, scan, crossings and exceptions
# Each grade's configuration includes this file beside its own limits.

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan; the ports stand in the RTL with the outputs tied low"

# the specification's scan port budget: a fifth of the scan_clk period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_pkt_n", "presetn"]
reason = "each reset pin clears only the two capture stages of its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.core_reset_ack", "u_config.acknowledge", "u_config.core_in_reset", "u_out_fifo.write_phase", "u_out_fifo.read_phase"]
reason = "APB request and acknowledge levels, the core reset status and its acknowledge, and the Gray-coded phases of the output FIFO's reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_pointer_gray", "u_out_fifo.read_pointer_gray"]
gated_by = ["u_out_fifo.write_phase", "u_out_fifo.read_phase", "u_out_fifo.u_read_phase_sync.sync_second", "u_out_fifo.u_write_phase_sync.sync_second"]
reason = "Gray pointers of the output FIFO; the synchronizers are cleared only while both sides are stopped by the reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data"]
reason = "held stable from before the request rises until its acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_data", "u_config.response_error"]
reason = "set no later than the clk_core edge at which the acknowledge rises and held until the core sees the request fall; they have no reset, so neither reset changes them in between"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.storage"]
reason = "a FIFO word is read only after the write pointer that covers it has been synchronized"

[[crossing]]
scheme = "other"
modes = ["func"]
to = ["scan_out"]
from = ["*"]
reason = "the chain tails drive scan_out, which carries nothing while scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the domain changes of the scan chains"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned, so the two low bits are ignored"

[[retimed]]
registers = ["u_back.u_reslicer.*"]
reason = "synthesis moves the reslicer's slice and choice registers across the squaring; the equivalence check of the synthesized netlist against the RTL proves the block, and what these registers feed rests on the random runs"
