# worst clk_core setup slack at SS of each path class of a routed layout
# env: ODB, SPEF, CLK_CORE_PERIOD
source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set acs_metrics [get_cells -hierarchical u_front.trellis_acs.path_metric*]
set branch_metrics [get_cells -hierarchical u_front.subset_metrics.branch_metrics*]
set traceback_states [get_cells -hierarchical u_back.u_traceback.*_state*]
set survivor_banks [get_cells -hierarchical u_back.u_survivor.g_bank*.u_ram.u_macro]
set tone_ports [get_ports {tone_valid tone_data[*] tone_line[*] tone_pair[*] tone_last}]
set table_macros [get_cells -hierarchical u_front.table_lookup.table_ram*.ram.u_macro]
set received_macro [get_cells -hierarchical u_back.u_received_buffer.u_ram.u_macro]
set codeword_macro [get_cells -hierarchical u_rs.u_buffer.u_macro]
set deinterleaver_macros [get_cells -hierarchical u_deinterleaver.g_ram*.u_ram.u_macro]

# each class by its ends; a class with no path fails the query
set classes [list \
    "ACS loop" [list -from $acs_metrics -to $acs_metrics] \
    "branch metrics into the ACS" [list -from $branch_metrics -to $acs_metrics] \
    "traceback" [list -to $traceback_states] \
    "into the survivor banks" [list -to $survivor_banks] \
    "tone input into the bit-table address" [list -from $tone_ports -to $table_macros] \
    "bit-table reads" [list -from $table_macros] \
    "received-buffer reads" [list -from $received_macro] \
    "into the received buffer" [list -to $received_macro] \
    "codeword-buffer reads" [list -from $codeword_macro] \
    "into the codeword buffer" [list -to $codeword_macro] \
    "deinterleaver reads" [list -from $deinterleaver_macros] \
    "into the deinterleaver macros" [list -to $deinterleaver_macros]]

set missing 0
foreach {name ends} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$ends]
    if {[llength $paths] == 0} {
        puts [format "CLASS %-40s no path" $name]
        incr missing
        continue
    }
    set path [lindex $paths 0]
    puts [format "CLASS %-40s %8.1f ps  %s -> %s" $name [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$missing} {
    error "$missing classes had no path"
}
