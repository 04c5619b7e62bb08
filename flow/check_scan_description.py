import re
import sys

if len(sys.argv) != 3:
    raise SystemExit("usage: check_scan_description.py SCAN_DEF NETLIST")
description_path, netlist_path = sys.argv[1:]

# cells that the chains may pass, with their input and output pins
PASSING = re.compile(r"(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%-14s %s  %s" % (name, "pass" if ok else "FAIL", detail))
    if not ok:
        failures += 1


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parity_text(parity):
    return "inverted" if parity else "in phase"


# scan DEF: the SCANCHAINS section and the table of chains in its comments
def read_description(path):
    table = {}
    body = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text, _, comment = line.partition("#")
            words = comment.split()
            if len(words) == 5 and re.fullmatch(r"scan_\d+", words[0]):
                if not all(word.isdigit() for word in words[2:]) or words[4] not in ("0", "1"):
                    raise SystemExit("scan: description line %d not read: %s" % (number, line.strip()))
                table[words[0]] = (words[1], int(words[2]), int(words[3]), int(words[4]))
            body.extend((number, word) for word in text.split())
    # END statements are the only ones without a semicolon
    statements = []
    current = []
    for number, word in body:
        current.append((number, word))
        if word == ";" or (len(current) == 2 and current[0][1] == "END"):
            statements.append(current)
            current = []
    if current:
        raise SystemExit("scan: description ends without ';' at line %d" % current[0][0])

    chains = {}
    declared = None
    design = None
    section = False
    finished = False
    for statement in statements:
        words = [word for number, word in statement]
        line = statement[0][0]
        if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS") and len(words) == 3:
            continue
        if words[0] == "DESIGN" and len(words) == 3:
            design = words[1]
        elif words[0] == "SCANCHAINS" and len(words) == 3 and words[1].isdigit():
            declared = int(words[1])
            section = True
        elif section and words[0] == "-":
            chain = read_chain(words, line)
            if chain["name"] in chains:
                raise SystemExit("scan: description line %d repeats chain %s" % (line, chain["name"]))
            chains[chain["name"]] = chain
        elif section and words == ["END", "SCANCHAINS"]:
            section = False
        elif not section and declared is not None and words == ["END", "DESIGN"]:
            finished = True
        else:
            raise SystemExit("scan: description line %d not read: %s" % (line, " ".join(words[:8])))
    if not finished or statements[-1] != statement:
        raise SystemExit("scan: description has no END SCANCHAINS and END DESIGN at its end")
    if design is None or declared is None:
        raise SystemExit("scan: description has no DESIGN or no SCANCHAINS statement")
    if declared != len(chains):
        raise SystemExit("scan: SCANCHAINS declares %d chains, the section has %d" % (declared, len(chains)))
    return design, chains, table


# One chain statement: partition, start pin, ordered flops and stop pin.
def read_chain(words, line):
    chain = {"name": words[1], "partition": None, "start": None, "stop": None, "flops": [], "pins": set()}
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            raise SystemExit("scan: chain %s at line %d not read at '%s'" % (words[1], line, words[index]))
        keyword = words[index + 1]
        if keyword == "PARTITION":
            chain["partition"] = words[index + 2]
            index += 3
        elif keyword in ("START", "STOP") and words[index + 2] == "PIN":
            chain[keyword.lower()] = words[index + 3]
            index += 4
        elif keyword == "ORDERED":
            index += 2
            while words[index] not in ("+", ";"):
                flop = unescape(words[index])
                index += 1
                pins = {}
                while words[index] == "(":
                    if words[index + 3] != ")" or words[index + 1] not in ("IN", "OUT"):
                        raise SystemExit("scan: chain %s at line %d has a pin entry '%s' not read"
                                         % (words[1], line, " ".join(words[index:index + 4])))
                    pins[words[index + 1]] = words[index + 2]
                    index += 4
                chain["flops"].append(flop)
                chain["pins"].add((pins.get("IN"), pins.get("OUT")))
        else:
            raise SystemExit("scan: chain %s at line %d has '+ %s', which the check does not read"
                             % (words[1], line, keyword))
    if chain["start"] is None or chain["stop"] is None or not chain["flops"]:
        raise SystemExit("scan: chain %s at line %d has no START pin, STOP pin or flops" % (words[1], line))
    return chain


