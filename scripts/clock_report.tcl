#!/bin/sh
# Clock insertion delay and skew of every level and across the partition boundaries \
exec env ROB_TIMING_ARGS="$*" sta -no_init -no_splash -exit "$0"

set timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set defaults {bank build/signoff/rob_bank release build/signoff/rob_release top build/signoff/rob
    out build/checks/clock corners {slow typical fast} limit 30 extra ""}
set level_inputs {rob_bank bank rob_release release}

# Arrival of the active clock edge at a clock pin, midway between early and late as /opt/signoff/sdc.tcl takes it,
# so that the 5% derate cancels. Empty when no propagated clock reaches the pin.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge 1]
    if {![dict size $arrivals]} {
        return ""
    }
    return [lindex [dict values [lindex [dict values $arrivals] 0]] 0]
}

# Register and SRAM clock pins with their arrivals, as {pin seconds}
proc register_clock_pins {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            dict set found $pin $arrival
        }
    }
    return $found
}

proc sram_clock_pins {} {
    set found {}
    foreach instance [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
        foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
            set arrival [clock_arrival $pin]
            if {$arrival ne ""} {
                dict set found $pin $arrival
            }
        }
    }
    return $found
}

# Count, minimum, mean and maximum in ps, and the spread
proc statistics {values} {
    if {![llength $values]} {
        return {0 - - - -}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [picoseconds $low] [picoseconds $mean] [picoseconds $high] \
        [picoseconds [expr {$high - $low}]]]
}

proc read_rows {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set rows [lmap line [split [string trim [read $channel]] \n] {split $line \t}]
    close $channel
    return $rows
}

proc write_rows {file rows} {
    set channel [open $file w]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

# Capture clock pin of an endpoint, from its setup or hold check
proc capture_pin {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {setup hold}} {
                $edges finish
                return [$edge from_pin]
            }
        }
        $edges finish
    }
    return ""
}

# One partition alone, with its own SDC

proc level_scene {level corner options folder} {
    set code [dict get $::corner_codes $corner]
    set input [dict get $options [dict get $::level_inputs $level]]
    read_corner_liberty $corner [dict get $options out]/liberty
    link_netlists [list $input/layout/final.v] $level
    read_parasitics $input/parasitics/$code.spef
    check_annotation $folder/annotation.txt
    read_constraints constraints/$level.sdc func $corner
    read_parasitics $input/parasitics/$code.spef

    # The vertices hold arrivals only once the timer has run
    sta::worst_slack_cmd max
    set registers [register_clock_pins]
    set srams [sram_clock_pins]
    set row [list $level $corner {*}[statistics [dict values $registers]] {*}[statistics [dict values $srams]]]
    lappend row [lindex [statistics [concat [dict values $registers] [dict values $srams]]] end]
    write_rows $folder/levels.tsv [list $row]
}

# The flat design: insertion by partition, and launch against capture arrival for every register pair that a path
# through a partition's pins connects

proc flat_scene {corner options folder} {
    load_flat $options func $corner $folder
    if {[dict get $options extra] ne ""} {
        puts "extra constraints: [dict get $options extra]"
        source [dict get $options extra]
    }

    # Insertion by region. The vertices hold arrivals only once the timer has run.
    step "insertion"
    sta::worst_slack_cmd max
    set registers [register_clock_pins]
    set srams [sram_clock_pins]
    set register_values {}
    set sram_values {}
    dict for {pin arrival} $registers {
        dict lappend register_values [region $pin] $arrival
    }
    dict for {pin arrival} $srams {
        dict lappend sram_values [region $pin] $arrival
    }
    set rows {}
    foreach region [concat top $::partitions] {
        set own_registers [expr {[dict exists $register_values $region] ? [dict get $register_values $region] : {}}]
        set own_srams [expr {[dict exists $sram_values $region] ? [dict get $sram_values $region] : {}}]
        set row [list [expr {$region eq "top" ? "rob" : $region}] $corner {*}[statistics $own_registers] \
            {*}[statistics $own_srams]]
        lappend row [lindex [statistics [concat $own_registers $own_srams]] end]
        lappend rows $row
    }
    write_rows $folder/regions.tsv $rows

    # Register pairs joined through each partition pin, from the timer's graph with case analysis applied
    step "boundary pairs"
    set clocked [dict merge $registers $srams]
    set pairs {}
    set boundaries {}
    foreach pin [get_pins -of_objects [get_cells $::partitions]] {
        set launches {}
        foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
            if {[dict exists $clocked $start]} {
                lappend launches $start
            }
        }
        if {![llength $launches]} {
            continue
        }
        foreach finish [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled] {
            set capture [capture_pin $finish]
            if {$capture eq ""} {
                continue
            }
            if {![dict exists $clocked $capture]} {
                set arrival [clock_arrival $capture]
                if {$arrival eq ""} {
                    continue
                }
                dict set clocked $capture $arrival
            }
            foreach launch $launches {
                if {[dict exists $pairs "$launch $capture"]} {
                    continue
                }
                dict set pairs "$launch $capture" 1
                set boundary "[region $launch] [region $capture]"
                set difference [expr {[dict get $clocked $launch] - [dict get $clocked $capture]}]
                if {![dict exists $boundaries $boundary]} {
                    dict set boundaries $boundary [list 0 $difference $difference 0 "" ""]
                }
                lassign [dict get $boundaries $boundary] count low high worst worst_launch worst_capture
                incr count
                set low [expr {min($low, $difference)}]
                set high [expr {max($high, $difference)}]
                if {abs($difference) >= abs($worst)} {
                    set worst $difference
                    set worst_launch [get_full_name $launch]
                    set worst_capture [get_full_name $capture]
                }
                dict set boundaries $boundary [list $count $low $high $worst $worst_launch $worst_capture]
            }
        }
    }
    set rows {}
    dict for {boundary values} $boundaries {
        lassign $values count low high worst worst_launch worst_capture
        lappend rows [list {*}$boundary $corner $count [picoseconds $low] [picoseconds $high] [picoseconds $worst] \
            $worst_launch $worst_capture]
    }
    write_rows $folder/boundaries.tsv [lsort -dictionary $rows]
}

