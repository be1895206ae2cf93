# worst and total slack of each capture clock; paths under a crossing bound
# carry no capture clock and are listed as crossings
proc report_slack_by_clock {stage} {
    foreach {check delay} {setup max hold min} {
        set worst [dict create]
        set total [dict create]
        foreach clock [all_clocks] {
            dict set worst [get_name $clock] inf
            dict set total [get_name $clock] 0
        }
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $path endpoint_clock]
            set clock [expr {$clock eq "" ? "crossings" : [get_name $clock]}]
            if {![dict exists $worst $clock]} {
                dict set worst $clock inf
                dict set total $clock 0
            }
            set slack [get_property $path slack]
            dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
            dict set total $clock [expr {[dict get $total $clock] + min($slack, 0)}]
        }
        dict for {clock slack} $worst {
            puts [format "%s %s %-9s wns %8.1f ps  tns %10.1f ps" $stage $check $clock $slack [dict get $total $clock]]
        }
    }
}

# SLVT cells, where the grade loads them, are barred from every repair but
# a last setup repair behind the clock tree, and that runs only where paths
# still fail after the repair with RVT and LVT cells
proc allow_fast_cells {allow} {
    if {"SLVT" ni $::cell_vts} return
    if {$allow} {
        unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
        set_dont_use $::dont_use
    } else {
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
}

proc repair_with_fast_cells {} {
    if {"SLVT" ni $::cell_vts} return
    set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts "setup ends failing before SLVT cells: $failing"
    if {!$failing} return
    allow_fast_cells 1
    repair_timing -setup -skip_pin_swap
    allow_fast_cells 0
}

# The timer takes extracted parasitics only through a SPEF file.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# A route that leaves markers stops the flow.
proc check_route {report} {
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        set markers [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    puts "router markers left: $markers"
    if {$markers} {
        error "detailed routing left $markers markers, listed in $report"
    }
}
