# Plain constraints of one mode

source flow/load.tcl
unset -nocomplain input_hold_margin_ps
read_stage $out/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

# Read the constraints on the extracted layout, so that every port delay refers to the register
# nearest the mean clock arrival. The written file names that register's clock pin, so it needs
# none of the procedures that the source file takes from the sign-off installation.
set ::clock_tree_built 1
read_constraints $::env(MODE)
write_sdc -no_timestamp $::env(SDC)
