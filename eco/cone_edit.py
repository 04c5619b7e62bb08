#!/usr/bin/env python3
import argparse
import collections
import gzip
import math
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$|^(MAJ|MAJI|FA|HA)$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
SIMULATION_WIDTH = 1024
DRIVE = re.compile(r"x(p\d+|\d+(p\d+)?)f?_ASAP7_75t_[A-Z]+$")


def base_of(master):
    match = DRIVE.search(master)
    return master[:match.start()] if match else master


def fail(message):
    print("cone: " + message)
    sys.exit(1)


# cell views

def read_lef(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions, blocks


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*(next_state|function)\s*:\s*\"([^\"]*)\"", line)
                if match and cell:
                    key = "next_state" if match.group(1) == "next_state" else pin
                    cells[cell].setdefault(key, match.group(2))
    return cells


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ") \
        .replace("|", " or ")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


# Both register kinds must store the same value from D with the scan enable low, and give it on the same pin.
def check_polarity(synth_master, database_master, states):
    for master in (synth_master, database_master):
        if master not in states or "next_state" not in states[master]:
            fail("no next state function for " + master)
    reference = states[synth_master]
    target = states[database_master]
    if reference.get("QN") != target.get("QN") or reference.get("Q") != target.get("Q"):
        fail("%s and %s give different outputs" % (synth_master, database_master))
    for data in (0, 1):
        for scan_in in (0, 1):
            values = {"D": data, "SE": 0, "SI": scan_in}
            if evaluate(reference["next_state"], values) != evaluate(target["next_state"], values):
                fail("%s and %s store opposite values" % (synth_master, database_master))


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\[[^\]]*\]|[(){},.;:]")


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.outputs = []
        self.drivers = {}
        self.location = {}


def read_verilog(path, directions):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ranges = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "wire"):
            width = None
            rest = tokens[1:]
            if rest and rest[0].startswith("["):
                width = [int(value) for value in rest[0][1:-1].split(":")]
                rest = rest[1:]
            for token in rest:
                if token == ",":
                    continue
                name = plain_name(token)
                ranges[name] = width
                bits = [name] if width is None else \
                    ["%s[%d]" % (name, index) for index in range(min(width), max(width) + 1)]
                if keyword == "input":
                    netlist.drivers.update((bit, ("port", bit)) for bit in bits)
                elif keyword == "output":
                    netlist.outputs.extend(bits)
            continue
        if keyword == "assign":
            fail("assign statements are not handled: " + statement.strip()[:80])
        master, instance = tokens[0], plain_name(tokens[1])
        if master not in directions:
            fail("no view of cell " + master)
        connections = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth > 1:
                        expression.append(token)
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    expression.append(token)
                else:
                    expression.append(token)
                position += 1
            bits = []
            index = 0
            while index < len(expression):
                token = expression[index]
                if token in ("{", "}", ","):
                    index += 1
                    continue
                if re.match(r"\d+'", token):
                    value = token.split("'")[1][1:].replace("_", "")
                    bits.extend("const:" + bit for bit in value)
                    index += 1
                    continue
                name = plain_name(token)
                if index + 1 < len(expression) and expression[index + 1].startswith("["):
                    bits.append("%s[%s]" % (name, expression[index + 1][1:-1].strip()))
                    index += 2
                elif ranges.get(name):
                    low, high = min(ranges[name]), max(ranges[name])
                    bits.extend("%s[%d]" % (name, bit) for bit in range(high, low - 1, -1))
                    index += 1
                else:
                    bits.append(name)
                    index += 1
            if len(bits) == 1 and pin in directions[master]:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
        netlist.masters[instance] = master
        netlist.pins[instance] = connections
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail("cell %s has no pin %s" % (master, pin))
            if direction == "OUTPUT":
                netlist.drivers[net] = (instance, pin)
    return netlist


