# Procedures of the top's two ECO rounds (eco1.tcl and eco.tcl)

# Parasitics of the stage's layout, extracted as sign-off extracts them (extract.tcl), for
# both corners; the kit has one set of extraction rules
proc read_extracted {spef_file} {
  if {![file exists $spef_file]} {
    utl::error FLW 82 "No extracted parasitics at $spef_file."
  }
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
}

# A pin's location: the average of its shapes, or its cell's origin where it has none. A
# tile's own location is its corner: run 066 put a buffer for u_tile0/req_addr[59] at the
# tile's corner, 90 um from the pin, and lost 85 ps.
proc pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

# Slew, pin by pin, on the wires as the session has them. A buffer that drives a pin over its
# limit becomes a strong one. Where the driver is something else or is held, a buffer goes
# beside the driver: for the pins over their limit alone, or for the whole net when the
# driver's own pin is over. Halfway along the wire, the buffer's input and the first half of
# the wire were too much for a weak driver (a scan flop's QN at 0.346 ns, sign-off run 072).
# Returns the count of cells changed or added.
proc fix_slew {tag} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set fixed {}
  set changed 0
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
    incr changed
    if {[string match BUF* $master] && $master ne "BUFx16f_ASAP7_75t_R" && !$held} {
      replace_cell $inst BUFx16f_ASAP7_75t_R
      continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    set location [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]]
    if {[get_property $pin direction] eq "output"} {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -location $location \
        -buffer_name slew_fix${tag}_$changed -net_name slew_fix${tag}_$changed
    } else {
      # In the second round, a load more than 50 um from a driver that can't grow: the wire's
      # own resistance sets its slew, so the buffer goes halfway along the wire. At the driver
      # it left load_slew17763/A 111 um away at 0.325 ns against 0.32 (sign-off run 107). The
      # first round keeps every buffer at its driver: moving its buffers (all, or those over
      # 50 um) left the ECO's global route an overflow of 1 or 2 (runs 108 and 109), against 0
      # with them at their drivers (run 105).
      lassign [pin_xy $pin] load_x load_y
      if {$tag == 2 && (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu > 50.0} {
        set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
      }
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name slew_fix${tag}_$changed -net_name slew_fix${tag}_$changed
    }
  }
  puts "slew round $tag: [llength $fixed] pins over their limit, $changed cells changed or added"
  return $changed
}

# The changed cells legalized and their nets routed, inside an incremental global route that
# the caller started. Where the router leaves violations in a crowded spot (34 shorts and
# spacings in the response allocator in run 063), the wires of the nets involved go and are
# routed again, twice at most. Returns a list: overflow and violations.
proc route_changes {folder} {
  detailed_placement
  tee -variable route_log {global_route -end_incremental -verbose}
  set overflow [route_overflow $route_log]
  check_placement -verbose
  detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations [router_violations $folder/drc_check.rpt]
  puts "router violations: $violations"
  for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
    set stream [open $folder/drc_check.rpt]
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
    detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set violations [router_violations $folder/drc_check.rpt]
    puts "router violations: $violations"
  }
  return [list $overflow $violations]
}