# Verilog netlist: ports, and every instance with the net on each pin
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield escaped
        elif name is not None:
            yield name
        elif number is not None:
            yield number
        elif mark is not None:
            yield mark


def read_netlist(path):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    top = None
    inputs = set()
    outputs = set()
    instances = {}
    aliases = {}
    index = 0

    # one net, or the bits of a concatenation, up to the closing parenthesis
    def read_nets(index):
        nets = []
        net = ""
        while words[index] != ")":
            word = words[index]
            if word in ("{", "}"):
                pass
            elif word == ",":
                nets.append(net)
                net = ""
            else:
                net += word
            index += 1
        nets.append(net)
        return nets, index + 1

    while index < len(words):
        word = words[index]
        if word == "module":
            if top is not None:
                raise SystemExit("scan: the netlist has more than one module")
            top = words[index + 1]
            index = words.index(";", index) + 1
        elif word in ("input", "output"):
            end = words.index(";", index)
            declaration = words[index + 1:end]
            width = None
            if declaration[0] == "[":
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in declaration[::2]:
                if width is None:
                    bits = [name]
                else:
                    low, high = min(width), max(width)
                    bits = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                (inputs if word == "input" else outputs).update(bits)
            index = end + 1
        elif word == "wire":
            index = words.index(";", index) + 1
        elif word == "assign":
            end = words.index(";", index)
            statement = "".join(words[index + 1:end])
            if statement.count("=") != 1:
                raise SystemExit("scan: netlist assignment not read: assign " + statement)
            target, source = statement.split("=")
            aliases[target] = source
            index = end + 1
        elif word == "endmodule":
            index += 1
        elif words[index + 2] == "(" and words[index + 3] == ".":
            cell, name = word, words[index + 1]
            pins = {}
            index += 3
            while words[index] == ".":
                pin = words[index + 1]
                if words[index + 2] != "(":
                    raise SystemExit("scan: pin %s of %s not read" % (pin, name))
                nets, index = read_nets(index + 3)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, bit)] = net
                if words[index] == ",":
                    index += 1
            if words[index] != ")" or words[index + 1] != ";":
                raise SystemExit("scan: instance %s not read at '%s'" % (name, words[index]))
            instances[name] = (cell, pins)
            index += 2
        else:
            raise SystemExit("scan: netlist statement not read at '%s'" % " ".join(words[index:index + 4]))
    if top is None or not instances:
        raise SystemExit("scan: no module or no instances in " + path)
    return top, inputs, outputs, instances, aliases


def driver_table(instances, aliases):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers.setdefault(net, []).append((name, cell, pin))
    for target, source in aliases.items():
        drivers.setdefault(target, []).append(("assign", "assign", source))
    return drivers


def single_driver(drivers, net, what):
    found = drivers.get(net, [])
    if len(found) != 1:
        raise ValueError("%s %s has %d drivers" % (what, net, len(found)))
    return found[0]


# clock port of a clock pin's net, back through buffers, inverters and clock gates
def clock_port(net, inputs, instances, drivers, cache):
    start = net
    path = []
    while net not in inputs and net not in cache:
        name, cell, pin = single_driver(drivers, net, "clock net")
        if name == "assign":
            net = pin
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            net = instances[name][1]["CLK"]
        elif PASSING.match(cell) and pin == "Y":
            net = instances[name][1]["A"]
        else:
            raise ValueError("clock net %s is driven by %s %s" % (net, cell, name))
        path.append(net)
        if len(path) > 1000:
            raise ValueError("clock net %s loops" % start)
    cache[start] = cache.get(net, net)
    return cache[start]


# One chain, traced from its scan output back to a scan input: flops in shift order, inversions, clocks.
def trace_chain(scan_out, inputs, instances, drivers, seen, cache):
    net = scan_out
    flops = []
    clocks = {}
    inversions = 0
    steps = 0
    while net not in inputs:
        try:
            name, cell, pin = single_driver(drivers, net, "net")
        except ValueError as error:
            raise ValueError("%s, %d flops before the scan output" % (error, len(flops)))
        if name == "assign":
            net = pin
        elif cell.startswith("SDFH") and pin == "QN":
            if name in seen:
                raise ValueError("flop %s is passed twice" % name)
            seen.add(name)
            flops.append(name)
            clocks[clock_port(instances[name][1]["CLK"], inputs, instances, drivers, cache)] = True
            inversions += 1
            net = instances[name][1].get("SI", "")
        elif PASSING.match(cell) and pin == "Y":
            if "INV" in PASSING.match(cell).group(1):
                inversions += 1
            net = instances[name][1].get("A", "")
        else:
            raise ValueError("net %s is driven by %s %s, %d flops before the scan output" % (net, cell, name, len(flops)))
        if not net:
            raise ValueError("%s is open, %d flops before the scan output" % (name, len(flops)))
        steps += 1
        if steps > 1000000:
            raise ValueError("the trace does not reach a scan input")
    return net, flops[::-1], inversions, sorted(clocks)


