# slow-corner setup paths of a routed layout, in full, for
# scripts/path_classes.py
# env: ODB, REPORT, CLK_CORE_PERIOD; optional SPEF (else wires are estimated
# from the global routes where the database has them, or from placement),
# SLACK_MAX (ps) and PATHS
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
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set path_limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 100000}]
report_checks -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
    -slack_max $slack_max -fields {input_pins fanout slew} -digits 1 > $::env(REPORT)
report_tns
report_wns
