import argparse
import sys

from lef_shapes import area, grow, read_abstract, read_spacing, subtract, to_microns

parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("ports", help="signal ports of the layout, one a line")
parser.add_argument("--tech", help="technology LEF: also check the gap around each pin and that the rest is obstructed")
args = parser.parse_args()

try:
    die, shapes, obstructions = read_abstract(open(args.abstract).read())
except ValueError as error:
    sys.exit(f"views: {args.abstract}: {error}")
pins = {name: (use, sorted(layers)) for name, (use, layers) in shapes.items()}
ports = open(args.ports).read().split()
metals = [f"M{level}" for level in range(1, 10)]

# PINS
failed = []
missing = [port for port in ports if port not in pins]
if missing:
    failed.append(f"{len(missing)} ports without a pin: {missing[:10]}")
for name, use, layers in [("VDD", "POWER", ["M8", "M9"]), ("VSS", "GROUND", ["M8", "M9"])]:
    if name not in pins or pins[name][0] != use or not set(pins[name][1]) <= set(layers) or not pins[name][1]:
        failed.append(f"{name} is {pins.get(name)}, not {use} on {layers}")
unshaped = [name for name, (use, layers) in pins.items() if not layers]
if unshaped:
    failed.append(f"pins without shapes: {unshaped[:10]}")
if not set(metals) <= set(obstructions):
    failed.append(f"obstructions only on {sorted(obstructions)}")


# PINS AGAINST OBSTRUCTIONS
def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def text(rect):
    return " ".join(to_microns(value) for value in rect)


spacing = read_spacing(args.tech) if args.tech else {}
covered = []
crowded = []
for name, (use, layers) in shapes.items():
    for layer, rects in layers.items():
        for rect in rects:
            nearest = min(obstructions.get(layer, []), key=lambda blocked: gap(rect, blocked), default=None)
            if nearest is None:
                continue
            distance = gap(rect, nearest)
            if distance < 0:
                covered.append(f"{name} on {layer} at {text(rect)} under the obstruction {text(nearest)}")
            elif distance < spacing.get(layer, 0):
                crowded.append(f"{name} on {layer} at {text(rect)} {to_microns(distance)} um from the obstruction {text(nearest)}")
if covered:
    failed.append(f"{len(covered)} pin shapes covered or overlapped by an obstruction of their layer, first: {covered[:3]}")
if crowded:
    failed.append(f"{len(crowded)} pin shapes nearer than the layer's spacing to an obstruction, first: {crowded[:3]}")

# REST OF THE LAYERS OBSTRUCTED
if args.tech:
    for layer in metals:
        if layer not in spacing:
            failed.append(f"no spacing of {layer} in {args.tech}")
            continue
        kept = [grow(rect, spacing[layer], die) for _, layers in shapes.values() for rect in layers.get(layer, [])]
        open_area = area(subtract(die, obstructions.get(layer, []) + kept))
        if open_area:
            failed.append(f"{layer} leaves {open_area / 1e6:.3f} um2 open away from its pins")

signal_layers = sorted({layer for name, (use, layers) in pins.items() if use == "SIGNAL" for layer in layers})
print(f"views: abstract has {len(pins)} pins, signals on {' '.join(signal_layers)}, "
      f"VDD on {' '.join(pins.get('VDD', ('', []))[1])}, VSS on {' '.join(pins.get('VSS', ('', []))[1])}")
shape_count = sum(len(rects) for _, layers in shapes.values() for rects in layers.values())
print(f"views: {shape_count} pin shapes, {len(covered)} covered by an obstruction"
      + (f", {len(crowded)} nearer than the spacing" if args.tech else ""))
for line in failed:
    print(f"views: {line}")
sys.exit(1 if failed else 0)
