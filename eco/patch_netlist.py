#!/usr/bin/env python3
"""The ECO's new netlist: the base's synthesized netlist with the gate table applied.

A metal-only ECO keeps every cell of the base, so the netlist that its final layout is compared with is the base's
synthesis output plus the ECO's gates, not a new synthesis of the patched RTL (which maps the unchanged datapath
otherwise). Each row of the gate table becomes one instance, of the kind and name of the spare that the ECO's
connect stage took for it (its gate report), wired as the table says:

- a tap signal takes a net of the base's netlist found by function (the finder's table on that netlist),
- d:REGISTER takes the net on that register's D pin, old the spliced pin's former net, low a constant 0,
- clk and ring_clk take the clock ports, since the synthesized netlist has no tree,
- pin:INSTANCE/PIN moves that pin to the gate's output, and port:PORT/PIN puts the gate in front of the port
  (the synthesized netlist has no port buffer, so the port's driver and its other loads move to a new net).

The result is written as a new file; the input is not changed. Exit status 1 with a line starting 'patch:' on
anything that it cannot place.
"""
import argparse
import collections
import re
import sys

KINDS = {"dff": "DFFHQNx1", "inv": "INVx1", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1",
         "and2": "AND2x2", "or2": "OR2x2", "ao22": "AO22x1", "aoi22": "AOI22x1", "ao21": "AO21x1",
         "oa21": "OA21x2", "xor2": "XOR2x1"}
OUTPUTS = {"dff": "QN"}


def fail(message):
    print("patch: " + message)
    sys.exit(1)


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def read_gates(path):
    gates = collections.OrderedDict()
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3:
            fail("line %d of %s has no kind and output" % (number, path))
        name, kind, target = fields[:3]
        pins = collections.OrderedDict()
        for field in fields[3:]:
            match = re.match(r"^([A-Z][A-Z0-9]*)=(\S+)$", field)
            if not match:
                fail("line %d of %s: %s is no PIN=SIGNAL" % (number, path, field))
            if match.group(1) == "QN":
                continue
            pins[match.group(1)] = match.group(2)
        if name in gates:
            fail("gate %s is named twice" % name)
        gates[name] = {"kind": kind, "target": target, "pins": pins}
    return gates


def read_spares(path):
    """gate name -> (spare instance, its master) from the connect stage's gate report"""
    spares = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 3 or fields[0] == "gate":
            continue
        spares[fields[0]] = fields[2]
    return spares


def read_masters(path, names):
    masters = {}
    wanted = set(names)
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(2).lstrip("\\")
            if name in wanted:
                masters[name] = match.group(1)
    return masters


def read_taps(path):
    taps = collections.defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            continue
        taps[(fields[0], fields[1])].append(fields[2])
    return taps


