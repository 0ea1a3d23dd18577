# Top level settings

set design cmc_top
set rtl_files [concat [glob rtl/cmc_top*.v] rtl/cmc_clock_gate.v rtl/cmc_sync.v]
set macro_cells {}
set blackboxes {rtl/cmc_bank.v rtl/cmc_writeback.v}
set partitions {cmc_bank cmc_writeback}

# floorplan: the outline and the bands of top logic are in the plan
set utilization 0.0
set core_margin 2.16
set macro_halo 2.16
set min_layer M2
set max_layer M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Pins by edge: request and response port p above bank p, the backing store under the
# writeback partition, APB and the rest on the west edge. Spans come from the plan. A bank's
# scan ports stand above it, next to its own scan pins, and the core reset beside the
# backing-store outputs that it masks. The writeback partition's chains (8, 9) and the strip's
# (10 to 12) leave by the south edge, the ingress band's (13, 14) by the north edge, and the
# APB chain (15) by the west edge. A pattern with a bit matches the port's full name, and is
# braced so that its backslashes reach the match; unbraced, the bank 0 rule also took bits 10
# and 11 (run 037).
set pin_rules {
  {req0* * top {$bank_from(0)} {$bank_to(0)}}
  {rsp0* * top {$bank_from(0)} {$bank_to(0)}}
  {req1* * top {$bank_from(1)} {$bank_to(1)}}
  {rsp1* * top {$bank_from(1)} {$bank_to(1)}}
  {req2* * top {$bank_from(2)} {$bank_to(2)}}
  {rsp2* * top {$bank_from(2)} {$bank_to(2)}}
  {req3* * top {$bank_from(3)} {$bank_to(3)}}
  {rsp3* * top {$bank_from(3)} {$bank_to(3)}}
  {bs_*  * bottom {$store_from} {$store_to}}
  {rst_n * bottom {$store_from} {$store_to}}
  {{scan_*\[[01]\]} * top {$bank_from(0)} {$bank_to(0)}}
  {{scan_*\[[23]\]} * top {$bank_from(1)} {$bank_to(1)}}
  {{scan_*\[[45]\]} * top {$bank_from(2)} {$bank_to(2)}}
  {{scan_*\[[67]\]} * top {$bank_from(3)} {$bank_to(3)}}
  {{scan_*\[[89]\]} * bottom {$scan_from} {$scan_to}}
  {{scan_*\[1[012]\]} * bottom {$scan_from} {$scan_to}}
  {{scan_*\[1[34]\]} * top {$bank_from(1)} {$bank_to(1)}}
  {*     * left}
}

# The core clock enters in the middle of the north edge, over the channel between banks 1 and 2,
# where the ingress band's tree and the banks' chains start (plan, Clocking). On the west edge it
# lay about 480 um of trunk from bank 3's pin.
set clock_pin {clk top 233.928}

# placement
set place_density 0.70
set setup_margin_ps 0
set hold_margin_ps 10
# Extra hold margin at the core-domain inputs, read by the top's functional constraints
set input_hold_margin_ps 20
set scan_chains {
  clk  {{scan_in[10] scan_out[10]} {scan_in[11] scan_out[11]} {scan_in[12] scan_out[12]}
        {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]}}
  pclk {{scan_in[15] scan_out[15]}}
}
# The backing-store strip, below the writeback partition, holds 2,387 of the 4,225 flops on clk
# (run 048). Split five ways in one serpentine, the third chain began in the strip and was fed
# from its port on the north edge by a wire of 185 um round the partition (run 045). Its flops go
# on the three chains whose ports stand on the south edge beside it, the others on the two of the
# north edge, each region's chains of equal length (flow/scan.tcl, scan_split).
set scan_regions {clk {3 cmc_writeback}}

# routing: stop after twelve passes, as for the writeback partition
set route_passes 12

# routed repairs: hold misses are searched at the slow corner as well as the fast one, since the
# top's input ports bind at SS, where the clock arrives later against the same minimum input
# delay (run 044: scan_in[13] to a scan input at -9.2 ps at SS, missed by a search at FF alone)
set eco_hold_corners {ss ff}