def read_database(path):
    netlist = Netlist()
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                name, master, kind, x, y = fields[1:6]
                connections = {}
                for index in range(7, len(fields), 3):
                    pin, direction, net = fields[index:index + 3]
                    connections[pin] = net
                    if direction == "OUTPUT":
                        netlist.drivers[net] = (name, pin)
                netlist.masters[name] = master
                netlist.pins[name] = connections
                netlist.location[name] = (int(x), int(y))
            elif fields[0] == "T" and fields[3] and fields[2] == "INPUT":
                netlist.drivers[fields[3]] = ("port", fields[1])
    return netlist


# The database escapes brackets in names, synthesis does not.
def key_of(name):
    return name.replace("\\", "")


# signatures

class Signatures:
    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, value):
        if value not in self.table:
            self.table[value] = len(self.keys)
            self.keys.append(value)
        return self.table[value]

    def key_of(self, signature):
        return self.keys[signature]


def is_leaf(master, blocks):
    return master in blocks or SEQUENTIAL.match(base_of(master)) is not None


def leaf_signature(netlist, blocks, table, net):
    if net.startswith("const:"):
        return table.intern(("const", net[6:]))
    driver = netlist.drivers.get(net)
    if driver is None:
        return table.intern(("open", net))
    instance, pin = driver
    if instance == "port":
        return table.intern(("port", pin))
    master = netlist.masters[instance]
    base = base_of(master)
    if base == "TIEHI":
        return table.intern(("const", "1"))
    if base == "TIELO":
        return table.intern(("const", "0"))
    if is_leaf(master, blocks):
        return table.intern(("cell", key_of(instance), pin))
    return None


def input_pins(netlist, instance):
    directions = netlist.directions[netlist.masters[instance]]
    return {pin: net for pin, net in netlist.pins[instance].items() if directions.get(pin) != "OUTPUT"}


