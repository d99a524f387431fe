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

# SUPPLY
# The modem's grid joins the M8 and M9 mesh only at the die edges, so the drop
# is judged from feed points on the strap ends there, not from every strap.
[power]
# BEGIN POWER SOURCES (flow/power_sources.py)
sources.VDD = [
  ["M8", 0.800, 9.320],
  ["M8", 0.800, 14.720],
  ["M8", 0.800, 20.120],
  ["M8", 0.800, 25.520],
  ["M8", 0.800, 30.920],
  ["M8", 0.800, 36.320],
  ["M8", 0.800, 41.720],
  ["M8", 0.800, 47.120],
  ["M8", 0.800, 52.520],
  ["M8", 0.800, 57.920],
  ["M8", 0.800, 63.320],
  ["M8", 0.800, 68.720],
  ["M8", 0.800, 74.120],
  ["M8", 0.800, 79.520],
  ["M8", 0.800, 84.920],
  ["M8", 0.800, 90.320],
  ["M8", 0.800, 95.720],
  ["M8", 0.800, 101.120],
  ["M8", 0.800, 106.520],
  ["M8", 0.800, 111.920],
  ["M8", 0.800, 117.320],
  ["M8", 193.581, 9.320],
  ["M8", 193.581, 14.720],
  ["M8", 193.581, 20.120],
  ["M8", 193.581, 25.520],
  ["M8", 193.581, 30.920],
  ["M8", 193.581, 36.320],
  ["M8", 193.581, 41.720],
  ["M8", 193.581, 47.120],
  ["M8", 193.581, 52.520],
  ["M8", 193.581, 57.920],
  ["M8", 193.581, 63.320],
  ["M8", 193.581, 68.720],
  ["M8", 193.581, 74.120],
  ["M8", 193.581, 79.520],
  ["M8", 193.581, 84.920],
  ["M8", 193.581, 90.320],
  ["M8", 193.581, 95.720],
  ["M8", 193.581, 101.120],
  ["M8", 193.581, 106.520],
  ["M8", 193.581, 111.920],
  ["M8", 193.581, 117.320],
  ["M9", 9.320, 0.800],
  ["M9", 9.320, 123.928],
  ["M9", 14.720, 0.800],
  ["M9", 14.720, 123.928],
  ["M9", 20.120, 0.800],
  ["M9", 20.120, 123.928],
  ["M9", 25.520, 0.800],
  ["M9", 25.520, 123.928],
  ["M9", 30.920, 0.800],
  ["M9", 30.920, 123.928],
  ["M9", 36.320, 0.800],
  ["M9", 36.320, 123.928],
  ["M9", 41.720, 0.800],
  ["M9", 41.720, 123.928],
  ["M9", 47.120, 0.800],
  ["M9", 47.120, 123.928],
  ["M9", 52.520, 0.800],
  ["M9", 52.520, 123.928],
  ["M9", 57.920, 0.800],
  ["M9", 57.920, 123.928],
  ["M9", 63.320, 0.800],
  ["M9", 63.320, 123.928],
  ["M9", 68.720, 0.800],
  ["M9", 68.720, 123.928],
  ["M9", 74.120, 0.800],
  ["M9", 74.120, 123.928],
  ["M9", 79.520, 0.800],
  ["M9", 79.520, 123.928],
  ["M9", 84.920, 0.800],
  ["M9", 84.920, 123.928],
  ["M9", 90.320, 0.800],
  ["M9", 90.320, 123.928],
  ["M9", 95.720, 0.800],
  ["M9", 95.720, 123.928],
  ["M9", 101.120, 0.800],
  ["M9", 101.120, 123.928],
  ["M9", 106.520, 0.800],
  ["M9", 106.520, 123.928],
  ["M9", 111.920, 0.800],
  ["M9", 111.920, 123.928],
  ["M9", 117.320, 0.800],
  ["M9", 117.320, 123.928],
  ["M9", 122.720, 0.800],
  ["M9", 122.720, 123.928],
  ["M9", 128.120, 0.800],
  ["M9", 128.120, 123.928],
  ["M9", 133.520, 0.800],
  ["M9", 133.520, 123.928],
  ["M9", 138.920, 0.800],
  ["M9", 138.920, 123.928],
  ["M9", 144.320, 0.800],
  ["M9", 144.320, 123.928],
  ["M9", 149.720, 0.800],
  ["M9", 149.720, 123.928],
  ["M9", 155.120, 0.800],
  ["M9", 155.120, 123.928],
  ["M9", 160.520, 0.800],
  ["M9", 160.520, 123.928],
  ["M9", 165.920, 0.800],
  ["M9", 165.920, 123.928],
  ["M9", 171.320, 0.800],
  ["M9", 171.320, 123.928],
  ["M9", 176.720, 0.800],
  ["M9", 176.720, 123.928],
  ["M9", 182.120, 0.800],
  ["M9", 182.120, 123.928],
  ["M9", 187.520, 0.800],
  ["M9", 187.520, 123.928],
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
  ["M8", 193.581, 7.320],
  ["M8", 193.581, 12.720],
  ["M8", 193.581, 18.120],
  ["M8", 193.581, 23.520],
  ["M8", 193.581, 28.920],
  ["M8", 193.581, 34.320],
  ["M8", 193.581, 39.720],
  ["M8", 193.581, 45.120],
  ["M8", 193.581, 50.520],
  ["M8", 193.581, 55.920],
  ["M8", 193.581, 61.320],
  ["M8", 193.581, 66.720],
  ["M8", 193.581, 72.120],
  ["M8", 193.581, 77.520],
  ["M8", 193.581, 82.920],
  ["M8", 193.581, 88.320],
  ["M8", 193.581, 93.720],
  ["M8", 193.581, 99.120],
  ["M8", 193.581, 104.520],
  ["M8", 193.581, 109.920],
  ["M8", 193.581, 115.320],
  ["M9", 7.320, 0.800],
  ["M9", 7.320, 123.928],
  ["M9", 12.720, 0.800],
  ["M9", 12.720, 123.928],
  ["M9", 18.120, 0.800],
  ["M9", 18.120, 123.928],
  ["M9", 23.520, 0.800],
  ["M9", 23.520, 123.928],
  ["M9", 28.920, 0.800],
  ["M9", 28.920, 123.928],
  ["M9", 34.320, 0.800],
  ["M9", 34.320, 123.928],
  ["M9", 39.720, 0.800],
  ["M9", 39.720, 123.928],
  ["M9", 45.120, 0.800],
  ["M9", 45.120, 123.928],
  ["M9", 50.520, 0.800],
  ["M9", 50.520, 123.928],
  ["M9", 55.920, 0.800],
  ["M9", 55.920, 123.928],
  ["M9", 61.320, 0.800],
  ["M9", 61.320, 123.928],
  ["M9", 66.720, 0.800],
  ["M9", 66.720, 123.928],
  ["M9", 72.120, 0.800],
  ["M9", 72.120, 123.928],
  ["M9", 77.520, 0.800],
  ["M9", 77.520, 123.928],
  ["M9", 82.920, 0.800],
  ["M9", 82.920, 123.928],
  ["M9", 88.320, 0.800],
  ["M9", 88.320, 123.928],
  ["M9", 93.720, 0.800],
  ["M9", 93.720, 123.928],
  ["M9", 99.120, 0.800],
  ["M9", 99.120, 123.928],
  ["M9", 104.520, 0.800],
  ["M9", 104.520, 123.928],
  ["M9", 109.920, 0.800],
  ["M9", 109.920, 123.928],
  ["M9", 115.320, 0.800],
  ["M9", 115.320, 123.928],
  ["M9", 120.720, 0.800],
  ["M9", 120.720, 123.928],
  ["M9", 126.120, 0.800],
  ["M9", 126.120, 123.928],
  ["M9", 131.520, 0.800],
  ["M9", 131.520, 123.928],
  ["M9", 136.920, 0.800],
  ["M9", 136.920, 123.928],
  ["M9", 142.320, 0.800],
  ["M9", 142.320, 123.928],
  ["M9", 147.720, 0.800],
  ["M9", 147.720, 123.928],
  ["M9", 153.120, 0.800],
  ["M9", 153.120, 123.928],
  ["M9", 158.520, 0.800],
  ["M9", 158.520, 123.928],
  ["M9", 163.920, 0.800],
  ["M9", 163.920, 123.928],
  ["M9", 169.320, 0.800],
  ["M9", 169.320, 123.928],
  ["M9", 174.720, 0.800],
  ["M9", 174.720, 123.928],
  ["M9", 180.120, 0.800],
  ["M9", 180.120, 123.928],
  ["M9", 185.520, 0.800],
  ["M9", 185.520, 123.928],
]
# END POWER SOURCES
