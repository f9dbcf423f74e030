# hillas_top: sign-off configuration of the top

include = "signoff/hillas_top.limits.toml"
design  = "designs/hillas_top.json"

# The die is 8.04 mm2, and the kit's decks alone ran over an hour on it.
patience = 3

# The kit's extra rules are left out of the top's runs, as a release of over
# 10,000 cells leaves them out. One of their parts runs single-threaded for
# about two hours on this die, longer than all other groups together. They
# run on the top's layout by 'make drc-extra', outside 'make signoff'.
[decks]
extra_rules = false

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
report = "build/flow/signoff_tile/report.json"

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

# Record bits that the record format fixes at zero
[[allow]]
what   = "constant_output"
names  = ["hillas_tdata[27]", "hillas_tdata[28]", "hillas_tdata[29]", "hillas_tdata[30]", "hillas_tdata[31]",
          "hillas_tdata[158]", "hillas_tdata[159]", "hillas_tdata[160]", "hillas_tdata[161]",
          "hillas_tdata[162]", "hillas_tdata[163]", "hillas_tdata[164]", "hillas_tdata[165]",
          "hillas_tdata[166]", "hillas_tdata[167]", "hillas_tdata[168]", "hillas_tdata[169]",
          "hillas_tdata[170]", "hillas_tdata[171]", "hillas_tdata[172]", "hillas_tdata[173]",
          "hillas_tdata[174]", "hillas_tdata[175]", "hillas_tdata[176]", "hillas_tdata[177]",
          "hillas_tdata[178]", "hillas_tdata[179]", "hillas_tdata[180]", "hillas_tdata[181]",
          "hillas_tdata[182]", "hillas_tdata[183]", "hillas_tdata[184]", "hillas_tdata[185]",
          "hillas_tdata[186]", "hillas_tdata[187]", "hillas_tdata[188]", "hillas_tdata[189]",
          "hillas_tdata[190]", "hillas_tdata[191]", "hillas_tdata[192]", "hillas_tdata[193]",
          "hillas_tdata[194]", "hillas_tdata[195]", "hillas_tdata[196]", "hillas_tdata[197]",
          "hillas_tdata[198]", "hillas_tdata[199]", "hillas_tdata[200]", "hillas_tdata[201]",
          "hillas_tdata[202]", "hillas_tdata[203]", "hillas_tdata[204]", "hillas_tdata[205]",
          "hillas_tdata[206]", "hillas_tdata[207]", "hillas_tdata[208]", "hillas_tdata[209]",
          "hillas_tdata[210]", "hillas_tdata[211]", "hillas_tdata[212]", "hillas_tdata[213]",
          "hillas_tdata[214]", "hillas_tdata[215]", "hillas_tdata[216]", "hillas_tdata[217]",
          "hillas_tdata[218]", "hillas_tdata[219]", "hillas_tdata[220]", "hillas_tdata[221]",
          "hillas_tdata[222]", "hillas_tdata[223]", "hillas_tdata[224]", "hillas_tdata[225]",
          "hillas_tdata[226]", "hillas_tdata[227]", "hillas_tdata[228]", "hillas_tdata[229]",
          "hillas_tdata[230]", "hillas_tdata[231]", "hillas_tdata[232]", "hillas_tdata[233]",
          "hillas_tdata[234]", "hillas_tdata[235]", "hillas_tdata[236]", "hillas_tdata[237]",
          "hillas_tdata[238]", "hillas_tdata[239]", "hillas_tdata[240]", "hillas_tdata[241]",
          "hillas_tdata[242]", "hillas_tdata[243]", "hillas_tdata[244]", "hillas_tdata[245]",
          "hillas_tdata[246]", "hillas_tdata[247]", "hillas_tdata[248]", "hillas_tdata[249]",
          "hillas_tdata[250]", "hillas_tdata[251]", "hillas_tdata[252]", "hillas_tdata[253]",
          "hillas_tdata[254]", "hillas_tdata[255]"]
