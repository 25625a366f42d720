# Cluster floorplan: outline, tile placement, rows, band and its wiring strip, taps
source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries
read_verilog $netlist
link_design gsd_cluster
read_constraints

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set row_height 0.27
set site asap7sc7p5t

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc um {value} {
  return [format %.3f $value]
}

# Tile outline from its abstract
set tile [[ord::get_db] findMaster gsd_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# Columns: channels of at most 10 um, tile origins on a 0.432 um grid, which is
# a multiple of the site width and of the M3 and M5 pitches, so tile pins stay on track.
set channel_max 10.0
set column_grid 0.432
set edge_channel [snap_down $channel_max $column_grid]
set column_pitch [snap_down [expr {$tile_width + $channel_max}] $column_grid]
set die_width [snap_up [expr {2 * $edge_channel + 3 * $column_pitch + $tile_width}] 0.054]

# Rows: core-side tile edges 1.35 um from the die edge, with three rows below them for the core
# ports' buffers and hold cells; 1.08 um halo between a tile and the band's cells. The rows keep
# 1.08 um from the west and east edges, clear of the mesh pins on M2.
set core_margin $row_height
set core_side_margin [snap_up 1.0 $row_height]
set port_rows [setting PORT_STRIP_ROWS 3]
set port_gap $row_height
set edge_margin [expr {$core_margin + $port_rows * $row_height + $port_gap}]
set tile_halo [setting BAND_TILE_HALO 1.08]
set tile_rows_height [snap_up $tile_height $row_height]

# Wiring strip from its tracks: every response and request bus crosses the middle of the band
set bus_wires [llength [get_ports {mesh*_rsp_valid mesh*_rsp_tag* mesh*_rsp_flit* mesh*_req_valid mesh*_req_flit*}]]
set wiring_use [setting BAND_WIRING_USE 0.70]
set trial_height [expr {2 * $tile_height + 60.0}]
initialize_floorplan -die_area [list 0 0 $die_width $trial_height] \
  -core_area [list $core_side_margin $core_margin [expr {$die_width - $core_side_margin}] [expr {$trial_height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
set window 8.64
set tracks_per_um 0.0
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= 20 * $dbu && $y < (20 + $window) * $dbu} {
      incr count
    }
  }
  set layer_tracks($layer) [expr {$count / $window}]
  set tracks_per_um [expr {$tracks_per_um + $layer_tracks($layer)}]
}
set wiring_height [snap_up [setting BAND_WIRING_HEIGHT [expr {$bus_wires / ($wiring_use * $tracks_per_um)}]] $row_height]

# Cell strips. All of the top's cells sit in the band, since a cell in a channel between tiles
# would need east-west wires over the tiles, where only M7 is free. The height is fixed with the
# outline at RTL freeze: 53 rows (14.31 um), from 7,381 um2 of synthesized cells with a growth
# of 1.5 for scan flops, placement, tree and hold buffers, at 70% use. The report below gives
# the use that the current netlist would ask for.
set cell_growth 1.5
set netlist_area [standard_cell_area]
set core_width [expr {$die_width - 2 * $core_side_margin}]
set strip_height [snap_up [setting BAND_CELL_HEIGHT 14.31] $row_height]
set cell_use [expr {$netlist_area * $cell_growth / (2 * $core_width * $strip_height)}]
set band_height [expr {2 * $tile_halo + 2 * $strip_height + $wiring_height}]
set die_height [expr {2 * $edge_margin + 2 * $tile_rows_height + $band_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_side_margin $core_margin [expr {$die_width - $core_side_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# Tiles: south row R0 with the inner edge north, north row MX with the inner edge south
set band_bottom [expr {$edge_margin + $tile_rows_height}]
set band_top [expr {$band_bottom + $band_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gsd_tile" || ![regexp {u_tile(\d+)$} [$inst getName] -> index]} {
    continue
  }
  set column [expr {$index % 4}]
  set x [expr {$edge_channel + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $edge_margin]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $band_top]] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Rows in the band's cell strips, in the port strips between the die edge and each tile's
# core-side edge, and at the southwest corner of the west edge channel, where the clock, the
# register port and the test pins come in. Further rows in the channel filled up with mesh logic,
# which then crowded the channel. The wiring strip gets a hard blockage too, so that no cell
# lands on the bus tracks.
set entry_top [expr {round(40.0 * $dbu)}]
set cells_bottom [expr {round(($band_bottom + $tile_halo) * $dbu)}]
set cells_top [expr {round(($band_top - $tile_halo) * $dbu)}]
set strip_bottom [expr {$band_bottom + $tile_halo + $strip_height}]
set strip_top [expr {$strip_bottom + $wiring_height}]
set south_ports_top [expr {round(($edge_margin - $port_gap) * $dbu)}]
set north_ports_bottom [expr {round(($die_height - $edge_margin + $port_gap) * $dbu)}]
set entry_right [expr {round(($edge_channel - $tile_halo) * $dbu)}]
set site_width [[lindex [$block getRows] 0] getSpacing]
set port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_cells [expr {[$box yMin] >= $cells_bottom && [$box yMax] <= $cells_top}]
  set in_strip [expr {[$box yMin] >= round($strip_bottom * $dbu) && [$box yMax] <= round($strip_top * $dbu)}]
  if {$in_cells && !$in_strip} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {[$box yMax] <= $south_ports_top || [$box yMin] >= $north_ports_bottom} {
    lappend port_rows [list $name $site $y $orient]
  } elseif {!$in_cells && !$in_strip && [$box yMax] <= $entry_top} {
    set sites [expr {($entry_right - $x) / $site_width}]
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
}
set blockage [odb::dbBlockage_create $block 0 [expr {round($strip_bottom * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($strip_top * $dbu)}]]

# Taps, with the rows cut back from the tiles by the halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# Port strips along the north and south edges. They run the die's full width, so that their
# rails meet the M7 straps in the channels between tiles, which feed them. They are added after
# the taps, because tapcell took them out with the tiles' halo, and get their end caps and taps
# here: one at each end and one every 25 um.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set tap_pitch [expr {round(25.0 * $dbu / $site_width) * $site_width}]
set port_taps 0
foreach port_row $port_rows {
  lassign $port_row name site y orient
  foreach span [list [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]]] {
    lassign $span left right
    set sites [expr {($right - $left) / $site_width}]
    odb::dbRow_create $block ${name}_[expr {$left / $site_width}] $site $left $y $orient HORIZONTAL $sites $site_width
    set places {}
    for {set x $left} {$x < $right - $tap_width} {incr x $tap_pitch} {
      lappend places $x
    }
    lappend places [expr {$right - $tap_width}]
    foreach x $places {
      set tap [odb::dbInst_create $block $tap_master PORT_TAP_$port_taps]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      incr port_taps
    }
  }
}
utl::info FLW 23 "[llength $port_rows] port strip rows, $port_taps taps in them."

# Supply connections of every cell, so that each stage can count open supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Scan flops in place of plain flops, before any area is judged
source flow/common/scan_swap.tcl

global_connect

# Band record for the checks and the run records
file mkdir $build/floorplan
set out [open $build/floorplan/band.rpt w]
puts $out "die_width_um [um $die_width]"
puts $out "die_height_um [um $die_height]"
puts $out "ratio [format %.2f [expr {$die_width / $die_height}]]"
puts $out "tile_um [um $tile_width] [um $tile_height]"
puts $out "edge_channel_um [um $edge_channel]"
puts $out "tile_channel_um [um [expr {$column_pitch - $tile_width}]]"
puts $out "edge_margin_um [um $edge_margin]"
puts $out "port_strip_rows $port_rows"
puts $out "tile_halo_um [um $tile_halo]"
puts $out "cell_strip_um [um $strip_height] from [format %.0f $netlist_area] um2 of cells, growth $cell_growth, use [format %.2f $cell_use]"
puts $out "wiring_strip_um [um $wiring_height] [um $strip_bottom] [um $strip_top]"
puts $out "bus_wires $bus_wires"
puts $out "tracks_per_um M2 [format %.2f $layer_tracks(M2)] M4 [format %.2f $layer_tracks(M4)] M6 [format %.2f $layer_tracks(M6)]"
puts $out "wiring_use_pct [format %.1f [expr {100.0 * $bus_wires / ($tracks_per_um * $wiring_height)}]]"
close $out
puts [read [open $build/floorplan/band.rpt]]

save_stage floorplan
write_metrics floorplan timed 0
