# Scan flip-flops in place of the plain ones, sourced in an OpenROAD session after the floorplan

set scan_db [ord::get_db]
set scan_block [ord::get_db_block]

# Flip-flops reached from a net through buffers and inverters only
proc scan_fed_flops {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match DFF* $master] || [string match SDFH* $master]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# Reset synchronizer
# Both stages of the top's synchronizer stay plain flip-flops. The first stage may go metastable and must not sit
# inside a chain, and a scan input on the second stage would add a fanout to the first, which the crossing check forbids.
set plain {}
foreach inst [$scan_block getInsts] {
    if {[string match *reset_sync* [$inst getName]]} {
        dict set plain [$inst getName] 1
    }
}
if {[$scan_block getName] eq "rob"} {
    set reset_port [$scan_block findBTerm rst_n]
    if {$reset_port ne "NULL"} {
        foreach first [scan_fed_flops [$reset_port getNet]] {
            dict set plain [$first getName] 1
            foreach second [scan_fed_flops [[$first findITerm QN] getNet]] {
                dict set plain [$second getName] 1
            }
        }
    }
}

# Scan enable and a temporary tie-low on SI
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap: the block has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $scan_block scan_en]
    $scan_enable_port connect $scan_enable_net
}
set tie_master [$scan_db findMaster TIELOx1_ASAP7_75t_R]
set tie_inst [odb::dbInst_create $scan_block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $scan_block scan_tie_low]
[$tie_inst findITerm L] connect $tie_net

# Swap
# dbInst swapMaster needs identical pins, so each flip-flop is rebuilt under its own name with SE and SI added.
set swapped 0
set kept {}
set other {}
foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
            lappend other "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    if {[dict exists $plain $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$scan_db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFH${drive}_ASAP7_75t_$vt for $name"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    [$scan_inst findITerm SI] connect $tie_net
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

if {[llength $other]} {
    error "scan_swap: [llength $other] flip-flops or latches have no scan twin: [lrange $other 0 9]"
}
puts "scan_swap: $swapped flip-flops swapped to SDFH, [llength $kept] kept plain: $kept"
