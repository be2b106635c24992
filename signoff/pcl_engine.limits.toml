kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000, as a ceiling

[limits]
ir_drop_pct = 0.5              # engine share of the 3% budget; the top holds 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# analysis power of an active SRAM
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
