# hvar-fru top level: macros, modes, scan, ports and crossings

# Kit SRAMs inside the partitions, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hvar_fru.drivers.sdc", "constraints/hvar_fru.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hvar_fru.drivers.sdc", "constraints/hvar_fru.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched by location after global placement; the RTL ties scan_out low"

# Clock, reset and test ports
# These pins are driven like the interface pins, by the specification's mid-size buffer.
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

# Test ports in functional mode, 40% of the core period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.341]
output_ns = [0.0, 0.341]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift, tester budgets on the functional ports
# They count from the mean. The scan ports take the specification's own
# budgets against the clock pin, which come first and bind them.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each sampled by the two-flop reset synchronizer of its own clock"

# Reset state between the domains
[[crossing]]
scheme = "synchroniser"
from = ["top_rst_n", "u_ring_reset_sync.u_sync.q"]
reason = "each domain's synchronized reset, told to the other domain through a two-flop synchronizer as a level"

# Configuration copy, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_seq", "u_ring_node.policy_seq", "u_ring_node.count_ack"]
reason = "request and acknowledge toggles of the configuration, policy and counter handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_snapshot", "u_ring_node.policy_op", "u_ring_node.policy_addr", "u_ring_node.policy_wdata"]
reason = "held while their request toggle is outstanding; the core takes them only when the synchronized toggle differs from its acknowledge"

# Acknowledges and counter snapshots, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.cfg_ack", "u_config_core.have_config", "u_config_core.policy_ack", "u_config_core.count_seq"]
reason = "acknowledge toggles, the counter request toggle and the level that says a configuration copy has arrived, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.policy_rdata", "u_config_core.count_index", "u_config_core.count_value"]
reason = "held while their toggle is outstanding; the ring node takes them only when the synchronized toggle differs from its own"
