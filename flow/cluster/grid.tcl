# Cluster power grid: M1/M2 rails in the rows, M7 straps over the whole cluster
# landing on the tiles' M6 straps, M8/M9 mesh, and the bump feed points
source [file join [file dirname [info script]] setup.tcl]

load_stage pins

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes. The M8/M9 pitch and widths come from the drop budget, and M7 is dense over the
# tiles, where the top routes no signal, because it carries current north and south beside M9.
# In the band the drop is mostly along the thin M1/M2 rails between via stacks, so the M7 band
# straps, and with them the stacks, stand every 5.376 um a net. At 10.752 um the top's own cells
# dropped 5.3% on VDD and 7.0% on VSS, at 5.376 um 2.6% and 4.3%.
set m7_width 0.544
set m7_band_pitch [setting GRID_M7_BAND_PITCH 5.376]
set m7_tile_pitch 1.408
# M8 is at the technology's maximum width of 2 um, so it is made denser rather than wider. At
# the M9 pitch of 10 um a net, each tile copy's 29.73 mW crossing M7 and the mesh from the bumps
# gave the copies' pins up to 6.8 mV of drop (run 087); at 6.25 um the nets stand 1.125 um apart.
set m8_width 2.0
set m8_pitch [setting GRID_M8_PITCH 6.25]
set m9_width 4.0
set mesh_pitch [setting GRID_MESH_PITCH 10.0]
set bump_pitch 50.0
set bump_pad 16.0

