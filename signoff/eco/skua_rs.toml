include = "signoff/skua_rs.limits.toml"
name = "skua_rs-eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/skua_rs/synth/netlist.v"
def = "build/eco/skua_rs/final/final.def"
gds = "build/eco/skua_rs/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the partition's own sign-off run gives each copy its power for the top's
# IR drop; named here so that the top's run stops if that run is missing
[[macro]]
name = "filter_bank"
report = "build/eco/signoff/filter_bank/report.json"
lef = "build/eco/filter_bank/views/filter_bank.lef"
gds = "build/eco/filter_bank/final/final.gds"
lib = { slow = "build/eco/filter_bank/views/filter_bank_slow.lib", fast = "build/eco/filter_bank/views/filter_bank_fast.lib", typical = "build/eco/filter_bank/views/filter_bank_typical.lib" }

# ports that no entry of the specification's limits names: scan ports in the
# functional mode, clock, reset and stop-number drivers, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/skua_rs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skua_rs.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n", "rst_agent_n", "rst_reg_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously; each reaches only reset_sync instances in u_reset_control"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n", "rst_agent_n", "rst_reg_n"]
modes = ["shift"]
reason = "raw resets; the reset synchronizers have no scan flip-flop and no bypass, so shifting leaves their structure as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ring_to_agent_queue.write_gray",
  "u_ring_to_agent_queue.u_read_pointer.gray",
  "u_agent_to_ring_queue.u_write_pointer.gray",
  "u_agent_to_ring_queue.u_read_pointer.gray",
]
reason = "agent queue pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ring_to_agent_queue.u_reset_handshake.ring_ready",
  "u_ring_to_agent_queue.u_reset_handshake.ring_joined",
  "u_ring_to_agent_queue.u_reset_handshake.agent_ready",
  "u_ring_to_agent_queue.u_reset_handshake.agent_joined",
  "u_agent_to_ring_queue.u_reset_handshake.ring_ready",
  "u_agent_to_ring_queue.u_reset_handshake.ring_joined",
  "u_agent_to_ring_queue.u_reset_handshake.agent_ready",
  "u_agent_to_ring_queue.u_reset_handshake.agent_joined",
]
reason = "queue reset handshake levels; each bit is a level that moves once per reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_to_agent_queue.error_toggle"]
reason = "parity error toggle from the agent side, turned into a ring-domain pulse after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.acknowledge_level"]
reason = "register port four-phase handshake levels"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata"]
reason = "request fields held from before the request level rises until the acknowledge falls; taken into access_* only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.ring_rdata"]
reason = "read data held from before the acknowledge level rises; taken into reg_rdata only when the synchronized acknowledge arrives"

# the ECO's copy chains outgrow the frozen outline, so the core gains a column
# at each side and the pins move with the partitions; the ports and the order
# of the pins on each edge stay as frozen
[frozen]
start = "build/skua_rs/final/final.def"
keep = ["ports", "pin_order"]
reason = "an ECO laid out again from the patched RTL, with a column at each side for the ring buses' copy chains and the frozen pins moved east with the partitions"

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
committed = "views/eco/skua_rs/*.lef"
built = "build/eco/handoff/skua_rs/*.lef"

[[rebuilt]]
committed = "views/eco/skua_rs/*.lib"
built = "build/eco/handoff/skua_rs/*.lib"

[[rebuilt]]
committed = "views/eco/skua_rs/*.sdc"
built = "build/eco/handoff/skua_rs/*.sdc"
