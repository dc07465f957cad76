# The speed grade: the frozen netlist built at 833 ps in its own folder. The own checks run from make on
# this build; their faults damage the base build only, so own_checks.toml is not included.
include = ["signoff/ironwood_lpm_fast.limits.toml"]
design = "design.json"

[files]
synth = "build/ironwood_lpm_fast/1_synth.v"
odb = "build/ironwood_lpm_fast/6_final.odb"
gds = "build/ironwood_lpm_fast/6_final.gds"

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

# Power
# The bench runs at the base grade's 941 ps unless told otherwise, so the workload that gives the
# activity for power is run at the speed grade's period.
[power]
workload = "test=workload +period_ns=0.833"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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
