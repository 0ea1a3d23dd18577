# Writeback partition settings

set design cmc_writeback
set rtl_files [concat [glob rtl/cmc_writeback.v rtl/cmc_wb_*.v] rtl/cmc_park_ram.v rtl/cmc_clock_gate.v rtl/cmc_sync.v]
set macro_cells {fakeregfile_64x64}
set blackboxes {}
set partitions {}

# floorplan
set utilization 0.56
set aspect 0.288
set core_margin 2.16
set macro_halo 2.16
set min_layer M2
set max_layer M6
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M3}

# Pins by edge: bus pattern, slice of four (or *), edge. The first rule that matches wins.
# Each bank's evict slice enters from the side its bus comes down: bank 0 west, bank 3 east,
# banks 1 and 2 through the spine from the north.
set pin_rules {
  {evict_*     0 left}
  {fill_credit 0 left}
  {evict_*     3 right}
  {fill_credit 3 right}
  {evict_*     * top}
  {fill_*      * top}
  {req_*       * bottom}
  {rsp_*       * bottom}
  {*           * left}
}

# placement
set place_density 0.70
set setup_margin_ps 0
set hold_margin_ps 10
set scan_chains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
}
