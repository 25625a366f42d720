# Cluster pins: core ports in front of their tile's pins, mesh ports at the band's ends,
# register port, clocks, resets and test at the southwest corner
source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length 0.5

proc layer_width {layer} {
  return [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc bit_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

# Ports matching a pattern, bus bits in ascending order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  lassign [bit_key $a] base_a bit_a
  lassign [bit_key $b] base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {$bit_a - $bit_b}]
}

# Core ports: same layer and x as the tile pin they feed, on the die edge that the tile faces.
# They end short of the port strip's first rail, whose via stacks stood too close to longer pins.
set core_pin_length 0.12
set core_ports 0
foreach bterm [$block getBTerms] {
  # A netlist with split buses escapes the brackets
  if {![regexp {^core(\d)_(.*)$} [string map {\\ ""} [$bterm getName]] -> index pin]} {
    continue
  }
  set tile [$block findInst u_tile$index]
  set iterm [$tile findITerm core_$pin]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set width [layer_width $layer]
  if {$index < 4} {
    set y [expr {$core_pin_length / 2}]
  } else {
    set y [expr {double([$die yMax]) / $dbu - $core_pin_length / 2}]
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $core_pin_length]
  incr core_ports
}

# A column of pins on the west or east edge, spread over the given span and
# rotated over the layers so that neighbours on one layer stay several tracks apart
proc place_edge_column {names side low high layers} {
  global dbu die pin_length
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  foreach layer $layers {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks($layer) [lsort -integer [$grid getGridY]]
    set next($layer) 0
  }
  if {$side eq "west"} {
    set x [expr {$pin_length / 2}]
  } else {
    set x [expr {double([$die xMax]) / $dbu - $pin_length / 2}]
  }
  set slot 0
  foreach name $names {
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    set target [expr {round(($low + ($slot + 0.5) * $step) * $dbu)}]
    set index $next($layer)
    while {[lindex $tracks($layer) $index] < $target} {
      incr index
    }
    set next($layer) [expr {$index + 1}]
    set y [expr {double([lindex $tracks($layer) $index]) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_length [layer_width $layer]]
    incr slot
  }
}

# Band span from the tile rows
set band_low 1e9
set band_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set band_low [expr {min($band_low, double([$box yMax]) / $dbu)}]
    } else {
      set band_high [expr {max($band_high, double([$box yMin]) / $dbu)}]
    }
  }
}

# Mesh ports: 0 and 1 west, 2 and 3 east; port 0 and 2 in the south half of the band
set mesh_layers {M2 M4 M6}
set middle [expr {($band_low + $band_high) / 2}]
foreach {port side low high} [list 0 west $band_low $middle 1 west $middle $band_high \
                                   2 east $band_low $middle 3 east $middle $band_high] {
  set names {}
  foreach group {rsp_valid rsp_tag rsp_flit rsp_credit req_credit req_valid req_flit} {
    set names [concat $names [ports_matching mesh${port}_${group}*]]
  }
  place_edge_column $names $side [expr {$low + 0.5}] [expr {$high - 0.5}] $mesh_layers
}

# Southwest corner: clock nearest the corner, then resets, test, register port and scan
set corner_names {}
foreach pattern {clk cfg_clk rst_n cfg_rst_n test_mode scan_en reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*
                 scan_in* scan_out*} {
  set corner_names [concat $corner_names [ports_matching $pattern]]
}
set corner_low [expr {double([$die yMin]) / $dbu + 2.0}]
place_edge_column $corner_names west $corner_low [expr {$corner_low + 0.2 * [llength $corner_names]}] {M4 M6}

# Every port must have been placed by one of the rules above
set missing {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 10 "Ports left unplaced: [lrange $missing 0 20]"
}
utl::info FLW 11 "Placed $core_ports core ports, mesh and corner ports; band span [format %.3f $band_low] to [format %.3f $band_high] um."

save_stage pins
write_metrics pins timed 0
