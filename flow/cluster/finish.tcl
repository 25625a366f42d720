# Cluster final layout: fill, final database, DEF and netlists, and the GDS merged with the
# cells' and the tile's layouts in KLayout. Parasitics and timing follow in final_report.tcl.
source [file join [file dirname [info script]] setup.tcl]
source flow/common/route_figures.tcl

set ::clock_tree_built 1
read_db $build/eco/gsd_cluster.odb
read_libraries
set_wire_parasitics
file mkdir $build/final

# Fill every empty site, decaps first, each gap in the flavour of its neighbours' implant. The
# checker runs again because decaps carry M1 that can come too close to the signal wires.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose
set violations [router_violations $build/final/drc_check.rpt]
if {$violations > 0} {
  utl::error FLW 60 "Fill breaks the routing rules, see $build/final/drc_check.rpt."
}
write_figure $build/final/drc.txt $violations
file copy -force $build/eco/overflow.txt $build/final/overflow.txt

# Nets named like a port they are not on (the scan outputs' old tie nets) or like an
# instance get names of their own, since a SPEF read beside the netlist would take them for
# the port or the instance's pins
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {($port ne "NULL" && [$port getNet] ne $net) || [$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    utl::info FLW 61 "Net $name renamed ${name}_net."
  }
}

save_stage final

# Netlist for flat timing, without the cells that have no timing view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  if {![llength [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $build/final/gsd_cluster_timing.v

# GDS. KLayout reads the LEFs named in a run-time copy of the platform's technology file, by
# paths relative to the DEF's folder, or the merged layout loses its vias. The tile comes in
# from its own GDS, whose pins are already on the drawing purpose.
set util_dir $::env(FLOW_HOME)/util
exec $::env(PYTHON_EXE) $util_dir/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/final/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
    {*}[lmap flavour {R L SL} { file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }] $tile_lef \
  --reference-dir $build/final
set tile_gds [setting TILE_GDS build/tile/final/gsd_tile.gds]
set gds_files [concat [lmap flavour {R L SL} { file join $platform gds asap7sc7p5t_28_${flavour}_220121a.gds }] $tile_gds]
exec klayout -zz -rd design_name=gsd_cluster -rd in_def=$build/final/gsd_cluster.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$build/final/gsd_cluster.gds -rd tech_file=$build/final/klayout.lyt -rd layer_map= \
  -r $util_dir/def2stream.py > $build/final/merge.log 2>@1
