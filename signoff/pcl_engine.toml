include = "signoff/pcl_engine.limits.toml"
design = "designs/pcl_engine.json"

[files]
synth = "build/pcl_engine/synth/netlist.v"
def = "build/pcl_engine/final/final.def"
gds = "build/pcl_engine/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pcl_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcl_engine/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"
