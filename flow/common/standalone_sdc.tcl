# Standalone constraints of a routed level for the chip team, one mode at one corner.
# Environment: TOP, MODE, CORNER, NETLIST, SPEF, SDC_OUT, SLACKS, STEP (write or check),
# LIBERTY_COPIES (the sign-off run's folder of library copies), and EXTRA_LEF and EXTRA_LIB
# (CORNER in the name is replaced) for the tile's views at the top.

set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_out $::env(SDC_OUT)
set start [clock seconds]
set_thread_count 4

# The kit's libraries, each replaced by the sign-off run's copy where it made one. Its copies
# of the sequential libraries have no enable condition on the clock gates' clock arcs: with
# that condition, a gate whose SE is held at 1 in shift passes no clock edge here, and its
# registers drop out of the mean clock arrival that the port budgets count from.
suppress_message STA 1212
rename read_liberty read_kit_liberty
proc read_liberty {path} {
    set copy [file join $::env(LIBERTY_COPIES) [string trimleft $path /]]
    read_kit_liberty [expr {[file exists $copy] ? $copy : $path}]
}
source flow/common/libraries.tcl
if {[info exists ::env(EXTRA_LEF)]} {
    foreach lef $::env(EXTRA_LEF) { read_lef $lef }
}
if {[info exists ::env(EXTRA_LIB)]} {
    foreach lib $::env(EXTRA_LIB) { read_liberty [string map [list CORNER $corner] $lib] }
}
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)

# Worst slack of every endpoint, setup and hold
proc endpoint_slacks {} {
    set slacks {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                         -unique_paths_to_endpoint] {
            dict set slacks [list $side [get_full_name [get_property $end endpoint]]] [get_property $end slack]
        }
    }
    return $slacks
}

# The written file, read alone, must give every endpoint the worst setup and hold slack that the
# mode's own constraints gave it in the first session
if {$::env(STEP) eq "check"} {
    read_sdc $sdc_out
    set expected {}
    set stream [open $::env(SLACKS)]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] side pin slack
        dict set expected [list $side $pin] $slack
    }
    close $stream

    set found [endpoint_slacks]
    set worst 0.0
    set missing {}
    dict for {key slack} $expected {
        if {![dict exists $found $key]} {
            lappend missing $key
            continue
        }
        set worst [expr {max($worst, abs([dict get $found $key] - $slack))}]
    }
    set extra [expr {[dict size $found] - [dict size $expected] + [llength $missing]}]
    puts [format "%s %s %s: %d endpoint slacks, largest difference %.4f ps, %d missing, %d extra (%d s)" \
              $top $mode $corner [dict size $expected] $worst [llength $missing] $extra [expr {[clock seconds] - $start}]]
    if {[llength $missing] || $extra || $worst > 0.01} {
        error "[file tail $sdc_out] does not give the constraints of the mode ([lrange $missing 0 4])"
    }
    exit
}

# The mode's own constraints, as sign-off reads them on the routed layout. They count the port
# budgets from the mean clock arrival at the registers through sign-off's helper, which the
# written file replaces by numbers.
set ::clock_tree_built 1
source constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]

set stream [open $::env(SLACKS) w]
dict for {key slack} [endpoint_slacks] {
    lassign $key side pin
    puts $stream "$side\t$pin\t$slack"
}
close $stream

# Early and late arrival of a clock at the register nearest its mean arrival, the reference
# that sign-off's helper gives the port budgets
set arrivals {}
proc arrival_of {clock} {
    global arrivals
    if {![dict exists $arrivals $clock]} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "$clock has no clock tree to count the port budgets from"
        }
        set pin [lindex $words $at+1]
        dict set arrivals $clock [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                                      [get_full_name $pin]]
    }
    return [dict get $arrivals $clock]
}

