# hvar-fru context partition
include = "signoff/fru_context.limits.toml"
design = "designs/fru_context.json"

# Tool time-outs, twice the default hour
# The longest tool run (a window of the rule deck) takes about 8 minutes;
# the margin covers a machine shared with the top's checks.
patience = 2

[files]
synth = "build/fru_context/1_synth.v"
def = "build/fru_context/6_final.def"
gds = "build/fru_context/6_final.gds"

# Kit SRAMs with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# The banks' pool SRAM, which the top's bench needs around this partition
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fru_context.drivers.sdc", "constraints/fru_context.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fru_context.drivers.sdc", "constraints/fru_context.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched by location after global placement; the RTL ties scan_out low"

# Boundary budgets
# The top's side of every path across the boundary takes 512 ps and at
# least 15 ps; the context partition keeps 316 ps for pin to flop or flop to pin.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.512]
output_ns = [-0.015, 0.512]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 4.0]
output_ns = [-0.015, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Release 1.2 power of the context partition
# The SRAM clock gates and the register gates take it from 27.8 mW in
# release 1.1 to 14.4 mW on the same workload; the goal leaves 0.6 mW for
# layout noise.
[[goal]]
figure = "power_mw"
max = 15
