# Clock arrival at the registers on the top's port paths, brought within reach of their mean.
#
# The specification's clock section holds every register on a port path within 5% of the period
# (45.5 ps) of the mean clock arrival at every corner, since the ports' budgets count from that
# mean. The trees below the band roots balance gated against free branches coarsely: in run 056
# the receive data registers of mesh port 3 were clocked 95 ps before the mean. Here each leaf
# driver whose port registers arrive early gets buffers in front of it, placed beside it, until
# they arrive near the median of all port registers. Late groups are reported, not changed.
# Needs clock_figures.tcl (clock_arrival, tile_tree_delay) and propagated clocks.

# Clock pins of the registers of clk on port paths, and the tiles' clock pins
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
    dict set registers [get_full_name $cell] $cell
  }
  set pins {}
  foreach {name cell} $registers {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
      set clock_pin [get_pins -quiet $name/clk]
    }
    if {$clock_pin ne ""} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Arrival of each pin at a corner; a tile counts with the clock tree in its timing view.
# Pins that clk does not reach (cfg_clk's) are left out.
proc port_register_arrivals {pins corner} {
  global tile_lib
  set arrivals {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      continue
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set time [expr {$time + [tile_tree_delay $tile_lib($corner) [get_property $pin slew_max]]}]
    }
    dict set arrivals [get_full_name $pin] $time
  }
  return $arrivals
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# One round: groups by leaf driver, and the buffers that each early group gets
proc balance_port_registers {round} {
  global dbu
  set pins [port_register_clock_pins]
  set arrivals [port_register_arrivals $pins slow]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set target [median $values]
  utl::report [format "port registers, round %d: %d, mean %.1f ps, median %.1f, from %.1f to %.1f at SS" \
    $round [llength $values] $mean $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  set groups {}
  foreach {name time} $arrivals {
    set pin [get_pins $name]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    if {[llength $driver] != 1} {
      continue
    }
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] $time
  }
  set added 0
  foreach {driver times} $groups {
    set early [expr {$target - [tcl::mathfunc::max {*}$times]}]
    set late [expr {[tcl::mathfunc::min {*}$times] - $target}]
    if {$late > 30} {
      utl::report [format "  %s: %d port registers %.1f ps or more after the median, left" $driver [llength $times] $late]
    }
    # Buffers of about 20 ps each at SS; the latest register of the group sets the count, so
    # none of its registers passes the median
    set count [expr {int(floor($early / 20.0))}]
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
      utl::report [format "  %s: %d port registers up to %.1f ps before the median, not a leaf, left" $driver [llength $times] $early]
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
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      incr added
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $input \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_skew${round}_$added -net_name port_skew${round}_$added]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    }
    utl::report [format "  %s: %d port registers up to %.1f ps before the median, %d buffers" \
      $driver [llength $times] $early $count]
  }
  return $added
}

# The spread as sign-off measures it: each port register against the mean arrival at every
# register of clk. The port registers' own mean lies about 20 ps later (run 087), so a spread
# taken from it read 26.7 ps where sign-off read 44.6.
proc report_port_register_spread {path} {
  set pins [port_register_clock_pins]
  set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
  set out [open $path w]
  foreach corner {slow fast} {
    set arrivals [port_register_arrivals $pins $corner]
    set values [dict values $arrivals]
    set all [dict values [port_register_arrivals $sinks $corner]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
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
    puts $out [format "corner %s: %d port registers (own mean %.1f ps) against the mean %.1f ps of %d registers, worst %.1f ps from it at %s, %d beyond 45.5 ps" \
      $corner [llength $values] $own_mean $mean [llength $all] $worst $worst_name $outside]
  }
  close $out
}
