# Cluster placement: global placement, scan stitching by location, repair, legal placement
source [file join [file dirname [info script]] setup.tcl]

load_stage grid

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

# Cells that repair may use: no tiny drives and no new flops or gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG*}

# Mesh receive and transmit units at the band end beside their pins: ports 0 and 1 west, 2 and 3 east
set die [$block getDieArea]
set band_low [$die yMin]
set band_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
}
set mesh_reach [setting MESH_REGION_UM 150]
if {$mesh_reach > 0} {
  foreach {side ports} {west {0 1} east {2 3}} {
    set region [odb::dbRegion_create $block mesh_$side]
    $region setRegionType INCLUSIVE
    if {$side eq "west"} {
      odb::dbBox_create $region [$die xMin] $band_low [expr {round($mesh_reach * $dbu)}] $band_high
    } else {
      odb::dbBox_create $region [expr {[$die xMax] - round($mesh_reach * $dbu)}] $band_low [$die xMax] $band_high
    }
    set group [odb::dbGroup_create $region mesh_$side]
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[regexp {^g_(rx|tx)\[(\d)\]\.u_} $name -> kind port] && $port in $ports} {
        $group addInst $inst
      }
    }
    utl::info FLW 31 "Region mesh_$side holds [llength [$group getInsts]] cells."
  }
}

