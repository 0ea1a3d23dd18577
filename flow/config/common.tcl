# Kit and flow settings shared by every level

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Vt flavors: LVT gives flops and clock buffers, SLVT only where repair needs it
set vt_tags {L SL}
proc cell_libs {corner vt} {
  global lib_dir
  set suffix [dict get {SS SS FF FF TT TT} $corner]
  set flavor [dict get {L LVT SL SLVT} $vt]
  return [list \
    $lib_dir/asap7sc7p5t_AO_${flavor}_${suffix}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${suffix}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_${suffix}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_${suffix}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${suffix}_nldm_211120.lib.gz]
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# DFFHQx4 has no scan twin, and the x1p/xp cells crowd the pins
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}

# Keep scan flops out of synthesis, since they are swapped in by odb
set synth_dont_use [concat $place_dont_use SDF*]

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L
set port_driver BUFx4_ASAP7_75t_L

# Hold repair may use the delay cells, which the placement list bars with the other xp cells.
# HB4xp67 gives about 2.4 times the delay of a BUFx2 for 1.4 times its area, so short input
# paths need fewer cells and fewer nets.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Detailed routing passes; the router's own limit is 64
set route_passes 64

# scan flop that replaces each plain flop, by drive strength
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set clock_period_ps 943
# Results repeat only at a fixed thread count; FLOW_THREADS is for trials beside a running build
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} { set thread_count $::env(FLOW_THREADS) }
