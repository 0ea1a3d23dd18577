include = "signoff/cmc_top.limits.toml"
design = "designs/cmc_top.json"
patience = 3

[files]
synth = "build/cmc_top/1_synth.v"
odb = "build/cmc_top/6_final.odb"
gds = "build/cmc_top/6_final.gds"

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
