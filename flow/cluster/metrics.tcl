# Stage figures for build/cluster/STAGE/metrics.json

proc json_value {value} {
  if {$value eq "" || $value eq "null"} {
    return null
  }
  return $value
}

proc time_ps {value} {
  return [format %.1f $value]
}

# The layout tool lists an input that has an input delay and reaches nothing as an unconstrained
# endpoint, though no path ends there (reg_addr[1:0], which the register port ignores), so such
# inputs are not counted
proc count_unconstrained_endpoints {} {
  with_output_to_variable log { check_setup -verbose -unconstrained_endpoints }
  set count 0
  regexp {There are (\d+) unconstrained endpoints} $log -> count
  foreach line [split $log "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
      incr count -1
    }
  }
  return $count
}

proc count_unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

proc standard_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Share of the row area taken by cells, taps included
proc row_utilization {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$rows == 0.0} {
    return null
  }
  return [format %.1f [expr {100.0 * $cells / $rows}]]
}

# Before placement the stages are not timed: cells have no places and the scan inputs
# stay open until the chains are stitched, so timing items are null there.
proc write_metrics {stage args} {
  global build unmatched_constraints
  array set extra {overflow null drc null hold null timed 1 slew null}
  array set extra $args
  set setup_wns null
  set setup_tns null
  set hold_wns $extra(hold)
  set unconstrained null
  if {$extra(timed)} {
    set unconstrained [count_unconstrained_endpoints]
    set setup_wns [time_ps [sta::worst_slack -max -corner slow]]
    set setup_tns [time_ps [sta::total_negative_slack -max -corner slow]]
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  set fields [list \
    stage "\"$stage\"" \
    setup_wns_ps [json_value $setup_wns] \
    setup_tns_ps [json_value $setup_tns] \
    hold_wns_ps [json_value $hold_wns] \
    unconstrained_endpoints $unconstrained \
    unmatched_constraints $unmatched_constraints \
    overflow [json_value $extra(overflow)] \
    drc [json_value $extra(drc)] \
    slew_violations [json_value $extra(slew)] \
    unconnected_supply_pins [count_unconnected_supply_pins] \
    cell_area_um2 [format %.1f [standard_cell_area]] \
    utilization_pct [row_utilization] \
    cells $cells]
  set lines {}
  foreach {key value} $fields {
    lappend lines "  \"$key\": $value"
  }
  file mkdir $build/$stage
  set out [open $build/$stage/metrics.json w]
  puts $out "\{\n[join $lines ",\n"]\n\}"
  close $out
}
