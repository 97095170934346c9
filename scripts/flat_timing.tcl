#!/bin/sh
# Flat timing of rob from the sign-off outputs of its three levels \
exec env ROB_TIMING_ARGS="$*" sta -no_init -no_splash -exit "$0"

set root [file normalize [file join [file dirname [info script]] ..]]
set platform_libs /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLOW_HOME)]} {
    set platform_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
set corner_codes {slow SS typical TT fast FF}
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_release}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc step {name} {
    puts "[clock format [clock seconds] -format %H:%M:%S] $name"
}

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Rows of words as lines with aligned columns
proc format_table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach word $row {
            set width [string length $word]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set lines {}
    foreach row $rows {
        set words {}
        foreach word $row width [lrange $widths 0 [llength $row]-1] {
            lappend words [format %-*s $width $word]
        }
        lappend lines [string trimright [join $words "  "]]
    }
    return $lines
}

# Options

proc parse_options {defaults} {
    set options {}
    dict for {key value} $defaults {
        dict set options $key [expr {$key in {bank release top out} ? [file join $::root $value] : $value}]
    }
    set words {}
    if {[info exists ::env(ROB_TIMING_ARGS)]} {
        set words $::env(ROB_TIMING_ARGS)
    }
    while {[llength $words]} {
        set words [lassign $words word]
        set key [string range $word 2 end]
        if {$word eq "--strict"} {
            dict set options strict 1
        } elseif {[string match --* $word] && [dict exists $options $key] && [llength $words]} {
            set words [lassign $words value]
            if {$key in {bank release top out extra}} {
                set value [file normalize $value]
            } elseif {$key in {modes corners}} {
                set value [split $value ,]
            }
            dict set options $key $value
        } else {
            fail "unknown option or missing value: $word (options: --[join [dict keys $defaults] { --}] --strict)"
        }
    }

    foreach corner [dict get $options corners] {
        if {![dict exists $::corner_codes $corner]} {
            fail "unknown corner $corner (slow, typical or fast)"
        }
    }
    return $options
}

# Inputs of every level and corner, all listed before failing

proc check_inputs {folders corners} {
    set missing {}
    dict for {level folder} $folders {
        set files [list $folder/layout/final.v]
        foreach corner $corners {
            lappend files $folder/parasitics/[dict get $::corner_codes $corner].spef
        }
        foreach file $files {
            if {![file readable $file]} {
                lappend missing "$level: $file"
            }
        }
        if {[file isdirectory $folder/parasitics]} {
            set found [glob -nocomplain -tails -directory $folder/parasitics *.spef]
            if {[llength $found] && [llength $missing]} {
                puts "$level parasitics hold: [lsort $found]"
            }
        }
    }
    if {[llength $missing]} {
        fail "missing inputs:\n  [join $missing "\n  "]"
    }
}

# Run-time copies of the kit's sequential Liberty files. A clock gate whose enable or scan enable is held at 1 would
# pass no rising edge, because the condition on its falling-only arc disables the default arc, so we drop that
# condition as sign-off does.
proc prepare_liberty {folder corners} {
    file mkdir $folder
    foreach corner $corners {
        set code [dict get $::corner_codes $corner]
        foreach vt {RVT LVT SLVT} {
            set name asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
            set channel [open $::platform_libs/$name]
            set text [read $channel]
            close $channel
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set channel [open $folder/$name w]
            puts -nonewline $channel $text
            close $channel
        }
    }
}

proc read_corner_liberty {corner liberty_folder} {
    set code [dict get $::corner_codes $corner]
    suppress_msg 1212
    foreach vt {RVT LVT SLVT} {
        read_liberty $::platform_libs/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $::platform_libs/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        read_liberty $::platform_libs/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $::platform_libs/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $liberty_folder/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    # The SRAM has a typical view only, which serves every corner under the 10% derate set below
    read_liberty $::platform_libs/fakeregfile_128x64.lib
}

# Netlists and parasitics

# Messages that a script prints, echoed to the log as well
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        append text "\nError: $result"
    }
    return $text
}

