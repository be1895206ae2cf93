source flow/settings.tcl
source flow/procs.tcl
source eco/eco1_procs.tcl

set base_dir $::env(BASE_DIR)
set_thread_count $thread_count
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $base_dir/final.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
allow_fast_cells 0
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# the objects that the patch edits, found in the start netlist
source $build_dir/eco1_objects.tcl

remove_fillers
set start_cells [$block getInsts]
set start_nets [$block getNets]
puts "eco1: [llength $start_cells] start cells without the fillers"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
build_site_map

# ID release term
# Each read-data bit takes the ID decode ANDed with the read load into its
# next state. The load (DECODE of a read to a valid address) keeps the term
# off writes and idle cycles, in which the register loads zero or holds. The
# term is made once, so that the load net, which is on clk_core's near-critical
# paths of the read mux, gets one more pin, and the copy of the load with the
# most slack at the start is used.
set db [ord::get_db]
proc new_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    return [odb::dbInst_create $::block $cell $name]
}

read_spef -corner slow $base_dir/final/$design.slow.spef
read_spef -corner fast $base_dir/final/$design.fast.spef
set load_net {}
set load_slack -inf
foreach candidate $eco_load_nets {
    lassign $candidate name polarity
    set path [lindex [find_timing_paths -path_delay max -through [get_nets $name]] 0]
    set slack [get_property $path slack]
    puts [format "eco1: read load %s (%s) at %.1f ps" $name [expr {$polarity ? "true" : "complement"}] $slack]
    if {$slack > $load_slack} {
        set load_slack $slack
        lassign $candidate load_net load_polarity
    }
}
set decode_net {}
foreach candidate $eco_decode_nets {
    if {[lindex $candidate 1] == $load_polarity} {
        set decode_net [lindex $candidate 0]
        break
    }
}
if {$decode_net eq {}} {
    error "no copy of the ID decode of the load's polarity"
}
puts "eco1: term from decode $decode_net and load $load_net"

# true inputs take an AND, complemented ones a NOR
set term [new_cell eco1_id_term [expr {$load_polarity ? "AND2x2_ASAP7_75t_R" : "NOR2x1_ASAP7_75t_R"}]]
set term_net [odb::dbNet_create $block eco1_id_term_out]
[$term findITerm A] connect [$block findNet $decode_net]
[$term findITerm B] connect [$block findNet $load_net]
[$term findITerm Y] connect $term_net
set touched_nets [list $decode_net $load_net [$term_net getName]]
set flops {}
foreach register $eco_bits {
    lappend flops [$block findInst $register]
}

foreach register $eco_bits flop $flops {
    if {$flop eq "NULL"} {
        error "register $register is not in the start layout"
    }
    regexp {response_data\[(\d+)\]} $register -> bit
    set data [$flop findITerm D]
    set next_state [$data getNet]
    set gate [new_cell eco1_id_bit$bit OR2x2_ASAP7_75t_R]
    set output [odb::dbNet_create $block eco1_id_bit${bit}_next]
    $data disconnect
    [$gate findITerm A] connect $next_state
    [$gate findITerm B] connect $term_net
    [$gate findITerm Y] connect $output
    $data connect $output
    place_near [$gate getName] [$flop getBBox]
    lappend touched_nets [$next_state getName] [$output getName]
}

# the term gate at the middle of the three registers
set x 0
set y 0
foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $flops]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $flops]}]
}
set unit [$block getDbUnitsPerMicron]
place_near_point eco1_id_term [expr {$x / $unit}] [expr {$y / $unit}]

