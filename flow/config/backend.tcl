# Clock tree and fill settings shared by every level

# Clock tree: BUFx12 throughout, with clock wires estimated on M5
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L

# Fill: decaps first, then plain fillers for the gaps they leave
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Clock skew report appended to a stage's timing report
proc report_skew {file} {
  sta::redirect_file_append_begin $file
  report_clock_skew -digits 1
  sta::redirect_file_end
}
