include = "signoff/filter_bank.limits.toml"
design = "designs/filter_bank.json"
patience = 3

[files]
synth = "build/filter_bank/synth/netlist.v"
def = "build/filter_bank/final/final.def"
gds = "build/filter_bank/final/final.gds"

[[macro]]
name = "fakeram_256x128"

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
