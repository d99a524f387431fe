"""Writes the design.json of the derivative's copy from the low-power layout's:
every path under the low-power copy is named under the derivative's, and the
256 x 128 RAM of the macro list becomes the 256 x 64 one."""
import json
import sys

source, old_copy, new_copy = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3].rstrip("/")
text = open(source).read()
if old_copy not in text:
    sys.exit(f"m64_design_json: {source} names nothing under {old_copy}")
design = json.loads(text.replace(f"{old_copy}/", f"{new_copy}/"))
if "fakeram_256x128" not in design["macros"]:
    sys.exit(f"m64_design_json: {source} has no fakeram_256x128 in its macro list")
design["macros"] = ["fakeram_256x64" if name == "fakeram_256x128" else name for name in design["macros"]]
json.dump(design, sys.stdout, indent=2)
print()
