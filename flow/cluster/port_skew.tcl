# Clock arrival at the registers on the top's port paths, brought near the mean of clk.
#
# The specification's clock section holds every register on a port path within 5% of the period
# (45.5 ps) of the mean clock arrival at every register of clk, at every corner, since the ports'
# budgets count from that mean. Sign-off leaves the tiles out of both, as macros. The mesh
# units' port registers have roots of their own (cts.tcl), and delay buffers in front of each
# root set its arrival, after the trees on estimated wires and again in the ECO on extracted
# ones. The few port registers on the band trees get buffers in front of their leaf drivers.
# Needs clock_figures.tcl (clock_arrival, tile_tree_delay) and propagated clocks.

# Aims of the mesh roots, in ps from the mean of clk at SS: the receive registers a little
# before it, where the 360 ps input budget leaves setup room and the inputs need less hold
# delay, and the transmit registers a little after it, for hold at the outputs
set mesh_aims {rx -8 tx 6}

# Clock pins of the top's registers of clk on port paths
proc port_register_clock_pins {} {
  set registers {}
  set endpoints {}
  foreach port [get_ports -filter "direction == input"] {
    # Clocks, and the resets and test controls that reach nearly every register: their
    # registers are not on the ports' data paths
    if {[get_full_name $port] in {clk cfg_clk rst_n scan_en test_mode}} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend endpoints $pin
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      lappend endpoints $pin
    }
  }
  foreach pin $endpoints {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    dict set registers [get_full_name $cell] $cell
  }
  set pins {}
  foreach name [dict keys $registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin ne ""} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Arrival of each pin at a corner; pins that clk does not reach (cfg_clk's) are left out
proc register_arrivals {pins corner} {
  set arrivals {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  return $arrivals
}

# Mean arrival at every register of clk but the tiles
proc clock_mean {corner} {
  set pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  set values [dict values [register_arrivals $pins $corner]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Root net of the tree that clocks a register: a mesh unit's, a band's, or none
proc clock_root {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    if {[regexp {^clock_(mesh|band)} [$net getName]]} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Port registers by the root of their tree
proc port_registers_by_root {} {
  set groups {}
  foreach pin [port_register_clock_pins] {
    dict lappend groups [clock_root $pin] $pin
  }
  return $groups
}

proc spread_summary {pins corner mean} {
  set values [dict values [register_arrivals $pins $corner]]
  if {![llength $values]} {
    return {}
  }
  return [list [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}

# Clock pins of the registers below a clock net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# A root that arrives late is fed from the net in front of its trunk buffer, one level up
proc move_feed_up {root} {
  set input [[[ord::get_db_block] findInst ${root}_buffer] findITerm A]
  set feed [$input getNet]
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^clock_(end|column|branch)} [$driver getName]]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $upper
  utl::report "  $root: fed from [$upper getName] in place of [$feed getName]"
  return 1
}

# Mean arrival at the tiles' registers: each tile's clock pin and the tree in its timing view
proc tile_register_mean {corner} {
  global tile_lib
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/clk]
      lappend times [expr {[clock_arrival $pin $corner] + [tile_tree_delay $tile_lib($corner) [get_property $pin slew_max]]}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Roots whose names match a pattern, each brought to an aim in ps from a reference at SS: the
# mean of clk (clk) or of the tiles' registers (tiles). A root counts by the middle of its
# registers' spread (middle) or by their mean (mean). A late root may be fed one trunk level
# earlier, once (moves); an early one gets buffers of about 12 ps in front of it, one a round,
# until it is within half a buffer of its aim.
proc balance_roots {pattern aim reference measure moves} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach net [$block getNets] {
    if {[regexp $pattern [$net getName]]} {
      dict set groups [$net getName] [registers_below $net]
    }
  }
  set added 0
  set moved {}
  for {set round 1} {$round <= 12} {incr round} {
    set base [expr {$reference eq "tiles" ? [tile_register_mean slow] : [clock_mean slow]}]
    set changed 0
    foreach root [lsort [dict keys $groups]] {
      set times [dict values [register_arrivals [dict get $groups $root] slow]]
      if {![llength $times]} {
        continue
      }
      set low [expr {[tcl::mathfunc::min {*}$times] - $base}]
      set high [expr {[tcl::mathfunc::max {*}$times] - $base}]
      if {$measure eq "middle"} {
        set at [expr {($low + $high) / 2}]
      } else {
        set at [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $base}]
      }
      utl::report [format "round %d, %s: %d registers from %+.1f to %+.1f ps, %s %+.1f, of the %s mean %.1f at SS, aim %+.1f" \
        $round $root [llength $times] $low $high $measure $at $reference $base $aim]
      if {$at > $aim + 12} {
        dict incr moved $root
        if {!$moves || [dict get $moved $root] > 1 || ![move_feed_up $root]} {
          utl::warn FLW 84 "$root: registers [format %.1f [expr {$at - $aim}]] ps after their aim."
        } else {
          incr changed
        }
        continue
      }
      if {$at >= $aim - 6} {
        continue
      }
      lassign [[$block findInst ${root}_buffer] getLocation] x y
      incr added
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins ${root}_buffer/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${root}_delay$added -net_name ${root}_delay$added]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      incr changed
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  return $added
}

# Delay buffers in front of a root, the nearest first
proc root_delays {root} {
  set chain {}
  set inst [[ord::get_db_block] findInst ${root}_buffer]
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp "^${root}_delay\[0-9\]+\$" [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set inst $driver
  }
}

# The same roots set once more on extracted wires, inside an incremental global route: each
# root's chain of delay buffers is lengthened or shortened by as many buffers as bring the
# middle of its registers nearest its aim (ps from the mean of clk at SS). A buffer's step is
# read off the chain where it has two or more. Returns the count of buffers added or taken out.
proc trim_roots {pattern aim} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [clock_mean slow]
  set edits {}
  foreach net [$block getNets] {
    set root [$net getName]
    if {![regexp $pattern $root]} {
      continue
    }
    set times [dict values [register_arrivals [registers_below $net] slow]]
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 - $mean}]
    set chain [root_delays $root]
    set step 14.0
    if {[llength $chain] >= 2} {
      set first [lindex $chain end]
      set step [expr {([clock_arrival [get_pins ${root}_buffer/A] slow] - [clock_arrival [get_pins [$first getName]/A] slow]) / [llength $chain]}]
    }
    set count [expr {int(round(($aim - $middle) / $step))}]
    dict set edits $root [list $count $chain]
    utl::report [format "trim %s: middle %+.1f ps of the mean %.1f at SS, aim %+.1f, %d delay buffers of %.1f ps, %+d" \
      $root $middle $mean $aim [llength $chain] $step $count]
  }
  set changed 0
  dict for {root edit} $edits {
    lassign $edit count chain
    for {set index 0} {$index < $count} {incr index} {
      lassign [[$block findInst ${root}_buffer] getLocation] x y
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins ${root}_buffer/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${root}_delay -net_name ${root}_delay]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      incr changed
    }
    if {$count < 0 && -$count > [llength $chain]} {
      utl::warn FLW 85 "$root: [expr {-$count - [llength $chain]}] delay buffers short of its aim."
    }
    foreach buffer [lrange $chain 0 [expr {min(-$count, [llength $chain]) - 1}]] {
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr changed
    }
  }
  return $changed
}

# Both kinds of mesh roots trimmed to their aims; returns the count of buffers added or taken out
proc trim_mesh_roots {} {
  set changed 0
  foreach {kind aim} $::mesh_aims {
    incr changed [trim_roots "^clock_mesh_$kind\[0-9\]\$" $aim]
  }
  return $changed
}

# One round for the port registers on the band trees: groups by leaf driver, and the buffers
# that each early group gets toward the mean
proc balance_port_registers {round} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mean [clock_mean slow]
  set groups {}
  dict for {root pins} [port_registers_by_root] {
    if {[string match clock_mesh* $root]} {
      continue
    }
    dict for {name time} [register_arrivals $pins slow] {
      set pin [get_pins $name]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      dict lappend groups [get_full_name [get_cells -of_objects $driver]] $time
    }
  }
  set added 0
  foreach {driver times} $groups {
    set early [expr {$mean - [tcl::mathfunc::max {*}$times]}]
    set late [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    if {$late > 20} {
      utl::report [format "  %s: %d port registers %.1f ps or more after the mean, left" $driver [llength $times] $late]
    }
    # Buffers of about 20 ps each at SS; the latest register of the group sets the count
    set count [expr {$early > 12 ? int(round($early / 20.0)) : 0}]
    if {$count < 1} {
      continue
    }
    # Only a leaf driver, whose loads are all registers' clock pins, gets buffers: one higher
    # up would delay whole branches
    set cell [get_cells $driver]
    set db_cell [sta::sta_to_db_inst $cell]
    set leaf 1
    foreach iterm [[[$db_cell findITerm [expr {[$db_cell findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      utl::report [format "  %s: %d port registers up to %.1f ps before the mean, not a leaf, left" $driver [llength $times] $early]
      continue
    }
    # A buffer's input, or a clock gate's clock input
    set input [get_pins -quiet $driver/A]
    if {$input eq ""} {
      set input [get_pins -quiet $driver/CLK]
    }
    if {[llength $input] != 1} {
      utl::warn FLW 81 "No clock input found on $driver; its registers stay early."
      continue
    }
    lassign [$db_cell getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      incr added
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $input \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_skew${round}_$added -net_name port_skew${round}_$added]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    }
    utl::report [format "  %s: %d port registers up to %.1f ps before the mean, %d buffers" \
      $driver [llength $times] $early $count]
  }
  return $added
}

# The spread as sign-off measures it: each port register against the mean arrival at every
# register of clk, the tiles left out of both. The port registers' own mean lay about 20 ps
# later in run 087, so a spread taken from it read 26.7 ps where sign-off read 44.6.
proc report_port_register_spread {path} {
  set groups [port_registers_by_root]
  set pins [concat {*}[dict values $groups]]
  set out [open $path w]
  foreach corner {slow fast} {
    set arrivals [register_arrivals $pins $corner]
    set values [dict values $arrivals]
    set mean [clock_mean $corner]
    set own_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0
    set worst_name ""
    set outside 0
    foreach {name time} $arrivals {
      set off [expr {abs($time - $mean)}]
      if {$off > 45.45} {
        incr outside
      }
      if {$off > $worst} {
        set worst $off
        set worst_name $name
      }
    }
    puts $out [format "corner %s: %d port registers (own mean %.1f ps) against the mean %.1f ps of clk, worst %.1f ps from it at %s, %d beyond 45.5 ps" \
      $corner [llength $values] $own_mean $mean $worst $worst_name $outside]
    foreach root [lsort [dict keys $groups]] {
      set range [spread_summary [dict get $groups $root] $corner $mean]
      if {![llength $range]} {
        continue
      }
      lassign $range low high
      puts $out [format "  %-22s %5d from %+6.1f to %+6.1f ps" [expr {$root eq "" ? "other" : $root}] \
        [llength [dict get $groups $root]] $low $high]
    }
  }
  close $out
}
