# hillas_top: sign-off configuration of the top

include = "signoff/hillas_top.limits.toml"
design  = "designs/hillas_top.json"

[files]
synth = "build/flow/hillas_top/1_2_yosys.v"
odb   = "build/flow/hillas_top/6_final.odb"
gds   = "build/flow/hillas_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hillas_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hillas_top.shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "hillas_tile"
lef  = "build/flow/hillas_tile/hillas_tile.lef"
gds  = "build/flow/hillas_tile/6_final.gds"
lib  = { slow = "build/flow/hillas_tile/hillas_tile_slow.lib", typical = "build/flow/hillas_tile/hillas_tile_typ.lib", fast = "build/flow/hillas_tile/hillas_tile_fast.lib" }

# Port budgets beyond the specification's: scan ports outside shift, and the
# functional ports while the tester holds them in shift
[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Clock domain crossings of the register port
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside resets, released through two-stage synchronizers at each clock root"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport_cfg.request"]
reason = "register request, cfg_clk to clk through the core side's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport_core.acknowledge"]
reason = "register acknowledge, clk to cfg_clk through the cfg side's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport_cfg.held_write", "u_regport_cfg.held_address", "u_regport_cfg.held_data"]
reason = "held by the four-phase handshake; the core copies them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regport_core.read_data"]
reason = "held while the acknowledge is high; the cfg side captures it only after its synchronized acknowledge rises"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"
