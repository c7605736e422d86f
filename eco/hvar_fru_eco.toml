# hvar-fru top level, release 1.1: the ring frame ECO on the routed top
include = ["signoff/hvar_fru.limits.toml", "signoff/hvar_fru_views.toml", "signoff/hvar_fru_design.toml"]
design = "designs/hvar_fru_eco.json"

# The patched RTL is the design, so that the RTL check proves the ECO
# netlist against it; its resynthesis is the equivalence reference.
[files]
synth = "build/eco/hvar_fru/1_synth.v"
def = "build/eco/hvar_fru/6_final.def"
gds = "build/eco/hvar_fru/6_final.gds"

# Release 1.0 routed top
[frozen]
start = "build/hvar_fru/6_final.def"
keep = ["ports", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed top: the two inverters that the change leaves without a load are removed; the new gates go into free sites and only the touched nets are routed again"
# Removed: the inverter ahead of ring_out_data[15], and the inverter of the
# header term of stage 2 bit 15.
# The ECO also rewires the data pins of ring_out_data[15] and of both
# stage 1 position bits, the stage 2 bit 15 gate (_52593_) and the three
# loads of the header hold term (_56191_, _56187_, _56186_), and takes out
# 15 fill cells where the new gates stand (FILLER_9_3895, FILLER_10_642,
# FILLER_10_648, FILLER_10_668, FILLER_11_625, FILLER_11_639,
# FILLER_11_643, FILLER_12_658, FILLER_13_606, FILLER_13_628,
# FILLER_19_642, FILLER_19_648, FILLER_19_653, FILLER_20_624,
# FILLER_20_646). They are not listed, because the placement check counts
# neither a rewired cell nor fill, and an entry that matches no change fails.
except = ["_52221_", "_52592_"]

# ECO targets, derived from the change (run record "Ring frame ECO")
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29
