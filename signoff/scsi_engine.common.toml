# Entries that the base and the ECO configurations share

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after global placement"

# Port budgets in the other mode
# The SDC gives every port a delay in both modes; these keep each one to the
# budget of its own mode, so no port goes unconstrained in either.
[[timing.port]]
name = ["xcvr0_*", "xcvr1_*"]
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["host0_*", "host1_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Inputs that no register bit reads
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[14]"]
reason = "byte address bits below the word and reserved write bits (nexus bits 14 and 7:6, no register uses bits 7:5) are ignored by the register map"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_file.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through two flops into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address", "u_register_port.write", "u_register_port.write_data"]
reason = "held from the start of a request until it ends, and loaded on the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "held while the acknowledge is up, and loaded into csr_rdata only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
to = ["u_reset_control.u_core_pin_sync.first_stage", "u_reset_control.u_hold_sync.first_stage"]
reason = "the core reset pin is synchronized into core_clk (quiesce) and into reg_clk (hold) before it acts"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.u_hold_sync.q"]
modes = ["func"]
reason = "the register side's hold returns to core_clk through two flops before the engine's reset is asserted"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
to = ["u_reset_control.u_reg_reset_sync.first_stage", "u_reset_control.u_reg_reset_sync.rst_sync_n"]
reason = "the register reset asserts at once and is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in scan shift the pins reach the registers directly and are held inactive by the tester"
