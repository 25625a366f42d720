# gsd_tile final layout: fill, final database, DEF and netlist, and the GDS merged with
# the cells' layouts in KLayout

set out build/tile/final
file mkdir $out

set corner SS
source flow/common/libraries.tcl
source flow/common/route_figures.tcl
read_db build/tile/eco/gsd_tile.odb

# Fill every empty site, decaps first, then the plain fillers, each gap in the flavour of
# its neighbours' implant. The checker runs again because decaps carry M1 that can come
# too close to the signal wires.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose
set violations [router_violations $out/drc_check.rpt]
if {$violations > 0} {
    error "fill breaks the routing rules, see $out/drc_check.rpt"
}
write_figure $out/drc.txt $violations
file copy -force build/tile/eco/overflow.txt $out/overflow.txt

write_db $out/gsd_tile.odb
write_def $out/gsd_tile.def
write_verilog $out/gsd_tile.v

# GDS. KLayout reads the LEFs named in a run-time copy of the platform's technology file,
# by paths relative to the DEF's folder, or the merged layout loses its vias.
set util_dir $::env(FLOW_HOME)/util
exec $::env(PYTHON_EXE) $util_dir/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $out/klayout.lyt \
    --lef-files $platform_dir/lef/asap7_tech_1x_201209.lef \
        {*}[lmap flavour {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }] \
    --reference-dir $out
set cell_gds [lmap flavour {R L SL} { file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds }]
exec klayout -zz -rd design_name=gsd_tile -rd in_def=$out/gsd_tile.def -rd in_files=$cell_gds \
    -rd seal_file= -rd out_file=$out/gsd_tile.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $util_dir/def2stream.py > $out/merge.log 2>@1

# The merge draws pins on the pin purpose (251) only. They are copied to the drawing purpose
# of their metal, so that the cluster's wires, which end on the pin, reach metal in the tile.
# The file is written without time stamps, so that a rebuild gives the same bytes: sign-off's
# levels check at the top asks for a tile run that judged this very GDS, and a rebuild that
# differed only in its time stamps failed it (run 111).
set copy_pins {
import sys
import klayout.db as db
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.cell("gsd_tile")
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        top.shapes(drawing).insert(shapes)
        copied += shapes.size()
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"pin shapes copied to the drawing purpose: {copied}")
}
puts [exec $::env(PYTHON_EXE) - $out/gsd_tile.gds << $copy_pins]
