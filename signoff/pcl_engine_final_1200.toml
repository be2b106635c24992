include = "signoff/pcl_engine_final_1200.limits.toml"
design = "designs/pcl_engine_final_1200.json"

[files]
synth = "build/final_1200/pcl_engine/synth/netlist.v"
def = "build/final_1200/pcl_engine/final/final.def"
gds = "build/final_1200/pcl_engine/final/final.gds"

# the final revision's engine at 1.2 GHz is placed and routed inside the base engine's floorplan, so
# that the speed grade's top takes it in the same place with every pin where the base engine has it
[frozen]
start = "build/pcl_engine/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision must close in the base engine's outline with every engine pin unmoved, and the speed grade's top keeps its floorplan, pins and clock tree"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pcl_engine_final_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcl_engine_final_1200/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"

# port budgets of the engine, derived in the specification from the top's registers beside its edge
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.18]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
