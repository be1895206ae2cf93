set previous_stage macros
source flow/open.tcl

# pins from the plan, so that both grades' abstracts put every pin where
# release 1.1 put it
set plan [open flow/pin_plan.csv]
set placed 0
while {[gets $plan line] >= 0} {
    if {[string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
}
close $plan

# every port of the netlist has a place in the plan
set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "pin plan: $placed pins placed, the netlist has $ports ports"
}

write_db $build_dir/pins.odb
