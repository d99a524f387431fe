import re
import sys

lef_path, ports_path = sys.argv[1:3]
text = open(lef_path).read()
ports = open(ports_path).read().split()

pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    use = re.search(r"USE (\w+)", body).group(1)
    pins[name] = (use, sorted(set(re.findall(r"LAYER (\w+)", body))))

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
obstructed = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
obstruction_layers = set(re.findall(r"LAYER (\w+)", obstructed.group(1))) if obstructed else set()
if not {f"M{level}" for level in range(1, 8)} <= obstruction_layers:
    failed.append(f"obstructions only on {sorted(obstruction_layers)}")

signal_layers = sorted({layer for name, (use, layers) in pins.items() if use == "SIGNAL" for layer in layers})
print(f"views: abstract has {len(pins)} pins, signals on {' '.join(signal_layers)}, "
      f"VDD on {' '.join(pins.get('VDD', ('', []))[1])}, VSS on {' '.join(pins.get('VSS', ('', []))[1])}")
for line in failed:
    print(f"views: {line}")
sys.exit(1 if failed else 0)