# The response allocator answers the four receive units, two at each band end, and the eight
# crossbar taps, one pair in each tile column, so global placement gets it at the middle of the
# band's south edge. Left free, it went 54 um east of the middle, and its 20-level paths to the
# west receive units then missed by 60 ps after routing (run 067). The region guides global
# placement only and goes with the others before the repair.
set alloc_width [setting ALLOC_REGION_UM 70]
if {$alloc_width > 0} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set half [expr {round($alloc_width * $dbu / 2)}]
  set region [odb::dbRegion_create $block alloc]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$middle - $half}] $band_low [expr {$middle + $half}] [expr {$band_low + round(20.0 * $dbu)}]
  set group [odb::dbGroup_create $region alloc]
  foreach inst [$block getInsts] {
    if {[string match {u_rsp_xbar/u_alloc/*} [$inst getName]]} {
      $group addInst $inst
    }
  }
  utl::info FLW 44 "Region alloc holds [llength [$group getInsts]] cells."
}

# A buffer on every port. The core ports' buffers go into the port strips in front of their tiles,
# where hold repair later adds the delay that the tiles' inputs need.
buffer_ports

# Global placement drew the core ports' buffers up into the band, 130 um from their ports, and
# filled the strips with mesh logic. So each buffer is put in front of its port by hand, in
# the first of the strip's rows with room, and stays there, and the strips are blocked until
# placement is done.
set die_top [$die yMax]
set strip_rows {south {} north {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round(1.35 * $dbu)} {
    dict lappend strip_rows south $row
  } elseif {[$box yMin] >= $die_top - round(1.35 * $dbu)} {
    dict lappend strip_rows north $row
  }
}
set port_buffers {south {} north {}}
foreach bterm [$block getBTerms] {
  if {![string match core* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict lappend port_buffers [expr {$pin_y < $die_top / 2 ? "south" : "north"}] [list $pin_x $inst]
    }
  }
}
set placed_buffers 0
foreach side {south north} {
  set rows [dict get $strip_rows $side]
  if {[llength $rows] == 0} {
    utl::error FLW 36 "No port strip rows on the $side edge."
  }
  set site [[lindex $rows 0] getSpacing]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match PORT_TAP_* [$inst getName]]} {
      lappend taps [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  foreach row $rows {
    set free($row) [[$row getBBox] xMin]
  }
  foreach entry [lsort -integer -index 0 [dict get $port_buffers $side]] {
    lassign $entry want inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set x [expr {max($free($row), [$box xMin] + (($want - $width / 2 - [$box xMin]) / $site) * $site)}]
      foreach tap $taps {
        lassign $tap tap_y tap_left tap_right
        if {$tap_y == [$box yMin] && $tap_left < $x + $width && $tap_right > $x} {
          set x [expr {[$box xMin] + (($tap_right - [$box xMin] + $site - 1) / $site) * $site}]
        }
      }
      if {$x + $width <= [$box xMax] && ($best eq "" || abs($x - $want) < abs([lindex $best 1] - $want))} {
        set best [list $row $x]
      }
    }
    if {$best eq ""} {
      utl::error FLW 35 "No room in the $side port strip for [$inst getName]."
    }
    lassign $best row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set free($row) [expr {$x + $width}]
    incr placed_buffers
  }
}
set strip_blockages {}
foreach side {south north} {
  set low [tcl::mathfunc::min {*}[lmap row [dict get $strip_rows $side] {[$row getBBox] yMin}]]
  set high [tcl::mathfunc::max {*}[lmap row [dict get $strip_rows $side] {[$row getBBox] yMax}]]
  lappend strip_blockages [odb::dbBlockage_create $block [$die xMin] $low [$die xMax] $high]
}
utl::info FLW 37 "$placed_buffers core port buffers placed in front of their ports."

# scan_en gets its own tree below. The timing-driven repair of global placement would
# otherwise put inverters on it, which the tree cannot take apart.
set_dont_touch [get_nets scan_en]

# Global placement; the wiring strip has no rows, so the density applies to the cell strips.
# Bins of about 4 by 2 um: with the default 1 by 0.5 um bins the solver diverged in the narrow rows.
set density [setting PLACE_DENSITY 0.65]
global_placement -timing_driven -routability_driven -density $density -bin_grid_count 128
unset_dont_touch [get_nets scan_en]

# Scan chains by location, three on clk and one on cfg_clk. No chain may end on the
# first stage of a synchronizer (the meta flop of each two-flop synchronizer).
set clock_chains {clk {32 33 34} cfg_clk {35}}
set first_stages {*sync.meta*}
source [file join [file dirname [info script]] scan_stitch.tcl]

# The top's own scan ports were unread or tied until stitching, so buffer_ports left them out
utl::info FLW 39 "[buffer_open_ports BUFx4_ASAP7_75t_SL] scan ports buffered at their pins."

# Scan enable tree: the scan flops and tile pins are cut into groups along the band and into
# leaves within each group, each with a buffer at its centre; repair then buffers the trunk from
# the southwest pin to the group buffers. Left to repair alone, the net became long chains.
proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

proc unbuffer {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]

  # Undo the buffers that placement put on the net
  set pending [list $net]
  set sinks {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          lappend pending $output
          lappend spent $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {[info exists spent]} {
    foreach old $spent {
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
  }
  return $sinks
}

proc fanout_tree {net_name groups leaf_size} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set sinks [unbuffer $net_name]
  set sinks [lmap iterm $sinks { list [[[$iterm getInst] getBBox] xMin] $iterm }]
  set sinks [lmap item [lsort -integer -index 0 $sinks] { lindex $item 1 }]
  set group_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set total [llength $sinks]
  set leaves 0

  # Buffers are named apart from their nets, since the timer reads the parasitics of a net
  # named like an instance as that instance's pins
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $total / $groups}] [expr {($group + 1) * $total / $groups - 1}]]
    set group_net [odb::dbNet_create $block ${net_name}_group$group]
    set group_buffer [odb::dbInst_create $block $group_master ${net_name}_group${group}_buffer]
    [$group_buffer findITerm A] connect $net
    [$group_buffer findITerm Y] connect $group_net
    place_at_centre $group_buffer $members
    set members [lmap item [lsort -integer -index 0 [lmap iterm $members { list [[[$iterm getInst] getBBox] yMin] $iterm }]] { lindex $item 1 }]
    for {set first 0} {$first < [llength $members]} {incr first $leaf_size} {
      set leaf [lrange $members $first [expr {$first + $leaf_size - 1}]]
      set leaf_net [odb::dbNet_create $block ${net_name}_leaf$leaves]
      set leaf_buffer [odb::dbInst_create $block $leaf_master ${net_name}_leaf${leaves}_buffer]
      [$leaf_buffer findITerm A] connect $group_net
      [$leaf_buffer findITerm Y] connect $leaf_net
      place_at_centre $leaf_buffer $leaf
      foreach iterm $leaf {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr leaves
    }
  }
  utl::info FLW 32 "$net_name: $total sinks in $groups groups and $leaves leaves."
}

fanout_tree scan_en 24 32
global_connect

# Reset registers beside what they drive. Each tile's synchronizer and bypass gate go to the
# tile's rst_n pin, because the release runs from the synchronizer through the tile's handshake
# arcs and on to the core-side outputs and the top's registers within one cycle. The top's
# per-unit reset copies go to the middle of their loads.
proc move_cells {cells x y} {
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc strip_point {x y} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set distance [expr {abs($row_y - $y) + abs($row_x - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # Back from the pin through any placement buffers to the bypass gate
  set pin [$inst findITerm rst_n]
  set net [$pin getNet]
  set cone {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend cone $driver
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  regexp {u_tile(\d+)$} [$inst getName] -> index
  foreach register [get_cells u_tile${index}_reset*] {
    set stage [sta::sta_to_db_inst $register]
    lappend cone $stage
    foreach iterm [$stage getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]]} {
          lappend cone [$load getInst]
        }
      }
    }
  }
  set cone [lsort -unique $cone]
  lassign [$pin getAvgXY] found x y
  lassign [strip_point $x $y] x y
  move_cells $cone $x $y

  # The register port also reads the synchronized reset, at the corner. The bypass gate takes
  # it straight from the inverter after the synchronizer, and the other loads get a buffer of
  # their own, so that the wire to the corner does not slow the release into the tile.
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    while {1} {
      set source ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set source [$candidate getInst]
        }
      }
      if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {$source ne "" && $source in $cone && $net ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach cell $cone {
    if {![string match INV* [[$cell getMaster] getName]]} {
      continue
    }
    set net [[$cell findITerm Y] getNet]
    set far [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] in $cone} continue
      set iterm
    }]
    if {![llength $far]} {
      continue
    }
    set name [$net getName]_far
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    move_cells [list $buffer] $x $y
  }
  utl::info FLW 33 "[$inst getName]/rst_n: [llength $cone] cells of its reset moved beside the pin."
}

foreach pattern {rx_rst_n_q* tx_rst_n_q* xbar_rst_n_q* arb_rst_n_q* regs_rst_n_q*} {
  foreach register [get_cells $pattern] {
    set inst [sta::sta_to_db_inst $register]
    set loads {}
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }

    # Through inverters and buffers to the unit's reset logic
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        } else {
          lappend loads $load
        }
      }
    }
    set x 0
    set y 0
    foreach load $loads {
      set x [expr {$x + [[$load getBBox] xMin]}]
      set y [expr {$y + [[$load getBBox] yMin]}]
    }
    set count [llength $loads]
    lassign [strip_point [expr {$x / $count}] [expr {$y / $count}]] x y
    move_cells [list $inst] $x $y
    utl::info FLW 34 "[$inst getName]: moved to the middle of its $count loads ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]])."
  }
}

# The raw reset's trunk. rst_n clears the reset synchronizers of every tile and unit along the
# band within the 909 ps bound of the specification, and repair made it a chain of small
# buffers through all of them (-143 ps after the tree). A buffer at the pin and strong buffers
# 110 um apart along the band carry it instead, each load takes it from the nearest one, and
# repair leaves the trunk alone.
set reset_port [$block findBTerm rst_n]
set reset_sinks [unbuffer [[$reset_port getNet] getName]]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set band_middle [expr {($band_low + $band_high) / 2}]
lassign [$reset_port getFirstPinLocation] found pin_x pin_y
# The first leg climbs the west channel from the pin to the band with a station every 55 um:
# one buffer at the pin drove the whole leg, 0.54 ns of slew at SS at sign-off (run 057).
set stations [list [list $pin_x $pin_y leg]]
for {set y [expr {$pin_y + round(55.0 * $dbu)}]} {$y < $band_low} {set y [expr {$y + round(55.0 * $dbu)}]} {
  lappend stations [list $pin_x $y leg]
}
for {set x 60.0} {$x < [$die xMax] / $dbu} {set x [expr {$x + 110.0}]} {
  lappend stations [list [expr {round($x * $dbu)}] $band_middle band]
}
set feed [$reset_port getNet]
set taps {}
set index 0
foreach station $stations {
  lassign $station station_x station_y kind
  set tap [odb::dbNet_create $block rst_n_trunk$index]
  set buffer [odb::dbInst_create $block $trunk_master rst_n_trunk${index}_buffer]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $tap
  lassign [strip_point $station_x $station_y] x y
  move_cells [list $buffer] $x $y
  if {$kind eq "band"} {
    lappend taps [list $x $tap]
  }
  set feed $tap
  incr index
}
foreach iterm $reset_sinks {
  set box [[$iterm getInst] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $centre)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $tap 1]]
    }
  }
  $iterm disconnect
  $iterm connect [lindex $best 1]
}
foreach tap $taps {
  set_dont_touch [get_nets [[lindex $tap 1] getName]]
}
set_dont_touch [get_cells rst_n_trunk*_buffer]
set_dont_touch [get_nets -of_objects [get_ports rst_n]]
utl::info FLW 38 "rst_n: [llength $reset_sinks] loads on a trunk of [llength $stations] buffers."

# The mesh units' regions served global placement and go before the repair: the repair
# legalizes its buffers as it goes, and kept every cell outside a group out of a group's region,
# so the buffers on the mesh ports' nets went up to 137 um away (run 066).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Electrical repair, then timing at the slow corner with ideal clocks. Repair splits wires at
# 100 um: left to the slew limit alone, it drove wires of some 250 um from one buffer, 200 ps each.
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# The port strips open again for the hold cells that follow
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach side {south north} {
  foreach entry [dict get $port_buffers $side] {
    [lindex $entry 1] setPlacementStatus PLACED
    [lindex $entry 1] setDoNotTouch 0
  }
}
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
file mkdir $build/place
utl::redirectFileBegin $build/place/timing.rpt
report_tns -max
report_wns -max
utl::report "worst setup slack, slow corner: [format %.1f [sta::worst_slack -max -corner slow]] ps"
utl::report "worst hold slack, fast corner, ideal clocks: [format %.1f [sta::worst_slack -min -corner fast]] ps"
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_design_area

save_stage place
write_metrics place hold [time_ps [sta::worst_slack -min -corner fast]]
