import re

UNITS = 1000


def to_units(text):
    return round(float(text) * UNITS)


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def read_abstract(text):
    """Die size, {pin: (use, {layer: [rects]})} and {layer: [rects]} of the OBS section, in database units."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE in the abstract")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if origin and (to_units(origin.group(1)) or to_units(origin.group(2))):
        raise ValueError("the abstract has an origin other than 0 0")
    die = (0, 0, to_units(size.group(1)), to_units(size.group(2)))

    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        pins[name] = (use.group(1) if use else "", read_layers(body))
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    obstructions = read_layers(obstruction.group(1)) if obstruction else {}
    return die, pins, obstructions


def read_layers(body):
    layers = {}
    layer = None
    for line in body.split("\n"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ValueError(f"unreadable shape: {line.strip()}")
            x0, y0, x1, y1 = (to_units(word) for word in words[1:])
            layers[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise ValueError(f"shape kind {words[0]} is not handled: {line.strip()}")
    return layers


def read_spacing(tech_path):
    """Least spacing of each routing layer of the technology LEF, in database units."""
    text = open(tech_path).read()
    text = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", text)
    text = re.sub(r"#.*", "", text)
    spacing = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+\S+\s+([\d.\s]+?)(?:WIDTH|;)", body, re.S)
        if table:
            values += [float(value) for value in table.group(1).split()]
        if values:
            spacing[name] = to_units(min(values))
    return spacing


def grow(rect, margin, die):
    x0, y0, x1, y1 = rect
    return (max(die[0], x0 - margin), max(die[1], y0 - margin), min(die[2], x1 + margin), min(die[3], y1 + margin))


def subtract(region, holes):
    """Rectangles that cover region less the holes, by vertical slabs merged where they agree."""
    x0, y0, x1, y1 = region
    holes = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({x0, x1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})

    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b, d) for a, b, c, d in holes if a <= left and c >= right)
        free = []
        bottom = y0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])

    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