# A net's signature is the cell kind that drives it with the signatures of its inputs, and ends at registers,
# macros, ports and constants, so it is the same in two netlists whatever the names of their gates and nets.
# Buffers are looked through and inverter pairs cancel, since repair adds both to a routed design.
def signatures_of(netlist, blocks, table):
    memo = {}
    inverted = {}

    def compute(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            value = leaf_signature(netlist, blocks, table, current)
            if value is not None:
                memo[current] = value
                stack.pop()
                continue
            instance, out_pin = netlist.drivers[current]
            pins = input_pins(netlist, instance)
            missing = [other for other in pins.values() if other not in memo]
            if missing:
                stack.extend(missing)
                continue
            base = base_of(netlist.masters[instance])
            if base == "BUF":
                value = memo[pins["A"]]
            elif base == "INV":
                source = memo[pins["A"]]
                value = inverted[source] if source in inverted else table.intern(("INV", source))
                inverted[value] = source
            elif SYMMETRIC.match(base):
                value = table.intern((base, out_pin, tuple(sorted(memo[other] for other in pins.values()))))
            elif GROUPED.match(base):
                groups = collections.defaultdict(list)
                for pin, other in pins.items():
                    groups[pin.rstrip("0123456789")].append(memo[other])
                value = table.intern((base, out_pin, tuple((group, tuple(sorted(members)))
                                                           for group, members in sorted(groups.items()))))
            else:
                value = table.intern((base, out_pin, tuple((pin, memo[other]) for pin, other in sorted(pins.items()))))
            memo[current] = value
            stack.pop()
        return memo[net]

    return compute


# Leaves get the same random words in both netlists, and each cell is evaluated by its Liberty function.
def simulate(netlist, blocks, table, functions, width=SIMULATION_WIDTH, seed=1):
    mask = (1 << width) - 1
    leaves = {}
    compiled = {}
    memo = {}
    generator = random.Random(seed)

    def leaf_value(signature):
        kind = table.key_of(signature)
        if kind[0] == "const":
            return mask if kind[1] == "1" else 0
        if signature not in leaves:
            leaves[signature] = generator.getrandbits(width)
        return leaves[signature]

    def compiled_function(master, out_pin, pins):
        key = (master, out_pin)
        if key not in compiled:
            text = functions[master][out_pin].replace("!", "~").replace("*", "&").replace("+", "|")
            compiled[key] = eval("lambda %s: (%s) & %d" % (", ".join(pins), text, mask))
        return compiled[key]

    def compute(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            signature = leaf_signature(netlist, blocks, table, current)
            if signature is not None:
                memo[current] = leaf_value(signature)
                stack.pop()
                continue
            instance, out_pin = netlist.drivers[current]
            pins = input_pins(netlist, instance)
            missing = [other for other in pins.values() if other not in memo]
            if missing:
                stack.extend(missing)
                continue
            names = sorted(pins)
            function = compiled_function(netlist.masters[instance], out_pin, names)
            memo[current] = function(*[memo[pins[name]] for name in names])
            stack.pop()
        return memo[net]

    return compute


# proofs

def truth_rows(function, inputs):
    rows = []
    for value in range(1 << len(inputs)):
        bits = {pin: (value >> index) & 1 for index, pin in enumerate(inputs)}
        if evaluate(function, bits):
            rows.append("".join(str(bits[pin]) for pin in inputs) + " 1")
    return rows


# The two netlists' cones of each pair of nets go into one miter with their leaves shared by name, and every
# output is the exclusive or of a pair. SAT sweeping then sets each output that it proves to constant 0.
def write_miter(path, sides, pairs, blocks, table, functions):
    names = {}
    rows_of = {}
    lines = []
    leaves = set()

    def name_of(side, net):
        netlist = sides[side]
        leaf = leaf_signature(netlist, blocks, table, net)
        if leaf is not None:
            leaves.add(leaf)
            return "l%d" % leaf
        key = (side, net)
        if key not in names:
            names[key] = "%s%d" % ("ab"[side], len(names))
            stack.append(key)
        return names[key]

    stack = []
    outputs = []
    for index, (first, second) in enumerate(pairs):
        left, right = name_of(0, first), name_of(1, second)
        outputs.append("o%d" % index)
        lines.append(".names %s %s o%d\n10 1\n01 1" % (left, right, index))
    while stack:
        side, net = stack.pop()
        netlist = sides[side]
        instance, out_pin = netlist.drivers[net]
        master = netlist.masters[instance]
        pins = sorted(input_pins(netlist, instance).items())
        key = (master, out_pin)
        if key not in rows_of:
            if out_pin not in functions.get(master, {}):
                fail("no function for %s/%s" % (master, out_pin))
            rows_of[key] = truth_rows(functions[master][out_pin], [pin for pin, _ in pins])
        inputs = " ".join(name_of(side, other) for _, other in pins)
        lines.append(".names %s %s\n%s" % (inputs, names[(side, net)], "\n".join(rows_of[key])))
    for leaf in sorted(leaves):
        kind = table.key_of(leaf)
        if kind[0] == "const":
            lines.append(".names l%d%s" % (leaf, "\n1" if kind[1] == "1" else ""))
    inputs = ["l%d" % leaf for leaf in sorted(leaves) if table.key_of(leaf)[0] != "const"]
    with open(path, "w") as miter:
        miter.write(".model miter\n.inputs %s\n.outputs %s\n%s\n.end\n" %
                    (" ".join(inputs), " ".join(outputs), "\n".join(lines)))


def aiger_outputs(path):
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline().split()[0]) for _ in range(count)]


def run_abc(commands, folder):
    result = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        fail("the logic prover failed: " + result.stdout[-400:] + result.stderr[-400:])
    return result.stdout


# Each pair proved equal is dropped. A pair left is proved different by a satisfying input, and a pair that
# neither proof decides counts as different, so that its new cone is taken.
def prove_pairs(folder, sides, pairs, blocks, table, functions):
    if not pairs:
        return [], []
    write_miter(os.path.join(folder, "miter.blif"), sides, pairs, blocks, table, functions)
    run_abc(["read_blif miter.blif", "strash", "&get -n", "&fraig -x", "&put", "write_aiger swept.aig"], folder)
    left = [index for index, literal in enumerate(aiger_outputs(os.path.join(folder, "swept.aig"))) if literal != 0]
    differ = []
    undecided = []
    for index in left:
        text = run_abc(["read_aiger swept.aig", "cone -O %d" % index, "dsat"], folder)
        if "UNSATISFIABLE" in text:
            continue
        (differ if "SATISFIABLE" in text else undecided).append(index)
    return differ, undecided


