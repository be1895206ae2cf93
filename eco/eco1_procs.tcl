# free sites of every row, as {first last} site ranges, after the fillers
# are taken out; rows at one height are keyed by their y
proc build_site_map {} {
    set block [ord::get_db_block]
    set ::site_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::site_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] {}]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y rows} $::site_rows {
        set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        set rebuilt {}
        foreach row $rows {
            lassign $row xmin xmax spacing orient
            set free {}
            set cursor $xmin
            foreach span $spans {
                lassign $span left right
                if {$right <= $xmin || $left >= $xmax} continue
                if {$left > $cursor} {
                    lappend free [list $cursor $left]
                }
                set cursor [expr {max($cursor, $right)}]
            }
            if {$cursor < $xmax} {
                lappend free [list $cursor $xmax]
            }
            lappend rebuilt [list $xmin $xmax $spacing $orient $free]
        }
        dict set ::site_rows $y $rebuilt
    }
}

# total row area, in um2
proc standard_cell_region_area {} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    set height [expr {$::row_height * $unit}]
    dict for {y rows} $::site_rows {
        foreach row $rows {
            set area [expr {$area + ([lindex $row 1] - [lindex $row 0]) * $height}]
        }
    }
    return [expr {$area / $unit / $unit}]
}

proc inside_macro_halo {x y} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo $::macro_halo
        if {$x >= [$box xMin] / double($unit) - $halo && $x <= [$box xMax] / double($unit) + $halo
            && $y >= [$box yMin] / double($unit) - $halo && $y <= [$box yMax] / double($unit) + $halo} {
            return 1
        }
    }
    return 0
}

# Places a new cell in the free sites nearest to a point in um, searching
# rows outward from it, and takes those sites off the map.
proc place_near_point {name x y} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set target_x [expr {round($x * $unit) - $width / 2}]
    set target_y [expr {round($y * $unit)}]
    set by_distance {}
    foreach row_y [dict keys $::site_rows] {
        lappend by_distance [list [expr {abs($row_y - $target_y)}] $row_y]
    }
    set best {}
    set best_cost inf
    foreach pair [lsort -integer -index 0 $by_distance] {
        lassign $pair dy row_y
        if {$dy >= $best_cost} break
        set rows [dict get $::site_rows $row_y]
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] xmin xmax spacing orient free
            for {set position 0} {$position < [llength $free]} {incr position} {
                lassign [lindex $free $position] left right
                if {$right - $left < $width} continue
                set site [expr {$xmin + (($target_x - $xmin) / $spacing) * $spacing}]
                set site [expr {min(max($site, $left), $right - $width)}]
                set cost [expr {abs($site - $target_x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row_y $index $position $site $orient]
                }
            }
        }
    }
    if {$best eq {}} {
        error "no free sites left for $name"
    }
    lassign $best row_y index position site orient
    $inst setOrient $orient
    $inst setLocation $site $row_y
    $inst setPlacementStatus PLACED

    # split the span
    set rows [dict get $::site_rows $row_y]
    set free [lindex $rows $index 4]
    lassign [lindex $free $position] left right
    set pieces {}
    if {$site > $left} {
        lappend pieces [list $left $site]
    }
    if {$site + $width < $right} {
        lappend pieces [list [expr {$site + $width}] $right]
    }
    lset rows $index 4 [lreplace $free $position $position {*}$pieces]
    dict set ::site_rows $row_y $rows
}

proc place_near {name box} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    place_near_point $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}
