# Cluster detailed route on the global routes
source [file join [file dirname [info script]] setup.tcl]
source flow/common/route_figures.tcl

set ::clock_tree_built 1
read_db $build/route/global.odb
read_libraries
read_constraints
set_wire_parasitics
set_propagated_clock [all_clocks]

# Signals from M2 up to M7, as the global route
detailed_route -output_drc $build/route/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set violations [router_violations $build/route/drc_check.rpt]
puts "router violations: $violations"
write_figure $build/route/drc.txt $violations

save_stage route

# Timing on the extracted wires, one parasitics file for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/gsd_cluster.spef
read_spef -corner slow $build/route/gsd_cluster.spef
read_spef -corner fast $build/route/gsd_cluster.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set overflow [string trim [read [set stream [open $build/route/overflow.txt]]]]
close $stream
write_metrics route overflow $overflow drc $violations hold [time_ps [sta::worst_slack -min -corner fast]]
