# Cluster ECO, first round, on the routed top: setup and hold repair and slew against the
# parasitics that extract.tcl took from the routed DEF as sign-off takes them, then the changed
# nets routed again. With nothing below the margins the top passes through unchanged.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source flow/common/route_figures.tcl

set ::clock_tree_built 1
read_db $build/route/gsd_cluster.odb
read_libraries
set_wire_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir $build/eco1
read_extracted [setting ECO_SPEF $build/eco1/route.spef]
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# Mesh roots set again on these wires, ahead of the repairs, which then see their final clocks.
# Routing moved the transmit registers up to 20 ps later against the mean of clk than the
# tree stage had estimated.
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
trim_mesh_roots

# Setup by sizing and threshold swaps with the logic kept, below a margin of 10 ps (the
# response allocator's paths ended at +0.1 ps with none, run 069), then hold below 8 ps. With
# the flow's own extraction, the mesh input paths read about 20 ps better than at sign-off and
# needed that much more margin (runs 075, 077); on sign-off's extraction they need none.
set hold_margin 8
set setup_margin 10
if {[sta::worst_slack -max -corner slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {[sta::worst_slack -min -corner fast] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Slew: electrical repair put 26,000 buffers on nets into or over the tiles at global route.
# The limit here is 280 ps against Liberty's 320, which leaves a margin for the wires that
# this round changes.
unset_dont_touch [get_cells -quiet rst_n_trunk*_buffer]
unset_dont_touch [get_nets -quiet rst_n_trunk*]
set_max_transition 280 [current_design]
fix_slew 1

# Removal of cfg_rst_n at its synchronizer in shift mode, where the tester drives it as a
# clocked input: the two flops sit at the corner and took it 52 ps too soon at sign-off. The
# flow's constraints leave the resets without a hold check, so two hold cells go ahead of the
# clear pins here. The path keeps most of its 909 ps bound.
set clear_pins [get_pins -quiet u_cfg_reset.stage*/RESETN]
if {[llength $clear_pins] != 2} {
  utl::error FLW 70 "u_cfg_reset has [llength $clear_pins] clear pins, expected 2."
}
foreach step {1 2} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $clear_pins \
    -buffer_name cfg_rst_n_delay$step -net_name cfg_rst_n_delay$step
}

# Ports whose buffer repair took out get one again
puts "ports buffered again: [buffer_open_ports BUFx4_ASAP7_75t_SL]"

lassign [route_changes $build/eco1] overflow violations
write_figure $build/eco1/overflow.txt $overflow
write_figure $build/eco1/drc.txt $violations
save_stage eco1
