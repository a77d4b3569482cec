kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 6.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline fixed at RTL freeze: 131.922 x 171.450 um, from 52% starting utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
min = 22600
max = 22620

[[goal]]
figure = "height_to_width"
value = "die_height_um / die_width_um"
min = 1.29
max = 1.32
