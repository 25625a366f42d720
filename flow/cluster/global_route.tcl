# Cluster global route, with timing repair on the routes at both corners
source [file join [file dirname [info script]] setup.tcl]
source flow/common/route_figures.tcl

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG*}

# Signals up to M7, the top's last routing layer; over the tiles only M7 is free
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back for the detailed router. With 0.15 on M4 to M7, as in the trial route, the
# route overflowed by 856, 666 of it on M6 and all of it along x in the cell strips between
# the crossbar and the arbiter, where the M7 supply stacks stand. At 0.05 M6 still overflowed
# by 258. M4 to M7 carry few pins, so they give up nothing, and M2 keeps a quarter.
set_global_routing_layer_adjustment M2 [setting GRT_M2 0.25]
set_global_routing_layer_adjustment M3 [setting GRT_M3 0.25]
set_global_routing_layer_adjustment M4-M7 [setting GRT_UPPER 0.0]

file mkdir $build/route
file delete $build/route/congestion.rpt
tee -variable route_log [list global_route -congestion_report_file $build/route/congestion.rpt -verbose]
puts "overflow after the first route: [route_overflow $route_log]"

# Timing repair on the routes, then legalize and route the changed nets again. Electrical
# repair is left to placement and the tree: here the router's estimate found 12 slew misses,
# and repair_design also sharpened the edges of 14,400 nets into or over the tiles, which no
# limit asks for, with 26,000 buffers that overflowed the band.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 5

global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental -congestion_report_file $build/route/congestion.rpt -verbose]
check_placement -verbose
set overflow [route_overflow $route_log]
puts "overflow: $overflow"
write_figure $build/route/overflow.txt $overflow

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock figures on the global routes
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
write_clock_figures $build/route/clock_tree.rpt
report_port_register_spread $build/route/port_skew.rpt

write_db $build/route/global.odb
