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
