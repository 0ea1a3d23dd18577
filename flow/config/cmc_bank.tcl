# Bank partition settings

set design cmc_bank
set rtl_files [concat [glob rtl/cmc_bank*.v] rtl/cmc_tag_ram.v rtl/cmc_data_ram.v rtl/cmc_clock_gate.v rtl/cmc_sync.v]
set macro_cells {fakeram7_64x28 fakeram_256x128}
set blackboxes {}
set partitions {}

# floorplan
set utilization 0.56
# A core 104.112 um wide (die 108.432) sets the top's row of four banks and three channels to
# 458 um, which keeps the top near 2:1 with the 20 um spine
set core_width 104.112
set core_margin 2.16
set macro_halo 2.16
set min_layer M2
set max_layer M6
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M3}

# Pins by edge: bus pattern, slice of four (or *), edge. The first rule that matches wins.
set pin_rules {
  {fill_*  * bottom}
  {evict_* * bottom}
  {*       * top}
}

# placement
set place_density 0.70
# Repair with 10 ps to spare, which legalization otherwise takes back
set setup_margin_ps 10
set hold_margin_ps 10
set scan_chains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
}
