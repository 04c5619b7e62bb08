#!/usr/bin/env python3
"""Moves the tables of a Liberty model's port arcs by the offsets in a file, and writes the model back.

Each line of the offsets file holds a port, its direction, the edge at the port, max or min, the clock and the
offset in ps, which is the block's slack without the arcs that the model lacks less its slack with them. An input's
setup or hold constraint grows by the offset. An output's late delay grows by it and its early delay, in the timing
group with an sdf_cond, shrinks by it.
"""
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def moved(values, offset):
    def row(match):
        numbers = [float(value) for value in NUMBER.findall(match.group(1))]
        return '"' + ",".join(f"{value + offset:.2f}".rstrip("0").rstrip(".") for value in numbers) + '"'
    return re.sub(r'"([^"]*)"', row, values)


def move_pin(body, direction, edge, side, clock, offset):
    if direction == "input":
        kind = "setup_" if side == "max" else "hold_"
        table = f"{edge}_constraint"
        early = False
    else:
        kind = "_edge"
        table = f"cell_{edge}"
        early = side == "min"
        offset = -offset if early else offset
    count = 0
    position = 0
    while True:
        start = body.find("timing()", position)
        if start < 0:
            return body, count
        end = block_end(body, body.index("{", start))
        group = body[start:end + 1]
        timing_type = re.search(r"timing_type : (\w+);", group)
        related = re.search(r'related_pin : "([^"]+)";', group)
        matches = timing_type and (timing_type.group(1).startswith(kind) if direction == "input"
                                   else timing_type.group(1).endswith(kind))
        if matches and related and clock in ("-", related.group(1)) and ("sdf_cond" in group) == early:
            values = re.search(table + r"\([^)]*\) \{\s*values\((.*?)\);", group, re.S)
            if values:
                group = group[:values.start(1)] + moved(values.group(1), offset) + group[values.end(1):]
                body = body[:start] + group + body[end + 1:]
                end = start + len(group) - 1
                count += 1
        position = end + 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_offsets.py MODEL OFFSETS")
    model, offsets = sys.argv[1:]
    text = open(model).read()
    for line in open(offsets):
        name, direction, edge, side, clock, offset = line.split()
        found = text.find(f'pin("{name}")')
        if found < 0:
            sys.exit(f"liberty offsets: no pin {name} in {model}")
        end = block_end(text, text.index("{", found))
        body, count = move_pin(text[found:end + 1], direction, edge, side, clock, float(offset))
        if count != 1:
            sys.exit(f"liberty offsets: {count} tables for {name} {direction} {edge} {side} in {model}, not one")
        text = text[:found] + body + text[end + 1:]
        print(f"liberty offsets: {name} {edge} {side} {float(offset):+.2f} ps")
    open(model, "w").write(text)


main()
