include = "signoff/malchin_kct.limits.toml"
design = "design.json"

# reg_clk is an edge-aligned divide-by-two of clk, supplied by the chip and timed with it
related_clocks = [["clk", "reg_clk"]]

# the ECO's final database is the signed one; -D variant=base judges the routed database before the ECO, and
# -D stage=3_place the logic of the placed database while the flow runs
[vars]
variant = "eco"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/malchin_kct/base/1_2_yosys.v"
odb = "build/flow/results/asap7/malchin_kct/$variant/$stage.odb"
gds = "build/flow/results/asap7/malchin_kct/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en is held low in the functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and reg_clk trees"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words and the two low address bits are ignored, as the interface manual states"

# the chip bumps over the block, printed by scripts/bump_sites.py from the integration notes
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 28.052, 34.000], ["M9", 28.052, 40.000], ["M9", 28.052, 46.000], ["M9", 28.052, 74.000],
  ["M9", 28.052, 80.000], ["M9", 28.052, 86.000], ["M9", 28.052, 114.000], ["M9", 28.052, 120.000],
  ["M9", 28.052, 126.000], ["M9", 68.052, 34.000], ["M9", 68.052, 40.000], ["M9", 68.052, 46.000],
  ["M9", 68.052, 74.000], ["M9", 68.052, 80.000], ["M9", 68.052, 86.000], ["M9", 68.052, 114.000],
  ["M9", 68.052, 120.000], ["M9", 68.052, 126.000], ["M9", 108.052, 34.000], ["M9", 108.052, 40.000],
  ["M9", 108.052, 46.000], ["M9", 108.052, 74.000], ["M9", 108.052, 80.000], ["M9", 108.052, 86.000],
  ["M9", 108.052, 114.000], ["M9", 108.052, 120.000], ["M9", 108.052, 126.000], ["M9", 148.052, 34.000],
  ["M9", 148.052, 40.000], ["M9", 148.052, 46.000], ["M9", 148.052, 74.000], ["M9", 148.052, 80.000],
  ["M9", 148.052, 86.000], ["M9", 148.052, 114.000], ["M9", 148.052, 120.000], ["M9", 148.052, 126.000],
]
sources.VSS = [
  ["M9", 8.052, 14.000], ["M9", 8.052, 20.000], ["M9", 8.052, 26.000], ["M9", 8.052, 54.000],
  ["M9", 8.052, 60.000], ["M9", 8.052, 66.000], ["M9", 8.052, 94.000], ["M9", 8.052, 100.000],
  ["M9", 8.052, 106.000], ["M9", 48.052, 14.000], ["M9", 48.052, 20.000], ["M9", 48.052, 26.000],
  ["M9", 48.052, 54.000], ["M9", 48.052, 60.000], ["M9", 48.052, 66.000], ["M9", 48.052, 94.000],
  ["M9", 48.052, 100.000], ["M9", 48.052, 106.000], ["M9", 88.052, 14.000], ["M9", 88.052, 20.000],
  ["M9", 88.052, 26.000], ["M9", 88.052, 54.000], ["M9", 88.052, 60.000], ["M9", 88.052, 66.000],
  ["M9", 88.052, 94.000], ["M9", 88.052, 100.000], ["M9", 88.052, 106.000], ["M9", 128.052, 14.000],
  ["M9", 128.052, 20.000], ["M9", 128.052, 26.000], ["M9", 128.052, 54.000], ["M9", 128.052, 60.000],
  ["M9", 128.052, 66.000], ["M9", 128.052, 94.000], ["M9", 128.052, 100.000], ["M9", 128.052, 106.000],
]

# The ECO repairs timing on the routed database by sizing and buffering, and leaves the spare cells as placed.
# Legalization moves 2 of the 3 cells that its sizing resizes, by up to 0.54 um.
[frozen]
start = "build/flow/results/asap7/malchin_kct/base/5_2_route_drt.odb"
keep = ["logic", "pins", "pin_order", "outline", "placement"]
except = ["_50476_", "_50538_"]
reason = "the ECO stage changes only sizes and buffers on the routed database and places its new cells in free sites; the cells excepted were resized by its setup repair and moved by up to 0.54 um in its legalization"

# hand-off views, written by make views from the signed database
[[rebuilt]]
committed = "views/malchin_kct.lef"
built = "build/views/malchin_kct.lef"

[[rebuilt]]
committed = "views/malchin_kct_ss.lib"
built = "build/views/malchin_kct_ss.lib"

[[rebuilt]]
committed = "views/malchin_kct_ff.lib"
built = "build/views/malchin_kct_ff.lib"

[[rebuilt]]
committed = "views/malchin_kct_func_ss.sdc"
built = "build/views/malchin_kct_func_ss.sdc"

[[rebuilt]]
committed = "views/malchin_kct_func_ff.sdc"
built = "build/views/malchin_kct_func_ff.sdc"

[[rebuilt]]
committed = "views/malchin_kct_shift_ss.sdc"
built = "build/views/malchin_kct_shift_ss.sdc"

[[rebuilt]]
committed = "views/malchin_kct_shift_ff.sdc"
built = "build/views/malchin_kct_shift_ff.sdc"

[[rebuilt]]
committed = "views/malchin_kct.scan"
built = "build/views/malchin_kct.scan"

[[rebuilt]]
committed = "views/malchin_kct_spares.csv"
built = "build/views/malchin_kct_spares.csv"
