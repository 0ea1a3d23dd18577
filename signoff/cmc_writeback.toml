include = "signoff/cmc_writeback.limits.toml"
design = "designs/cmc_writeback.json"

[files]
synth = "build/cmc_writeback/1_synth.v"
odb = "build/cmc_writeback/6_final.odb"
gds = "build/cmc_writeback/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# simulated in the top-level bench, where this partition is tested
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# simulated in the top-level bench, where this partition is tested
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/cmc_writeback.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cmc_writeback.shift.sdc"]
