include = "signoff/filter_bank.limits.toml"
design = "designs/filter_bank.json"
patience = 3

[files]
synth = "build/filter_bank/synth/netlist.v"
def = "build/filter_bank/final/final.def"
gds = "build/filter_bank/final/final.gds"

[[macro]]
name = "fakeram_256x128"

# the partition's own port budgets, derived from the top floorplan in the
# specification; every port but scan is registered inside the partition
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/filter_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"
