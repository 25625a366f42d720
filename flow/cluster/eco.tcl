# Cluster ECO round on the routed top: setup and hold repair against extracted wires, then the
# changed nets routed again. With nothing below the margins the top passes through unchanged.
source [file join [file dirname [info script]] setup.tcl]
source flow/common/route_figures.tcl

set ::clock_tree_built 1
read_db $build/route/gsd_cluster.odb
read_libraries
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics, one file a corner; the kit has one set of extraction rules
file mkdir $build/eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/extracted.spef
read_spef -corner slow $build/eco/extracted.spef
read_spef -corner fast $build/eco/extracted.spef
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup on the extracted wires, by sizing and threshold swaps with the logic kept, then hold
# below the 5 ps kept for flat timing
set hold_margin 5
global_route -start_incremental
if {[sta::worst_slack -max -corner slow] < 0} {
  repair_timing -setup -skip_pin_swap
}
if {[sta::worst_slack -min -corner fast] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}
set overflow [route_overflow $route_log]
write_figure $build/eco/overflow.txt $overflow
check_placement -verbose

detailed_route -output_drc $build/eco/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [router_violations $build/eco/drc_check.rpt]
puts "router violations: $violations"
write_figure $build/eco/drc.txt $violations

save_stage eco

# Figures on the wires as they now are
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/extracted.spef
read_spef -corner slow $build/eco/extracted.spef
read_spef -corner fast $build/eco/extracted.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_metrics eco overflow $overflow drc $violations hold [time_ps [sta::worst_slack -min -corner fast]]