# Bumps on a 50 um grid centred on the die, VDD and VSS alternating like a chessboard
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(round($die_width / $bump_pitch))}]
set rows [expr {int(round($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# The mesh pitch divides the bump pitch, and each bump sits midway between a VDD and a VSS strap,
# so every pad covers as many straps of one net as of the other
foreach pitch [list $mesh_pitch $m8_pitch] {
  if {abs(fmod($bump_pitch, $pitch)) > 1e-6} {
    utl::error FLW 22 "Mesh pitch $pitch does not divide the bump pitch $bump_pitch."
  }
}
proc mesh_offset {bump_origin core_origin pitch} {
  set first [expr {$bump_origin - $pitch / 4 - $core_origin}]
  return [expr {$first - floor($first / $pitch) * $pitch}]
}
set m9_offset [mesh_offset $x0 [expr {double([$core xMin]) / $dbu}] $mesh_pitch]
set m8_offset [mesh_offset $y0 [expr {double([$core yMin]) / $dbu}] $m8_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_band_pitch \
  -spacing [expr {$m7_band_pitch / 2 - $m7_width}] -offset 2.0 -starts_with POWER -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $mesh_pitch -spacing [expr {$mesh_pitch / 2 - $m9_width}] \
  -offset $m9_offset -starts_with POWER -extend_to_boundary

# Via stacks from the rails to M7 are one cut wide, so that they block few routing tracks in the
# band. At two cuts the M5 landings bent and the V6 cuts stood 34 nm apart, which the rule deck
# refuses (sign-off run 055). The arrays M8 to M9 and M6 to M7 keep the cut pitch that the deck
# accepts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 1
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 straps are the supply pins, reached from the dense M7 straps above them
define_pdn_grid -name tile -macro -cells gsd_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tile -layer M7 -width $m7_width -pitch $m7_tile_pitch \
  -spacing [expr {$m7_tile_pitch / 2 - $m7_width}] -offset 0.5 -starts_with POWER -snap_to_grid
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set die_top [$die yMax]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_half [expr {round($m7_width * $dbu / 2)}]

# Tile straps over the port strips. The band's straps stop at the tiles and leave short stubs
# over the strip in front of each tile, and the tiles' straps stopped 1 to 4 um short of it, so
# a net whose M8 missed the strip was fed there from the channels alone, 130 um apart (run 087:
# 1.9% on VDD in the north strip). The stubs go with their vias to M7, and every tile strap of
# both nets runs on to the die edge. No mesh strap crosses a strip, and pdngen lays a thin M8
# strap of each net along it that reaches only the channels' straps; those go too.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getBBox]
  }
}
set reach [expr {10 * $dbu}]
set m8_height [expr {round($m8_width * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set thin {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8" && [$wire yMax] - [$wire yMin] < $m8_height} {
        lappend thin $wire
      }
    }
  }
  set thin_vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || "M8" ni [via_layers $wire]} {
        continue
      }
      foreach strap $thin {
        if {[$wire xMin] >= [$strap xMin] && [$wire xMax] <= [$strap xMax]
            && [$wire yMin] >= [$strap yMin] && [$wire yMax] <= [$strap yMax]} {
          lappend thin_vias $wire
          break
        }
      }
    }
  }
  foreach wire [concat $thin_vias $thin] {
    odb::dbSBox_destroy $wire
  }

  set stubs {}
  set tile_straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
        continue
      }
      foreach tile $tiles {
        if {[$wire xMin] < [$tile xMin] || [$wire xMax] > [$tile xMax]} {
          continue
        }
        set long [expr {[$wire yMax] - [$wire yMin] > $reach}]
        if {[$tile yMax] < $die_top / 2} {
          if {[$wire yMax] <= [$tile yMin]} {
            lappend stubs $wire
          } elseif {$long && [$wire yMin] < [$tile yMin] + $reach} {
            lappend tile_straps [list $swire $wire [$die yMin] [$wire yMax]]
          }
        } else {
          if {[$wire yMin] >= [$tile yMax]} {
            lappend stubs $wire
          } elseif {$long && [$wire yMax] > [$tile yMax] - $reach} {
            lappend tile_straps [list $swire $wire [$wire yMin] $die_top]
          }
        }
      }
    }
  }
  set upper_vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || "M7" ni [via_layers $wire]} {
        continue
      }
      foreach stub $stubs {
        if {[$wire xMin] >= [$stub xMin] && [$wire xMax] <= [$stub xMax]
            && [$wire yMin] >= [$stub yMin] && [$wire yMax] <= [$stub yMax]} {
          lappend upper_vias $wire
          break
        }
      }
    }
  }
  set pin_shapes {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        foreach stub $stubs {
          if {[$box getTechLayer] eq $m7 && [$box xMin] >= [$stub xMin] && [$box xMax] <= [$stub xMax]
              && [$box yMin] >= [$stub yMin] && [$box yMax] <= [$stub yMax]} {
            lappend pin_shapes $box
            break
          }
        }
      }
    }
  }
  foreach box $pin_shapes {
    odb::dbBox_destroy $box
  }
  foreach wire [concat $upper_vias $stubs] {
    odb::dbSBox_destroy $wire
  }
  foreach strap $tile_straps {
    lassign $strap swire wire bottom top
    set left [$wire xMin]
    set right [$wire xMax]
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $m7 $left $bottom $right $top STRIPE
  }
  utl::info FLW 25 "$net_name: [llength $thin] thin M8 straps with [llength $thin_vias] vias, [llength $stubs] M7 stubs with [llength $upper_vias] vias and [llength $pin_shapes] pin shapes taken off the port strips, [llength $tile_straps] tile straps carried to the die edge."
}

