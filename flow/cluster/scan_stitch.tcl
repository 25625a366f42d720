# Scan stitching of the top's own flops by location, after global placement.
# Needs: $clock_chains, a list of clock name and chain numbers; $first_stages, glob patterns
# of synchronizer first stages, which a chain must not end on.
#
# The scan pins sit at the southwest corner, so each clock's flops are ordered along a loop
# that runs east through the south half of the band and back west through the north half,
# and the chains take turns along it. Every chain thus starts and ends near the corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [[lindex [$block getBlockages] 0] getBBox]
set band_middle [expr {([$strip yMin] + [$strip yMax]) / 2}]
set die_right [[$block getDieArea] xMax]

proc loop_position {inst} {
  global band_middle die_right
  set box [$inst getBBox]
  if {[$box yMin] < $band_middle} {
    return [$box xMin]
  }
  return [expr {2 * $die_right - [$box xMin]}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# The tie cell and any port buffers that synthesis put before a scan output, once nothing reads them
proc remove_unread {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set next [[$driver findITerm A] getNet]
    } elseif {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
      return
    }
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

foreach {clock numbers} $clock_chains {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [loop_position $inst] $inst]
    }
  }
  set ordered [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
  set total [llength $ordered]
  set count [llength $numbers]

  for {set index 0} {$index < $count} {incr index} {
    set number [lindex $numbers $index]
    set chain {}
    for {set position $index} {$position < $total} {incr position $count} {
      lappend chain [lindex $ordered $position]
    }

    # A chain must not end on a synchronizer's first stage
    foreach pattern $first_stages {
      if {[string match $pattern [[lindex $chain end] getName]]} {
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
      }
    }

    set from [port_net $block "scan_in\[$number\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $from
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set from [$output getNet]
    }

    # The scan output, tied low in the netlist, is driven from the last flop instead
    set bterm [$block findBTerm "scan_out\[$number\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $from
    remove_unread $tie_net
    puts "chain $number on $clock: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}