# spare groups
# Groups stand on a square grid over the standard-cell rows, at a pitch that
# gives them about 1% of the standard-cell area. Each group's tie cells tie
# its inputs, low or high as eco/spare_group.csv gives, and outputs are left
# open.
set spare_share 0.01
set spare_group {}
set file [open eco/spare_group.csv]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
    lappend spare_group {*}[split $line ,]
}
close $file
set group_area 0.0
foreach {kind master count tie} $spare_group {
    set cell [$db findMaster $master]
    set group_area [expr {$group_area + $count * [$cell getWidth] * [$cell getHeight]}]
}
set group_area [expr {$group_area / $unit / $unit}]
set cell_area 0.0
foreach inst $start_cells {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set cell_area [expr {$cell_area / $unit / $unit}]
set group_target [expr {round($spare_share * $cell_area / $group_area)}]
set region_area [standard_cell_region_area]
set pitch [expr {sqrt($region_area / $group_target)}]
puts [format "eco1: standard cells %.1f um2, group %.3f um2, %d groups wanted in %.0f um2 of rows, pitch %.2f um" \
    $cell_area $group_area $group_target $region_area $pitch]

set core [$block getCoreArea]
set group 0
for {set y [expr {[$core yMin] / double($unit) + $pitch / 2}]} {$y < [$core yMax] / double($unit)} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] / double($unit) + $pitch / 2}]} {$x < [$core xMax] / double($unit)} {set x [expr {$x + $pitch}]} {
        if {[inside_macro_halo $x $y]} continue
        set prefix [format "spare_%03d" $group]
        set tie_nets [dict create low [odb::dbNet_create $block ${prefix}_low] high [odb::dbNet_create $block ${prefix}_high]]
        foreach {kind master count tie} $spare_group {
            for {set index 0} {$index < $count} {incr index} {
                set name ${prefix}_$kind[expr {$count > 1 ? "_$index" : ""}]
                set inst [new_cell $name $master]
                foreach term [$inst getITerms] {
                    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
                    if {[$term isInputSignal]} {
                        $term connect [dict get $tie_nets $tie]
                    } elseif {$kind in {tielo tiehi}} {
                        $term connect [dict get $tie_nets [expr {$kind eq "tielo" ? "low" : "high"}]]
                    }
                }
                place_near_point $name $x $y
                if {$kind ne "flop"} {
                    $inst setDoNotTouch 1
                }
            }
        }
        incr group
    }
}
puts "eco1: $group spare groups"

# slew and load of the new nets
# The term net spans the three registers, up to 160 um apart. Only new cells
# may be sized or buffered, so every start cell and net is held with
# dont_touch while the repair runs on the placement's wire estimate, and let
# go after it. The slew margin is the flow's.
estimate_parasitics -placement
set_max_transition 290 [current_design]
set held_cells [lmap inst $start_cells {$inst isDoNotTouch}]
set held_nets [lmap net $start_nets {$net isDoNotTouch}]
foreach inst $start_cells {
    $inst setDoNotTouch 1
}
foreach net $start_nets {
    $net setDoNotTouch 1
}
repair_design
foreach inst $start_cells flag $held_cells {
    $inst setDoNotTouch $flag
}
foreach net $start_nets flag $held_nets {
    $net setDoNotTouch $flag
}

# legalize the new cells alone
set held {}
set places {}
foreach inst $start_cells {
    lappend held [$inst getPlacementStatus]
    lappend places [$inst getLocation]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_cells status $held place $places {
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $place} {
        error "start cell [$inst getName] moved from $place to [$inst getLocation]"
    }
}
check_placement
puts "eco1: [expr {[llength [$block getInsts]] - [llength $start_cells]}] cells added"

# incremental route of the changed nets
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build_dir/eco1_congestion.rpt -verbose
write_db $build_dir/eco1_place.odb

detailed_route -output_drc $build_dir/eco1_drc.rpt -verbose 1
check_route $build_dir/eco1_drc.rpt

# The kit has no antenna rules, so the check finds nothing to repair.
repair_antennas
check_antennas

filler_placement $fill_cells
check_placement
global_connect

# timing of the new paths
extract_for_timing $build_dir/eco1.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_slack_by_clock before_repair

# setup repair of the new gates alone
# A gate on a failing path takes the next faster threshold voltage that the
# grade loads. The flavours share one footprint and pin shapes, so the
# routing stays as it is.
set eco_gates [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] eco1_id_*]
foreach name $eco_gates {
    set inst [$block findInst $name]
    foreach vt [lrange $cell_vts 1 end] {
        set path [lindex [find_timing_paths -path_delay max -through [get_pins $name/Y]] 0]
        set slack [get_property $path slack]
        if {$slack >= 0} break
        set suffix [dict get {LVT L SLVT SL} $vt]
        set faster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$suffix]
        puts [format "eco1: %s at %.1f ps, now %s" $name $slack $faster]
        $inst swapMaster [$db findMaster $faster]
    }
}
write_db $build_dir/fill.odb

report_design_area
report_slack_by_clock eco1
foreach register $eco_bits {
    report_checks -path_delay max -to $register/D -format full_clock_expanded
    report_checks -path_delay min -to $register/D -corner fast -format full_clock_expanded
}
foreach gate $eco_gates {
    foreach pin {A B} {
        report_checks -path_delay max -through $gate/$pin -corner slow
        report_checks -path_delay min -through $gate/$pin -corner fast
    }
}