# West channel VSS straps. The channel's VSS rails had their first stack 4.7 um from the band's
# west end and their last 3.1 um short of the corner rows' east end, where VDD has stacks at 3.1
# and 8.5 um. The clock trunk's first buffers and the receive logic of mesh port 0 sit there and
# gave the worst VSS drop of the top (run 087). Two more VSS straps, at 1.488 and 7.12 um, get
# the stacks, landing pads and M8 vias of the band's VSS strap between them. They cover only
# the band's cell strips, because the clock trunk and the register port climb the open channel
# on M6 and M7, and because over the corner rows their stacks closed the vertical tracks that
# some 570 nets need to pass tile 0's southwest corner (global route stopped there at 158%).
set west_straps {1.488 7.12}
set vss [$block findNet VSS]
set reference NULL
set vss_m8 {}
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      continue
    }
    if {[$wire getTechLayer] eq $m7 && [$wire yMin] == [$die yMin] && [$wire yMax] == $die_top
        && ($reference eq "NULL" || [$wire xMin] < [$reference xMin])} {
      set reference $wire
    } elseif {[[$wire getTechLayer] getName] eq "M8"} {
      lappend vss_m8 [list [$wire yMin] [$wire yMax]]
    }
  }
}
set reference_x [expr {([$reference xMin] + [$reference xMax]) / 2}]
set reference_vias {}
set reference_fills {}
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    if {([$wire xMin] + [$wire xMax]) / 2 != $reference_x} {
      continue
    }
    if {[$wire isVia] && [lindex [via_layers $wire] 0] in {M2 M3 M4 M5 M6 M7}} {
      lappend reference_vias $wire
    } elseif {![$wire isVia] && [$wire getWireShapeType] eq "DRCFILL"} {
      lappend reference_fills $wire
    }
  }
}

# Row groups under the new straps that hold a VSS M8 strap, each widened by a row and out to the
# M8 straps at its edges
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < round([lindex $west_straps 0] * $dbu) - $m7_half
      && [$box xMax] > round([lindex $west_straps end] * $dbu) + $m7_half} {
    lappend channel_rows [list [$box yMin] [$box yMax]]
  }
}
set groups {}
foreach row [lsort -integer -index 0 $channel_rows] {
  lassign $row low high
  if {[llength $groups] > 0 && [lindex $groups end 1] >= $low} {
    lset groups end 1 [expr {max([lindex $groups end 1], $high)}]
  } else {
    lappend groups [list $low $high]
  }
}
set row_height [expr {[lindex $channel_rows 0 1] - [lindex $channel_rows 0 0]}]
set spans {}
foreach group $groups {
  set low [expr {max([$die yMin], [lindex $group 0] - $row_height)}]
  set high [expr {min($die_top, [lindex $group 1] + $row_height)}]
  set inside 0
  foreach strap $vss_m8 {
    lassign $strap bottom top
    if {$bottom >= $low && $top <= $high} {
      set inside 1
    }
  }
  if {!$inside || $low == [$die yMin]} {
    continue
  }
  foreach strap $vss_m8 {
    lassign $strap bottom top
    if {$bottom < $high && $top > $low} {
      set low [expr {min($low, $bottom)}]
      set high [expr {max($high, $top)}]
    }
  }
  lappend spans [list $low $high]
}

set swire [odb::dbSWire_create $vss ROUTED]
set vias 0
foreach x_um $west_straps {
  set x [expr {round($x_um * $dbu)}]
  foreach span $spans {
    lassign $span low high
    odb::dbSBox_create $swire $m7 [expr {$x - $m7_half}] $low [expr {$x + $m7_half}] $high STRIPE
    foreach via $reference_vias {
      if {[$via yMin] >= $low && [$via yMax] <= $high} {
        set block_via [$via getBlockVia]
        if {$block_via eq "NULL"} {
          set block_via [$via getTechVia]
        }
        lassign [$via getViaXY] via_x via_y
        odb::dbSBox_create $swire $block_via [expr {$x + $via_x - $reference_x}] $via_y STRIPE
        incr vias
      }
    }
    foreach fill $reference_fills {
      if {[$fill yMin] >= $low && [$fill yMax] <= $high} {
        odb::dbSBox_create $swire [$fill getTechLayer] [expr {$x + [$fill xMin] - $reference_x}] [$fill yMin] \
          [expr {$x + [$fill xMax] - $reference_x}] [$fill yMax] DRCFILL
      }
    }
  }
}
utl::info FLW 26 "VSS: [llength $west_straps] straps in the west channel over [llength $spans] row groups, $vias vias copied from the strap at [format %.3f [expr {double($reference_x) / $dbu}]] um."

