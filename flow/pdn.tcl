# Power grid

source flow/load.tcl
read_stage $out/2_floorplan.odb

# Tie every supply pin, macros and taps included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/plan/$level.pdn.tcl

pdngen
write_db $out/3_pdn.odb
