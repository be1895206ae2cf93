set previous_stage place
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# clock domains
# Each scan flop's clock is traced back through buffers, inverters and clock
# gates to its clock mux, whose functional input names the domain.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc domain_of {net} {
    global domain_cache
    if {[info exists domain_cache($net)]} { return $domain_cache($net) }
    set domain unknown
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set domain [[lindex $bterms 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master_name [[$inst getMaster] getName]
            switch -glob $master_name {
                ICG* { set domain [domain_of [[$inst findITerm CLK] getNet]] }
                AO22* { set domain [domain_of [[$inst findITerm A1] getNet]] }
                BUF* - INV* - CKINV* - HB* { set domain [domain_of [[$inst findITerm A] getNet]] }
            }
        }
    }
    set domain_cache($net) $domain
    return $domain
}

# serpentine order over horizontal bands, so that a run of flops stays local
set band_height [expr {[$core dy] / 8.0}]
proc location_key {inst} {
    global band_height core
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    if {$band % 2} { set x [expr {-$x}] }
    list $band $x $y
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [domain_of [[$inst findITerm CLK] getNet]]
    dict lappend flops $domain [list {*}[location_key $inst] [$inst getName]]
}
dict for {domain list} $flops {
    puts "scan domain $domain: [llength $list] flops"
}
if {[dict exists $flops unknown]} {
    error "scan stitch: [llength [dict get $flops unknown]] flops have no traced clock"
}

# chains
# The whole order is cut into equal chains, with a lockup latch at each domain
# change. pclk and clk_pkt stand on either side of clk_vec, so that no chain
# passes between clk_vec and clk_core, which share no path.
if {[dict exists $flops clk_vec] && ![dict exists $flops pclk]} {
    error "scan stitch: no pclk flops to keep clk_vec apart from clk_core"
}
set order {}
foreach domain {clk_core pclk clk_vec clk_pkt} {
    if {![dict exists $flops $domain]} continue
    # by band, then x, then y, since each sort keeps the order of the one before
    foreach entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 -real [dict get $flops $domain]]]] {
        lappend order [list $domain [lindex $entry 3]]
    }
    dict unset flops $domain
}
if {[dict size $flops]} {
    error "scan stitch: no place in the chain order for [dict keys $flops]"
}
set size [llength $order]
set chain_lists {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_lists [lrange $order [expr {$chain * $size / $chain_count}] [expr {($chain + 1) * $size / $chain_count - 1}]]
}

# chain ends
# The sign-off crossing check follows a crossing's source to its
# synchronizer, and a chain that ends on such a flop, or on a synchronizer's
# first stage, gives it a path to scan_out. So each chain ends on a flop whose
# output and data input stay in its own domain, swapped in from the end of
# the chain's last segment.
proc flop_domain {inst} {
    if {![regexp {^(SDFH|DFFH|DFFL|DFFASRH|DHL|DLL)} [[$inst getMaster] getName]]} { return "" }
    domain_of [[$inst findITerm CLK] getNet]
}

# A crossing's source may reach its synchronizer through gates, such as the
# clear of a Gray pointer's synchronizer, so every gate is followed.
proc other_domain_loads {net domain depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_domain [flop_domain $load]
        if {$load_domain ne "" && $load_domain ne $domain} { return 1 }
        if {$depth > 0 && $load_domain eq "" && ![[$load getMaster] isBlock]} {
            foreach output [$load getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[other_domain_loads [$output getNet] $domain [expr {$depth - 1}]]} { return 1 }
            }
        }
    }
    return 0
}

proc crosses_domains {inst domain} {
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [other_domain_loads [$output getNet] $domain 8]} { return 1 }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { return 0 }
    set driver [driver_of $data]
    if {$driver eq "NULL"} { return 0 }
    set source_domain [flop_domain [$driver getInst]]
    expr {$source_domain ne "" && $source_domain ne $domain}
}

set ended_chains {}
foreach members $chain_lists {
    set last [expr {[llength $members] - 1}]
    lassign [lindex $members $last] domain name
    if {[crosses_domains [$block findInst $name] $domain]} {
        set swapped 0
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            lassign [lindex $members $index] other_domain other_name
            if {$other_domain ne $domain} break
            if {![crosses_domains [$block findInst $other_name] $domain]} {
                set entry [lindex $members $index]
                lset members $index [lindex $members $last]
                lset members $last $entry
                puts "scan chain end: $other_name in place of $name"
                set swapped 1
                break
            }
        }
        if {!$swapped} {
            error "scan stitch: no flop of $domain to end a chain in place of $name"
        }
    }
    lappend ended_chains $members
}
set chain_lists $ended_chains

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst target} {
    lassign [$target getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $scan_buffer]
set latches 0
set new_nets 0
set chain 0
foreach members $chain_lists {
    set previous_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set previous_domain ""
    set previous_inst NULL
    foreach member $members {
        lassign $member domain name
        set inst [$block findInst $name]
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
            [$latch findITerm Q] connect $previous_net
            place_beside $latch $inst
            incr latches
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [net_of [$inst findITerm QN] scan_chain_net_[incr new_nets]]
        set previous_domain $domain
        set previous_inst $inst
    }

    # The port was tied low until now. Its tie and port buffer are replaced by
    # a buffer from the chain's last flop.
    set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set tie_driver [driver_of $port_net]
    if {$tie_driver ne "NULL"} {
        $tie_driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    place_beside $buffer $previous_inst
    puts "scan chain $chain: [llength $members] flops"
    incr chain
}

# remove ties and port buffers left with no load
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match TIE* $master_name] && ![string match BUF* $master_name]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
global_connect

puts "scan stitch: $chain chains, $latches lockup latches"
write_db $build_dir/scan_stitch.odb
