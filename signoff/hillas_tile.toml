# hillas_tile: sign-off configuration of the hardened tile

include = "signoff/hillas_tile.limits.toml"
design  = "designs/hillas_tile.json"

[files]
synth = "build/flow/hillas_tile/1_2_yosys.v"
odb   = "build/flow/hillas_tile/6_final.odb"
gds   = "build/flow/hillas_tile/6_final.gds"

# The bench runs the whole top, whose SRAMs need their model
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hillas_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hillas_tile.shift.sdc"]

# Port budgets inside the top, from the tile's place in the floorplan. The
# first input figure is the specification's fast-corner hold budget (Tile
# hold budgets), which the SDC's minimum input delay may not exceed; at the
# slow corner the SDC sets the larger slow budget.
[[timing.port]]
name      = "feed_*"
modes     = ["func"]
input_ns  = [-0.105, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "thr_*"
modes     = ["func"]
input_ns  = [-0.105, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "tile_index*"
modes     = ["func"]
input_ns  = [-0.105, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.105, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "surv_*"
modes     = ["func"]
input_ns  = [-0.105, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "west_*"
modes     = ["func"]
input_ns  = [-0.165, 2.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "east_*"
modes     = ["func"]
input_ns  = [-0.165, 2.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "chain_in_*"
modes     = ["func"]
input_ns  = [-0.165, 5.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "chain_out_*"
modes     = ["func"]
output_ns = [0.0, 1.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"
