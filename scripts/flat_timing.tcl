# Flat timing of gsd_cluster with its eight gsd_tile copies, one corner and mode a session (OpenSTA)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "Error: $text"
    exit 1
}

proc need {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what $path is missing or empty"
    }
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# Placed level: netlist and estimated parasitics from its DEF
# This part runs in OpenROAD, once a level, ahead of the flat session in OpenSTA. OpenROAD
# flattens a hierarchical netlist on reading, so it can't take parasitics at the tile pins.
if {[info exists ::env(EXPORT_DEF)]} {
    set def $::env(EXPORT_DEF)
    need $def "placed layout"
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef [setting EXPORT_LEF ""] {
        need $lef "abstract"
        read_lef $lef
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                       SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
        }
    }
    read_def $def
    source $platform/setRC.tcl

    # Taps and other cells without signal pins have no Liberty and stay out of the netlist
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
        set signals 0
        foreach term [$master getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }

    # OpenSTA reads the SPEF nodes of a net named like an instance (net:1) as that instance's
    # pins and drops them, so such nets get a name of their own here.
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "nets renamed apart from instances: $renamed"

    file mkdir [file dirname $::env(EXPORT_NETLIST)]
    write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
    estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
    need $::env(EXPORT_SPEF) "estimated parasitics"
    exit 0
}

# Inputs
set corner [setting CORNER SS]
set mode [setting MODE func]
set clocks [setting CLOCKS propagated]
set tile_netlist [setting TILE_NETLIST build/signoff/gsd_tile/layout/final.v]
set cluster_netlist [setting CLUSTER_NETLIST build/signoff/gsd_cluster/layout/final.v]
set tile_spef [setting TILE_SPEF build/signoff/gsd_tile/parasitics/$corner.spef]
set cluster_spef [setting CLUSTER_SPEF build/signoff/gsd_cluster/parasitics/$corner.spef]
set sdc [setting SDC constraints/gsd_cluster_$mode.sdc]
set out [setting OUT build/analysis/flat/$mode/$corner]

if {$corner ni {SS FF}} { fail "CORNER is $corner; the flat run knows SS (setup) and FF (hold)" }
if {$clocks ni {propagated ideal}} { fail "CLOCKS is $clocks; give propagated or ideal" }
foreach {path what} [list $tile_netlist "tile netlist" $cluster_netlist "cluster netlist" \
                         $tile_spef "tile parasitics" $cluster_spef "cluster parasitics" $sdc "constraints"] {
    need $path $what
}

file mkdir $out
set started [clock seconds]

# Liberty of the corner, every flavour
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}

# Both levels, linked at the top
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design gsd_cluster
set tiles {}
for {set index 0} {$index < 8} {incr index} {
    set tile [get_cells -quiet u_tile$index]
    if {![llength $tile] || [get_property $tile ref_name] ne "gsd_tile"} {
        fail "u_tile$index is not an instance of gsd_tile"
    }
    lappend tiles u_tile$index
}

# Parasitics: the top's own, then the tile's once for each copy
read_spef $cluster_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Drivers without a load (adders' unused carries) have no net in the SPEF and are left out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated [get_full_name $pin]
        if {[llength $unannotated] == 5} break
    }
}
if {[llength $unannotated]} {
    fail "loaded drivers have no or partial parasitics, such as [join $unannotated {, }]"
}

# Constraints of the mode. Before the tree the clocks stay ideal, as the SDC's port budgets expect.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "loaded in [expr {[clock seconds] - $started}] s: mode $mode, corner $corner, clocks $clocks"

if {[info exists load_only] && $load_only} {
    return
}

# SS judges setup, FF judges hold
if {$corner eq "SS"} {
    set check setup
    set side max
} else {
    set check hold
    set side min
}
set boundary [get_pins [lmap tile $tiles { string cat $tile /* }]]

report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/paths.rpt
report_checks -path_delay $side -through $boundary -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/boundary.rpt
report_checks -path_delay $side -format end -group_path_count 200 -digits 1 > $out/endpoints.rpt
set wns [expr {min(0.0, [worst_slack -$side])}]
set tns [total_negative_slack -$side]
set worst [worst_slack -$side]
puts "timed in [expr {[clock seconds] - $started}] s"

# Worst path of each path group into and out of each tile
package require json
proc level_of {pin} {
    if {[regexp {^(u_tile\d)/} $pin -> tile]} {
        return $tile
    }
    return top
}
set crossings {}
foreach tile $tiles {
    foreach {direction word} {input into output "out of"} {
        set pins [get_pins $tile/* -filter "direction == $direction"]
        report_checks -path_delay $side -through $pins -group_path_count 1 -format json > $out/crossing.json
        set stream [open $out/crossing.json]
        set text [read $stream]
        close $stream

        # The timer's warnings (such as clocks without a common period) land in the same
        # stream, so the report starts at the first brace
        set start [string first "\{" $text]
        if {$start < 0} {
            fail "the report of paths $word $tile holds no JSON"
        }
        set paths [dict get [json::json2dict [string range $text $start end]] checks]
        if {![llength $paths]} {
            fail "no timed path goes $word $tile"
        }
        foreach path $paths {
            lappend crossings [list [expr {[dict get $path slack] * 1e12}] "$word $tile" [dict get $path path_group] \
                                   [dict get $path startpoint] [dict get $path endpoint]]
        }
    }
}
file delete $out/crossing.json
set crossings [lsort -real -index 0 $crossings]
set boundary_worst [lindex $crossings 0 0]

set summary [open $out/summary.txt w]
foreach stream [list stdout $summary] {
    puts $stream "Flat $check timing of gsd_cluster, mode $mode, corner $corner, clocks $clocks"
    puts $stream "tile netlist $tile_netlist, parasitics $tile_spef (each of u_tile0 to u_tile7)"
    puts $stream "cluster netlist $cluster_netlist, parasitics $cluster_spef"
    puts $stream ""
    puts $stream [format "%-28s %12s" figure ps]
    puts $stream [format "%-28s %12.1f" "worst $check slack" $worst]
    puts $stream [format "%-28s %12.1f" "$check WNS" $wns]
    puts $stream [format "%-28s %12.1f" "$check TNS" $tns]
    puts $stream [format "%-28s %12.1f" "worst across a tile edge" $boundary_worst]
    puts $stream ""
    puts $stream "Worst path of each group into and out of each tile"
    puts $stream [format "%9s  %-17s %-11s %-8s %-8s %s" slack crossing group from to "startpoint -> endpoint"]
    foreach path $crossings {
        lassign $path slack crossing group start end
        puts $stream [format "%9.1f  %-17s %-11s %-8s %-8s %s -> %s" \
                          $slack $crossing $group [level_of $start] [level_of $end] $start $end]
    }
    puts $stream ""
}
close $summary

puts "FIGURE flat_${check}_wns_${mode}_ps [format %.1f $wns]"
puts "FIGURE flat_${check}_tns_${mode}_ps [format %.1f $tns]"
puts "FIGURE flat_${check}_boundary_slack_${mode}_ps [format %.1f $boundary_worst]"

if {$worst < 0} {
    puts "FAIL: $check slack is negative (WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps); see $out"
    exit 1
}
puts "PASS: $check slack is met in mode $mode at $corner"
