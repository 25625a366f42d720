# Abstract of the routed cluster for the chip: LEF, and a Liberty view of one corner a session.
# Environment: CORNER (SS, TT or FF), SDC (the flow's constraints without set_driving_cell),
# VIEWS (output folder), TILE_LIB (CORNER in the name is replaced) and SPEF.

set corner $::env(CORNER)
set out $::env(VIEWS)
file mkdir $out
set_thread_count 4

source flow/common/libraries.tcl
read_db build/cluster/final/gsd_cluster.odb
read_liberty [string map [list CORNER $corner] $::env(TILE_LIB)]

# Sign-off's parasitics of the final DEF. The layout tool's own extraction read the band's long
# nets faster (tools/README.rst).
read_spef $::env(SPEF)

# The chip's cells drive the ports, so the constraints carry no driving cell: one here would
# be counted into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name gsd_cluster_$corner -cell_name gsd_cluster $out/gsd_cluster_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/gsd_cluster.lef
}
