"""Strict antenna check of a GDS.

Usage: antenna_strict.py GDS TOPCELL OUTDIR [THREADS]

The kit's KLayout antenna deck counts a net's metal against its gates on every layer
once any diffusion is on the net, and then takes the limit for a protected gate. On the
wafer a driver or diode protects a gate only from the metal that joins it. This script
writes a copy of the deck into OUTDIR, with three changes: no gate counts as protected by
a diode, and each layer's metal counts towards the cumulative ratio only while no
diffusion larger than 0.16 um2 is joined to the gate through that layer and the ones
below. Every cumulative ratio is then held to the unprotected limit (Ant.b, 200 for
metal; Ant.d, 20 for vias). The copy is run on the GDS, with the macros' own metal and
gates, and every marker is listed with the top-level instance it lies in.

Exit status 0 only when the deck ran, its report holds every expected rule, and no rule
has a marker; 1 otherwise.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) not in (4, 5):
    print(__doc__.strip().splitlines()[2])
    sys.exit(1)
gds, top, out = sys.argv[1:4]
gds, out = os.path.abspath(gds), os.path.abspath(out)
threads = sys.argv[4] if len(sys.argv) == 5 else "4"
if not os.path.isfile(gds):
    print("antenna: no GDS at " + gds)
    sys.exit(1)
os.makedirs(out, exist_ok=True)

# The copy of the deck: each change must apply exactly where expected
deck_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
with open(deck_dir + "/antenna.drc") as handle:
    deck = handle.read()
changes = [
    # No gate is taken as protected, so every ratio meets the unprotected limit
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's evaluation also sees the diffusion joined so far
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # A layer's metal counts only while no diffusion is joined through it
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0), 1),
    # The copy reads the kit's rule values from the kit's own folder
    (r"(?m)^ *script_dir = .*$", "  script_dir = '" + deck_dir + "'", 1),
]
for pattern, replacement, expected in changes:
    deck, count = re.subn(pattern, replacement, deck)
    if count != expected:
        print("antenna: the kit's deck has %d places for %r, where %d were expected" % (count, pattern, expected))
        sys.exit(1)
strict = os.path.join(out, "strict.drc")
with open(strict, "w") as handle:
    handle.write(deck)

# Run it
report = os.path.join(out, "antenna.lyrdb")
log = os.path.join(out, "antenna.log")
if os.path.exists(report):
    os.remove(report)
with open(log, "w") as handle:
    status = subprocess.call(
        ["klayout", "-b", "-r", strict, "-rd", "input=" + gds, "-rd", "topcell=" + top,
         "-rd", "report=" + report, "-rd", "threads=" + threads, "-rd", "log=" + log + ".deck"],
        stdout=handle, stderr=subprocess.STDOUT)
if status != 0:
    print("antenna: klayout stopped with status %d, see %s" % (status, log))
    sys.exit(1)
if not os.path.isfile(report):
    print("antenna: klayout wrote no report, see " + log)
    sys.exit(1)

# Read the report: every metal and via step of the two unprotected rules must be there
root = ElementTree.parse(report).getroot()
categories = [element.findtext("name") for element in root.iter("category")]
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
expected += ["Ant.b_" + layer for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
expected += ["Ant.d_" + layer for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
missing = [name for name in expected if name not in categories]
if missing:
    print("antenna: the report lacks the rules " + " ".join(missing))
    sys.exit(1)

# Each marker is a gate, with the net's ratio on each layer; the rule's figure is their sum
# from the first layer of its kind up to the rule's layer
metal_steps = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
via_steps = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
layer_steps = dict(zip(["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"], metal_steps))
layer_steps.update(zip(["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"], via_steps))
number = r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?"
markers = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    points = []
    ratios = {}
    for value in item.iter("value"):
        text = value.text or ""
        if re.match(r"(polygon|box|edge|path): ", text):
            points += [(float(x), float(y)) for x, y in re.findall("(%s),(%s)" % (number, number), text)]
        found = re.match(r"\[#(\w+)_ratio\] float: (%s)$" % number, text)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    if not points:
        print("antenna: a marker of %s has no shape" % category)
        sys.exit(1)
    figure = None
    rule = re.match(r"Ant\.[bd]_(\w+)$", category)
    if rule:
        steps = metal_steps if category.startswith("Ant.b") else via_steps
        last = steps.index(layer_steps[rule.group(1)])
        if any(step not in ratios for step in steps[: last + 1]):
            print("antenna: a marker of %s lacks the ratios of its layers" % category)
            sys.exit(1)
        figure = sum(ratios[step] for step in steps[: last + 1])
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    markers.append((category, min(xs), min(ys), max(xs), max(ys), figure))

# The top-level instance under each marker
if markers:
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    boxes = []
    for instance in top_cell.each_inst():
        box = instance.dbbox()
        name = instance.property(1) or instance.property("name") or ""
        boxes.append((box.area(), box, instance.cell.name, str(name)))
    boxes.sort(key=lambda entry: entry[0])
    for category, x0, y0, x1, y1, figure in markers:
        centre = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
        inside = [entry for entry in boxes if entry[1].contains(centre)]
        where = "%s %s" % (inside[0][2], inside[0][3]) if inside else "no instance"
        ratio = "" if figure is None else ", ratio %.1f" % figure
        print("antenna: %s%s, gate at %.2f %.2f to %.2f %.2f um, in %s" % (category, ratio, x0, y0, x1, y1, where.strip()))

print("antenna: %d markers in %d rules (report %s)" % (len(markers), len(categories), report))
sys.exit(1 if markers else 0)
