import sys
import xml.etree.ElementTree as ET

# Cumulative ratio that each metal rule of the deck judges
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
LAYERS = list(CUMULATIVE)
STANDING = 220.0

report, label = sys.argv[1], sys.argv[2]
root = ET.parse(report).getroot()
categories = {category.findtext("name") for category in root.iter("category")}
missing = [f"Ant.b_{layer}" for layer in LAYERS if f"Ant.b_{layer}" not in categories]
if missing:
    sys.exit(f"FAIL {label}: the report has no rule {', '.join(missing)}")

# Worst ratio of each gate, and the lowest layer that first breaks the rule
gates = {}
others = []
for item in root.find("items"):
    rule = item.findtext("category").strip("'")
    values = {}
    shape = None
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("[#"):
            key, number = text[2:].split("] float: ")
            values[key] = float(number)
        elif shape is None:
            shape = text
    family, _, layer = rule.partition("_")
    if family in ("Ant.b", "Ant.e") and layer in CUMULATIVE:
        if CUMULATIVE[layer] not in values:
            sys.exit(f"FAIL {label}: {rule} item at {shape} has no value {CUMULATIVE[layer]}")
        ratio = values[CUMULATIVE[layer]]
        first, worst = gates.get(shape, (layer, 0.0))
        if LAYERS.index(layer) < LAYERS.index(first):
            first = layer
        gates[shape] = (first, max(worst, ratio))
    else:
        others.append((rule, shape))

failures = 0
for shape, (layer, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
    verdict = "FAIL" if ratio > STANDING else "ok  "
    failures += ratio > STANDING
    print(f"{verdict} {label}: gate at {shape.removeprefix('polygon: ')} ratio {ratio:.1f} from {layer}, {STANDING:.0f} may stand")
for rule, shape in others:
    print(f"FAIL {label}: {rule} at {shape}")
failures += len(others)

worst = max((ratio for _, ratio in gates.values()), default=0.0)
if failures:
    print(f"antenna_gds {label}: {failures} failed, worst metal ratio {worst:.1f}")
    sys.exit(1)
print(f"antenna_gds {label}: passed, {len(gates)} gates over 200, worst metal ratio {worst:.1f}")