try:
    design, described, table = read_description(description_path)
    top, inputs, outputs, instances, aliases = read_netlist(netlist_path)
except OSError as error:
    raise SystemExit("scan: %s" % error)
drivers = driver_table(instances, aliases)
scan_outputs = sorted((name for name in outputs if re.fullmatch(r"scan_out\[\d+\]", name)),
                      key=lambda name: int(name[9:-1]))
print("scan: description %s, %d chains; netlist %s, %d instances, %d scan outputs"
      % (description_path, len(described), netlist_path, len(instances), len(scan_outputs)))
verdict("scan-design", design == top, "description %s, netlist %s" % (design, top))

# chain set
traced_by_stop = {}
seen = set()
cache = {}
for scan_out in scan_outputs:
    try:
        traced_by_stop[scan_out] = trace_chain(scan_out, inputs, instances, drivers, seen, cache)
    except ValueError as error:
        traced_by_stop[scan_out] = None
        verdict("scan-trace", False, "%s in the netlist: %s" % (scan_out, error))
by_stop = {chain["stop"]: chain for chain in described.values()}
missing = [name for name in scan_outputs if name not in by_stop]
extra = [name for name in by_stop if name not in scan_outputs]
verdict("scan-chains", not missing and not extra and scan_outputs,
        "%d chains in the netlist, %d described, undescribed %s, not in the netlist %s"
        % (len(scan_outputs), len(described), missing or "none", extra or "none"))

# each chain: ports, clock, order, length and parity
for scan_out in scan_outputs:
    chain = by_stop.get(scan_out)
    traced = traced_by_stop[scan_out]
    if chain is None:
        continue
    if traced is None:
        verdict(chain["name"], False, "not compared, the chain does not trace in the netlist")
        continue
    start, flops, inversions, clocks = traced
    name = chain["name"]
    problems = []
    if chain["start"] != start:
        problems.append("starts at %s in the netlist, at %s in the description" % (start, chain["start"]))
    if chain["pins"] != {("SI", "QN")}:
        problems.append("flop pins %s in the description, not IN SI and OUT QN" % sorted(chain["pins"]))
    if clocks != [chain["partition"]]:
        problems.append("flops on %s in the netlist, partition %s" % ("+".join(clocks), chain["partition"]))
    if len(flops) != len(chain["flops"]):
        problems.append("%d flops in the netlist, %d described" % (len(flops), len(chain["flops"])))
    for position, (found, given) in enumerate(zip(flops, chain["flops"])):
        if found != given:
            problems.append("flop %d from the scan input is %s in the netlist, %s in the description"
                            % (position + 1, found, given))
            break
    row = table.get(name)
    if row is None:
        problems.append("no row in the table of chains")
    else:
        partition, length, described_inversions, parity = row
        if (partition, length) != (chain["partition"], len(chain["flops"])):
            problems.append("table gives %s and %d flops, the section %s and %d"
                            % (partition, length, chain["partition"], len(chain["flops"])))
        if (described_inversions, parity) != (inversions, inversions % 2):
            problems.append("table gives %d inversions and parity %d, the netlist %d and %d"
                            % (described_inversions, parity, inversions, inversions % 2))
    verdict(name, not problems, "; ".join(problems) if problems else
            "%s to %s on %s, %d flops, %d inversions, %s"
            % (start, scan_out, clocks[0], len(flops), inversions, parity_text(inversions % 2)))
unlisted = sorted(set(table) - set(described))
verdict("scan-table", not unlisted, "rows without a chain %s" % (unlisted or "none"))

print("check: scan description %s" % ("pass" if failures == 0 else "FAIL, %d items" % failures))
sys.exit(1 if failures else 0)
