"""Writes the design.json of an ECO 3 copy from that of the copy it patches:
every path under the old copy is named under the new one."""
import json
import sys

source, old_copy, new_copy = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3].rstrip("/")
text = open(source).read()
if f"{old_copy}/" not in text:
    sys.exit(f"eco3_design_json: {source} names nothing under {old_copy}")
design = json.loads(text.replace(f"{old_copy}/", f"{new_copy}/"))
json.dump(design, sys.stdout, indent=2)
print()
