# functional mode, times in ps and loads in fF

# clk_core period of the grade, from the mode's variables
# The 800 MHz grade sets 1250 and the 1.0 GHz grade 1000. Every clk_core
# bound below follows from it.
if {![info exists ::env(CLK_CORE_PERIOD)]} {
    error "CLK_CORE_PERIOD (clk_core period in ps) is not set"
}
set core_period $::env(CLK_CORE_PERIOD)
set packet_period 1250
set core_packet_bound [expr {min($core_period, $packet_period)}]

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_vec -period 1000 [get_ports clk_vec]
create_clock -name clk_pkt -period $packet_period [get_ports clk_pkt]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# test_mode low makes every clock mux pass its functional clock
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]
# the tester clock is idle in this mode
set_case_analysis 0 [get_ports scan_clk]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# tone input
set tone_inputs [get_ports {tone_valid tone_data[*] tone_line[*] tone_pair[*] tone_last}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 500 $tone_inputs
set_input_delay {*}$core_outside -min 0 $tone_inputs
set_output_delay {*}$core_outside -max 500 [get_ports tone_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tone_ready]

# byte output
set packet_outside [at_mean_arrival clk_pkt]
set byte_outputs [get_ports {byte_tvalid byte_tdata[*] byte_tkeep[*] byte_tlast byte_tuser[*]}]
set_input_delay {*}$packet_outside -max 550 [get_ports byte_tready]
set_input_delay {*}$packet_outside -min 0 [get_ports byte_tready]
set_output_delay {*}$packet_outside -max 550 $byte_outputs
set_output_delay {*}$packet_outside -min 0 $byte_outputs

# apb
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# vectoring bus
set vector_outside [at_mean_arrival clk_vec]
set_input_delay {*}$vector_outside -max 450 [get_ports {vec_in[*]}]
set_input_delay {*}$vector_outside -min 0 [get_ports {vec_in[*]}]
set_output_delay {*}$vector_outside -max 500 [get_ports {vec_out[*]}]
set_output_delay {*}$vector_outside -min 0 [get_ports {vec_out[*]}]

# resets
# The reset pins are asynchronous. Each is bounded to one period of its domain
# from the pin to the clear of its synchronizer and to the port gates behind it.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_pkt [get_ports rst_pkt_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $packet_period -ignore_clock_latency -from [get_ports rst_pkt_n]
set_false_path -hold -from [get_ports rst_pkt_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan ports
# scan_in reaches only the scan inputs at the chain heads and scan_out comes
# from the chain tails, both unused while scan_en is low. They keep a bound of
# one clk_vec period, since the chains start and end in every domain.
set_input_delay 0 -clock clk_core [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay 0 -clock clk_core [get_ports {scan_out[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# apb handshake
# The request crosses with its address and data held until it is acknowledged,
# so the synchronizer and the held words need only one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# The response and its read data are held until pclk acknowledges them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# output fifo
# Gray pointers and the reset handshake cross through synchronizers, and each
# word is read only after its pointer has arrived. The bound is the shorter of
# the two periods, so the pointer bits arrive within a cycle of the faster side.
set_max_delay $core_packet_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_max_delay $core_packet_bound -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_core]

# scan lockup latches
if {[llength [get_pins -quiet scan_lockup_*/Q]]} {
    # Lockup latches stand where a chain passes from clk_core to pclk, from
    # pclk to clk_vec and from clk_vec to clk_pkt, so no chain joins clk_vec
    # and clk_core. A latch feeds only the scan input of the next flop, which
    # scan_en low ignores. The path still joins two asynchronous domains, so it
    # keeps a bound of one clk_vec period like the other crossings.
    set_max_delay 1000 -ignore_clock_latency -through [get_pins scan_lockup_*/Q]
    set_false_path -hold -through [get_pins scan_lockup_*/Q]
}
