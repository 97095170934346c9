# Scan chains by location, sourced in an OpenROAD session after global placement

set chain_block [ord::get_db_block]
set chain_level [$chain_block getName]

# Own chains of each level, and the top's chains that pass through a partition (chain, instance, partition chain)
set through {}
switch $chain_level {
    rob_bank {
        set own_chains {0 1 2}
    }
    rob_release {
        set own_chains {0 1 2 3 4 5 6 7}
    }
    rob {
        set own_chains {20 21 22 23}
        for {set bank 0} {$bank < 4} {incr bank} {
            for {set k 0} {$k < 3} {incr k} {
                lappend through [expr {3 * $bank + $k}] u_bank$bank $k
            }
        }
        for {set k 0} {$k < 8} {incr k} {
            lappend through [expr {12 + $k}] u_release $k
        }
    }
    default {
        error "scan_stitch: no chain plan for block $chain_level"
    }
}

# Net behind an input port, past a single port buffer if the flow added one
proc scan_port_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$port getBlock] [$port getName]]
        if {$net eq "NULL"} {
            error "scan_stitch: net [$port getName] exists apart from its port"
        }
        $port connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst getFirstOutput] getNet]
        }
    }
    return $net
}

# Point an output port, or its port buffer, at a new net and drop what drove it before
proc scan_drive_port {port net} {
    set old [$port getNet]
    set driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
    if {$driver ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 1
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        if {$old eq $net} {
            return
        }
        $input disconnect
        $input connect $net
    } else {
        if {$old eq $net} {
            return
        }
        if {$old ne "NULL"} {
            $port disconnect
        }
        $port connect $net
    }
    scan_prune $old
}

