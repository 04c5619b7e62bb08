#!/usr/bin/env python3
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.\s]+?)\s*;", match.group(2))
        pins[match.group(1)] = sorted((layer, " ".join(rect.split())) for layer, rect in shapes)
    if not pins:
        sys.exit(f"lef: no PIN in {path}")
    return size.groups(), pins


# outline and pins of two abstracts, so that either block drops into the other's place
reference, candidate = sys.argv[1], sys.argv[2]
size_a, pins_a = read_lef(reference)
size_b, pins_b = read_lef(candidate)
differing = sorted(name for name in set(pins_a) | set(pins_b) if pins_a.get(name) != pins_b.get(name))
print(f"lef size {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]} um")
print(f"lef pins {len(pins_a)} against {len(pins_b)}, {len(differing)} differ in name, layer or shape"
      + (f": {' '.join(differing[:8])}" if differing else ""))
if size_a != size_b or differing:
    print("lef: FAIL")
    sys.exit(1)
print("lef: pass")
