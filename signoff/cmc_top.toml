include = "signoff/cmc_top.limits.toml"
design = "designs/cmc_top.json"
patience = 3

[files]
synth = "build/cmc_top/1_synth.v"
odb = "build/cmc_top/6_final.odb"
gds = "build/cmc_top/6_final.gds"

# Bump array: each rail has a bump every 50 um in x and y, fed on the M9 strap under it where it
# crosses the rail's M8 strap. The VSS array stands 21.8 um right of and above the VDD array, so
# it has nine columns where VDD has ten.
[power]
sources.VDD = [
  ["M9", 10.36, 10.36], ["M9", 60.36, 10.36], ["M9", 110.36, 10.36], ["M9", 160.36, 10.36], ["M9", 210.36, 10.36],
  ["M9", 260.36, 10.36], ["M9", 310.36, 10.36], ["M9", 360.36, 10.36], ["M9", 410.36, 10.36], ["M9", 460.36, 10.36],
  ["M9", 10.36, 60.36], ["M9", 60.36, 60.36], ["M9", 110.36, 60.36], ["M9", 160.36, 60.36], ["M9", 210.36, 60.36],
  ["M9", 260.36, 60.36], ["M9", 310.36, 60.36], ["M9", 360.36, 60.36], ["M9", 410.36, 60.36], ["M9", 460.36, 60.36],
  ["M9", 10.36, 110.36], ["M9", 60.36, 110.36], ["M9", 110.36, 110.36], ["M9", 160.36, 110.36], ["M9", 210.36, 110.36],
  ["M9", 260.36, 110.36], ["M9", 310.36, 110.36], ["M9", 360.36, 110.36], ["M9", 410.36, 110.36], ["M9", 460.36, 110.36],
  ["M9", 10.36, 160.36], ["M9", 60.36, 160.36], ["M9", 110.36, 160.36], ["M9", 160.36, 160.36], ["M9", 210.36, 160.36],
  ["M9", 260.36, 160.36], ["M9", 310.36, 160.36], ["M9", 360.36, 160.36], ["M9", 410.36, 160.36], ["M9", 460.36, 160.36],
  ["M9", 10.36, 210.36], ["M9", 60.36, 210.36], ["M9", 110.36, 210.36], ["M9", 160.36, 210.36], ["M9", 210.36, 210.36],
  ["M9", 260.36, 210.36], ["M9", 310.36, 210.36], ["M9", 360.36, 210.36], ["M9", 410.36, 210.36], ["M9", 460.36, 210.36],
]
sources.VSS = [
  ["M9", 32.16, 32.16], ["M9", 82.16, 32.16], ["M9", 132.16, 32.16], ["M9", 182.16, 32.16], ["M9", 232.16, 32.16],
  ["M9", 282.16, 32.16], ["M9", 332.16, 32.16], ["M9", 382.16, 32.16], ["M9", 432.16, 32.16],
  ["M9", 32.16, 82.16], ["M9", 82.16, 82.16], ["M9", 132.16, 82.16], ["M9", 182.16, 82.16], ["M9", 232.16, 82.16],
  ["M9", 282.16, 82.16], ["M9", 332.16, 82.16], ["M9", 382.16, 82.16], ["M9", 432.16, 82.16],
  ["M9", 32.16, 132.16], ["M9", 82.16, 132.16], ["M9", 132.16, 132.16], ["M9", 182.16, 132.16], ["M9", 232.16, 132.16],
  ["M9", 282.16, 132.16], ["M9", 332.16, 132.16], ["M9", 382.16, 132.16], ["M9", 432.16, 132.16],
  ["M9", 32.16, 182.16], ["M9", 82.16, 182.16], ["M9", 132.16, 182.16], ["M9", 182.16, 182.16], ["M9", 232.16, 182.16],
  ["M9", 282.16, 182.16], ["M9", 332.16, 182.16], ["M9", 382.16, 182.16], ["M9", 432.16, 182.16],
  ["M9", 32.16, 232.16], ["M9", 82.16, 232.16], ["M9", 132.16, 232.16], ["M9", 182.16, 232.16], ["M9", 232.16, 232.16],
  ["M9", 282.16, 232.16], ["M9", 332.16, 232.16], ["M9", 382.16, 232.16], ["M9", 432.16, 232.16],
]

