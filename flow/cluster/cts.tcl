# Cluster clock tree, then repair of setup at SS and hold at FF with both corners loaded
source [file join [file dirname [info script]] setup.tcl]

load_stage place

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M6, the trunk's layer along the band
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

# No region may stay: the legalizer keeps every cell outside a group, new clock buffers too,
# out of them (the tree of a receive buffer entry at the west end got its leaf buffers 100 um
# away in the corner rows). Placement drops the regions before its repair; any left go here.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set die [$block getDieArea]
set strip [[lindex [$block getBlockages] 0] getBBox]
set band_middle [expr {([$strip yMin] + [$strip yMax]) / 2}]

# Only the register port and its reset synchronizer run on cfg_clk
foreach pin [all_registers -clock [get_clocks cfg_clk] -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_reg_port/* $name] && ![string match u_cfg_reset.* $name]} {
    utl::error FLW 50 "cfg_clk reaches $name outside the register port."
  }
}

# Cell strips of the band, each from its lowest to its highest row; the port strips along the
# die edges are left out
set band_low [$die yMin]
set band_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $band_middle} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
}
set strips(south) {}
set strips(north) {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > 20 * $dbu || [$box xMax] < [$die xMax] - 20 * $dbu
      || [$box yMin] < $band_low || [$box yMax] > $band_high} {
    continue
  }
  set side [expr {[$box yMin] < $band_middle ? "south" : "north"}]
  lappend strips($side) [$box yMin]
}
foreach side {south north} {
  set strips($side) [lsort -integer $strips($side)]
}

# A trunk buffer goes to the row of its strip nearest the wiring strip, since the trunk runs
# there; the detailed placement below gives it a legal site.
proc clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $name
  return $net
}

proc strip_row {side inner} {
  global strips
  if {($side eq "south") == $inner} {
    return [lindex $strips($side) end]
  }
  return [lindex $strips($side) 0]
}

# Tile clock pins, west to east
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set column [expr {[regsub {u_tile} [$inst getName] {}] % 4}]
    dict set columns $column x [expr {double($x) / $dbu}]
    dict set columns $column [expr {$y < $band_middle ? "south" : "north"}] $inst
  }
}

# Sinks: the clk loads of the top, all of them off the port net for now
set clock_net [[$block findBTerm clk] getNet]
set loads [$clock_net getITerms]
foreach iterm $loads {
  $iterm disconnect
}

# Trunk: root at the southwest corner, north in the west channel, then east along the band
# to its centre, one buffer every 95 um or so
set trunk_nets {}
set trunk_master BUFx16f_ASAP7_75t_SL
set corner_row [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] yMin }]] 0]
set net [clock_buffer clock_trunk0 $trunk_master 2.0 $corner_row $clock_net]
set centre [expr {double([$die xMax]) / $dbu / 2}]
set stages 4
for {set stage 1} {$stage < $stages} {incr stage} {
  set x [expr {4.0 + ($centre - 4.0) * ($stage - 1) / ($stages - 1)}]
  set net [clock_buffer clock_trunk$stage $trunk_master $x [strip_row south 1] $net]
}
set net [clock_buffer clock_centre $trunk_master $centre [strip_row south 1] $net]

# Balanced taps: the centre feeds a west and an east branch, each of which feeds two columns.
# Each column buffer drives a buffer at each of its two tile clock pins and the roots of
# the band's trees for the column's share of the top's registers.
set branch_x(west) [expr {([dict get $columns 0 x] + [dict get $columns 1 x]) / 2}]
set branch_x(east) [expr {([dict get $columns 2 x] + [dict get $columns 3 x]) / 2}]
foreach side {west east} {
  set branch($side) [clock_buffer clock_branch_$side $trunk_master $branch_x($side) [strip_row south 1] $net]
}
set band_roots {}
foreach column {0 1 2 3} {
  set x [dict get $columns $column x]
  set feed $branch([expr {$column < 2 ? "west" : "east"}])
  set column_net [clock_buffer clock_column$column $trunk_master $x [strip_row south 1] $feed]
  foreach side {south north} {
    set tile [dict get $columns $column $side]
    set tile_net [clock_buffer clock_[$tile getName] BUFx8_ASAP7_75t_SL $x [strip_row $side 0] $column_net]
    [$tile findITerm clk] connect $tile_net
    set band_net($column,$side) [clock_buffer clock_band${column}_$side $trunk_master $x [strip_row $side 1] $column_net]
    lappend band_roots [$band_net($column,$side) getName]
  }
}

# The mesh units' port registers get roots of their own: the receive registers, the transmit
# registers with their flit gate, and the rest of each receive unit (its buffer's gates and
# pointers) on a third root. Below a band root the tree builder balances every register
# against the deepest gate, and the transmit flit gate (128 registers over 150 um) held the
# north band roots at the band's ends 25 to 45 ps after the mean of clk, port registers and
# all (sign-off run 087). The receive roots hang on a buffer of their own at each end of the
# band, so that the column buffers keep their loads and the tiles' clock pins stay together,
# and the transmit roots, whose gated trees are the deepest, on the branch itself. The roots'
# arrivals are set after the trees and again on the routed wires (port_skew.tcl).
source [file join [file dirname [info script]] port_skew.tcl]
set port_registers {}
foreach pin [port_register_clock_pins] {
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
set mesh_loads {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {![regexp {^g_(rx|tx)\\?\[([0-9])\\?\]\.u_(rx|tx)/} [$inst getName] -> kind port]} {
    continue
  }
  set on_port [dict exists $port_registers [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[dict exists $port_registers [[$gated getInst] getName]]} {
        set on_port 1
      }
    }
  }
  if {$on_port} {
    dict lappend mesh_loads mesh_$kind$port $iterm
  } elseif {$kind eq "rx"} {
    dict lappend mesh_loads mesh_fifo$port $iterm
  }
}

# Centre of each root's sinks, and of the receive side at each end
set unit_place {}
set end_sinks {}
foreach unit [dict keys $mesh_loads] {
  set unit_loads [dict get $mesh_loads $unit]
  set x 0.0
  set y 0.0
  foreach iterm $unit_loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $unit_loads]}]
  set y [expr {$y / [llength $unit_loads]}]
  set end [expr {$x < $centre ? "west" : "east"}]
  dict set unit_place $unit [list $x $y $end]
  if {![string match mesh_tx* $unit]} {
    dict lappend end_sinks $end $x
  }
}
foreach end {west east} {
  set xs [dict get $end_sinks $end]
  set end_net($end) [clock_buffer clock_end_$end $trunk_master [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [strip_row south 1] $branch($end)]
}

set mesh_roots {}
foreach unit [lsort [dict keys $mesh_loads]] {
  lassign [dict get $unit_place $unit] x y end
  set feed [expr {[string match mesh_tx* $unit] ? $branch($end) : $end_net($end)}]
  set side [expr {$y < $band_middle ? "south" : "north"}]
  set unit_net [clock_buffer clock_$unit $trunk_master $x [strip_row $side 1] $feed]
  foreach iterm [dict get $mesh_loads $unit] {
    $iterm connect $unit_net
  }
  lappend mesh_roots [$unit_net getName]
  utl::info FLW 52 "[$unit_net getName]: [llength [dict get $mesh_loads $unit]] sinks, fed by [$feed getName]."
}

# The top's other sinks go to the band root of their column and strip. Column borders lie
# midway between the tile clock pins.
set borders {}
for {set column 1} {$column < 4} {incr column} {
  lappend borders [expr {round(([dict get $columns [expr {$column - 1}] x] + [dict get $columns $column x]) / 2 * $dbu)}]
}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$iterm getNet] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set column 0
  foreach border $borders {
    if {([$box xMin] + [$box xMax]) / 2 > $border} {
      incr column
    }
  }
  set side [expr {[$box yMin] < $band_middle ? "south" : "north"}]
  $iterm connect $band_net($column,$side)
}
foreach key [array names band_net] {
  set root [lindex [lmap iterm [$band_net($key) getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
  set x 0
  set count 0
  foreach iterm [$band_net($key) getITerms] {
    if {[$iterm isInputSignal]} {
      set x [expr {$x + [[[$iterm getInst] getBBox] xMin]}]
      incr count
    }
  }
  $root setLocation [expr {$x / max($count, 1)}] [[$root getBBox] yMin]
  utl::info FLW 51 "[$band_net($key) getName]: $count sinks."
}
set trunk_nets [lsearch -all -inline -not -regexp $trunk_nets {^clock_(band|mesh)}]
detailed_placement

# Double width and spacing on the trunk and the taps
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Trees behind the clock gates and of cfg_clk first, then those below the band roots, which
# then see each gate's own tree and balance it against the plain registers. The trunk and
# taps above were built by hand because the builder, given the whole of clk, reached the
# registers at the band's west end up to 870 ps late: it balanced them, close to the root,
# against the east end by long detours with slow edges.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_options {-buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  -root_buf BUFx12f_ASAP7_75t_SL -max_skew 30 -max_slew 50 -apply_ndr none}
clock_tree_synthesis -clk_nets [concat $gated_nets [[[$block findBTerm cfg_clk] getNet] getName]] {*}$tree_options
clock_tree_synthesis -clk_nets [concat $band_roots $mesh_roots] {*}$tree_options
file mkdir $build/cts
report_cts > $build/cts/cts.rpt

# Port budgets follow the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_figures.tcl]
write_clock_figures $build/cts/clock_tree.rpt

# Roots first, then the other port registers at their leaves, two rounds. The band's trees
# and the receive buffers, which hold half the registers of clk and so set its mean, go 16 ps
# before the tiles' registers: routing brought the top 16 ps later against the tiles in run
# 084, and the core-side ports, whose budgets count from that mean, pass through the tiles.
# The mesh roots then go to their aims from that mean.
balance_roots {^clock_band[0-9]_(north|south)$} -16 tiles mean 0
balance_roots {^clock_mesh_fifo[0-9]$} -16 tiles mean 1
foreach {kind aim} $mesh_aims {
  balance_roots "^clock_mesh_$kind\[0-9\]\$" $aim clk middle 1
}
estimate_parasitics -placement
foreach round {1 2} {
  if {[balance_port_registers $round] == 0} {
    break
  }
  estimate_parasitics -placement
}
report_port_register_spread $build/cts/port_skew.rpt

# Setup at SS with 10 ps kept for routing, then hold at FF with 5 ps kept for flat timing
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
write_clock_figures $build/cts/clock_tree.rpt
report_port_register_spread $build/cts/port_skew.rpt
utl::redirectFileBegin $build/cts/timing.rpt
report_tns -max
report_wns -max
utl::report "worst setup slack, slow corner: [format %.1f [sta::worst_slack -max -corner slow]] ps"
utl::report "worst hold slack, fast corner: [format %.1f [sta::worst_slack -min -corner fast]] ps"
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

save_stage cts
write_metrics cts hold [time_ps [sta::worst_slack -min -corner fast]]