# instance blocks of the synthesized netlist: 'MASTER NAME (' up to ');'
def instance_spans(text):
    spans = {}
    for match in re.finditer(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\);\n", text, re.M | re.S):
        spans[match.group(2).strip().lstrip("\\")] = (match.start(), match.end(), match.group(1))
    return spans


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="the base's synthesized netlist")
    parser.add_argument("--gates", required=True, help="the ECO's gate table")
    parser.add_argument("--taps", required=True, help="the finder's table of tap nets on that netlist")
    parser.add_argument("--spares", required=True, help="the connect stage's gate report")
    parser.add_argument("--final", required=True, help="the ECO's final netlist, for the spares' cells")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if text.count("endmodule") != 1:
        fail("%s holds more than one module" % arguments.netlist)
    gates = read_gates(arguments.gates)
    spares = read_spares(arguments.spares)
    missing = [name for name in gates if name not in spares]
    if missing:
        fail("the gate report names no spare for %s" % ", ".join(missing))
    masters = read_masters(arguments.final, [spares[name] for name in gates])
    for name, gate in gates.items():
        spare = spares[name]
        if spare not in masters:
            fail("the final netlist has no instance %s" % spare)
        if not masters[spare].startswith(KINDS.get(gate["kind"], "?") + "_"):
            fail("spare %s is a %s, not a %s" % (spare, masters[spare], gate["kind"]))
    taps = read_taps(arguments.taps)
    spans = instance_spans(text)

    outputs = {gate["target"]: name for name, gate in gates.items() if not re.match(r"^(pin|port):", gate["target"])}
    edits = []      # (start, end, replacement) on the original text
    wires = []
    old_nets = {}
    out_nets = {}
    port_drivers = {}
    for name, gate in gates.items():
        target = gate["target"]
        match = re.match(r"^pin:(.+)/([^/]+)$", target)
        if match:
            instance, pin = match.groups()
            if instance not in spans:
                fail("gate %s splices %s, which the netlist lacks" % (name, target))
            start, end, master = spans[instance]
            block = text[start:end]
            connection = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), block)
            if not connection:
                fail("instance %s has no pin %s" % (instance, pin))
            old_nets[name] = connection.group(1).strip()
            out_nets[name] = "metal_" + name
            wires.append(out_nets[name])
            edits.append((start + connection.start(1), start + connection.end(1), out_nets[name]))
            continue
        match = re.match(r"^port:(.+)/([^/]+)$", target)
        if match:
            port = match.group(1)
            # every connection to the port's net moves to a new net, and the gate drives the port
            pattern = re.compile(r"\(%s\)" % re.escape(port if "[" not in port else port))
            found = [item for item in pattern.finditer(text)]
            if not found:
                fail("gate %s: no connection to port %s" % (name, port))
            old = "metal_%s_old" % name
            wires.append(old)
            for item in found:
                edits.append((item.start() + 1, item.end() - 1, old))
            old_nets[name] = old
            out_nets[name] = port
            port_drivers[name] = port
            continue
        out_nets[name] = "metal_" + target
        wires.append(out_nets[name])

    # nets of the signals
    def net_of(name, pin, signal):
        if signal == "low":
            return "1'b0"
        if signal in ("clk", "ring_clk"):
            return signal
        if signal == "old":
            if name not in old_nets:
                fail("gate %s takes old but splices no pin" % name)
            return old_nets[name]
        if signal in outputs:
            return out_nets[outputs[signal]]
        match = re.match(r"^d:(.+)$", signal)
        if match:
            register = match.group(1)
            for instance, (start, end, master) in spans.items():
                if instance == register or instance.startswith(register + "$"):
                    connection = re.search(r"\.D\(([^()]*)\)", text[start:end])
                    if connection:
                        return connection.group(1).strip()
            fail("gate %s pin %s: no register %s with a D pin" % (name, pin, register))
        key = (signal[1:], "inverse") if signal.startswith("!") else (signal, "true")
        if key not in taps:
            fail("gate %s pin %s: the finder found no net for %s" % (name, pin, signal))
        return taps[key][0]

    instances = []
    for name, gate in gates.items():
        spare = spares[name]
        output_pin = OUTPUTS.get(gate["kind"], "Y")
        connections = [".%s(%s)" % (pin, net_of(name, pin, signal)) for pin, signal in gate["pins"].items()]
        connections.append(".%s(%s)" % (output_pin, out_nets[name]))
        instances.append("  // ECO gate %s\n  %s %s (\n    %s\n  );\n" % (
            name, masters[spare], escaped(spare), ",\n    ".join(connections)))

    edits.sort()
    for first, second in zip(edits, edits[1:]):
        if second[0] < first[1]:
            fail("two edits overlap at offset %d" % second[0])
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    patched = "".join(pieces)
    head = patched.index(";", patched.index("module ")) + 1
    declarations = "".join("\n  wire %s;" % escaped(wire) for wire in wires)
    tail = patched.rindex("endmodule")
    patched = patched[:head] + declarations + patched[head:tail] + "".join(instances) + patched[tail:]
    header = ("// Generated by eco/patch_netlist.py: the base's synthesized netlist with the metal-only ECO's %d "
              "gates (eco/keep_gates.txt), named after the spares that they take.\n" % len(gates))
    with open(arguments.output, "w") as handle:
        handle.write(header + patched)
    print("patch: %d gates, %d spliced pins, %d new nets" % (len(gates), len(old_nets), len(wires)))


if __name__ == "__main__":
    main()
