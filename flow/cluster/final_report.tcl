# Cluster final figures: timing at SS and FF, the clock tree and the port registers' spread, on
# the parasitics that extract.tcl took from the final DEF as sign-off takes them. The layout
# stages' own extraction read setup 20 ps worse than that on the same routed top.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source flow/common/route_figures.tcl

set ::clock_tree_built 1
read_db $build/final/gsd_cluster.odb
read_libraries
set_wire_parasitics
read_extracted $build/final/gsd_cluster_SS.spef
read_constraints
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_figures.tcl]
write_clock_figures $build/final/clock_tree.rpt
source [file join [file dirname [info script]] port_skew.tcl]
report_port_register_spread $build/final/port_skew.rpt

utl::redirectFileBegin $build/final/timing_SS.rpt
report_tns -max
report_wns -max
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 300 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
utl::redirectFileBegin $build/final/hold_FF.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 300 -digits 1
utl::redirectFileEnd
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Pins over their slew limit at any corner, on the final extraction
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slew_violations [regexp -all -line {\(VIOLATED\)\s*$} $slew_report]
puts "slew violations: $slew_violations"
write_metrics final overflow [string trim [read [open $build/final/overflow.txt]]] \
  drc [string trim [read [open $build/final/drc.txt]]] hold [time_ps [sta::worst_slack -min -corner fast]] \
  slew $slew_violations
