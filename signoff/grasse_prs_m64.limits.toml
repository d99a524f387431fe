# The 64-bit-word memory derivative has the function, clocks, budgets and
# footprint of the released 1.0625 GHz layout, with each 256x128 SRAM built
# from two 256x64 SRAMs. These are the specification's limits of grasse_prs,
# written out in full rather than included, because a stated SRAM power may
# name only a macro that the layout places, and the derivative places no
# 256x128 SRAM. Its stated SRAM power for the static IR analysis follows the
# specification's two figures linearly in word width:
# 2.0 mW + (64 - 32) / (128 - 32) x (4.5 - 2.0) mW = 2.83 mW.

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64 = 2.83

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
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

# Outline fixed at RTL freeze: 1.6:1 die, 53% starting utilization of the
# core at NUM_ENTRIES 24 (6,970 um2 of cells and 5,618 um2 of SRAMs).
[[goal]]
figure = "die_area_um2"
max = 26562
