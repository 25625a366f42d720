# Parasitics of a routed stage of the top, extracted from its DEF as sign-off extracts them:
# the layout read from the DEF with the kit's LEFs and the tile's abstract, each cut layer given
# the platform's resistance a cut (the kit's technology LEF and its extraction rules give none),
# and the kit's extraction rules. The layout stages' own extraction read the long band nets
# faster than sign-off's: the clock at the mesh receive registers 31 ps early at FF, and five
# slew pins under 280 ps that sign-off read at up to 0.337 ns (runs 075 and 082). The ECO reads
# the SPEF written here. The result is one SPEF; the kit has one set of extraction rules.
#
# Inputs by environment: EXTRACT_DEF (routed DEF), EXTRACT_SPEF (the SPEF to write).
source [file join [file dirname [info script]] setup.tcl]

set def_file [setting EXTRACT_DEF $build/route/gsd_cluster.def]
set spef_file [setting EXTRACT_SPEF $build/eco/route.spef]

read_physical
read_def $def_file

# Ohms a cut: the platform's via resistances (its RC settings give them in kilohms)
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    utl::error FLW 80 "The technology has no cut layer $layer."
  }
  $found setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $spef_file]
write_spef $spef_file.new
file rename -force $spef_file.new $spef_file

set stream [open $spef_file]
set nets [regexp -all -line {^\*D_NET } [read $stream]]
close $stream
if {$nets < 10000} {
  utl::error FLW 83 "Only $nets extracted nets in $spef_file."
}
puts "extracted nets: $nets"
