# ECO 1: next-hop indices of 0x80 and above name four-way ECMP groups, on the base database
# The project's own checks (own_checks.toml) are not included: their faults damage and check the
# base build in build/ironwood_lpm, not this revision's database.
include = ["signoff/ironwood_lpm_eco1.limits.toml"]
design = "build/ironwood_lpm_eco1/src/design.json"

[files]
synth = "build/ironwood_lpm_eco1/1_synth.v"
odb = "build/ironwood_lpm_eco1/6_final.odb"
gds = "build/ironwood_lpm_eco1/6_final.gds"

# Macros, with behavioural models of the kit's SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification leaves open
# The scan ports sit on the west edge beside the request stream and take its budgets in func.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.423]

# Shift runs at 10 ns, and the tester gets 40% of it on each side of the chains.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The functional ports are quiet during shift and keep their functional budgets.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.423]

# Reserved result bits
[[allow]]
what = "constant_output"
names = ["res_data[29]", "res_data[30]", "res_data[31]"]
reason = "reserved result bits, 0 in every result by the interface specification"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, synchronised by two registers in reset_sync"

# The shift mode only shifts the chains, and sign-off searches no crossing in it, so rst_n has
# one entry, for func. Its two synchroniser stages stay adjacent in their scan chain.

# Frozen since the start database
# placement covers the macros, and with them every cell of the start, so an ECO script must place
# its new cells around locked ones. The grid's rails and its M5 to M7 straps share their layers with
# signal wires that an ECO reroutes, so only the layers above the signal routing are compared here.
# The project's supply check (make eco-own-checks-LEVEL) compares every VDD and VSS shape and via of
# the start with the revision's, on every layer.
[frozen]
start = "build/ironwood_lpm/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    # The first stage of the ECMP member bits, two flops on group 5's gated leaf
    "ecmp_members*",
    # The second stage, two flops on an ungated leaf of the select stage
    "next_hop_member*",
]
reason = "the flops that the change adds join existing clock leaves, so the tree gains them as sinks and nothing else"

# Each ECO adds or moves at most 300 standard cells
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300
