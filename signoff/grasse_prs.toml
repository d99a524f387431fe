include = "signoff/grasse_prs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/grasse_prs.v"
def = "build/flow/final/grasse_prs.def"
gds = "build/flow/final/grasse_prs.gds"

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
name = "fakeram_256x128"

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
  ["M8", 202.774, 9.920],
  ["M8", 202.774, 15.320],
  ["M8", 202.774, 20.720],
  ["M8", 202.774, 26.120],
  ["M8", 202.774, 31.520],
  ["M8", 202.774, 36.920],
  ["M8", 202.774, 42.320],
  ["M8", 202.774, 47.720],
  ["M8", 202.774, 53.120],
  ["M8", 202.774, 58.520],
  ["M8", 202.774, 63.920],
  ["M8", 202.774, 69.320],
  ["M8", 202.774, 74.720],
  ["M8", 202.774, 80.120],
  ["M8", 202.774, 85.520],
  ["M8", 202.774, 90.920],
  ["M8", 202.774, 96.320],
  ["M8", 202.774, 101.720],
  ["M8", 202.774, 107.120],
  ["M8", 202.774, 112.520],
  ["M8", 202.774, 117.920],
  ["M8", 202.774, 123.320],
  ["M9", 9.920, 0.800],
  ["M9", 9.920, 129.674],
  ["M9", 15.320, 0.800],
  ["M9", 15.320, 129.674],
  ["M9", 20.720, 0.800],
  ["M9", 20.720, 129.674],
  ["M9", 26.120, 0.800],
  ["M9", 26.120, 129.674],
  ["M9", 31.520, 0.800],
  ["M9", 31.520, 129.674],
  ["M9", 36.920, 0.800],
  ["M9", 36.920, 129.674],
  ["M9", 42.320, 0.800],
  ["M9", 42.320, 129.674],
  ["M9", 47.720, 0.800],
  ["M9", 47.720, 129.674],
  ["M9", 53.120, 0.800],
  ["M9", 53.120, 129.674],
  ["M9", 58.520, 0.800],
  ["M9", 58.520, 129.674],
  ["M9", 63.920, 0.800],
  ["M9", 63.920, 129.674],
  ["M9", 69.320, 0.800],
  ["M9", 69.320, 129.674],
  ["M9", 74.720, 0.800],
  ["M9", 74.720, 129.674],
  ["M9", 80.120, 0.800],
  ["M9", 80.120, 129.674],
  ["M9", 85.520, 0.800],
  ["M9", 85.520, 129.674],
  ["M9", 90.920, 0.800],
  ["M9", 90.920, 129.674],
  ["M9", 96.320, 0.800],
  ["M9", 96.320, 129.674],
  ["M9", 101.720, 0.800],
  ["M9", 101.720, 129.674],
  ["M9", 107.120, 0.800],
  ["M9", 107.120, 129.674],
  ["M9", 112.520, 0.800],
  ["M9", 112.520, 129.674],
  ["M9", 117.920, 0.800],
  ["M9", 117.920, 129.674],
  ["M9", 123.320, 0.800],
  ["M9", 123.320, 129.674],
  ["M9", 128.720, 0.800],
  ["M9", 128.720, 129.674],
  ["M9", 134.120, 0.800],
  ["M9", 134.120, 129.674],
  ["M9", 139.520, 0.800],
  ["M9", 139.520, 129.674],
  ["M9", 144.920, 0.800],
  ["M9", 144.920, 129.674],
  ["M9", 150.320, 0.800],
  ["M9", 150.320, 129.674],
  ["M9", 155.720, 0.800],
  ["M9", 155.720, 129.674],
  ["M9", 161.120, 0.800],
  ["M9", 161.120, 129.674],
  ["M9", 166.520, 0.800],
  ["M9", 166.520, 129.674],
  ["M9", 171.920, 0.800],
  ["M9", 171.920, 129.674],
  ["M9", 177.320, 0.800],
  ["M9", 177.320, 129.674],
  ["M9", 182.720, 0.800],
  ["M9", 182.720, 129.674],
  ["M9", 188.120, 0.800],
  ["M9", 188.120, 129.674],
  ["M9", 193.520, 0.800],
  ["M9", 193.520, 129.674],
  ["M9", 198.920, 0.800],
  ["M9", 198.920, 129.674],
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
  ["M8", 202.774, 7.320],
  ["M8", 202.774, 12.720],
  ["M8", 202.774, 18.120],
  ["M8", 202.774, 23.520],
  ["M8", 202.774, 28.920],
  ["M8", 202.774, 34.320],
  ["M8", 202.774, 39.720],
  ["M8", 202.774, 45.120],
  ["M8", 202.774, 50.520],
  ["M8", 202.774, 55.920],
  ["M8", 202.774, 61.320],
  ["M8", 202.774, 66.720],
  ["M8", 202.774, 72.120],
  ["M8", 202.774, 77.520],
  ["M8", 202.774, 82.920],
  ["M8", 202.774, 88.320],
  ["M8", 202.774, 93.720],
  ["M8", 202.774, 99.120],
  ["M8", 202.774, 104.520],
  ["M8", 202.774, 109.920],
  ["M8", 202.774, 115.320],
  ["M8", 202.774, 120.720],
  ["M9", 7.320, 0.800],
  ["M9", 7.320, 129.674],
  ["M9", 12.720, 0.800],
  ["M9", 12.720, 129.674],
  ["M9", 18.120, 0.800],
  ["M9", 18.120, 129.674],
  ["M9", 23.520, 0.800],
  ["M9", 23.520, 129.674],
  ["M9", 28.920, 0.800],
  ["M9", 28.920, 129.674],
  ["M9", 34.320, 0.800],
  ["M9", 34.320, 129.674],
  ["M9", 39.720, 0.800],
  ["M9", 39.720, 129.674],
  ["M9", 45.120, 0.800],
  ["M9", 45.120, 129.674],
  ["M9", 50.520, 0.800],
  ["M9", 50.520, 129.674],
  ["M9", 55.920, 0.800],
  ["M9", 55.920, 129.674],
  ["M9", 61.320, 0.800],
  ["M9", 61.320, 129.674],
  ["M9", 66.720, 0.800],
  ["M9", 66.720, 129.674],
  ["M9", 72.120, 0.800],
  ["M9", 72.120, 129.674],
  ["M9", 77.520, 0.800],
  ["M9", 77.520, 129.674],
  ["M9", 82.920, 0.800],
  ["M9", 82.920, 129.674],
  ["M9", 88.320, 0.800],
  ["M9", 88.320, 129.674],
  ["M9", 93.720, 0.800],
  ["M9", 93.720, 129.674],
  ["M9", 99.120, 0.800],
  ["M9", 99.120, 129.674],
  ["M9", 104.520, 0.800],
  ["M9", 104.520, 129.674],
  ["M9", 109.920, 0.800],
  ["M9", 109.920, 129.674],
  ["M9", 115.320, 0.800],
  ["M9", 115.320, 129.674],
  ["M9", 120.720, 0.800],
  ["M9", 120.720, 129.674],
  ["M9", 126.120, 0.800],
  ["M9", 126.120, 129.674],
  ["M9", 131.520, 0.800],
  ["M9", 131.520, 129.674],
  ["M9", 136.920, 0.800],
  ["M9", 136.920, 129.674],
  ["M9", 142.320, 0.800],
  ["M9", 142.320, 129.674],
  ["M9", 147.720, 0.800],
  ["M9", 147.720, 129.674],
  ["M9", 153.120, 0.800],
  ["M9", 153.120, 129.674],
  ["M9", 158.520, 0.800],
  ["M9", 158.520, 129.674],
  ["M9", 163.920, 0.800],
  ["M9", 163.920, 129.674],
  ["M9", 169.320, 0.800],
  ["M9", 169.320, 129.674],
  ["M9", 174.720, 0.800],
  ["M9", 174.720, 129.674],
  ["M9", 180.120, 0.800],
  ["M9", 180.120, 129.674],
  ["M9", 185.520, 0.800],
  ["M9", 185.520, 129.674],
  ["M9", 190.920, 0.800],
  ["M9", 190.920, 129.674],
  ["M9", 196.320, 0.800],
  ["M9", 196.320, 129.674],
]
# END POWER SOURCES

# FROZEN OUTLINE
# The outline fixed at RTL freeze: die 203.574 x 130.474 um, core
# 194.886 x 121.770 um, sized at 53% starting utilization from the
# synthesis at NUM_ENTRIES 24.
[[goal]]
figure = "die_area_um2"
max = 26561.2