proc link_netlists {netlists top} {
    set messages [captured {
        foreach netlist $netlists {
            if {![read_verilog $netlist]} {
                error "read_verilog failed on $netlist"
            }
        }
        if {![link_design -no_black_boxes $top]} {
            error "link_design $top failed"
        }
    }]
    if {[regexp -line {^(Error|Warning).*} $messages line]} {
        fail "the netlists do not link: $line"
    }
}

# Sign-off swaps the SPEF divider to | when a flat layout has slashes in its names, so we read it back the same way
proc read_parasitics {spef {path ""}} {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $channel
    set arguments [expr {$path eq "" ? {} : [list -path $path]}]
    set messages [captured {
        sta::set_path_divider $divider
        set status [read_spef {*}$arguments $spef]
        sta::set_path_divider /
        if {!$status} {
            error "read_spef returned failure"
        }
    }]
    if {[regexp -line {^(Error|Warning).*} $messages line]} {
        fail "[file tail [file dirname [file dirname $spef]]]/[file tail $spef] does not read cleanly: $line"
    }
}

proc read_all_parasitics {spefs} {
    foreach {spef path} $spefs {
        read_parasitics $spef $path
    }
}

# An unannotated driver fails unless nothing loads it (CTS dummy loads, unused SRAM outputs)
proc check_annotation {report_file} {
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set channel [open $report_file w]
    puts -nonewline $channel $text
    close $channel

    set section ""
    set unloaded 0
    set bad {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
            set section [expr {$partial eq "" ? "whole" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} {
            continue
        }
        if {$section eq "partial"} {
            lappend bad "$name (partly annotated)"
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend bad "$name (not found in the netlist)"
            continue
        }
        set loaded 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} {
                    set loaded 1
                }
            }
            $edges finish
        }
        if {$loaded} {
            lappend bad $name
        } else {
            incr unloaded
        }
    }
    puts "annotation: [llength $bad] loaded nets without parasitics, $unloaded unloaded drivers skipped"
    if {[llength $bad]} {
        puts "loaded nets without parasitics:\n  [join $bad "\n  "]"
        fail "[llength $bad] loaded nets carry no parasitics, such as [join [lrange $bad 0 2] {, }]"
    }
}

# Constraints

# The SDC is sourced from the repository root with the variables that sign-off sets, then checked for patterns that
# matched nothing and for registers that no clock reaches.
proc read_constraints {sdc mode corner} {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) [dict get $::corner_codes $corner]
    set ::env(SIGNOFF_ROLE) $corner
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
    set ::SIGNOFF_ROLE $corner
    set ::clock_tree_built 1

    set here [pwd]
    cd $::root
    set messages [captured {uplevel #0 [list source $sdc]}]
    cd $here
    if {[regexp -line -nocase {^(.*(not found|no match|matches nothing).*|Error.*)$} $messages line]} {
        fail "[file tail $sdc] in mode $mode: $line"
    }
    if {![llength [all_clocks]]} {
        fail "[file tail $sdc] in mode $mode defines no clock"
    }

    # The partitions' SDCs carry the SRAM's 10% derate, and the top's has no SRAM of its own
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    set report [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]
    if {[regexp -line {^.*(unclocked|unconstrained).*$} $report line]} {
        fail "[file tail $sdc] in mode $mode leaves registers unclocked or endpoints unconstrained: $line"
    }
}

# The flat design at one corner, timed in one mode from the top's SDC
proc load_flat {options mode corner folder} {
    set code [dict get $::corner_codes $corner]
    step "liberty"
    read_corner_liberty $corner [dict get $options out]/liberty
    link_netlists [list [dict get $options bank]/layout/final.v [dict get $options release]/layout/final.v \
        [dict get $options top]/layout/final.v] rob
    puts "linked: [llength [get_cells -hierarchical *]] instances"

    set spefs [list [dict get $options top]/parasitics/$code.spef ""]
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        lappend spefs [dict get $options bank]/parasitics/$code.spef $bank
    }
    lappend spefs [dict get $options release]/parasitics/$code.spef u_release
    step "parasitics"
    read_all_parasitics $spefs
    check_annotation $folder/annotation.txt

    step "constraints"
    read_constraints constraints/rob.sdc $mode $corner

    # Nets keep the reduced load they had when the SDC first asked for arrivals, so the SPEF is read again
    step "parasitics again"
    read_all_parasitics $spefs
}

