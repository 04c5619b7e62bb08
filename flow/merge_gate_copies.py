#!/usr/bin/env python3
"""Merge each clock gate copy of a netlist back into its original, for the equivalence proof.

The base's tree stage copies some clock gates, one copy for each column of their registers. A copy named
NAME_copy must take its clock, enable and test enable from the same nets as NAME, through buffers alone; the
script fails otherwise. Its gated clock net then joins the original's, and the copy is left out.
"""
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+) +\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = (name, master, pin)

    # the net behind buffers and inverter pairs, with the parity of the inverters on the way
    def root(net):
        seen = set()
        inverted = 0
        while net in drivers and net not in seen:
            seen.add(net)
            name, master, pin = drivers[net]
            if master.startswith("INV"):
                inverted ^= 1
            elif not master.startswith(("BUF", "HB")):
                break
            net = instances[name][1]["A"]
        return net, inverted

    copies = [name for name, (master, pins, span) in instances.items()
              if master.startswith("ICG") and name.endswith("_copy")]
    renames = {}
    removed = []
    for copy in copies:
        original = copy[: -len("_copy")]
        if original not in instances:
            sys.exit(f"merge: {copy} has no original {original}")
        copy_pins = instances[copy][1]
        original_pins = instances[original][1]
        for pin in ("CLK", "ENA", "SE"):
            if root(copy_pins[pin]) != root(original_pins[pin]):
                sys.exit(f"merge: {copy} takes {pin} from {root(copy_pins[pin])}, its original from "
                         f"{root(original_pins[pin])}")
        renames[copy_pins["GCLK"]] = original_pins["GCLK"]
        removed.append(instances[copy][2])

    # the copies' instances go, and their gated clock nets take the originals' names
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    for old, new in renames.items():
        text = re.sub(r"^ wire " + re.escape(old) + r";\n", "", text, flags=re.M)
        text = re.sub(r"\(" + re.escape(old) + r"\)", "(" + new + ")", text)
    open(target, "w").write(text)
    print(f"merge: {len(copies)} clock gate copies merged into their originals")


if __name__ == "__main__":
    main()
