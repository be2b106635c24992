include = ["signoff/citrine_pcl_final.limits.toml", "signoff/citrine_pcl.power.toml"]
design = "designs/citrine_pcl_final.json"

[files]
synth = "build/final/citrine_pcl/synth/netlist.v"
def = "build/final/citrine_pcl/final/final.def"
gds = "build/final/citrine_pcl/final/final.gds"

# The final top is the base top's routed layout with the configuration decoder's change made as
# a functional ECO (make final-top-eco): the changed registers' cones come from the final
# synthesis, the gates that then drive nothing are swept, and nothing else moves.
[frozen]
start = "build/citrine_pcl/final/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_09954_", "_14649_", "_14650_", "_14651_", "_14652_", "_14653_", "_14654_", "_14655_", "_14656_", "_14657_", "_14658_", "load_slew17791", "rebuffer6770", "rebuffer8622"]
reason = "the final revision keeps the base top's pins, outline, placement and clock tree; the cells under except are the base gates and buffers that the ECO left without a load and swept (build/final/citrine_pcl/final/eco_cells.txt lists them), so they are removed, not moved"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "pcl_engine"
lef = "build/final/pcl_engine/views/pcl_engine.lef"
gds = "build/final/pcl_engine/final/final.gds"
lib = { slow = "build/final/pcl_engine/views/pcl_engine_ss.lib", typical = "build/final/pcl_engine/views/pcl_engine_tt.lib", fast = "build/final/pcl_engine/views/pcl_engine_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/citrine_pcl/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/citrine_pcl/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis; the flow puts a share of the top's flops ahead of each engine chain, so an engine's first scan input comes from a top flop in the netlist and from scan_in in the RTL, and is unused while scan_en is 0"

# rst_n is a timed input, its window from the mean clock arrival (interface document, Reset)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "released asynchronously at the pin, through each two-flop synchronizer; its fall is a timed input (func.sdc)"