# Hierarchy

# The partition instance that holds a pin, or top for the top's own cells and ports
proc region {pin} {
    if {[$pin is_top_level_port]} {
        return top
    }
    set instance [$pin instance]
    set top [sta::top_instance]
    while {[set parent [$instance parent]] ne $top} {
        set instance $parent
    }
    set name [get_full_name $instance]
    return [expr {$name in $::partitions ? $name : "top"}]
}

# Sessions, two at a time with two threads each. A session reports its own failure on a FAIL line of its log.

set jobs 2
set threads 2

proc run_sessions {script scenes out} {
    set running 0
    set failures {}
    foreach scene [concat $scenes [lrepeat $::jobs ""]] {
        if {$running == $::jobs || $scene eq ""} {
            if {!$running} {
                continue
            }
            vwait ::session_ended
            incr running -1
            lassign $::session_ended ended status log seconds
            set channel [open $log]
            set text [read $channel]
            close $channel
            set reason ""
            if {$status || ![regexp -line {^scene done} $text]} {
                if {![regexp -line {^FAIL: .*$} $text reason]} {
                    set reason "FAIL: session ended early, see $log"
                }
                lappend failures "$ended: $reason"
            }
            puts [format "%-28s %4d s  %s" $ended $seconds [expr {$reason ne "" ? $reason : "done"}]]
        }
        if {$scene eq ""} {
            continue
        }
        set log $out/[join $scene /]/sta.log
        file delete -force [file dirname $log]
        file mkdir [file dirname $log]
        set channel [open |[list env ROB_TIMING_SCENE=$scene sta -no_init -no_splash -threads $::threads -exit $script 2>@1]]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list session_output $channel [open $log w] $scene $log [clock seconds]]
        incr running
    }
    return $failures
}

proc session_output {channel log_channel scene log started} {
    puts -nonewline $log_channel [read $channel]
    if {![eof $channel]} {
        return
    }
    close $log_channel
    fconfigure $channel -blocking 1
    set status [catch {close $channel}]
    set ::session_ended [list $scene $status $log [expr {[clock seconds] - $started}]]
}

# clock_report.tcl shares the procs above
if {[info exists ::timing_procs_only]} {
    return
}

set defaults {bank build/signoff/rob_bank release build/signoff/rob_release top build/signoff/rob
    out build/checks/flat_timing modes {func shift} corners {slow typical fast}}

# One mode and corner

proc report_scene {mode corner folder} {
    file mkdir $folder

    # Slack and failing endpoints
    step "reports"
    set row [list flat $mode $corner]
    foreach side {max min} {
        set worst [sta::worst_slack_cmd $side]
        set total [sta::total_negative_slack_cmd $side]
        set failing [sta::endpoint_violation_count $side]
        lappend row [picoseconds $worst] [picoseconds $total] $failing
    }

    # Worst paths
    set options {-format full_clock_expanded -fields {cap slew fanout hier} -digits 1}
    sta::parse_report_path_options report_checks options full 0
    foreach side {max min} file {setup.rpt hold.rpt} {
        set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        sta::redirect_file_begin $folder/$file
        sta::report_path_ends [lrange $ends 0 9]
        sta::redirect_file_end
    }

    # Worst paths across a partition boundary, which all pass a partition's own pins
    step "paths across boundaries"
    set boundary_pins [get_pins -of_objects [get_cells $::partitions]]
    set crossing_table {}
    foreach side {max min} check {setup hold} {
        set ends [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack]
        set ends [lrange $ends 0 9]
        foreach end $ends {
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            lappend crossing_table [list $check [picoseconds [$end slack]] [region $start] [region $finish] \
                [get_full_name $start] [get_full_name $finish]]
        }
        lappend row [expr {[llength $ends] ? [picoseconds [[lindex $ends 0] slack]] : "none"}]
        sta::redirect_file_begin $folder/crossing_$check.rpt
        sta::report_path_ends $ends
        sta::redirect_file_end
    }
    set channel [open $folder/crossing.txt w]
    puts $channel [join [format_table [linsert $crossing_table 0 {check slack_ps from to startpoint endpoint}]] \n]
    close $channel

    set channel [open $folder/summary.tsv w]
    puts $channel [join $row \t]
    close $channel
}

