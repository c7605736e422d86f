# hvar-fru bank partition
include = "signoff/fru_bank.limits.toml"
design = "designs/fru_bank.json"

# Tool time-outs, three times the default hour
# The slow corner's timing audit of each mode takes 42 to 60 minutes on
# this machine, one thread each, which the default hour does not cover.
patience = 3

[files]
synth = "build/fru_bank/1_synth.v"
def = "build/fru_bank/6_final.def"
gds = "build/fru_bank/6_final.gds"

# Kit SRAMs with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# The context partition's policy SRAM, which the top's bench needs around this partition
[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fru_bank.drivers.sdc", "constraints/fru_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fru_bank.drivers.sdc", "constraints/fru_bank.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched by location after global placement; the RTL ties scan_out low"

# Boundary budgets
# The top's side of every path across the boundary takes 512 ps and at
# least 15 ps; the bank keeps 316 ps for pin to flop or flop to pin.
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

# Release 1.2 power of one bank
# The SRAM clock gates, the register gates and the re-ordered chains take a
# bank from 63.0 mW in release 1.1 to 38.6 mW on the same workload; the
# goal leaves 1.4 mW for layout noise.
[[goal]]
figure = "power_mw"
max = 40
