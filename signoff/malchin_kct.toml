include = "signoff/malchin_kct.limits.toml"
design = "design.json"

# reg_clk is an edge-aligned divide-by-two of clk, supplied by the chip and timed with it
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/flow/results/asap7/malchin_kct/base/1_2_yosys.v"
odb = "build/flow/results/asap7/malchin_kct/base/6_final.odb"
gds = "build/flow/results/asap7/malchin_kct/base/6_final.gds"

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
