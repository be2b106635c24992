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
except = ["_10192_", "_10193_", "_10194_", "_10196_", "_10197_", "_10198_", "_10200_", "_10201_", "_10203_", "_10213_", "load_slew16856", "load_slew6072", "rebuffer6199", "rebuffer6252", "rebuffer7475", "rebuffer7596", "rebuffer7963", "rebuffer8803", "remap18461", "remap18462", "remap19278", "remap19279", "remap19287", "remap19288", "remap7610", "remap7611", "remap7618", "remap7686", "remap7687", "remap7695", "remap7708", "remap8169", "remap8218", "remap8219", "remap8238", "remap8239", "remap8240", "remap8241", "remap8242", "remap8243", "remap8244", "remap8245", "remap8246", "remap8247", "remap8248", "remap8249", "remap8250", "remap8251", "remap8252", "remap8253", "remap8254", "remap8255", "remap8256", "remap8257", "remap8258", "remap8259", "remap8260", "capture_delay1", "capture_delay3", "capture_delay5", "capture_delay7", "capture_delay9", "capture_delay11", "capture_delay13", "capture_delay15", "u_config_decode.decoded_valid[0]$_SDFF_PP0_", "u_config_decode.decoded_valid[1]$_SDFF_PP0_", "u_config_decode.decoded_valid[2]$_SDFF_PP0_", "u_config_decode.decoded_valid[3]$_SDFF_PP0_", "u_config_decode.decoded_valid[4]$_SDFF_PP0_", "u_config_decode.decoded_valid[5]$_SDFF_PP0_", "u_config_decode.decoded_valid[6]$_SDFF_PP0_", "u_config_decode.decoded_valid[7]$_SDFF_PP0_", "u_egress.g_line[2].status_q[1]$_DFF_P_"]
reason = "the final revision at 1.2 GHz keeps the speed grade top's pins, outline, placement and clock tree; under except are the grade top's gates and buffers that the ECO left without a load and swept (build/final_1200/citrine_pcl/final/eco_cells.txt lists them), so they are removed, not moved; and the capture_delay buffers that clock the nine changed registers late, since their cones launch from header registers clocked about 80 ps after them, with those registers"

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
