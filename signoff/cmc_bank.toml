include = "signoff/cmc_bank.limits.toml"
design = "designs/cmc_bank.json"

[files]
synth = "build/cmc_bank/1_synth.v"
odb = "build/cmc_bank/6_final.odb"
gds = "build/cmc_bank/6_final.gds"

# ports of the partition, budgeted from the far context's wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# simulated in the top-level bench, where this partition is tested
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/cmc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cmc_bank.shift.sdc"]
