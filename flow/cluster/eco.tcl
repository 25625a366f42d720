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

# Slew on the extracted wires, pin by pin, since electrical repair put 26,000 buffers on nets
# into or over the tiles at global route. A buffer that drives a pin over its limit becomes a
# strong one. Where the driver is something else or is held, a buffer goes halfway along the
# wire, before the pin, or after the driver when the driver's own pin is over.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
unset_dont_touch [get_cells -quiet rst_n_trunk*_buffer]
# The limit here is 280 ps against Liberty's 320, which leaves a margin for sign-off's own
# extraction and timing.
set_max_transition 280 [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set fixed {}
set added 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || $name in $fixed} {
    continue
  }
  lappend fixed $name
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set held [[sta::sta_to_db_inst $inst] isDoNotTouch]
  if {[string match BUF* $master] && $master ne "BUFx16f_ASAP7_75t_R" && !$held} {
    replace_cell $inst BUFx16f_ASAP7_75t_R
    continue
  }
  lassign [[sta::sta_to_db_inst $inst] getLocation] driver_x driver_y
  incr added
  if {[get_property $pin direction] eq "output"} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -location [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]] \
      -buffer_name slew_fix$added -net_name slew_fix$added
  } else {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
      -buffer_name slew_fix$added -net_name slew_fix$added
  }
}
puts "slew: [llength $fixed] pins over their limit, $added buffers added"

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

detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}
set overflow [route_overflow $route_log]
write_figure $build/eco/overflow.txt $overflow
check_placement -verbose

detailed_route -output_drc $build/eco/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [router_violations $build/eco/drc_check.rpt]
puts "router violations: $violations"

# Where the router leaves violations in a crowded spot (34 shorts and spacings in the response
# allocator in run 063), the wires of the nets involved go and are routed again, twice at most
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set stream [open $build/eco/drc_check.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "router round $round: wires of $cleared nets cleared"
  detailed_route -output_drc $build/eco/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations [router_violations $build/eco/drc_check.rpt]
  puts "router violations: $violations"
}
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
