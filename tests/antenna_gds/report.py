# ==============================================================================
# report.py : findings of the strict antenna deck, by gate
# ==============================================================================

# Run by openroad -python with REPORT (the deck's lyrdb) set, and ODB (the
# routed database of the same layout) where the gates are to be named.
# Prints one line for each gate over a limit, with the first layer where
# the cumulative ratio reaches it and the worst ratio, and a last line PASS
# or FAIL. A report that lacks a rule of the deck, or holds a value that is
# not read, fails.

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RULES = ([f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] +
         ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"])


def stop(detail):
    print(f"FAIL  setup            {detail}")
    sys.exit(1)


report = os.environ.get("REPORT", "")
if not report or not os.path.isfile(report):
    stop(f"no report {report!r}")
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    stop(f"{report}: {error}")

categories = {c.findtext("name") for c in root.iter("category")}
missing = [rule for rule in RULES if rule not in categories]
if missing:
    stop(f"{report}: the deck wrote no rule {', '.join(missing)}; it did not run to its end")

# Limits as the deck states them in each rule's description
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    match = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
    if match:
        limits[name] = float(match.group(1))

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")

findings = []
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    values = {}
    points = None
    for value in item.iter("value"):
        text = value.text or ""
        if (match := VALUE.match(text)):
            values[match.group(1)] = float(match.group(2))
        elif (match := POLYGON.match(text)):
            points = [tuple(float(c) for c in p.split(",")) for p in match.group(1).split(";")]
        else:
            stop(f"{report}: {rule}: value not read: {text!r}")
    if points is None:
        stop(f"{report}: {rule}: item without a polygon")
    findings.append((rule, points, values))

# The routed database names the cell under each gate
insts = []
if os.environ.get("ODB"):
    import odb
    database = odb.read_db(odb.dbDatabase.create(), os.environ["ODB"])
    if database is None or database.getChip() is None:
        stop(f"database {os.environ['ODB']} not read")
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock() or master.isPad():
            name = f"inside {inst.getName()} ({master.getName()})"
        else:
            inputs = [f"{it.getMTerm().getName()}={it.getNet().getName()}" for it in inst.getITerms()
                      if it.isInputSignal() and it.getNet() is not None]
            name = f"{inst.getName()} ({master.getName()}; {' '.join(inputs)})"
        insts.append((box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit, name))


def cell_at(x, y):
    for x0, y0, x1, y1, name in sorted(insts, key=lambda i: i[4].startswith("inside")):
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return None


gates = {}
for rule, points, values in findings:
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    where = cell_at(x, y) if insts else None
    if where is None:
        where = f"gate at ({x:.2f}, {y:.2f})"
    kind, _, layer = rule.partition("_")
    if kind == "Ant.b":
        ratio = values.get(METAL_SUMS[layer])
    elif kind == "Ant.d":
        ratio = values.get(VIA_SUMS[layer])
    else:
        ratio = None
    if kind in ("Ant.b", "Ant.d") and ratio is None:
        stop(f"{report}: {rule} at {where}: no cumulative ratio in the item")
    # The transistors of one cell on one net read the same ratios.
    # Each item carries the per-layer ratios, and the sums up to its own layer.
    signature = (where, kind, tuple(sorted((k, round(v, 3)) for k, v in values.items() if k.endswith("_ratio"))))
    entry = gates.setdefault(signature, {"where": where, "kind": kind, "layers": {}, "worst": 0.0,
                                         "limit": limits.get(rule)})
    entry["layers"][layer] = ratio
    if ratio is not None:
        entry["worst"] = max(entry["worst"], ratio)

order = {name: i for i, name in enumerate(METALS + VIAS)}
for entry in sorted(gates.values(), key=lambda e: -e["worst"]):
    layers = sorted(entry["layers"].items(), key=lambda lr: order.get(lr[0], -1))
    first_layer, first_ratio = layers[0]
    limit = entry["limit"]
    if first_ratio is None or limit is None:
        detail = f"{entry['kind']}"
    else:
        detail = (f"{entry['kind']}: {first_ratio:.1f} on {first_layer} against {limit:g}, "
                  f"worst {entry['worst']:.1f} on {len(layers)} layers")
    print(f"FAIL  antenna_gate     {entry['where']}: {detail}")

if findings:
    print(f"FAIL  antenna_gds      {len(gates)} gates over the antenna limits ({len(findings)} items of the deck)")
    sys.exit(1)
print(f"PASS  antenna_gds      no gate over the antenna limits ({len(RULES)} rules of the deck read)")
