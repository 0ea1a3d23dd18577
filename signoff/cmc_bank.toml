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

# the smallest range has four sets, so the bank indexes by base bits [7:2] only
[[allow]]
what = "unread_input"
names = ["cfg_base[0]", "cfg_base[1]", "cfg_base[8]", "cfg_base[9]", "cfg_base[16]", "cfg_base[17]", "cfg_base[24]", "cfg_base[25]", "cfg_base[32]", "cfg_base[33]", "cfg_base[40]", "cfg_base[41]", "cfg_base[48]", "cfg_base[49]", "cfg_base[56]", "cfg_base[57]"]
reason = "the low two bits of each instance's base lie inside the smallest range of four sets, which the set index ignores"

# four fill-buffer entries fit in the low two bits of the three-bit entry field
[[allow]]
what = "constant_output"
names = ["evict_entry[2]"]
reason = "the fill buffer has four entries, so the top bit of the entry field is always low"

# scan chains are stitched after synthesis, and again after the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by placement and by leaf clock net"
