# KDET sign-off configuration, following the implementation
include = ["signoff/kdet.limits.toml", "signoff/kdet_coverage.toml", "signoff/kdet_power.toml"]
design = "design.json"

[files]
synth = "build/kdet/1_synth.v"
odb = "build/kdet/12_final.odb"
gds = "build/kdet/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdet_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Test port budgets, which the specification sets for the test ports
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]

# Functional ports keep their functional budgets in scan shift
[[timing.port]]
name = "sen_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "map_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The kit's extra rules run on one core and take over an hour on this die;
# a release run of this size leaves them out as well.
[decks]
extra_rules = false

# Crossings, as the specification's clocking section sets them
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Asserted without a clock and released through kdet_reset_sync on its own clock. The register file clears its access state from a registered copy of the core reset, so no assertion reaches the acknowledge or the read-data gate. An access is acknowledged only if rst_n was still high at the clk edge after it, so an acknowledged read word never mixes values from before and after the reset. An access that rst_n cuts before that is made again after release, and a write acknowledged before rst_n is cleared by the reset like any earlier write."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_to_core"]
reason = "register port request into the core, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.core_ack"]
reason = "core acknowledge back to the register port, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_wr", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
reason = "held while the request is high; the core takes them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
reason = "held until the request falls; the port takes it through a clock gate enabled by the synchronized acknowledge"

# Map bits 13:12 are zero by the map format ({seed, grow, 2'b00, score})
[[allow]]
what = "constant_output"
names = ["map_data[12]", "map_data[13]"]
reason = "the defect map format holds two zero bits between the grow flag and the 12-bit score"