# A session started with ROB_TIMING_SCENE measures that one level and corner, rob being the flat design
if {[info exists ::env(ROB_TIMING_SCENE)]} {
    set options [parse_options $defaults]
    lassign $::env(ROB_TIMING_SCENE) level corner
    set folder [dict get $options out]/$level/$corner
    set started [clock seconds]
    file mkdir $folder
    if {$level eq "rob"} {
        flat_scene $corner $options $folder
    } else {
        level_scene $level $corner $options $folder
    }
    puts "scene done in [expr {[clock seconds] - $started}] s"
    exit 0
}

# Every level and corner

set options [parse_options $defaults]
set out [dict get $options out]
file delete $out/summary.txt $out/excerpt.txt
set limit [dict get $options limit]
set corners [dict get $options corners]
check_inputs [dict filter $options key bank release top] $corners
if {[dict get $options extra] ne "" && ![file readable [dict get $options extra]]} {
    fail "missing input: [dict get $options extra]"
}
file mkdir $out
prepare_liberty $out/liberty $corners

set scenes {}
foreach level {rob rob_bank rob_release} {
    foreach corner $corners {
        lappend scenes [list $level $corner]
    }
}
set failures [run_sessions [file normalize [info script]] $scenes $out]

# Summary

set level_rows {}
set region_rows {}
set boundary_rows {}
foreach corner $corners {
    foreach level {rob_bank rob_release} {
        lappend level_rows {*}[read_rows $out/$level/$corner/levels.tsv]
    }
    foreach row [read_rows $out/rob/$corner/regions.tsv] {
        if {[lindex $row 0] eq "rob"} {
            lappend level_rows $row
        } else {
            lappend region_rows $row
        }
    }
    lappend boundary_rows {*}[read_rows $out/rob/$corner/boundaries.tsv]
}

# Every direction that the floorplan has, listed even where no register pair was found
set expected {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend expected [list $bank top] [list top $bank] [list $bank u_release] [list u_release $bank]
}
lappend expected {u_release top} {top u_release}

set misses {}
set boundary_table {}
foreach corner $corners {
    set found {}
    foreach row $boundary_rows {
        if {[lindex $row 2] eq $corner} {
            dict set found [lrange $row 0 1] $row
        }
    }
    foreach boundary [lsort -unique [concat $expected [dict keys $found]]] {
        if {![dict exists $found $boundary]} {
            lappend boundary_table [list {*}$boundary $corner 0 - - - none]
            continue
        }
        lassign [dict get $found $boundary] from to - count low high worst launch capture
        set result met
        if {abs($worst) > $limit} {
            set result MISS
            lappend misses "MISS: $from to $to at $corner, [format %.1f $worst] ps between $launch and $capture"
        }
        lappend boundary_table [list $from $to $corner $count $low $high $worst $result]
    }
}

set insertion_header {level corner registers min_ps mean_ps max_ps skew_ps sram_pins sram_min_ps sram_mean_ps
    sram_max_ps sram_spread_ps skew_all_ps}
set lines [list "Clock insertion delay, mode func. Partitions alone with their own SDC, the top's registers in the flat design."]
lappend lines {*}[format_table [linsert $level_rows 0 $insertion_header]] ""
lappend lines "Insertion delay of each partition's registers in the flat design, from the core_clk port of rob."
lappend lines {*}[format_table [linsert $region_rows 0 [lreplace $insertion_header 0 0 instance]]] ""
lappend lines "Launch minus capture clock arrival over register pairs across a boundary, limit $limit ps."
lappend lines {*}[format_table [linsert $boundary_table 0 {from to corner pairs min_ps max_ps worst_ps result}]] ""
if {![llength $boundary_rows] && ![llength $failures]} {
    lappend failures "FAIL: no register pair was found across a partition boundary"
}
lappend lines "inputs: [dict get $options bank], [dict get $options release], [dict get $options top]"
if {[dict get $options extra] ne ""} {
    lappend lines "extra constraints in the flat design: [dict get $options extra]"
}
lappend lines {*}$misses {*}$failures
set verdict [expr {[llength $failures] ? "FAIL" : ([llength $misses] ? "MISS" : "PASS")}]
lappend lines "clock report: $verdict"

set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel

puts [join $lines \n]
if {$verdict eq "FAIL" || ($verdict eq "MISS" && [dict exists $options strict])} {
    exit 1
}
exit 0
