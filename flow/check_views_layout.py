import os
import re
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
top = "epazote_ibc"
def_path = os.environ.get("CHECK_DEF", build + "/6_final.def")
lef_path = os.environ.get("CHECK_LEF", build + "/handoff/" + top + ".lef")
gds_path = os.environ.get("CHECK_GDS", build + "/handoff/" + top + ".gds")
layer_file = os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyt"

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%-14s %s  %s" % (name, "pass" if ok else "FAIL", detail))
    if not ok:
        failures += 1


def nm(text):
    return int(round(float(text) * 1000))


def edge(rect, width, height):
    sides = []
    if rect[0] == 0:
        sides.append("west")
    if rect[2] == width:
        sides.append("east")
    if rect[1] == 0:
        sides.append("south")
    if rect[3] == height:
        sides.append("north")
    return "+".join(sides) if sides else "inside"


# One wire of a supply net, as a layer and a rectangle, if it is a stripe on M8 or M9.
def read_stripe(words, line):
    layer, width = words[0], words[1]
    if layer not in ("M8", "M9") or width == "0":
        return None
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
    if len(points) != 2:
        raise SystemExit("views: stripe line not read: " + line.strip())
    (xa, ya), (xb, yb) = points
    xb = xa if xb == "*" else xb
    yb = ya if yb == "*" else yb
    xa, ya, xb, yb = (int(value) for value in (xa, ya, xb, yb))
    half = int(width) // 2
    if ya == yb:
        return layer, (min(xa, xb), ya - half, max(xa, xb), ya + half)
    if xa == xb:
        return layer, (xa - half, min(ya, yb), xa + half, max(ya, yb))
    raise SystemExit("views: stripe not straight: " + line.strip())


# final DEF: outline, pins, and the supply stripes on M8 and M9
def read_def(path):
    die = None
    scale = None
    pins = {}
    supplies = {}
    stripes = set()
    section = None
    name = None
    shapes = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = 1000.0 / float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(int(round(value * scale)) for value in numbers)
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    name = words[1]
                    pins[name] = []
                    shapes = []
                    if "POWER" in words or "GROUND" in words:
                        supplies[name] = True
                elif words[0] == "+" and words[1] == "PORT":
                    shapes = []
                elif words[0] == "+" and words[1] == "LAYER":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise SystemExit("views: pin line not read: " + line.strip())
                    shapes.append((words[2], numbers))
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    if words[6] != "N":
                        raise SystemExit("views: pin %s has orientation %s" % (name, words[6]))
                    x, y = int(words[3]), int(words[4])
                    for layer, (x0, y0, x1, y1) in shapes:
                        rect = tuple(int(round(value * scale)) for value in (x + x0, y + y0, x + x1, y + y1))
                        pins[name].append((layer, rect))
                elif words[0] == "+" and words[1] in ("NET", "DIRECTION", "USE", "SPECIAL"):
                    continue
                else:
                    raise SystemExit("views: pin line not read: " + line.strip())
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                elif words[0] == "+" and words[1] == "ROUTED":
                    stripe = read_stripe(words[2:], line)
                elif words[0] == "NEW":
                    stripe = read_stripe(words[1:], line)
                else:
                    continue
                if words[0] != "-" and stripe is not None:
                    stripes.add((net, stripe[0], tuple(int(round(value * scale)) for value in stripe[1])))
    if die is None or not pins:
        raise SystemExit("views: no outline or no pins in " + path)
    return die, pins, supplies, stripes


