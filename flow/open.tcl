source flow/settings.tcl
source flow/procs.tcl

set_thread_count $thread_count
# Stages from the clock tree on time hold at the fast corner too.
if {[info exists with_fast_corner]} {
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

if {[info exists previous_stage]} {
    read_db $build_dir/$previous_stage.odb
    read_sdc $func_sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use
    allow_fast_cells 0
}
