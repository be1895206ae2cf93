# slow-corner setup paths of a routed layout, in full, for
# scripts/path_classes.py
# env: ODB, REPORT, CLK_CORE_PERIOD; optional SPEF (else wires are estimated
# from the global routes where the database has them, or from placement),
# SLACK_MAX (ps), PATHS, and IDEAL_CLOCKS=1 for a layout without clock trees
source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
    }
}
# Before the tree, a propagated clock would count the unbuffered clock nets.
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $func_sdc
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set path_limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 100000}]
report_checks -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
    -slack_max $slack_max -fields {input_pins fanout slew} -digits 1 > $::env(REPORT)
report_tns
report_wns
