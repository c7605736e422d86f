# hvar-fru top level
include = ["signoff/hvar_fru.limits.toml", "signoff/hvar_fru_$blocks.toml", "signoff/hvar_fru_design.toml"]
design = "designs/hvar_fru.json"

# Tool time-outs, twice the default hour
# The slow corner's timing audits take about 16 minutes and the fault runs
# repeat the bench; the margin covers a machine shared with the own checks.
patience = 2

# Partitions as hardened blocks with their views, or as black boxes with no
# views yet (-D blocks=bare) for an early run before the abstracts exist
[vars]
blocks = "views"

[files]
synth = "build/hvar_fru/1_synth.v"
def = "build/hvar_fru/6_final.def"
gds = "build/hvar_fru/6_final.gds"

# Release 1.2 power target
# The whole design at most 262 mW, 20% below release 1.1's 327.76 mW on the
# same workload run, period, corner and SRAM figures.
[[goal]]
figure = "power_mw"
max = 262

# Broken ring nodes, each caught by the ring reset run of the testbench
# They are the six variants of release 1.1's ring frame change that were
# first tried by hand, kept so that every whole run shows them caught.
[[fault]]
patch = "tests/faults/ring_no_gap_wait.patch"
fails = "bench:run/test=ring_reset,seed=1"

[[fault]]
patch = "tests/faults/ring_wait_every_reset.patch"
fails = "bench:run/test=ring_reset,seed=1"

[[fault]]
patch = "tests/faults/ring_reply_no_data.patch"
fails = "bench:run/test=ring_reset,seed=1"

[[fault]]
patch = "tests/faults/ring_reply_no_address.patch"
fails = "bench:run/test=ring_reset,seed=1"

[[fault]]
patch = "tests/faults/ring_address_valid_dropped.patch"
fails = "bench:run/test=ring_reset,seed=1"

[[fault]]
patch = "tests/faults/ring_endless_wait.patch"
fails = "bench:run/test=ring_reset,seed=1"

# Bench of the ring node alone, two nodes on one ring
[[extra_bench]]
top = "ring_node_tb"
files = ["tb/ring_node_model.sv", "tb/ring_node_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]
