# Routed repair, second part: every net of the repaired database, stripped of its wires by
# flow/eco.tcl, routed on the kept guides in a session of its own, then timed on the extracted
# wires of the detailed route stage and on placement estimates for the nets that changed.

source flow/load.tcl
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
read_stage $out/${eco_stage}_unrouted.odb
set ::clock_tree_built 1

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out/$eco_stage.drc.rpt -droute_end_iter $route_passes -verbose 1
if {![design_is_routed]} {
  utl::error FLW 163 "The routed repair left nets unrouted."
}
# The router ends after its last pass with or without markers, so count them
set channel [open $out/$eco_stage.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers} {
  utl::error FLW 167 "The routed repair's detailed route ended with $markers markers ($out/$eco_stage.drc.rpt)."
}
write_db $out/$eco_stage.odb
file delete $out/${eco_stage}_unrouted.odb

estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}
read_constraints func
report_stage $eco_stage