reason = "size is Sq, below 2^27, so bits 31:27 are zero; bits 255:158 of the Hillas record are reserved and zero"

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
reason = "held by the four-phase handshake and loaded only on a request accepted while the synchronized configuration reset is high, so they hold through that reset; the core copies them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regport_core.read_data"]
reason = "held while the acknowledge is high; the cfg side captures it only after its synchronized acknowledge rises"

# Supply feeds: the ends of the TopMetal1 straps on the north and south edges
# and of the TopMetal2 straps on the east and west edges, where the chip's
# grid joins the block, 1 um (TopMetal1) and 2 um (TopMetal2) inside the die
# edge. The section between the markers is generated by
# scripts/power_sources.tcl from the routed top (make power-sources-update);
# make power-sources checks it against the layout.
# >>> power sources
# Generated by scripts/power_sources.tcl from 3_pdn.odb
# (die 5264.16 x 1413.72 um); do not edit by hand.
[power]
sources.VDD = [
    ["TopMetal1", 48.96, 1.00], ["TopMetal1", 106.56, 1.00], ["TopMetal1", 164.16, 1.00], ["TopMetal1", 221.76, 1.00],
    ["TopMetal1", 279.36, 1.00], ["TopMetal1", 336.96, 1.00], ["TopMetal1", 394.56, 1.00], ["TopMetal1", 452.16, 1.00],
    ["TopMetal1", 509.76, 1.00], ["TopMetal1", 567.36, 1.00], ["TopMetal1", 624.96, 1.00], ["TopMetal1", 682.56, 1.00],
    ["TopMetal1", 740.16, 1.00], ["TopMetal1", 797.76, 1.00], ["TopMetal1", 855.36, 1.00], ["TopMetal1", 912.96, 1.00],
    ["TopMetal1", 970.56, 1.00], ["TopMetal1", 1028.16, 1.00], ["TopMetal1", 1085.76, 1.00], ["TopMetal1", 1143.36, 1.00],
    ["TopMetal1", 1200.96, 1.00], ["TopMetal1", 1258.56, 1.00], ["TopMetal1", 1316.16, 1.00], ["TopMetal1", 1373.76, 1.00],
    ["TopMetal1", 1431.36, 1.00], ["TopMetal1", 1488.96, 1.00], ["TopMetal1", 1546.56, 1.00], ["TopMetal1", 1604.16, 1.00],
    ["TopMetal1", 1661.76, 1.00], ["TopMetal1", 1719.36, 1.00], ["TopMetal1", 1776.96, 1.00], ["TopMetal1", 1834.56, 1.00],
    ["TopMetal1", 1892.16, 1.00], ["TopMetal1", 1949.76, 1.00], ["TopMetal1", 2007.36, 1.00], ["TopMetal1", 2064.96, 1.00],
    ["TopMetal1", 2122.56, 1.00], ["TopMetal1", 2180.16, 1.00], ["TopMetal1", 2237.76, 1.00], ["TopMetal1", 2295.36, 1.00],
    ["TopMetal1", 2352.96, 1.00], ["TopMetal1", 2410.56, 1.00], ["TopMetal1", 2468.16, 1.00], ["TopMetal1", 2525.76, 1.00],
    ["TopMetal1", 2583.36, 1.00], ["TopMetal1", 2640.96, 1.00], ["TopMetal1", 2698.56, 1.00], ["TopMetal1", 2756.16, 1.00],
    ["TopMetal1", 2813.76, 1.00], ["TopMetal1", 2871.36, 1.00], ["TopMetal1", 2928.96, 1.00], ["TopMetal1", 2986.56, 1.00],
    ["TopMetal1", 3044.16, 1.00], ["TopMetal1", 3101.76, 1.00], ["TopMetal1", 3159.36, 1.00], ["TopMetal1", 3216.96, 1.00],
    ["TopMetal1", 3274.56, 1.00], ["TopMetal1", 3332.16, 1.00], ["TopMetal1", 3389.76, 1.00], ["TopMetal1", 3447.36, 1.00],
    ["TopMetal1", 3504.96, 1.00], ["TopMetal1", 3562.56, 1.00], ["TopMetal1", 3620.16, 1.00], ["TopMetal1", 3677.76, 1.00],
    ["TopMetal1", 3735.36, 1.00], ["TopMetal1", 3792.96, 1.00], ["TopMetal1", 3850.56, 1.00], ["TopMetal1", 3908.16, 1.00],
    ["TopMetal1", 3965.76, 1.00], ["TopMetal1", 4023.36, 1.00], ["TopMetal1", 4080.96, 1.00], ["TopMetal1", 4138.56, 1.00],
    ["TopMetal1", 4196.16, 1.00], ["TopMetal1", 4253.76, 1.00], ["TopMetal1", 4311.36, 1.00], ["TopMetal1", 4368.96, 1.00],
    ["TopMetal1", 4426.56, 1.00], ["TopMetal1", 4484.16, 1.00], ["TopMetal1", 4541.76, 1.00], ["TopMetal1", 4599.36, 1.00],
    ["TopMetal1", 4656.96, 1.00], ["TopMetal1", 4714.56, 1.00], ["TopMetal1", 4772.16, 1.00], ["TopMetal1", 4829.76, 1.00],
    ["TopMetal1", 4887.36, 1.00], ["TopMetal1", 4944.96, 1.00], ["TopMetal1", 5002.56, 1.00], ["TopMetal1", 5060.16, 1.00],
    ["TopMetal1", 5117.76, 1.00], ["TopMetal1", 5175.36, 1.00], ["TopMetal1", 5232.96, 1.00], ["TopMetal1", 10.58, 1412.72],
    ["TopMetal1", 48.96, 1412.72], ["TopMetal1", 106.56, 1412.72], ["TopMetal1", 164.16, 1412.72], ["TopMetal1", 221.76, 1412.72],
    ["TopMetal1", 279.36, 1412.72], ["TopMetal1", 336.96, 1412.72], ["TopMetal1", 394.56, 1412.72], ["TopMetal1", 452.16, 1412.72],
    ["TopMetal1", 509.76, 1412.72], ["TopMetal1", 567.36, 1412.72], ["TopMetal1", 624.96, 1412.72], ["TopMetal1", 682.56, 1412.72],
    ["TopMetal1", 740.16, 1412.72], ["TopMetal1", 797.76, 1412.72], ["TopMetal1", 855.36, 1412.72], ["TopMetal1", 876.98, 1412.72],
    ["TopMetal1", 912.96, 1412.72], ["TopMetal1", 970.56, 1412.72], ["TopMetal1", 1028.16, 1412.72], ["TopMetal1", 1085.76, 1412.72],
    ["TopMetal1", 1143.36, 1412.72], ["TopMetal1", 1200.96, 1412.72], ["TopMetal1", 1258.56, 1412.72], ["TopMetal1", 1316.16, 1412.72],
    ["TopMetal1", 1373.76, 1412.72], ["TopMetal1", 1431.36, 1412.72], ["TopMetal1", 1488.96, 1412.72], ["TopMetal1", 1546.56, 1412.72],
    ["TopMetal1", 1604.16, 1412.72], ["TopMetal1", 1661.76, 1412.72], ["TopMetal1", 1719.36, 1412.72], ["TopMetal1", 1741.10, 1412.72],
    ["TopMetal1", 1776.96, 1412.72], ["TopMetal1", 1834.56, 1412.72], ["TopMetal1", 1892.16, 1412.72], ["TopMetal1", 1949.76, 1412.72],
    ["TopMetal1", 2007.36, 1412.72], ["TopMetal1", 2064.96, 1412.72], ["TopMetal1", 2122.56, 1412.72], ["TopMetal1", 2180.16, 1412.72],
    ["TopMetal1", 2237.76, 1412.72], ["TopMetal1", 2295.36, 1412.72], ["TopMetal1", 2352.96, 1412.72], ["TopMetal1", 2410.56, 1412.72],
    ["TopMetal1", 2468.16, 1412.72], ["TopMetal1", 2525.76, 1412.72], ["TopMetal1", 2583.36, 1412.72], ["TopMetal1", 2605.22, 1412.72],
    ["TopMetal1", 2640.96, 1412.72], ["TopMetal1", 2698.56, 1412.72], ["TopMetal1", 2756.16, 1412.72], ["TopMetal1", 2813.76, 1412.72],
    ["TopMetal1", 2871.36, 1412.72], ["TopMetal1", 2928.96, 1412.72], ["TopMetal1", 2986.56, 1412.72], ["TopMetal1", 3044.16, 1412.72],
    ["TopMetal1", 3101.76, 1412.72], ["TopMetal1", 3159.36, 1412.72], ["TopMetal1", 3216.96, 1412.72], ["TopMetal1", 3274.56, 1412.72],
    ["TopMetal1", 3332.16, 1412.72], ["TopMetal1", 3389.76, 1412.72], ["TopMetal1", 3447.36, 1412.72], ["TopMetal1", 3469.34, 1412.72],
    ["TopMetal1", 3504.96, 1412.72], ["TopMetal1", 3562.56, 1412.72], ["TopMetal1", 3620.16, 1412.72], ["TopMetal1", 3677.76, 1412.72],
    ["TopMetal1", 3735.36, 1412.72], ["TopMetal1", 3792.96, 1412.72], ["TopMetal1", 3850.56, 1412.72], ["TopMetal1", 3908.16, 1412.72],
    ["TopMetal1", 3965.76, 1412.72], ["TopMetal1", 4023.36, 1412.72], ["TopMetal1", 4080.96, 1412.72], ["TopMetal1", 4138.56, 1412.72],
    ["TopMetal1", 4196.16, 1412.72], ["TopMetal1", 4253.76, 1412.72], ["TopMetal1", 4311.36, 1412.72], ["TopMetal1", 4333.46, 1412.72],
    ["TopMetal1", 4368.96, 1412.72], ["TopMetal1", 4426.56, 1412.72], ["TopMetal1", 4484.16, 1412.72], ["TopMetal1", 4541.76, 1412.72],
    ["TopMetal1", 4599.36, 1412.72], ["TopMetal1", 4656.96, 1412.72], ["TopMetal1", 4714.56, 1412.72], ["TopMetal1", 4772.16, 1412.72],
    ["TopMetal1", 4829.76, 1412.72], ["TopMetal1", 4887.36, 1412.72], ["TopMetal1", 4944.96, 1412.72], ["TopMetal1", 5002.56, 1412.72],
    ["TopMetal1", 5060.16, 1412.72], ["TopMetal1", 5117.76, 1412.72], ["TopMetal1", 5175.36, 1412.72], ["TopMetal1", 5232.96, 1412.72],
    ["TopMetal2", 2.00, 37.80], ["TopMetal2", 2.00, 113.40], ["TopMetal2", 2.00, 189.00], ["TopMetal2", 2.00, 264.60],
    ["TopMetal2", 2.00, 340.20], ["TopMetal2", 2.00, 415.80], ["TopMetal2", 2.00, 491.40], ["TopMetal2", 2.00, 567.00],
    ["TopMetal2", 2.00, 642.60], ["TopMetal2", 2.00, 718.20], ["TopMetal2", 2.00, 793.80], ["TopMetal2", 2.00, 869.40],
    ["TopMetal2", 2.00, 945.00], ["TopMetal2", 2.00, 1020.60], ["TopMetal2", 2.00, 1096.20], ["TopMetal2", 2.00, 1171.80],
    ["TopMetal2", 2.00, 1247.40], ["TopMetal2", 2.00, 1323.00], ["TopMetal2", 2.00, 1398.60], ["TopMetal2", 5262.16, 37.80],
    ["TopMetal2", 5262.16, 113.40], ["TopMetal2", 5262.16, 189.00], ["TopMetal2", 5262.16, 264.60], ["TopMetal2", 5262.16, 340.20],
    ["TopMetal2", 5262.16, 415.80], ["TopMetal2", 5262.16, 491.40], ["TopMetal2", 5262.16, 567.00], ["TopMetal2", 5262.16, 642.60],
    ["TopMetal2", 5262.16, 718.20], ["TopMetal2", 5262.16, 793.80], ["TopMetal2", 5262.16, 869.40], ["TopMetal2", 5262.16, 945.00],
    ["TopMetal2", 5262.16, 1020.60], ["TopMetal2", 5262.16, 1096.20], ["TopMetal2", 5262.16, 1171.80], ["TopMetal2", 5262.16, 1247.40],
    ["TopMetal2", 5262.16, 1323.00], ["TopMetal2", 5262.16, 1398.60],
]
sources.VSS = [
    ["TopMetal1", 77.76, 1.00], ["TopMetal1", 135.36, 1.00], ["TopMetal1", 192.96, 1.00], ["TopMetal1", 250.56, 1.00],
    ["TopMetal1", 308.16, 1.00], ["TopMetal1", 365.76, 1.00], ["TopMetal1", 423.36, 1.00], ["TopMetal1", 480.96, 1.00],
    ["TopMetal1", 538.56, 1.00], ["TopMetal1", 596.16, 1.00], ["TopMetal1", 653.76, 1.00], ["TopMetal1", 711.36, 1.00],
    ["TopMetal1", 768.96, 1.00], ["TopMetal1", 826.56, 1.00], ["TopMetal1", 884.16, 1.00], ["TopMetal1", 941.76, 1.00],
    ["TopMetal1", 999.36, 1.00], ["TopMetal1", 1056.96, 1.00], ["TopMetal1", 1114.56, 1.00], ["TopMetal1", 1172.16, 1.00],
    ["TopMetal1", 1229.76, 1.00], ["TopMetal1", 1287.36, 1.00], ["TopMetal1", 1344.96, 1.00], ["TopMetal1", 1402.56, 1.00],
    ["TopMetal1", 1460.16, 1.00], ["TopMetal1", 1517.76, 1.00], ["TopMetal1", 1575.36, 1.00], ["TopMetal1", 1632.96, 1.00],
    ["TopMetal1", 1690.56, 1.00], ["TopMetal1", 1748.16, 1.00], ["TopMetal1", 1805.76, 1.00], ["TopMetal1", 1863.36, 1.00],
    ["TopMetal1", 1920.96, 1.00], ["TopMetal1", 1978.56, 1.00], ["TopMetal1", 2036.16, 1.00], ["TopMetal1", 2093.76, 1.00],
    ["TopMetal1", 2151.36, 1.00], ["TopMetal1", 2208.96, 1.00], ["TopMetal1", 2266.56, 1.00], ["TopMetal1", 2324.16, 1.00],
    ["TopMetal1", 2381.76, 1.00], ["TopMetal1", 2439.36, 1.00], ["TopMetal1", 2496.96, 1.00], ["TopMetal1", 2554.56, 1.00],
    ["TopMetal1", 2612.16, 1.00], ["TopMetal1", 2669.76, 1.00], ["TopMetal1", 2727.36, 1.00], ["TopMetal1", 2784.96, 1.00],
    ["TopMetal1", 2842.56, 1.00], ["TopMetal1", 2900.16, 1.00], ["TopMetal1", 2957.76, 1.00], ["TopMetal1", 3015.36, 1.00],
    ["TopMetal1", 3072.96, 1.00], ["TopMetal1", 3130.56, 1.00], ["TopMetal1", 3188.16, 1.00], ["TopMetal1", 3245.76, 1.00],
    ["TopMetal1", 3303.36, 1.00], ["TopMetal1", 3360.96, 1.00], ["TopMetal1", 3418.56, 1.00], ["TopMetal1", 3476.16, 1.00],
    ["TopMetal1", 3533.76, 1.00], ["TopMetal1", 3591.36, 1.00], ["TopMetal1", 3648.96, 1.00], ["TopMetal1", 3706.56, 1.00],
    ["TopMetal1", 3764.16, 1.00], ["TopMetal1", 3821.76, 1.00], ["TopMetal1", 3879.36, 1.00], ["TopMetal1", 3936.96, 1.00],
    ["TopMetal1", 3994.56, 1.00], ["TopMetal1", 4052.16, 1.00], ["TopMetal1", 4109.76, 1.00], ["TopMetal1", 4167.36, 1.00],
    ["TopMetal1", 4224.96, 1.00], ["TopMetal1", 4282.56, 1.00], ["TopMetal1", 4340.16, 1.00], ["TopMetal1", 4397.76, 1.00],
    ["TopMetal1", 4455.36, 1.00], ["TopMetal1", 4512.96, 1.00], ["TopMetal1", 4570.56, 1.00], ["TopMetal1", 4628.16, 1.00],
    ["TopMetal1", 4685.76, 1.00], ["TopMetal1", 4743.36, 1.00], ["TopMetal1", 4800.96, 1.00], ["TopMetal1", 4858.56, 1.00],
    ["TopMetal1", 4916.16, 1.00], ["TopMetal1", 4973.76, 1.00], ["TopMetal1", 5031.36, 1.00], ["TopMetal1", 5088.96, 1.00],
    ["TopMetal1", 5146.56, 1.00], ["TopMetal1", 5204.16, 1.00], ["TopMetal1", 5261.76, 1.00], ["TopMetal1", 6.02, 1412.72],
    ["TopMetal1", 77.76, 1412.72], ["TopMetal1", 135.36, 1412.72], ["TopMetal1", 192.96, 1412.72], ["TopMetal1", 250.56, 1412.72],
    ["TopMetal1", 308.16, 1412.72], ["TopMetal1", 365.76, 1412.72], ["TopMetal1", 423.36, 1412.72], ["TopMetal1", 480.96, 1412.72],
    ["TopMetal1", 538.56, 1412.72], ["TopMetal1", 596.16, 1412.72], ["TopMetal1", 653.76, 1412.72], ["TopMetal1", 711.36, 1412.72],
    ["TopMetal1", 768.96, 1412.72], ["TopMetal1", 826.56, 1412.72], ["TopMetal1", 872.42, 1412.72], ["TopMetal1", 941.76, 1412.72],
    ["TopMetal1", 999.36, 1412.72], ["TopMetal1", 1056.96, 1412.72], ["TopMetal1", 1114.56, 1412.72], ["TopMetal1", 1172.16, 1412.72],
    ["TopMetal1", 1229.76, 1412.72], ["TopMetal1", 1287.36, 1412.72], ["TopMetal1", 1344.96, 1412.72], ["TopMetal1", 1402.56, 1412.72],
    ["TopMetal1", 1460.16, 1412.72], ["TopMetal1", 1517.76, 1412.72], ["TopMetal1", 1575.36, 1412.72], ["TopMetal1", 1632.96, 1412.72],
    ["TopMetal1", 1690.56, 1412.72], ["TopMetal1", 1736.54, 1412.72], ["TopMetal1", 1805.76, 1412.72], ["TopMetal1", 1863.36, 1412.72],
    ["TopMetal1", 1920.96, 1412.72], ["TopMetal1", 1978.56, 1412.72], ["TopMetal1", 2036.16, 1412.72], ["TopMetal1", 2093.76, 1412.72],
    ["TopMetal1", 2151.36, 1412.72], ["TopMetal1", 2208.96, 1412.72], ["TopMetal1", 2266.56, 1412.72], ["TopMetal1", 2324.16, 1412.72],
    ["TopMetal1", 2381.76, 1412.72], ["TopMetal1", 2439.36, 1412.72], ["TopMetal1", 2496.96, 1412.72], ["TopMetal1", 2554.56, 1412.72],
    ["TopMetal1", 2600.66, 1412.72], ["TopMetal1", 2669.76, 1412.72], ["TopMetal1", 2727.36, 1412.72], ["TopMetal1", 2784.96, 1412.72],
    ["TopMetal1", 2842.56, 1412.72], ["TopMetal1", 2900.16, 1412.72], ["TopMetal1", 2957.76, 1412.72], ["TopMetal1", 3015.36, 1412.72],
    ["TopMetal1", 3072.96, 1412.72], ["TopMetal1", 3130.56, 1412.72], ["TopMetal1", 3188.16, 1412.72], ["TopMetal1", 3245.76, 1412.72],
    ["TopMetal1", 3303.36, 1412.72], ["TopMetal1", 3360.96, 1412.72], ["TopMetal1", 3418.56, 1412.72], ["TopMetal1", 3464.78, 1412.72],
    ["TopMetal1", 3533.76, 1412.72], ["TopMetal1", 3591.36, 1412.72], ["TopMetal1", 3648.96, 1412.72], ["TopMetal1", 3706.56, 1412.72],
    ["TopMetal1", 3764.16, 1412.72], ["TopMetal1", 3821.76, 1412.72], ["TopMetal1", 3879.36, 1412.72], ["TopMetal1", 3936.96, 1412.72],
    ["TopMetal1", 3994.56, 1412.72], ["TopMetal1", 4052.16, 1412.72], ["TopMetal1", 4109.76, 1412.72], ["TopMetal1", 4167.36, 1412.72],
    ["TopMetal1", 4224.96, 1412.72], ["TopMetal1", 4282.56, 1412.72], ["TopMetal1", 4328.90, 1412.72], ["TopMetal1", 4397.76, 1412.72],
    ["TopMetal1", 4455.36, 1412.72], ["TopMetal1", 4512.96, 1412.72], ["TopMetal1", 4570.56, 1412.72], ["TopMetal1", 4628.16, 1412.72],
    ["TopMetal1", 4685.76, 1412.72], ["TopMetal1", 4743.36, 1412.72], ["TopMetal1", 4800.96, 1412.72], ["TopMetal1", 4858.56, 1412.72],
    ["TopMetal1", 4916.16, 1412.72], ["TopMetal1", 4973.76, 1412.72], ["TopMetal1", 5031.36, 1412.72], ["TopMetal1", 5088.96, 1412.72],
    ["TopMetal1", 5146.56, 1412.72], ["TopMetal1", 5204.16, 1412.72], ["TopMetal1", 5261.76, 1412.72], ["TopMetal2", 2.00, 75.60],
    ["TopMetal2", 2.00, 151.20], ["TopMetal2", 2.00, 226.80], ["TopMetal2", 2.00, 302.40], ["TopMetal2", 2.00, 378.00],
    ["TopMetal2", 2.00, 453.60], ["TopMetal2", 2.00, 529.20], ["TopMetal2", 2.00, 604.80], ["TopMetal2", 2.00, 680.40],
    ["TopMetal2", 2.00, 756.00], ["TopMetal2", 2.00, 831.60], ["TopMetal2", 2.00, 907.20], ["TopMetal2", 2.00, 982.80],
    ["TopMetal2", 2.00, 1058.40], ["TopMetal2", 2.00, 1134.00], ["TopMetal2", 2.00, 1209.60], ["TopMetal2", 2.00, 1285.20],
    ["TopMetal2", 2.00, 1360.80], ["TopMetal2", 5262.16, 75.60], ["TopMetal2", 5262.16, 151.20], ["TopMetal2", 5262.16, 226.80],
    ["TopMetal2", 5262.16, 302.40], ["TopMetal2", 5262.16, 378.00], ["TopMetal2", 5262.16, 453.60], ["TopMetal2", 5262.16, 529.20],
    ["TopMetal2", 5262.16, 604.80], ["TopMetal2", 5262.16, 680.40], ["TopMetal2", 5262.16, 756.00], ["TopMetal2", 5262.16, 831.60],
    ["TopMetal2", 5262.16, 907.20], ["TopMetal2", 5262.16, 982.80], ["TopMetal2", 5262.16, 1058.40], ["TopMetal2", 5262.16, 1134.00],
    ["TopMetal2", 5262.16, 1209.60], ["TopMetal2", 5262.16, 1285.20], ["TopMetal2", 5262.16, 1360.80],
]
# <<< power sources

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"
