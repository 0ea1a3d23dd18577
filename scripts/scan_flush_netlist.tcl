# Netlist for the scan flush

source flow/config/common.tcl
source flow/config/$::env(LEVEL).tcl

# Read the libraries as the flow does
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $lef_dir/$cell.lef
}
foreach partition $partitions {
  read_lef build/$partition/$partition.lef
}

# Write the netlist, physical cells left out
read_db $::env(DB)
write_verilog $::env(NETLIST)
puts "scan_flush: wrote $::env(NETLIST) from $::env(DB)"
