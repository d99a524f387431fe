"""Writes the design.json of the patched copy: every source of the copy is named from the project's root."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The patched bench reads its cases from +cases, since every run starts in the project's root
bench["plusargs"] = [f"{args} +cases={copy}/tests/cases/" for args in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