# A session started with ROB_TIMING_SCENE times that one mode and corner
if {[info exists ::env(ROB_TIMING_SCENE)]} {
    set options [parse_options $defaults]
    lassign $::env(ROB_TIMING_SCENE) mode corner
    set folder [dict get $options out]/$mode/$corner
    set started [clock seconds]
    file mkdir $folder
    load_flat $options $mode $corner $folder
    report_scene $mode $corner $folder
    puts "scene done in [expr {[clock seconds] - $started}] s"
    exit 0
}

# Every mode and corner

set options [parse_options $defaults]
set out [dict get $options out]
file delete $out/summary.txt $out/excerpt.txt
check_inputs [dict filter $options key bank release top] [dict get $options corners]
file mkdir $out
prepare_liberty $out/liberty [dict get $options corners]

set scenes {}
foreach mode [dict get $options modes] {
    foreach corner [dict get $options corners] {
        lappend scenes [list $mode $corner]
    }
}
set failures [run_sessions [file normalize [info script]] $scenes $out]

# Summary

set header {level mode corner setup_worst_ps setup_tns_ps setup_failing hold_worst_ps hold_tns_ps hold_failing
    crossing_setup_ps crossing_hold_ps}
set rows {}
set misses {}
foreach mode [dict get $options modes] {
    foreach corner [dict get $options corners] {
        set file $out/$mode/$corner/summary.tsv
        if {![file exists $file]} {
            continue
        }
        set channel [open $file]
        set row [split [string trim [read $channel]] \t]
        close $channel
        lappend rows $row
        lassign $row level - - setup_worst - setup_failing hold_worst - hold_failing
        if {$setup_worst < 0} {
            lappend misses "MISS: $mode $corner setup [format %.1f $setup_worst] ps at $setup_failing endpoints"
        }
        if {$hold_worst < 0} {
            lappend misses "MISS: $mode $corner hold [format %.1f $hold_worst] ps at $hold_failing endpoints"
        }
    }
}

set lines [format_table [linsert $rows 0 $header]]
lappend lines "" "inputs: [dict get $options bank], [dict get $options release], [dict get $options top]"
foreach line [concat $misses $failures] {
    lappend lines $line
}
set verdict [expr {[llength $failures] ? "FAIL" : ([llength $misses] ? "MISS" : "PASS")}]
lappend lines "flat timing: $verdict"

set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel

# Excerpt for a run record: the table and the worst boundary paths
set excerpt [lrange $lines 0 [llength $rows]]
foreach mode [dict get $options modes] {
    foreach corner [dict get $options corners] {
        set file $out/$mode/$corner/crossing.txt
        if {[file exists $file]} {
            set channel [open $file]
            set crossing [split [string trim [read $channel]] \n]
            close $channel
            set setup [lsearch -all -inline -regexp $crossing {^setup }]
            set hold [lsearch -all -inline -regexp $crossing {^hold }]
            lappend excerpt "" "$mode $corner, worst paths across a boundary:" [lindex $crossing 0] \
                {*}[lrange $setup 0 1] {*}[lrange $hold 0 1]
        }
    }
}
set channel [open $out/excerpt.txt w]
puts $channel [join $excerpt \n]
close $channel

puts [join $lines \n]
if {$verdict eq "FAIL" || ($verdict eq "MISS" && [dict exists $options strict])} {
    exit 1
}
exit 0
