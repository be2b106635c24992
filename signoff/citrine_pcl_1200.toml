include = ["signoff/citrine_pcl_1200.limits.toml", "signoff/citrine_pcl.power.toml"]
design = "designs/citrine_pcl_1200.json"

[files]
synth = "build/grade/citrine_pcl/synth/netlist.v"
def = "build/grade/citrine_pcl/final/final.def"
gds = "build/grade/citrine_pcl/final/final.gds"

# the speed grade's top is laid out again in release 1.1's outline, with its pins and bump plan
[frozen]
start = "build/citrine_pcl/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade keeps release 1.1's top outline, pins and bump plan, so that chip integration places either grade alike"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "pcl_engine"
lef = "build/grade/pcl_engine/views/pcl_engine.lef"
gds = "build/grade/pcl_engine/final/final.gds"
lib = { slow = "build/grade/pcl_engine/views/pcl_engine_ss.lib", typical = "build/grade/pcl_engine/views/pcl_engine_tt.lib", fast = "build/grade/pcl_engine/views/pcl_engine_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/citrine_pcl_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/citrine_pcl_1200/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis; the flow puts a share of the top's flops ahead of each engine chain, so an engine's first scan input comes from a top flop in the netlist and from scan_in in the RTL, and is unused while scan_en is 0"

# rst_n is a timed input, its window from the mean clock arrival (interface document, Reset)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.075]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "released asynchronously at the pin, through each two-flop synchronizer; its fall is a timed input (func.sdc)"