# The writer runs the mode's constraints again in an interpreter of its own, in which every SDC
# command prints itself, with the comment block above its line and its objects as queries.
set writer [interp create]
$writer alias arrival_of arrival_of
$writer eval {
    set queries {}
    set lines {}
    set printed {}
    set files {}

    rename source read_script
    proc source {file} {
        # Only the project's constraints are read. The other file is sign-off's helper, whose
        # at_mean_arrival is replaced below.
        if {[string match *constraints/* $file]} {
            uplevel #0 [list read_script $file]
        }
    }

    proc query {args} {
        global queries
        lappend queries $args
        return "@query[expr {[llength $queries] - 1}]"
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_registers all_clocks} {
        interp alias {} $command {} query $command
    }

    proc names_text {names} {
        if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} {
            return [lindex $names 0]
        }
        return "{[join $names { }]}"
    }

    proc query_text {words} {
        set text [lindex $words 0]
        foreach word [lrange $words 1 end] {
            append text " " [expr {[string match -* $word] ? $word : [names_text $word]}]
        }
        return "\[$text\]"
    }

    # A word of a command: objects as their queries (several port queries as one), anything
    # else as written
    proc word_text {word} {
        global queries
        if {[regexp {^(\s*@query\d+)+\s*$} $word]} {
            set parts [lmap token $word { lindex $queries [string range $token 6 end] }]
            if {[llength $parts] == 1} {
                return [query_text [lindex $parts 0]]
            }
            if {[lsort -unique [lmap part $parts { expr {[lindex $part 0] eq "get_ports" && [llength $part] == 2} }]] eq "1"} {
                return [query_text [list get_ports [concat {*}[lmap part $parts { lindex $part 1 }]]]]
            }
            return "\[concat [join [lmap part $parts { query_text $part }]]\]"
        }
        if {[regexp {^[-A-Za-z0-9_.]+$} $word]} {
            return $word
        }
        return [list $word]
    }

    # The comment block that heads the statement at a line, walking up over the statement's
    # own lines and those of its group
    proc heading {file line} {
        global files
        if {![dict exists $files $file]} {
            set stream [open $file]
            dict set files $file [split [read $stream] \n]
            close $stream
        }
        set text [dict get $files $file]
        set index [expr {$line - 2}]
        while {$index >= 0 && ![string match #* [string trim [lindex $text $index]]]} {
            if {[string trim [lindex $text $index]] eq ""} {
                return {}
            }
            incr index -1
        }
        set last $index
        while {$index >= 0 && [string match #* [string trim [lindex $text $index]]]} {
            incr index -1
        }
        return [list "$file:[expr {$index + 1}]" [lmap comment [lrange $text $index+1 $last] { string trim $comment }]]
    }

    proc emit {command args} {
        global lines printed
        for {set level [info frame]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [string match *constraints/* [dict get $frame file]]} {
                lassign [heading [dict get $frame file] [dict get $frame line]] key block
                if {$key ne "" && $key ni $printed} {
                    lappend printed $key
                    lappend lines "" {*}$block
                }
                break
            }
        }
        lappend lines [join [concat $command [lmap word $args { word_text $word }]]]
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                     set_propagated_clock set_clock_groups set_case_analysis set_load set_driving_cell set_drive
                     set_input_transition set_timing_derate set_false_path set_max_delay set_min_delay
                     set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
                     group_path} {
        interp alias {} $command {} emit $command
    }
    proc unknown {command args} {
        error "$command is no SDC command that the writer knows"
    }

    proc at_mean_arrival {clock} {
        list -clock $clock -mean_arrival_of $clock
    }

    # A budget that counts from the mean arrival gets the arrival added to an input delay and
    # taken from an output delay: the timer takes the late arrival for setup and the early one
    # for hold. Without -max or -min the two are written apart.
    proc budget {command words} {
        set at [lsearch -exact $words -mean_arrival_of]
        if {$at < 0} {
            emit $command {*}$words
            return
        }
        lassign [arrival_of [lindex $words $at+1]] early late
        set words [lreplace $words $at $at+1]
        set flags {}
        set values {}
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {$word in {-clock -reference_pin}} {
                lappend flags $word [lindex $words [incr index]]
            } elseif {[string match -* $word] && ![string is double -strict $word]} {
                lappend flags $word
            } else {
                lappend values $word
            }
        }
        lassign $values delay objects
        set sides [lmap side {max min} { if {"-$side" in $flags} { set side } else continue }]
        if {![llength $sides]} {
            set sides {max min}
        }
        set flags [lmap flag $flags { if {$flag in {-max -min}} continue; set flag }]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        foreach side $sides {
            set shift [expr {$side eq "max" ? $late : $early}]
            emit $command {*}$flags -$side [format %.3f [expr {$delay + $sign * $shift}]] $objects
        }
    }
    proc set_input_delay {args} {
        budget set_input_delay $args
    }
    proc set_output_delay {args} {
        budget set_output_delay $args
    }
}
$writer eval [list read_script constraints/${top}_$mode.sdc]

set stream [open $sdc_out w]
puts $stream "# $top, mode $mode, corner $corner: constraints of the routed block (ps, fF), standalone"
puts $stream "#"
puts $stream "# Written from constraints/${top}_$mode.sdc. Its port budgets count from the mean clock arrival"
puts $stream "# at the block's registers. Here they count from the clock pin, with this corner's arrival at"
puts $stream "# the register nearest that mean added to each input delay and taken from each output delay"
puts $stream "# (the late arrival for setup, the early one for hold):"
dict for {clock times} $arrivals {
    lassign $times early late pin
    puts $stream [format "#   %s: %.3f ps early, %.3f ps late, at %s" $clock $early $late $pin]
}
puts $stream "# These hold for this corner only."
puts $stream [join [$writer eval {set lines}] \n]
puts $stream ""
puts $stream "# Routed block: clocks propagated through the tree"
puts $stream "set_propagated_clock \[all_clocks\]"
close $stream
interp delete $writer
puts "wrote $sdc_out ([expr {[clock seconds] - $start}] s)"
