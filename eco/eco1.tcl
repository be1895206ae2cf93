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
puts "eco1: [llength $start_cells] start cells without the fillers"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
build_site_map

# ID release term
# Each read-data bit takes the ID decode ANDed with the read load into its
# next state. The load (DECODE of a read to a valid address) keeps the term
# off writes and idle cycles, in which the register loads zero or holds.
set db [ord::get_db]
set touched_nets {}
proc new_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    return [odb::dbInst_create $::block $cell $name]
}

foreach signal {decode load} {
    set net [$block findNet [set eco_${signal}_net]]
    if {$net eq "NULL"} {
        error "net [set eco_${signal}_net] of the $signal is not in the start layout"
    }
    if {![set eco_${signal}_polarity]} {
        set inverter [new_cell eco1_id_${signal}_inverter INVx1_ASAP7_75t_R]
        set output [odb::dbNet_create $block eco1_id_${signal}]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $output
        place_near [$inverter getName] [[net_driver $net] getBBox]
        lappend touched_nets [$net getName]
        set net $output
    }
    set ${signal}_term $net
    lappend touched_nets [$net getName]
}

foreach register $eco_bits {
    set flop [$block findInst $register]
    if {$flop eq "NULL"} {
        error "register $register is not in the start layout"
    }
    regexp {response_data\[(\d+)\]} $register -> bit
    set data [$flop findITerm D]
    set next_state [$data getNet]
    set gate [new_cell eco1_id_bit$bit AO21x1_ASAP7_75t_R]
    set output [odb::dbNet_create $block eco1_id_bit${bit}_next]
    $data disconnect
    [$gate findITerm B] connect $next_state
    [$gate findITerm A1] connect $decode_term
    [$gate findITerm A2] connect $load_term
    [$gate findITerm Y] connect $output
    $data connect $output
    place_near [$gate getName] [$flop getBBox]
    lappend touched_nets [$next_state getName] [$output getName]
}

# spare groups
# Groups stand on a square grid over the standard-cell rows, at a pitch that
# gives them about 1% of the standard-cell area. Each group's tie-low cell
# ties every input, and outputs are left open.
set spare_share 0.01
set spare_group {}
set file [open eco/spare_group.csv]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
    lappend spare_group {*}[split $line ,]
}
close $file
set group_area 0.0
foreach {kind master count} $spare_group {
    set cell [$db findMaster $master]
    set group_area [expr {$group_area + $count * [$cell getWidth] * [$cell getHeight]}]
}
set unit [$block getDbUnitsPerMicron]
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
        set low [odb::dbNet_create $block ${prefix}_low]
        foreach {kind master count} $spare_group {
            for {set index 0} {$index < $count} {incr index} {
                set name ${prefix}_$kind[expr {$count > 1 ? "_$index" : ""}]
                set inst [new_cell $name $master]
                foreach term [$inst getITerms] {
                    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
                    if {[$term isInputSignal] || $kind eq "tielo"} {
                        $term connect $low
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
write_db $build_dir/fill.odb

# timing of the new paths
extract_for_timing $build_dir/eco1.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_design_area
report_slack_by_clock eco1
foreach register $eco_bits {
    report_checks -path_delay max -to $register/D -format full_clock_expanded
    report_checks -path_delay min -to $register/D -corner fast -format full_clock_expanded
}
foreach gate [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] eco1_id_*] {
    foreach pin {A1 A2 B} {
        report_checks -path_delay max -through $gate/$pin -corner slow
        report_checks -path_delay min -through $gate/$pin -corner fast
    }
}
