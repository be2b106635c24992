kind = "block"
kit = "asap7"
cells = 16000                  # twice the planned 8,000 after the first synthesis, as a ceiling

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

# engine outline fixed at the base revision's RTL freeze: 279.45 x 86.40 um (24,144.48 um2)
[[goal]]
figure = "die_area_um2"
max = 24145
