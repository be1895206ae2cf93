set previous_stage detail_route
set with_fast_corner 1
source flow/open.tcl

# both modes
# Scan shift has its own mode and scenes, so that hold repair also serves the
# chain heads behind scan_in. Each mode's constraints are read once its scenes
# and the parasitics are in place, since the port budgets count from the mean
# clock arrival in that mode.
set ::clock_tree_built 1
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
extract_for_timing $build_dir/eco_before.spef
proc read_modes {} {
    set_mode func
    read_sdc $::func_sdc
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::shift_sdc
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}
read_modes
report_slack_by_clock before_eco

# slew and load
# The scan enable and test mode nets are constant in both modes, so the timer
# leaves their slew out, but sign-off checks it. Their case analysis is lifted
# while the limits are counted and repaired, and read again afterwards.
# Slew is held to 290 ps, 10% under the library's limit of 320 ps, because
# the sign-off extraction read a few long nets up to 3 ps over it.
set_mode func
unset_case_analysis [get_ports $constant_ports]
foreach mode {func shift} {
    set_mode $mode
    set_max_transition 290 [current_design]
}
set_mode func
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
read_modes

# timing left on the extracted wires
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts "eco: $setup_misses setup, $hold_misses hold and $limit_misses slew, load or fanout misses"

# repair round
# Only the repaired nets are routed again, and the rest keep their wires.
# Each repair runs only for its own misses, since a setup repair without
# misses resizes for area and gives slack away.
if {$setup_misses || $hold_misses || $limit_misses} {
    global_route -start_incremental
    if {$limit_misses} {
        set_mode func
        unset_case_analysis [get_ports $constant_ports]
        repair_design
        read_modes
    }
    if {$setup_misses} {
        repair_timing -setup -skip_pin_swap
        repair_with_fast_cells
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    check_route $build_dir/eco_drc.rpt
}
write_db $build_dir/eco.odb

extract_for_timing $build_dir/eco.spef
read_modes
report_design_area
report_slack_by_clock eco
