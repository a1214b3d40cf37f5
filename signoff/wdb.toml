# Subotica-WDB, base revision
include = "signoff/wdb.limits.toml"
design = "designs/wdb.json"

[files]
synth = "build/flow/results/ihp-sg13g2/wdb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/wdb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/wdb/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdb_shift.sdc"]

# SRAM masters of the kit: mask table, record buffers, image banks and extrema
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Resets in scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "reg_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so in shift both resets reach their flops directly"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "the core reset is taken as data by a core_clk synchronizer that raises core_quiet and by a reg_clk synchronizer that blocks reg_ack"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "the register port reset is asserted asynchronously and released through a reg_clk synchronizer"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_level"]
reason = "request level of the four-phase handshake, from reg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.access_ack"]
reason = "acknowledge level of the four-phase handshake, from core_clk to reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.ack_enable"]
reason = "reg_clk report that acknowledges are blocked, which the core waits for before it enters reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.access_write", "u_register_bridge.access_address", "u_register_bridge.access_write_data"]
reason = "held fields, loaded only with the handshake idle and taken in by the register file under the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_read_data"]
reason = "read data, loaded with the acknowledge level and taken into reg_rdata under the synchronized acknowledge"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held at 0 in operation and changed only for test"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop with its scan twin after floorplanning and stitches the eight chains by location after global placement, rewiring scan_out from its tie in the RTL"
