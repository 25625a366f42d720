# Clock arrival at the tiles and at the top's registers, per corner, from the placed or routed top.
# A tile's registers are taken at its clock pin plus the clock tree delay in its timing view.

# Rising arrival at a pin, midway between early and late so that the derates cancel
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Midway of the view's shortest and longest clock tree path at a given input slew
proc tile_tree_delay {lib_path slew} {
  set stream [open $lib_path]
  set text [read $stream]
  close $stream
  regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  set index [split $index ,]
  set start [string first {pin("clk")} $text]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp -start $at {cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values
    set values [split $values ,]
    set delay [lindex $values end]
    for {set k 1} {$k < [llength $index]} {incr k} {
      if {$slew <= [lindex $index $k]} {
        set low [lindex $index [expr {$k - 1}]]
        set high [lindex $index $k]
        set share [expr {($slew - $low) / ($high - $low)}]
        set delay [expr {[lindex $values [expr {$k - 1}]] * (1 - $share) + [lindex $values $k] * $share}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  return [expr {$total / 2}]
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return [format "%6d %8s %8s %8s" 0 - - -]
  }
  return [format "%6d %8.1f %8.1f %8.1f" $count [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]]
}

# Table of a corner: tile pins, tiles' registers, and the top's registers by band column and
# strip. Returns the largest insertion, the spread of the pins and the top's mean offset.
proc write_clock_figures {path} {
  global tile_lib
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [[lindex [$block getBlockages] 0] getBBox]
  set middle [expr {([$strip yMin] + [$strip yMax]) / 2}]
  set tiles [lsort [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getName }]]
  set borders {}
  foreach name [lrange $tiles 0 3] {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    lappend borders $x
  }
  set out [open $path w]
  set figures {}
  foreach corner {slow fast} {
    set slew [get_property [get_pins [lindex $tiles 0]/clk] slew_max]
    set tree [tile_tree_delay $tile_lib($corner) $slew]
    puts $out "corner $corner, tile clock tree delay [format %.1f $tree] ps at [format %.1f $slew] ps slew"
    puts $out [format "%-22s %6s %8s %8s %8s" group count min mean max]
    set pins {}
    foreach name $tiles {
      lappend pins [clock_arrival [get_pins $name/clk] $corner]
    }
    set tile_registers [lmap time $pins { expr {$time + $tree} }]
    puts $out [format "%-22s %s" "tile clock pins" [summary $pins]]
    puts $out [format "%-22s %s" "tile registers" [summary $tile_registers]]
    set groups {}
    set top {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set time [clock_arrival $pin $corner]
      if {$time eq ""} {
        continue
      }
      set box [$inst getBBox]
      set column [llength [lmap border $borders { if {[$box xMin] < $border} continue; set border }]]
      set side [expr {[$box yMin] < $middle ? "south" : "north"}]
      dict lappend groups "column $column $side" $time
      lappend top $time
    }
    foreach key [lsort [dict keys $groups]] {
      puts $out [format "%-22s %s" "top, $key" [summary [dict get $groups $key]]]
    }
    puts $out [format "%-22s %s" "top registers" [summary $top]]
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_registers] / [llength $tile_registers]}]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set figures [list \
      insertion_ps [format %.1f [tcl::mathfunc::max {*}$tile_registers {*}$top]] \
      tile_pin_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]] \
      top_offset_ps [format %.1f [expr {$top_mean - $tile_mean}]]]
    puts $out "$corner $figures"
    puts $out ""
    if {$corner eq "slow"} {
      set slow_figures $figures
    }
  }
  close $out
  puts [read [set stream [open $path]]]
  close $stream
  return $slow_figures
}
