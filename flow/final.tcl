# Fill, final views and extracted timing

source flow/load.tcl
# Time the layout on the constraints alone, without the flow's input hold margin
unset -nocomplain input_hold_margin_ps
source flow/config/backend.tcl
set final_from 6_3_eco
if {[info exists ::env(FINAL_FROM)]} { set final_from $::env(FINAL_FROM) }
read_stage $out/$final_from.odb
set ::clock_tree_built 1

# Fill the rows and tie the new cells to the grid. The placer fills beside SLVT cells with
# SLVT fillers, so both flavours are offered.
set fill_masters {}
foreach cell $fill_cells {
  lappend fill_masters $cell [regsub {_L$} $cell _SL]
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Write the views before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final.pwr.v

# Time on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef

# Annotate each corner from the file: extraction alone leaves the timer on wireless nets
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
# Read the constraints on the extracted wires, so that each port delay refers to the register
# nearest the mean clock arrival as sign-off picks it (run 043)
read_constraints func
report_stage 6_final
report_skew $out/6_final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/6_final.timing.rpt