# LEF abstract: size, pins and obstruction layers
def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    name = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise SystemExit("views: the abstract has an origin other than 0 0")
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
            elif words[0] == "RECT" and name is not None and not in_obstruction:
                pins[name].append((layer, tuple(nm(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    if size is None or not pins:
        raise SystemExit("views: no size or no pins in " + path)
    return size, pins, obstructions


# GDS: outline box and labelled pin shapes, on the layers of the kit's layer map
def read_gds(path):
    with open(layer_file) as handle:
        mapping = dict(re.findall(r"'([A-Z0-9]+(?:\.PIN|\.LABEL)?) : (\d+/\d+)'", handle.read()))
    layout = db.Layout()
    layout.read(path)
    cell = layout.top_cell()
    scale = layout.dbu * 1000

    def rect_of(box):
        return tuple(int(round(value * scale)) for value in (box.left, box.bottom, box.right, box.top))

    def layer_index(key):
        number, datatype = (int(value) for value in mapping[key].split("/"))
        return layout.layer(number, datatype)

    outline = [rect_of(shape.bbox()) for shape in cell.shapes(layer_index("DIEAREA")).each()]
    pins = {}
    loose = 0
    for metal in ["M%d" % index for index in range(1, 10)]:
        boxes = [shape.bbox() for shape in cell.shapes(layer_index(metal + ".PIN")).each() if not shape.is_text()]
        labelled = set()
        for shape in cell.shapes(layer_index(metal + ".LABEL")).each(db.Shapes.STexts):
            text = shape.text
            point = db.Point(text.x, text.y)
            owners = [index for index, box in enumerate(boxes) if box.contains(point)]
            if len(owners) != 1:
                raise SystemExit("views: label %s on %s lies on %d pin shapes" % (text.string, metal, len(owners)))
            pins.setdefault(text.string, []).append((metal, rect_of(boxes[owners[0]])))
            labelled.add(owners[0])
        for index, box in enumerate(boxes):
            if index not in labelled:
                pins.setdefault("", []).append((metal, rect_of(box)))
                loose += 1
    return cell.name, outline, pins


die, def_pins, supplies, stripes = read_def(def_path)
width, height = die[2] - die[0], die[3] - die[1]
print("views: final DEF %s, outline %.3f x %.3f um, %d pins" % (def_path, width / 1000, height / 1000, len(def_pins)))
if die[0] != 0 or die[1] != 0:
    raise SystemExit("views: the outline does not start at 0 0")

# LEF against the DEF
size, lef_pins, obstructions = read_lef(lef_path)
verdict("lef-outline", size == (width, height), "%.3f x %.3f um" % (size[0] / 1000, size[1] / 1000))
signals = sorted(name for name in def_pins if name not in supplies)
missing = [name for name in signals if name not in lef_pins]
extra = [name for name in lef_pins if name not in def_pins]
verdict("lef-names", not missing and not extra,
        "%d signal pins, missing %s, extra %s" % (len(signals), missing[:5] or "none", extra[:5] or "none"))
wrong = [name for name in signals if name in lef_pins and sorted(lef_pins[name]) != sorted(def_pins[name])]
sides = {}
for name in signals:
    for layer, rect in def_pins[name]:
        sides[edge(rect, width, height)] = sides.get(edge(rect, width, height), 0) + 1
verdict("lef-pins", not wrong, "layer and shape as in the DEF, %s; differing %s"
        % (", ".join("%s %d" % item for item in sorted(sides.items())), wrong[:5] or "none"))
for name in sorted(supplies):
    expected = sorted([(layer, rect) for layer, rect in def_pins[name]]
                      + [(layer, rect) for net, layer, rect in stripes if net == name and layer == "M8"])
    found = sorted(set(lef_pins.get(name, [])))
    layers = sorted(set(layer for layer, rect in found))
    verdict("lef-" + name.lower(), found == sorted(set(expected)) and layers == ["M8", "M9"],
            "%d shapes on %s, %d expected from the DEF pins and M8 stripes"
            % (len(found), "+".join(layers), len(set(expected))))
metals = sorted(layer for layer in obstructions if re.fullmatch(r"M\d|V\d", layer))
verdict("lef-blockage", metals == ["M%d" % index for index in range(1, 8)],
        "obstructions on %s" % " ".join(metals))

# GDS against the DEF
name, outline, gds_pins = read_gds(gds_path)
verdict("gds-outline", name == top and outline == [die], "%s, boundary %s" % (name, outline))
missing = [pin for pin in signals if pin not in gds_pins]
extra = [pin for pin in gds_pins if pin and pin not in def_pins]
verdict("gds-names", not missing and not extra,
        "%d labelled signal pins, missing %s, extra %s" % (len(signals) - len(missing), missing[:5] or "none",
                                                           extra[:5] or "none"))
wrong = [pin for pin in signals if pin in gds_pins and sorted(gds_pins[pin]) != sorted(def_pins[pin])]
verdict("gds-pins", not wrong, "layer and shape as in the DEF, differing %s" % (wrong[:5] or "none"))
supply_shapes = sorted(set(shape for pin in supplies for shape in def_pins[pin]))
found = sorted(set(shape for pin in list(supplies) + [""] for shape in gds_pins.get(pin, [])))
labels = all(set(gds_pins.get(pin, [])) <= set(def_pins[pin]) and gds_pins.get(pin) for pin in supplies)
verdict("gds-supply", found == supply_shapes and labels,
        "%d supply pin shapes, %d in the DEF, each supply labelled on its own" % (len(found), len(supply_shapes)))

print("check: views layout %s" % ("pass" if failures == 0 else "FAIL, %d items" % failures))
sys.exit(1 if failures else 0)
