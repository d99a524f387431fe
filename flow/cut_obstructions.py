import argparse
import re
import sys

from lef_shapes import grow, read_abstract, read_spacing, subtract, to_microns

parser = argparse.ArgumentParser(description="Obstruct M1 to M9 of an abstract except around its pin shapes.")
parser.add_argument("abstract", help="LEF as the layout tool wrote it")
parser.add_argument("tech", help="technology LEF, for the spacing of each layer")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.abstract).read()
try:
    die, pins, obstructions = read_abstract(text)
    spacing = read_spacing(args.tech)
except ValueError as error:
    sys.exit(f"views: {args.abstract}: {error}")

metals = [f"M{level}" for level in range(1, 10)]
missing = [layer for layer in metals if layer not in spacing]
if missing:
    sys.exit(f"views: no spacing for {missing} in {args.tech}")

# PIN HOLES
# Every pin shape is kept clear by the layer's least spacing, so that a
# wire or via of the integrating level can land on it from any side.
holes = {layer: [] for layer in metals}
for name, (use, layers) in pins.items():
    for layer, rects in layers.items():
        if layer in holes:
            holes[layer] += [grow(rect, spacing[layer], die) for rect in rects]

# OBSTRUCTIONS
cut = {layer: subtract(die, holes[layer]) for layer in metals}
lines = ["  OBS"]
for layer in list(obstructions) + [layer for layer in metals if layer not in obstructions]:
    rects = cut.get(layer, obstructions.get(layer))
    if not rects:
        continue
    lines.append(f"    LAYER {layer} ;")
    lines += [f"     RECT  {' '.join(to_microns(value) for value in rect)} ;" for rect in rects]
lines.append("  END")

macro = re.search(r"^MACRO (\S+)$", text, re.M)
written = re.sub(r"^  OBS\n.*?^  END$\n", "", text, flags=re.M | re.S)
if not macro or written.count(f"\nEND {macro.group(1)}\n") != 1:
    sys.exit(f"views: no single MACRO in {args.abstract}")
written = written.replace(f"\nEND {macro.group(1)}\n", "\n" + "\n".join(lines) + f"\nEND {macro.group(1)}\n")
header = "# obstructions cut around the pins by flow/cut_obstructions.py\n"
open(args.output, "w").write(header + written)

counts = " ".join(f"{layer} {len(cut[layer])}" for layer in metals)
print(f"views: obstructions cut around {sum(len(rects) for rects in holes.values())} pin shapes, "
      f"rectangles by layer: {counts}")