# Port strips: the rows between each core-side tile edge and the die edge. Each rail in a strip
# gets an M6 strap along it, on the landing pads of its own via stacks, with a via to every M7
# strap of its net that crosses it: the tiles' straps, which reach the die edge, and the band's
# at the channels. With the channels' straps alone sign-off read 3.8% drop on VDD in the north
# strip and 2.4% on VSS in the south one (run 059).
set strip_edge [expr {round(1.35 * $dbu)}]
set strap_via [$block findVia via6_7_544_54_1_1_66_66]
if {$strap_via eq "NULL"} {
  utl::error FLW 23 "The grid has no M6 to M7 via of one cut."
}
# The straps are as tall as the stacks' square M6 landing pads, the longer side of the via's
# M6 enclosure, so that pad and strap merge into one rectangle (M6 takes rectangles only)
set pad_height 0
foreach box [$strap_via getBoxes] {
  if {[$box getTechLayer] eq $m6} {
    set pad_height [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set uprights {}
  set placed {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        if {[$wire getBlockVia] eq $strap_via} {
          dict set placed [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]] 1
        }
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M2" && ([$wire yMax] <= $strip_edge || [$wire yMin] >= $die_top - $strip_edge)} {
        lappend rails [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      } elseif {$layer eq "M7" && [$wire yMax] - [$wire yMin] > 10 * $dbu} {
        lappend uprights [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set vias 0
  foreach rail $rails {
    lassign $rail low high y
    odb::dbSBox_create $swire $m6 $low [expr {$y - $pad_height / 2}] $high [expr {$y - $pad_height / 2 + $pad_height}] STRIPE
    foreach upright $uprights {
      lassign $upright x bottom top
      if {$x - 272 > $low && $x + 272 < $high && $y >= $bottom && $y <= $top && ![dict exists $placed [list $x $y]]} {
        odb::dbSBox_create $swire $strap_via $x $y STRIPE
        incr vias
      }
    }
  }
  utl::info FLW 24 "$net_name: [llength $rails] rails in the port strips with M6 straps, $vias vias to M7."
}

# Each bump feeds every M9 strap of its net under its pad, at the bump's height
proc m9_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  return $straps
}

foreach net_name {VDD VSS} {
  set straps($net_name) [m9_straps [$block findNet $net_name]]
  set sources($net_name) {}
}
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    lappend bumps [list $net_name $x $y]
    set low [expr {round(($x - $bump_pad / 2) * $dbu)}]
    set high [expr {round(($x + $bump_pad / 2) * $dbu)}]
    set landed 0
    foreach strap $straps($net_name) {
      lassign $strap xmin xmax ymin ymax
      set centre [expr {($xmin + $xmax) / 2}]
      if {$centre >= $low && $centre <= $high && round($y * $dbu) >= $ymin && round($y * $dbu) <= $ymax} {
        lappend sources($net_name) [list [expr {double($centre) / $dbu}] $y]
        incr landed
      }
    }
    if {$landed == 0} {
      utl::error FLW 20 "Bump $net_name at ($x, $y) lands on no M9 strap."
    }
  }
}

# Feed points for the sign-off configuration, and for the grid analysis here
set out [open $build/bumps.toml w]
puts $out "# Bump feed points of gsd_cluster: [llength $bumps] bumps on a $bump_pitch um grid, $bump_pad um pads, one point on each M9 strap of the bump's net under its pad. Written by flow/cluster/grid.tcl."
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach point $sources($net_name) {
    lappend points "\[\"M9\", [format %.3f [lindex $point 0]], [format %.3f [lindex $point 1]]\]"
  }
  puts $out "$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $out
file mkdir $build/grid
foreach net_name {VDD VSS} {
  set out [open $build/grid/$net_name.vsrc w]
  foreach point $sources($net_name) {
    puts $out "[format %.3f [lindex $point 0]],[format %.3f [lindex $point 1]],$m9_width,0.7"
  }
  close $out
}
utl::info FLW 21 "[llength $bumps] bumps, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points."

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage grid
write_metrics grid timed 0
