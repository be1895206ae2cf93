set design duxbury_fec
set platform /opt/orfs/flow/platforms/asap7

# grade: level and threshold voltages
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]
source flow/grade_$grade.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
# eight threads unless a run pins another count
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
set macro_masters {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $cell_vts {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
set slow_libs {}
foreach vt $cell_vts {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set fast_libs {}
foreach vt $cell_vts {
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
# The macros have a typical view only, which serves both corners.
foreach macro $macro_masters {
    lappend slow_libs $platform/lib/NLDM/$macro.lib
    lappend fast_libs $platform/lib/NLDM/$macro.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* DHL* DFFL* DFFASR*}

# floorplan
set target_utilization 0.53
set aspect_ratio 1.4
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Once the outline is frozen it is written here, in um; zero derives it from
# the netlist at the target utilization.
set core_width 168.0
set core_height 235.2

# regions, as shares of the core width
set west_share [expr {75.0 / 174}]
set centre_share [expr {65.0 / 174}]

# macros
set macro_halo 2.0
set min_row_width 14.0
set bit_table_gap 24.0
set deinterleave_channel 18.6
set survivor_spacing 4.0
set received_buffer_pattern *u_back.*
set codeword_buffer_pattern *u_rs.*
set codeword_buffer_y 40.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25


# pin sides, which the floorplan check reads; the pins themselves come from
# flow/pin_plan.csv
set west_pins {tone_* clk_core rst_core_n}
set north_pins {vec_in[*] clk_vec}
set south_pins {vec_out[*]}
set east_pins {byte_* apb_* clk_pkt rst_pkt_n pclk presetn scan_* test_mode}

# grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M5

# scan
set chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_patterns {*sync_first* *sync_second*}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_clock_port scan_clk
set scan_clock_buffer BUFx8_ASAP7_75t_L

# placement
set place_density 0.50
set west_units {u_front u_back}
set deinterleaver_units {u_deinterleaver}
set east_units {u_rs u_out_fifo u_axis u_apb u_apb_reset u_pkt_reset}
set channel_density 45
set unit_vote_fanout 24
set vector_north_flops {u_vec.stage_one*}
set vector_south_flops {u_vec.vec_out*}
set vector_band_height 8.0
set place_seed 7

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 50
set vector_clock_port clk_vec
set vector_clock_flops {u_vec.*}
set vector_insertion 300
set clock_pad_buffer BUFx2_ASAP7_75t_L
set skew_schedule flow/skew_schedule.csv

# repair
# Setup keeps a margin ahead of routing, which cost up to 10% of the period
# on the first trial routes.
set setup_margin 40
set routed_setup_margin 15
set hold_margin 5
set constant_ports {scan_en test_mode}

# fill and hand-off views
# each threshold voltage needs fillers of its own implant
set fill_cells {}
foreach vt $cell_vts {
    set suffix [dict get {RVT R LVT L SLVT SL} $vt]
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
set final_dir $build_dir/final

# scan clock
set scan_clock_leaf_buffer BUFx4_ASAP7_75t_L
set scan_clock_balance 8
set scan_clock_max_spread 30
