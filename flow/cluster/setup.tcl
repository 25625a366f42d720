# Paths, libraries and corners of the cluster stages (run from the repository root)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set build [setting CLUSTER_BUILD build/cluster]
set netlist [setting CLUSTER_NETLIST $build/synth/gsd_cluster.v]
set sdc_file [setting CLUSTER_SDC constraints/gsd_cluster.sdc]
set tile_lef [setting TILE_LEF build/tile/views/gsd_tile.lef]
set tile_lib(slow) [setting TILE_LIB_SLOW build/tile/views/gsd_tile_SS.lib]
set tile_lib(fast) [setting TILE_LIB_FAST build/tile/views/gsd_tile_FF.lib]
set threads [setting CLUSTER_THREADS 4]
set_thread_count $threads

# Kit libraries: every flavour that synthesis may pick, slow and fast
set vts {RVT LVT SLVT}
set kit_lib_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}

proc read_libraries {} {
  global platform vts kit_lib_groups tile_lib
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vts {
      foreach group $kit_lib_groups {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    read_liberty -corner $corner $tile_lib($corner)
  }
}

proc read_physical {} {
  global platform vts tile_lef
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $tile_lef
}

# Wire parasitics; the kit gives M8 and M9 none, which stops the grid analysis
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# Stage results: database, DEF, netlist and metrics in build/cluster/STAGE
proc save_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/gsd_cluster.odb
  write_def $build/$stage/gsd_cluster.def
  write_verilog $build/$stage/gsd_cluster.v
  set open_ports [unbuffered_ports]
  utl::report "ports without a buffer: [llength $open_ports] [lrange $open_ports 0 9]"
}

proc load_stage {stage} {
  global build
  read_db $build/$stage/gsd_cluster.odb
  read_libraries
  read_constraints
  set_wire_parasitics
}


# Constraints, counting what matches nothing
proc read_constraints {} {
  global sdc_file unmatched_constraints
  with_output_to_variable log { read_sdc $sdc_file }
  puts -nonewline $log
  set unmatched_constraints [regexp -all -line {not found|does nothing|matches nothing} $log]
}

source [file join [file dirname [info script]] metrics.tcl]

# Ports whose net meets anything but buffers and blocks, for the logs
proc unbuffered_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# A buffer at each port that has none, placed at its pin for the legalizer to take in: the
# top's scan ports, which were unread until stitching, and ports whose buffer timing repair
# took out (34 in run 056, which sign-off's electrical check counts as ports without a buffer).
# An input's buffer drives all that the port drove; an output moves to a net of its own
# behind a buffer on its old net. Returns the count.
proc buffer_open_ports {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name [unbuffered_ports] {
    if {$name in {clk cfg_clk}} {
      continue
    }
    set bterm [$block findBTerm $name]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set tag [regsub -all {[^A-Za-z0-9]} $name {}]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_ports $name]] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ${tag}_port -net_name ${tag}_port
    } else {
      set net [$bterm getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${tag}_port_buffer]
      set port_net [odb::dbNet_create $block ${tag}_port]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
  return $count
}
