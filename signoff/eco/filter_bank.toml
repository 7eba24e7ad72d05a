include = "signoff/filter_bank.limits.toml"
name = "filter_bank-eco"
design = "eco/filter_bank.json"
patience = 3

[files]
synth = "build/eco/filter_bank/synth/netlist.v"
def = "build/eco/filter_bank/final/final.def"
gds = "build/eco/filter_bank/final/final.gds"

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

# result flits from the bank always carry opcode bit 3 (0x8 to 0xC) and a
# snoop count below 32, so these bits are tied in the netlist
[[allow]]
what = "constant_output"
names = [
  "result_cw_flit[7]", "result_cw_flit[79]",
  "result_ccw_flit[7]", "result_ccw_flit[79]",
  "result_local_flit[7]", "result_local_flit[79]"
]
reason = "fixed by the result format: opcode 0x8-0xC, snoop count at most 31"

# the bank's registers are at most 8 bits wide
[[allow]]
what = "unread_input"
names = [
  "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
  "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
  "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
  "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"
]
reason = "csr_wdata is shared by the four banks and the bank registers use bits 7:0 only"

# the ECO changes logic only: the level keeps its outline, its pins and their
# order, so the floorplans above and below it stand as frozen
[frozen]
start = "build/filter_bank/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a logic ECO, laid out again from the patched RTL inside the frozen outline and pins"

# the ECO's own targets: throughput, latency and the full-set run as before
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1995

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

[[goal]]
figure = "bench_full_sets_lookups_per_kcycle"
min = 1600

[[goal]]
figure = "bench_full_sets_retries"
max = 0

# the ECO's committed hand-off views against the ones built from this layout
# (make eco-handoff-views, and make signoff before each ECO run)
[[rebuilt]]
committed = "views/eco/filter_bank/*.lef"
built = "build/eco/handoff/filter_bank/*.lef"

[[rebuilt]]
committed = "views/eco/filter_bank/*.lib"
built = "build/eco/handoff/filter_bank/*.lib"

[[rebuilt]]
committed = "views/eco/filter_bank/*.sdc"
built = "build/eco/handoff/filter_bank/*.sdc"
