# grasse_prs_1200: the 1.2 GHz speed grade of grasse_prs (833 ps core,
# 1,666 ps AXI4-Lite). Same function as release 1.1, same outline, pins and
# cycle budgets. The port budgets keep the fractions of the period that the
# 1.0625 GHz grade gives them, rounded up in ps. The SRAM power for IR
# analysis is scaled with the clock (2.0 mW and 4.5 mW at 1.0625 GHz).
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.3
macro_mw.fakeram_256x128 = 5.1

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.337]
output_ns = [0.0, 0.337]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.797]
output_ns = [0.0, 0.797]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_symbol_cycles"
max = 1600

[[goal]]
figure = "bench_latency_cycles"
max = 1600

# The outline of the 1.0625 GHz grade: 1.6:1 die, a drop-in footprint.
[[goal]]
figure = "die_area_um2"
max = 26562
