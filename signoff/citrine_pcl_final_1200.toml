include = ["signoff/citrine_pcl_final_1200.limits.toml", "signoff/citrine_pcl.power.toml"]
design = "designs/citrine_pcl_final_1200.json"

[files]
synth = "build/final_1200/citrine_pcl/synth/netlist.v"
def = "build/final_1200/citrine_pcl/final/final.def"
gds = "build/final_1200/citrine_pcl/final/final.gds"

# The final revision's top at 1.2 GHz is the speed grade's routed top with the configuration
# decoder's change made as a functional ECO (make final-grade-top-eco): the changed registers' cones
# come from the final synthesis, the gates that then drive nothing are swept, and nothing else moves.
[frozen]
start = "build/grade/citrine_pcl/final/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_10020_", "rebuffer28613", "remap14892", "remap15048", "remap28248", "remap28249", "remap28250", "remap28252", "remap28253", "remap28511", "remap28512", "remap28513", "remap28514", "remap28515", "remap28516", "remap28678", "remap28679", "remap28680", "remap28681", "remap28683", "remap28843", "remap28863", "remap28864", "capture_delay1", "capture_delay3", "capture_delay5", "capture_delay7", "capture_delay9", "capture_delay11", "capture_delay13", "capture_delay15", "capture_delay17", "capture_delay19", "capture_delay21", "capture_delay23", "clkbuf_leaf_0_clk", "clkbuf_leaf_1_clk", "clkbuf_leaf_2_clk", "clkbuf_leaf_3_clk", "clkbuf_leaf_5_clk", "clkbuf_leaf_6_clk", "u_config_decode.decoded_valid[0]$_SDFF_PP0_", "u_config_decode.decoded_valid[1]$_SDFF_PP0_", "u_config_decode.decoded_valid[2]$_SDFF_PP0_", "u_config_decode.decoded_valid[3]$_SDFF_PP0_", "u_config_decode.decoded_valid[4]$_SDFF_PP0_", "u_config_decode.decoded_valid[5]$_SDFF_PP0_", "u_config_decode.decoded_valid[6]$_SDFF_PP0_", "u_config_decode.decoded_valid[7]$_SDFF_PP0_", "u_egress.g_line[2].status_q[1]$_DFF_P_"]
reason = "the final revision at 1.2 GHz keeps the speed grade top's pins, outline, placement and clock tree; under except are the grade top's gates and buffers that the ECO left without a load and swept (build/final_1200/citrine_pcl/final/eco_cells.txt lists them), so they are removed, not moved; the capture_delay buffers that clock the nine changed registers late, since their cones launch from header registers clocked about 80 ps after them, with those registers; and the engines' leaf clock buffers, sized down so that the final engine's registers are clocked as the grade engine's"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "pcl_engine"
lef = "build/final_1200/pcl_engine/views/pcl_engine.lef"
gds = "build/final_1200/pcl_engine/final/final.gds"
lib = { slow = "build/final_1200/pcl_engine/views/pcl_engine_ss.lib", typical = "build/final_1200/pcl_engine/views/pcl_engine_tt.lib", fast = "build/final_1200/pcl_engine/views/pcl_engine_ff.lib" }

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
