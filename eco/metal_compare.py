#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS")
# Differences here change no mask, so they are told but pass.
NOTED = ("HEAD", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS")
WIRE_OPTIONS = ("MASK", "STYLE", "TAPERRULE")


def read_lef(path):
    layers = []
    vias = {}
    kind = name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if kind is None:
                if len(words) > 1 and words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                    kind, name = words[0], words[1]
                    if kind == "VIA":
                        vias[name] = []
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    kind = name = words[0]
            elif words[0] == "END" and words[1:2] == [name]:
                kind = name = None
            elif kind == "LAYER" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT") and name not in layers:
                layers.append(name)
            elif kind == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
    return layers, vias


def read_def(path, changed):
    digests = collections.defaultdict(hashlib.sha1)
    nets = {}
    routes = {}
    vias = {}
    section = None
    net = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS:
                    section = words[0]
                    if section != "NETS":
                        digests[section].update(line.encode())
                elif words and words[0] == "END" and words[1:] == ["DESIGN"]:
                    continue
                else:
                    digests["HEAD"].update(line.encode())
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "VIAS" and words[:1] == ["-"]:
                if "LAYERS" in words:
                    start = words.index("LAYERS") + 1
                    vias[words[1]] = words[start:start + 3]
                else:
                    vias[words[1]] = sorted(set(re.findall(r"RECT (\S+)", line)))
            if section != "NETS":
                digests[section].update(line.encode())
                continue
            if line.startswith("    - "):
                net = words[1]
                nets[net] = hashlib.sha1()
                if net in changed:
                    routes[net] = []
            nets[net].update(line.encode())
            if net in changed:
                routes[net].append(line)
    return {name: digest.hexdigest() for name, digest in digests.items()}, \
        {name: digest.hexdigest() for name, digest in nets.items()}, routes, vias


# Each wire piece, via and patch of a net's routing, keyed by layer, with the geometry as written.
def route_items(lines, vias):
    items = collections.Counter()
    text = " ".join(lines)
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not start:
        return items
    body = text[start.start():].split(";")[0]
    for statement in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                last = (x, y)
                points.append((x, y, values[2] if len(values) > 2 else ""))
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                items[(layer, "patch", last, tuple(words[index + 2:end]))] += 1
                index = end + 1
            elif word in vias:
                for via_layer in vias[word]:
                    items[(via_layer, "via", word, last)] += 1
                index += 1
            elif word in WIRE_OPTIONS:
                index += 2
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            items[(layer, "wire", tuple(sorted((first, second))))] += 1
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layers, tech_vias = read_lef(arguments.lef)
    if arguments.top not in layers:
        print("compare: no layer %s in %s" % (arguments.top, arguments.lef))
        return 1
    held = layers[layers.index(arguments.top) + 1:]
    with open(arguments.nets) as names:
        changed = set(names.read().split())
    before_sections, before_nets, before_routes, before_vias = read_def(arguments.before, changed)
    after_sections, after_nets, after_routes, after_vias = read_def(arguments.after, changed)
    failures = []

    # everything but the changed nets
    for section in sorted(set(before_sections) | set(after_sections)):
        if before_sections.get(section) != after_sections.get(section):
            if section in NOTED:
                print("compare: %s differs, which changes no mask" % section)
            else:
                failures.append("%s differs" % section)
    unlisted = (set(before_nets) ^ set(after_nets)) - changed
    if unlisted:
        failures.append("%d nets were added or removed but not listed (%s)" %
                        (len(unlisted), " ".join(sorted(unlisted)[:5])))
    moved = sorted(name for name in before_nets if name not in changed and before_nets[name] != after_nets.get(name))
    if moved:
        failures.append("%d held nets differ (%s)" % (len(moved), " ".join(moved[:5])))
    rerouted = sum(1 for name in changed if before_nets.get(name) != after_nets.get(name))

    # The changed nets' shapes are summed over all of them, so that a layer counts as changed only where its
    # mask does.
    before_items = collections.Counter()
    after_items = collections.Counter()
    net_layers = collections.defaultdict(list)
    for name in sorted(changed):
        before_net = route_items(before_routes.get(name, []), {**tech_vias, **before_vias})
        after_net = route_items(after_routes.get(name, []), {**tech_vias, **after_vias})
        for layer in set(item[0] for item in (before_net - after_net) + (after_net - before_net)):
            net_layers[layer].append(name)
        before_items += before_net
        after_items += after_net
    removed = collections.Counter(item[0] for item in (before_items - after_items).elements())
    added = collections.Counter(item[0] for item in (after_items - before_items).elements())

    print("compare: %d nets, %d changed, %d of them with new wiring, %d others differ" %
          (len(after_nets), len(changed), rerouted, len(moved)))
    print("compare: layer  removed    added  state")
    for layer in layers:
        state = "held" if layer in held else "free"
        if layer in held and (removed[layer] or added[layer]):
            state = "changed"
            failures.append("held layer %s changed, by %s" % (layer, " ".join(net_layers[layer][:5])))
        print("compare: %-5s %8d %8d  %s" % (layer, removed[layer], added[layer], state))
    for failure in failures:
        print("compare: FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
