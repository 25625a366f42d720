# Picture of a cluster stage from its DEF: placed, the top's units in highlight colours;
# routed, the signal wires with the clock trunk and taps over them
source [file join [file dirname [info script]] setup.tcl]

set stage [setting IMAGE_STAGE place]
set image [setting IMAGE_FILE doc/img/gsd_cluster_placed.png]

read_physical
read_def $build/$stage/gsd_cluster.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

if {$stage eq "place"} {
  gui::set_display_controls "Nets/Signal" visible false
  set group 0
  foreach unit {g_rx* g_tx* u_rsp_xbar u_req_arb u_reg_port u_cluster_regs} {
    select -type Inst -name "$unit*" -highlight $group
    incr group
  }
} else {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_* [$net getName]]} {
      select -type Net -name [$net getName] -highlight 0
    }
  }
}

# The offscreen window has no size of its own, so the area is given
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width [setting IMAGE_WIDTH 1200] $image
