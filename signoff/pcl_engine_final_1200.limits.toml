# speed grade of 1.2 GHz: the final revision's engine in the base engine's outline
kind = "block"
kit = "asap7"
cells = 16000                  # twice the planned 8,000 after the first synthesis, as a ceiling

[limits]
ir_drop_pct = 0.5              # engine share of the 3% budget; the top holds 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# analysis power of an active SRAM, scaled from 1.125 GHz to 1.2 GHz
macro_mw = { fakeram_256x64 = 3.2, fakeram_256x128 = 5.34 }

[timing]
max_delay_ns = 0.83333        # the final revision spends the child-address reserve, so no bound beyond the period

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

# engine outline fixed at the base revision's RTL freeze: 279.45 x 86.40 um (24,144.48 um2)
[[goal]]
figure = "die_area_um2"
max = 24145
