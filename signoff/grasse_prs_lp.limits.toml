# The low-power layout (release 1.4) has the function of release 1.1 at the
# frozen design's clock, footprint and limits, and recovers power and area:
# power at TT on the sustained workload at least 10% below release 1.1's
# 75.95 mW, and standard-cell area, spare cells included, no more than
# release 1.1's 8,312 um2.
include = "signoff/grasse_prs.limits.toml"

[[goal]]
figure = "power_mw"
max = 68.3

[[goal]]
figure = "cell_area_um2"
max = 8312
