include = "signoff/grasse_prs_m64_eco3.limits.toml"
design = "$src/design.json"
# The gate-level run of low_bits on the routed netlist simulates 1.2 million
# cycles (2,048 drops of one entry) and needs about 25 minutes, over the
# 20-minute default limit of a tool.
patience = 2

# ECO 3 is the derivative's RTL with the intake patch (eco/m64_eco3.patch),
# laid out anew at 941 ps in the derivative's flow (eco/README.rst, ECO 3).
# -D src=FOLDER judges a trial copy of the RTL, -D layout=FOLDER a trial
# layout.
[vars]
src = "build/m64_eco3/src"
layout = "build/m64_eco3"

[files]
synth = "$layout/synth/grasse_prs.v"
def = "$layout/final/grasse_prs.def"
gds = "$layout/final/grasse_prs.gds"

# The footprint of the layout that ECO 3 replaces.
[frozen]
start = "build/m64/final/grasse_prs.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_en also opens the inferred clock gates"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-aligned and address bits 1:0 are ignored (grasse_prs interface, Ports)"

# SUPPLY
# The modem's grid joins the M8 and M9 mesh only at the die edges, so the drop
# is judged from feed points on the strap ends there, not from every strap.
[power]
# BEGIN POWER SOURCES (flow/power_sources.py)
sources.VDD = [
  ["M8", 0.800, 9.920],
  ["M8", 0.800, 15.320],
  ["M8", 0.800, 20.720],
  ["M8", 0.800, 26.120],
  ["M8", 0.800, 31.520],
  ["M8", 0.800, 36.920],
  ["M8", 0.800, 42.320],
  ["M8", 0.800, 47.720],
  ["M8", 0.800, 53.120],
  ["M8", 0.800, 58.520],
  ["M8", 0.800, 63.920],
  ["M8", 0.800, 69.320],
  ["M8", 0.800, 74.720],
  ["M8", 0.800, 80.120],
  ["M8", 0.800, 85.520],
  ["M8", 0.800, 90.920],
  ["M8", 0.800, 96.320],
  ["M8", 0.800, 101.720],
  ["M8", 0.800, 107.120],
  ["M8", 0.800, 112.520],
  ["M8", 0.800, 117.920],
  ["M8", 0.800, 123.320],
  ["M8", 205.264, 9.920],
  ["M8", 205.264, 15.320],
  ["M8", 205.264, 20.720],
  ["M8", 205.264, 26.120],
  ["M8", 205.264, 31.520],
  ["M8", 205.264, 36.920],
  ["M8", 205.264, 42.320],
  ["M8", 205.264, 47.720],
  ["M8", 205.264, 53.120],
  ["M8", 205.264, 58.520],
  ["M8", 205.264, 63.920],
  ["M8", 205.264, 69.320],
  ["M8", 205.264, 74.720],
  ["M8", 205.264, 80.120],
  ["M8", 205.264, 85.520],
  ["M8", 205.264, 90.920],
  ["M8", 205.264, 96.320],
  ["M8", 205.264, 101.720],
  ["M8", 205.264, 107.120],
  ["M8", 205.264, 112.520],
  ["M8", 205.264, 117.920],
  ["M8", 205.264, 123.320],
  ["M9", 9.920, 0.800],
  ["M9", 9.920, 127.990],
  ["M9", 15.320, 0.800],
  ["M9", 15.320, 127.990],
  ["M9", 20.720, 0.800],
  ["M9", 20.720, 127.990],
  ["M9", 26.120, 0.800],
  ["M9", 26.120, 127.990],
  ["M9", 31.520, 0.800],
  ["M9", 31.520, 127.990],
  ["M9", 36.920, 0.800],
  ["M9", 36.920, 127.990],
  ["M9", 42.320, 0.800],
  ["M9", 42.320, 127.990],
  ["M9", 47.720, 0.800],
  ["M9", 47.720, 127.990],
  ["M9", 53.120, 0.800],
  ["M9", 53.120, 127.990],
  ["M9", 58.520, 0.800],
  ["M9", 58.520, 127.990],
  ["M9", 63.920, 0.800],
  ["M9", 63.920, 127.990],
  ["M9", 69.320, 0.800],
  ["M9", 69.320, 127.990],
  ["M9", 74.720, 0.800],
  ["M9", 74.720, 127.990],
  ["M9", 80.120, 0.800],
  ["M9", 80.120, 127.990],
  ["M9", 85.520, 0.800],
  ["M9", 85.520, 127.990],
  ["M9", 90.920, 0.800],
  ["M9", 90.920, 127.990],
  ["M9", 96.320, 0.800],
  ["M9", 96.320, 127.990],
  ["M9", 101.720, 0.800],
  ["M9", 101.720, 127.990],
  ["M9", 107.120, 0.800],
  ["M9", 107.120, 127.990],
  ["M9", 112.520, 0.800],
  ["M9", 112.520, 127.990],
  ["M9", 117.920, 0.800],
  ["M9", 117.920, 127.990],
  ["M9", 123.320, 0.800],
  ["M9", 123.320, 127.990],
  ["M9", 128.720, 0.800],
  ["M9", 128.720, 127.990],
  ["M9", 134.120, 0.800],
  ["M9", 134.120, 127.990],
  ["M9", 139.520, 0.800],
  ["M9", 139.520, 127.990],
  ["M9", 144.920, 0.800],
  ["M9", 144.920, 127.990],
  ["M9", 150.320, 0.800],
  ["M9", 150.320, 127.990],
  ["M9", 155.720, 0.800],
  ["M9", 155.720, 127.990],
  ["M9", 161.120, 0.800],
  ["M9", 161.120, 127.990],
  ["M9", 166.520, 0.800],
  ["M9", 166.520, 127.990],
  ["M9", 171.920, 0.800],
  ["M9", 171.920, 127.990],
  ["M9", 177.320, 0.800],
  ["M9", 177.320, 127.990],
  ["M9", 182.720, 0.800],
  ["M9", 182.720, 127.990],
  ["M9", 188.120, 0.800],
  ["M9", 188.120, 127.990],
  ["M9", 193.520, 0.800],
  ["M9", 193.520, 127.990],
  ["M9", 198.920, 0.800],
  ["M9", 198.920, 127.990],
]
sources.VSS = [
  ["M8", 0.800, 7.320],
  ["M8", 0.800, 12.720],
  ["M8", 0.800, 18.120],
  ["M8", 0.800, 23.520],
  ["M8", 0.800, 28.920],
  ["M8", 0.800, 34.320],
  ["M8", 0.800, 39.720],
  ["M8", 0.800, 45.120],
  ["M8", 0.800, 50.520],
  ["M8", 0.800, 55.920],
  ["M8", 0.800, 61.320],
  ["M8", 0.800, 66.720],
  ["M8", 0.800, 72.120],
  ["M8", 0.800, 77.520],
  ["M8", 0.800, 82.920],
  ["M8", 0.800, 88.320],
  ["M8", 0.800, 93.720],
  ["M8", 0.800, 99.120],
  ["M8", 0.800, 104.520],
  ["M8", 0.800, 109.920],
  ["M8", 0.800, 115.320],
  ["M8", 0.800, 120.720],
  ["M8", 205.264, 7.320],
  ["M8", 205.264, 12.720],
  ["M8", 205.264, 18.120],
  ["M8", 205.264, 23.520],
  ["M8", 205.264, 28.920],
  ["M8", 205.264, 34.320],
  ["M8", 205.264, 39.720],
  ["M8", 205.264, 45.120],
  ["M8", 205.264, 50.520],
  ["M8", 205.264, 55.920],
  ["M8", 205.264, 61.320],
  ["M8", 205.264, 66.720],
  ["M8", 205.264, 72.120],
  ["M8", 205.264, 77.520],
  ["M8", 205.264, 82.920],
  ["M8", 205.264, 88.320],
  ["M8", 205.264, 93.720],
  ["M8", 205.264, 99.120],
  ["M8", 205.264, 104.520],
  ["M8", 205.264, 109.920],
  ["M8", 205.264, 115.320],
  ["M8", 205.264, 120.720],
  ["M9", 7.320, 0.800],
  ["M9", 7.320, 127.990],
  ["M9", 12.720, 0.800],
  ["M9", 12.720, 127.990],
  ["M9", 18.120, 0.800],
  ["M9", 18.120, 127.990],
  ["M9", 23.520, 0.800],
  ["M9", 23.520, 127.990],
  ["M9", 28.920, 0.800],
  ["M9", 28.920, 127.990],
  ["M9", 34.320, 0.800],
  ["M9", 34.320, 127.990],
  ["M9", 39.720, 0.800],
  ["M9", 39.720, 127.990],
  ["M9", 45.120, 0.800],
  ["M9", 45.120, 127.990],
  ["M9", 50.520, 0.800],
  ["M9", 50.520, 127.990],
  ["M9", 55.920, 0.800],
  ["M9", 55.920, 127.990],
  ["M9", 61.320, 0.800],
  ["M9", 61.320, 127.990],
  ["M9", 66.720, 0.800],
  ["M9", 66.720, 127.990],
  ["M9", 72.120, 0.800],
  ["M9", 72.120, 127.990],
  ["M9", 77.520, 0.800],
  ["M9", 77.520, 127.990],
  ["M9", 82.920, 0.800],
  ["M9", 82.920, 127.990],
  ["M9", 88.320, 0.800],
  ["M9", 88.320, 127.990],
  ["M9", 93.720, 0.800],
  ["M9", 93.720, 127.990],
  ["M9", 99.120, 0.800],
  ["M9", 99.120, 127.990],
  ["M9", 104.520, 0.800],
  ["M9", 104.520, 127.990],
  ["M9", 109.920, 0.800],
  ["M9", 109.920, 127.990],
  ["M9", 115.320, 0.800],
  ["M9", 115.320, 127.990],
  ["M9", 120.720, 0.800],
  ["M9", 120.720, 127.990],
  ["M9", 126.120, 0.800],
  ["M9", 126.120, 127.990],
  ["M9", 131.520, 0.800],
  ["M9", 131.520, 127.990],
  ["M9", 136.920, 0.800],
  ["M9", 136.920, 127.990],
  ["M9", 142.320, 0.800],
  ["M9", 142.320, 127.990],
  ["M9", 147.720, 0.800],
  ["M9", 147.720, 127.990],
  ["M9", 153.120, 0.800],
  ["M9", 153.120, 127.990],
  ["M9", 158.520, 0.800],
  ["M9", 158.520, 127.990],
  ["M9", 163.920, 0.800],
  ["M9", 163.920, 127.990],
  ["M9", 169.320, 0.800],
  ["M9", 169.320, 127.990],
  ["M9", 174.720, 0.800],
  ["M9", 174.720, 127.990],
  ["M9", 180.120, 0.800],
  ["M9", 180.120, 127.990],
  ["M9", 185.520, 0.800],
  ["M9", 185.520, 127.990],
  ["M9", 190.920, 0.800],
  ["M9", 190.920, 127.990],
  ["M9", 196.320, 0.800],
  ["M9", 196.320, 127.990],
  ["M9", 201.720, 0.800],
  ["M9", 201.720, 127.990],
]
# END POWER SOURCES
