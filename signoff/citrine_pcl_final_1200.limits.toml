# speed grade of 1.2 GHz: the final revision's top in the same outline
kind = "block"
kit = "asap7"
cells = 18000                  # twice the planned 9,000 of top logic after the first synthesis, as a ceiling

[limits]
ir_drop_pct = 2.5              # top share of the 3% budget; each engine holds 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.81333        # result valid one period less 20 ps after the reset synchronizer

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

# test ports are budgeted at 40% of the clock they are timed against
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# FIGURE lookups_per_kcycle and FIGURE latency_cycles from the workload run
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 26

# top outline of release 1.1, derived from the top's own demand: 1,142.154 x 194.40 um (222,034.7 um2)
[[goal]]
figure = "die_area_um2"
max = 222035