# Remove a net that drives nothing, with the tie cell or buffer that drove it
proc scan_prune {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {[$net getITermCount] > ($driver ne "NULL")} {
            return
        }
        set next "NULL"
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(TIE|BUF)} $master]} {
                return
            }
            if {[string match BUF* $master]} {
                set next [[$inst findITerm A] getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc scan_output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

proc scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine order over the placement
# Stripe height sqrt(3 W H / n) minimizes the length of a serpentine through n spread points.
set flops {}
foreach inst [$chain_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count < [llength $own_chains]} {
    error "scan_stitch: $flop_count scan flip-flops for [llength $own_chains] chains"
}
set core [$chain_block getCoreArea]
set row_height [[[lindex [$chain_block getRows] 0] getSite] getHeight]
set stripe [expr {max($row_height, int(sqrt(3.0 * [$core dx] * [$core dy] / $flop_count)))}]
set keyed {}
foreach inst $flops {
    lassign [scan_center $inst] x y
    set band [expr {($y - [$core yMin]) / $stripe}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
}

# Balanced segments, each given to the chain whose ports lie nearest its ends
set chain_count [llength $own_chains]
set segments {}
for {set s 0} {$s < $chain_count} {incr s} {
    set first [expr {$s * $flop_count / $chain_count}]
    set last [expr {($s + 1) * $flop_count / $chain_count - 1}]
    lappend segments [lrange $ordered $first $last]
}
set chains {}
foreach chain $own_chains {
    set in_at [scan_center [$chain_block findBTerm [format {scan_in[%d]} $chain]]]
    set out_at [scan_center [$chain_block findBTerm [format {scan_out[%d]} $chain]]]
    set best ""
    for {set s 0} {$s < [llength $segments]} {incr s} {
        set segment [lindex $segments $s]
        foreach reverse {0 1} {
            set run [expr {$reverse ? [lreverse $segment] : $segment}]
            set cost [expr {[scan_distance $in_at [scan_center [lindex $run 0]]]
                            + [scan_distance [scan_center [lindex $run end]] $out_at]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $s $run]
            }
        }
    }
    lassign $best cost s run
    set segments [lreplace $segments $s $s]
    dict set chains $chain $run
}

# Chain ends
# A chain must not end on the first stage of a reset synchronizer, whose output may be metastable.
dict for {chain run} $chains {
    if {[string match *reset_sync* [[lindex $run end] getName]] && [llength $run] > 1} {
        dict set chains $chain [lreplace $run end-1 end [lindex $run end] [lindex $run end-1]]
    }
}

# Stitch
# SDFH has only QN, so every link inverts and a chain of n flip-flops inverts its data n times.
dict for {chain run} $chains {
    set net [scan_port_net [$chain_block findBTerm [format {scan_in[%d]} $chain]]]
    foreach inst $run {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [scan_output_net $inst]
    }
    scan_drive_port [$chain_block findBTerm [format {scan_out[%d]} $chain]] $net
}

# Top chains through the partitions
foreach {chain instance k} $through {
    set partition [$chain_block findInst $instance]
    if {$partition eq "NULL"} {
        error "scan_stitch: no instance $instance for chain $chain"
    }
    set input [$partition findITerm [format {scan_in[%d]} $k]]
    set net [scan_port_net [$chain_block findBTerm [format {scan_in[%d]} $chain]]]
    if {[$input getNet] ne $net} {
        set old [$input getNet]
        $input disconnect
        $input connect $net
        scan_prune $old
    }
    set output [$partition findITerm [format {scan_out[%d]} $k]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $chain_block "${instance}_scan_out_$k"]
        $output connect $net
    }
    scan_drive_port [$chain_block findBTerm [format {scan_out[%d]} $chain]] $net
}

set tie [$chain_block findNet scan_tie_low]
if {$tie ne "NULL"} {
    if {[$tie getITermCount] > 1} {
        error "scan_stitch: [expr {[$tie getITermCount] - 1}] scan inputs are still tied low"
    }
    scan_prune $tie
}

# Chain list and lengths
set chain_folder [pwd]
if {[info exists ::env(ROB_WORK)]} {
    set chain_folder $::env(ROB_WORK)
}
set chain_file [file join $chain_folder scan_chains.txt]

# Pass-through chains take their length from the partition's chain list in the neighbouring build folder, if there is one
set passing {}
foreach {chain instance k} $through {
    dict set passing $chain [list - -]
    set partition_file [file join [file dirname $chain_folder] [[[$chain_block findInst $instance] getMaster] getName] scan_chains.txt]
    if {![file exists $partition_file]} {
        continue
    }
    set partition_channel [open $partition_file r]
    foreach line [split [read $partition_channel] "\n"] {
        if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inverting (\d+)} $line -> local count parity] && $local == $k} {
            dict set passing $chain [list $count $parity]
        }
    }
    close $partition_channel
}

set channel [open $chain_file w]
puts $channel "# chain N ports length inverting; then position and instance, whose QN holds scan_in inverted position times"
set lengths {}
dict for {chain run} $chains {
    set length [llength $run]
    lappend lengths $length
    puts $channel [format {chain %d scan_in[%d] scan_out[%d] length %d inverting %d} $chain $chain $chain $length [expr {$length % 2}]]
    set position 0
    foreach inst $run {
        puts $channel "  [incr position] [$inst getName]"
    }
}
foreach {chain instance k} $through {
    lassign [dict get $passing $chain] length inverting
    puts $channel [format {chain %d scan_in[%d] scan_out[%d] length %s inverting %s through %s %d} $chain $chain $chain $length $inverting $instance $k]
}
close $channel

puts "scan_stitch: $chain_level has [llength $own_chains] chains of its own over $flop_count flip-flops, written to $chain_file"
puts [format "%-6s %-8s %-10s %s" chain length inverting through]
dict for {chain run} $chains {
    puts [format "%-6d %-8d %-10d" $chain [llength $run] [expr {[llength $run] % 2}]]
}
foreach {chain instance k} $through {
    lassign [dict get $passing $chain] length inverting
    puts [format "%-6d %-8s %-10s %s" $chain $length $inverting "$instance chain $k"]
}
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
puts [format "scan_stitch: longest and shortest chain differ by %.1f%%" $spread]
if {$spread > 10.0} {
    error "scan_stitch: chains differ by more than 10%"
}
