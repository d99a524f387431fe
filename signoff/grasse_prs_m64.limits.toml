# The 64-bit-word memory derivative has the function, clocks, budgets and
# footprint of the released 1.0625 GHz layout, with each 256x128 SRAM built
# from two 256x64 SRAMs. Its stated SRAM power for the static IR analysis
# follows the two stated figures linearly in word width:
# 2.0 mW + (64 - 32) / (128 - 32) x (4.5 - 2.0) mW = 2.83 mW.
include = "signoff/grasse_prs.limits.toml"

[power]
macro_mw.fakeram_256x64 = 2.83
