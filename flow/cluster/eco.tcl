# Cluster ECO, second round: slew and hold once more on the parasitics that extract.tcl took
# from the first round's routed DEF. The first round's buffers had no extracted wires, and a
# hold buffer legalized 29 um from its pins left a scan flop's QN at 0.334 ns at sign-off (run
# 078). With nothing to mend the top passes through unchanged.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source flow/common/route_figures.tcl

set ::clock_tree_built 1
read_db $build/eco1/gsd_cluster.odb
read_libraries
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir $build/eco
read_extracted [setting ECO_SPEF $build/eco/eco1.spef]
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set hold_margin 5
unset_dont_touch [get_cells -quiet rst_n_trunk*_buffer]
unset_dont_touch [get_nets -quiet rst_n_trunk*]
set_max_transition 280 [current_design]
global_route -start_incremental

# Mesh roots once more on the first round's wires, then slew and hold
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
set changed [trim_mesh_roots]
incr changed [fix_slew 2]
if {[sta::worst_slack -min -corner fast] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  incr changed
}
if {$changed > 0} {
  lassign [route_changes $build/eco] overflow violations
} else {
  global_route -end_incremental
  set overflow [string trim [read [open $build/eco1/overflow.txt]]]
  set violations [string trim [read [open $build/eco1/drc.txt]]]
}
write_figure $build/eco/overflow.txt $overflow
write_figure $build/eco/drc.txt $violations
save_stage eco

# Figures on the first round's extracted wires, with the nets that this round changed
# estimated; the final stage extracts again
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_metrics eco overflow $overflow drc $violations hold [time_ps [sta::worst_slack -min -corner fast]]