[[macro]]
name = "cmc_bank"
lef = "build/cmc_bank/cmc_bank.lef"
gds = "build/cmc_bank/6_final.gds"
lib = { slow = "build/cmc_bank/cmc_bank.ss.lib", typical = "build/cmc_bank/cmc_bank.tt.lib", fast = "build/cmc_bank/cmc_bank.ff.lib" }

[[macro]]
name = "cmc_writeback"
lef = "build/cmc_writeback/cmc_writeback.lef"
gds = "build/cmc_writeback/6_final.gds"
lib = { slow = "build/cmc_writeback/cmc_writeback.ss.lib", typical = "build/cmc_writeback/cmc_writeback.tt.lib", fast = "build/cmc_writeback/cmc_writeback.ff.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/cmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cmc_top.shift.sdc"]

# scan chains are stitched after synthesis, and again after the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by placement and by leaf clock net"

# Unused fields of the interface
[[allow]]
what = "unread_input"
names = ["req0_data[0]", "req0_data[1]", "req0_data[2]", "req0_data[3]", "req0_data[4]", "req0_data[5]", "req0_data[6]", "req0_data[7]", "req0_data[8]", "req0_data[9]", "req0_data[10]", "req0_data[11]", "req0_data[12]", "req0_data[13]", "req0_data[14]", "req0_data[15]", "req0_data[16]", "req1_data[0]", "req1_data[1]", "req1_data[2]", "req1_data[3]", "req1_data[4]", "req1_data[5]", "req1_data[6]", "req1_data[7]", "req1_data[8]", "req1_data[9]", "req1_data[10]", "req1_data[11]", "req1_data[12]", "req1_data[13]", "req1_data[14]", "req1_data[15]", "req1_data[16]", "req2_data[0]", "req2_data[1]", "req2_data[2]", "req2_data[3]", "req2_data[4]", "req2_data[5]", "req2_data[6]", "req2_data[7]", "req2_data[8]", "req2_data[9]", "req2_data[10]", "req2_data[11]", "req2_data[12]", "req2_data[13]", "req2_data[14]", "req2_data[15]", "req2_data[16]", "req3_data[0]", "req3_data[1]", "req3_data[2]", "req3_data[3]", "req3_data[4]", "req3_data[5]", "req3_data[6]", "req3_data[7]", "req3_data[8]", "req3_data[9]", "req3_data[10]", "req3_data[11]", "req3_data[12]", "req3_data[13]", "req3_data[14]", "req3_data[15]", "req3_data[16]"]
reason = "bits 16:0 of a request are reserved and ignored (Interface, request fields)"

[[allow]]
what = "unread_input"
names = ["apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register names these bits, which are ignored on a write (Interface, registers)"

[[allow]]
what = "constant_output"
names = ["apb_rdata[3]", "apb_rdata[7]", "apb_rdata[20]", "apb_rdata[21]", "apb_rdata[23]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "these bits read as 0 in every register: no other register names them, and they are 0 in the ID value 0x434D_4301 (Interface, registers)"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["clear_ack", "clear_req", "core_wait", "status_ack", "status_req", "table_ack", "table_req", "apb_rst_n"]
reason = "handshake toggles, the core's wait level and the APB side's reset state, each through a two-stage cmc_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["clear_command_inst"]
to = ["clear_base", "clear_inst", "clear_size", "u_config.full_walk_q"]
reason = "the clear command is held in the APB domain until its request toggle, synchronized, loads it into the core domain"

[[crossing]]
scheme = "qualified"
from = ["table_size", "table_inject", "table_enable", "table_base"]
to = ["cfg_size", "cfg_inject_parity", "cfg_enable", "cfg_base"]
reason = "the instance table is held in the APB domain until its request toggle, synchronized, loads it into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_sent", "u_config.errors_sent"]
to = ["u_apb.snap_busy", "u_apb.snap_clear_ack", "u_apb.snap_core_wait", "u_apb.snap_inst", "u_apb.snap_range_lost", "u_apb.error_q"]
reason = "status and error flags are held in the core domain until the status request toggle, synchronized, samples them into the APB domain"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is synchronized in the core domain before use"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset is synchronized in the APB domain before use"
