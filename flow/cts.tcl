set previous_stage place_repair
set with_fast_corner 1
source flow/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers around them, and hold repair would pay for it. So
# their clock pins are taken off before the tree is built. Each macro then
# gets a leaf buffer of its own beside that of a nearby register on the
# same clock, so that it sees the same latency without loading that leaf.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        foreach sink [$net getITerms] {
            set other [$sink getInst]
            if {$other ne $inst && ![[$other getMaster] isBlock] && [$sink isInputSignal]} {
                lappend registers $sink
            }
        }
        lappend pins $iterm
        $iterm disconnect
    }
    if {[llength $pins]} {
        lappend macro_clocks $inst $pins $net $registers
    }
}

# trees
# The clock muxes are not copied, since every copy hangs on the select net
# from test_mode, whose slew then broke its limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones

# Each macro follows the nearest register whose clock arrives within 15 ps of
# the mean of its own clock net. A register near the root of a tree can be
# clocked far earlier than the rest, so the nearest one alone is not enough.
estimate_parasitics -placement
proc clock_latency {iterm} {
    get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
foreach {inst pins net registers} $macro_clocks {
    lassign [location_of [lindex $pins 0]] x y
    set candidates {}
    set total 0.0
    foreach sink $registers {
        lassign [location_of $sink] sink_x sink_y
        set latency [clock_latency $sink]
        set total [expr {$total + $latency}]
        lappend candidates [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $latency $sink]
    }
    set best ""
    if {[llength $candidates]} {
        set mean [expr {$total / [llength $candidates]}]
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance latency sink
            if {abs($latency - $mean) <= 15} {
                set best $sink
                break
            }
        }
    }
    set leaf_buffer ""
    if {$best ne ""} {
        foreach iterm [[$best getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set leaf_buffer [$iterm getInst]
            }
        }
    }
    if {$leaf_buffer eq ""} {
        set target [expr {$best eq "" ? $net : [$best getNet]}]
        foreach iterm $pins {
            $iterm connect $target
        }
        puts "macro clock [$inst getName] on [$target getName]"
        continue
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    foreach iterm $pins {
        $iterm connect $parent
    }
    set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
        -load_pins [lmap iterm $pins { string cat [$inst getName] / [[$iterm getMTerm] getName] }] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name macro_clock -net_name macro_clock]
    puts "macro clock [$inst getName] beside [$leaf_buffer getName] on [$parent getName]"
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean arrival at some sinks of a clock, midway between early and late, as
# the port budgets count it
proc clock_arrival {clock pins corner} {
    set arrivals [dict get [::clock_arrival::sinks $clock] $corner]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [dict get $arrivals [sta::find_pin $pin]]}]
    }
    expr {$total / [llength $pins]}
}

# Buffers go in front of a clock pin until the sinks behind it reach the
# target at the slow corner, less half a buffer.
proc pad_clock {clock load_pin sinks target name} {
    set arrival [clock_arrival $clock $sinks slow]
    set pads 0
    while {$arrival < $target - 10 && $pads < 40} {
        set pin [sta::find_pin $load_pin]
        set location [[[ord::get_db_block] findInst [get_name [$pin instance]]] getLocation]
        insert_buffer -buffer_cell $::clock_pad_buffer -load_pins [list $load_pin] \
            -location [lmap value $location { expr {$value / 1000.0} }] -buffer_name $name -net_name $name
        incr pads
        estimate_parasitics -placement
        set arrival [clock_arrival $clock $sinks slow]
    }
    puts [format "%s: %d pad buffers, %.1f ps at the slow corner, %.1f ps at the fast corner" \
        $name $pads $arrival [clock_arrival $clock $sinks fast]]
}

# skew schedule
# Each scheduled sink gets its planned slow-corner latency by buffers in front
# of its clock pin. Its offset from the clock's mean latency is held to
# 120 ps, and each corner's latency to 15 ps of its plan.
set schedule [open $skew_schedule]
gets $schedule
while {[gets $schedule line] >= 0} {
    lassign [split $line ,] clock pin planned_slow planned_fast
    set arrivals [dict get [::clock_arrival::sinks $clock] slow]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    if {abs($planned_slow - $mean) > 120} {
        error "skew schedule: $pin is planned [expr {$planned_slow - $mean}] ps from the mean of $clock"
    }
    pad_clock $clock $pin [list $pin] $planned_slow clock_schedule
    foreach corner {slow fast} planned [list $planned_slow $planned_fast] {
        set achieved [clock_arrival $clock [list $pin] $corner]
        if {abs($achieved - $planned) > 15} {
            error "skew schedule: $pin reaches $achieved ps at the $corner corner, planned $planned ps"
        }
    }
}
close $schedule

# vectoring clock padding
# clk_vec must reach the pass-through flops 300 ps after its port at the slow
# corner, like the neighbouring blocks. Buffers go between the port and its
# clock mux, so that scan_clk is not delayed with it.
set vector_sinks [lmap cell [get_cells $vector_clock_flops] { string cat [get_full_name $cell] /CLK }]
set mux_pin [lindex [[[$block findBTerm $vector_clock_port] getNet] getITerms] 0]
pad_clock $vector_clock_port [[$mux_pin getInst] getName]/[[$mux_pin getMTerm] getName] $vector_sinks $vector_insertion clk_vec_pad

# scan clock branches
source flow/scan_clock.tcl
detailed_placement

# scan chain order along the clock leaves
source flow/scan_reorder.tcl

# timing repair behind the trees
# The constraints are read again, so that the port budgets count from the
# mean clock arrival at the port registers.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_with_fast_cells
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY] * 1e-18}]
    }
}
set cell_area [expr {[rsz::design_area] - $macro_area}]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[rsz::design_area] - $macro_area - $cell_area}]
puts [format "hold repair: %.1f um2, %.2f%% of standard-cell area" [expr {$hold_area * 1e12}] [expr {100 * $hold_area / $cell_area}]]
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/cts.odb