def endpoints(netlist, blocks):
    ends = {}
    for instance, master in netlist.masters.items():
        if not is_leaf(master, blocks):
            continue
        for pin, net in netlist.pins[instance].items():
            if netlist.directions[master].get(pin) == "INPUT":
                ends[(key_of(instance), pin)] = net
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--most", type=int, default=20)
    parser.add_argument("--prefix", default="eco_")
    arguments = parser.parse_args()

    directions, blocks = read_lef(arguments.lef)
    reference = read_verilog(arguments.reference, directions)
    patched = read_verilog(arguments.netlist, directions)
    database = read_database(arguments.database)
    for netlist in (reference, patched, database):
        netlist.directions = directions
    unknown = sorted(set(database.masters.values()) - set(directions))
    if unknown:
        fail("no view of database cells " + ", ".join(unknown[:5]))

    # Ends of equal structure are equal. The rest are proved one by one, since the patched synthesis can build an
    # unchanged function another way.
    table = Signatures()
    functions = read_liberty(arguments.liberty)
    reference_signature = signatures_of(reference, blocks, table)
    patched_signature = signatures_of(patched, blocks, table)
    reference_ends = endpoints(reference, blocks)
    patched_ends = endpoints(patched, blocks)
    if set(reference_ends) != set(patched_ends):
        extra = sorted(set(reference_ends) ^ set(patched_ends))
        fail("the netlists have different registers or macro pins: %s" % ", ".join("%s/%s" % end for end in extra[:5]))
    if sorted(reference.outputs) != sorted(patched.outputs):
        fail("the netlists have different output ports")
    for port in reference.outputs:
        reference_ends[("port", port)] = port
        patched_ends[("port", port)] = port
    ends = sorted(reference_ends)
    open_ends = [end for end in ends if reference_signature(reference_ends[end]) != patched_signature(patched_ends[end])]
    print("cone: %d register, macro and port inputs compared, %d differ in structure" % (len(ends), len(open_ends)))
    folder = os.path.dirname(os.path.abspath(arguments.edits))
    differ, undecided = prove_pairs(folder, (reference, patched),
                                    [(reference_ends[end], patched_ends[end]) for end in open_ends],
                                    blocks, table, functions)
    changed = sorted(open_ends[index] for index in differ + undecided)
    print("cone: %d proved equal, %d proved different, %d undecided" %
          (len(open_ends) - len(changed), len(differ), len(undecided)))
    for instance, pin in changed:
        print("cone: changed %s/%s" % (instance, pin))
    if not changed:
        fail("no register input differs between the netlists")
    if len(changed) > arguments.most:
        fail("%d changed inputs is more than the %d that an ECO of one function can hold" %
             (len(changed), arguments.most))

    # registers of the patched netlist and of the database, by name
    database_names = {key_of(name): name for name in database.masters}
    pairs = set()
    for instance, master in patched.masters.items():
        if master in blocks or not is_leaf(master, blocks) or base_of(master).startswith("ICG"):
            continue
        if key_of(instance) not in database_names:
            fail("register %s is not in the database" % instance)
        pairs.add((master, database.masters[database_names[key_of(instance)]]))
    for synth_master, database_master in sorted(pairs):
        check_polarity(synth_master, database_master, functions)
    print("cone: register kinds of synthesis and database agree in polarity: %s" %
          ", ".join("%s as %s" % pair for pair in sorted(pairs)))
    for instance, pin in changed:
        if pin != "D" or instance not in database_names:
            fail("%s/%s is no register data input of the database" % (instance, pin))

    # signatures of the database, with the nets that carry each
    database_signature = signatures_of(database, blocks, table)
    carriers = collections.defaultdict(list)
    for net in database.drivers:
        carriers[database_signature(net)].append(net)
    kept = sum(1 for instance, pin in changed
               if database_signature(database.pins[database_names[instance]][pin]) ==
               reference_signature(reference_ends[(instance, pin)]))
    print("cone: %d of %d changed inputs still have the cone of the reference synthesis in the database" %
          (kept, len(changed)))

    # Nets of the patched cone that simulate like a database net are proved equal to it, and the cone stops there.
    database_values = simulate(database, blocks, table, functions)
    patched_values = simulate(patched, blocks, table, functions)
    holders = collections.defaultdict(list)

    # A net that is nearly constant under random words, such as a wide compare, matches too many others.
    def informative(value):
        ones = bin(value).count("1")
        return SIMULATION_WIDTH // 16 < ones < SIMULATION_WIDTH - SIMULATION_WIDTH // 16

    for net in database.drivers:
        holders[database_values(net)].append(net)

    def distance(net, near):
        driver = database.drivers[net]
        if driver[0] == "port" or driver[0] not in database.location:
            return math.inf
        x, y = database.location[driver[0]]
        return abs(x - near[0]) + abs(y - near[1])

    refused = set()
    while True:
        created = {}
        driven = collections.defaultdict(set)
        names = {}
        new_nets = []
        untried = {}
        for instance, pin in changed:
            near = database.location[database_names[instance]]
            stack = [patched_ends[(instance, pin)]]
            while stack:
                net = stack.pop()
                if net in names:
                    continue
                signature = patched_signature(net)
                if signature in carriers:
                    names[net] = min(carriers[signature], key=lambda other: distance(other, near))
                    continue
                value = patched_values(net)
                choices = [other for other in holders.get(value, []) if (net, other) not in refused] \
                    if informative(value) else []
                if choices:
                    names[net] = min(choices, key=lambda other: distance(other, near))
                    untried[net] = names[net]
                    continue
                gate, out_pin = patched.drivers.get(net, ("port", net))
                if gate == "port" or is_leaf(patched.masters[gate], blocks):
                    fail("net %s of the patched cone has no database counterpart" % net)
                names[net] = "%snet_%d" % (arguments.prefix, len(new_nets))
                new_nets.append(net)
                driven[gate].add(out_pin)
                master = patched.masters[gate]
                created[gate] = master
                for pin_name, other in patched.pins[gate].items():
                    if directions[master][pin_name] != "OUTPUT":
                        stack.append(other)
        pairs = sorted(untried.items())
        differ, undecided = prove_pairs(folder, (patched, database), pairs, blocks, table, functions)
        failed = [pairs[index] for index in differ + undecided]
        print("cone: %d nets matched by simulation, %d of them proved equal" % (len(pairs), len(pairs) - len(failed)))
        if not failed:
            break
        refused.update(failed)
    reused = set(name for name in names.values() if not name.startswith(arguments.prefix))

    # instances, nets and connections
    edits = open(arguments.edits, "w")
    kinds = collections.Counter()
    new_names = {}
    for index, gate in enumerate(sorted(created)):
        new_names[gate] = "%scell_%d" % (arguments.prefix, index)
        kinds[created[gate]] += 1
        print("cell\t%s\t%s\t%s" % (new_names[gate], created[gate], gate), file=edits)
    for net, name in sorted(names.items(), key=lambda item: item[1]):
        if name not in reused:
            print("net\t%s\t%s" % (name, net), file=edits)
    for gate in sorted(created):
        master = created[gate]
        for pin_name, net in sorted(patched.pins[gate].items()):
            if directions[master][pin_name] != "OUTPUT" or pin_name in driven[gate]:
                print("connect\t%s\t%s\t%s" % (new_names[gate], pin_name, names[net]), file=edits)
    for instance, pin in changed:
        print("register\t%s\t%s\t%s" % (database_names[instance], pin, names[patched_ends[(instance, pin)]]),
              file=edits)
    edits.close()

    print("cone: %d cells to add, %d database nets reused at the cone's edge" % (len(created), len(reused)))
    for master, count in sorted(kinds.items()):
        print("cone: %6d %s" % (count, master))


if __name__ == "__main__":
    main()
