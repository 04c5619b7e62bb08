#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_edit import read_verilog  # noqa: E402

LIBRARIES = ["asap7sc7p5t_*_LVT_SS_nldm_*.lib*", "asap7sc7p5t_*_SLVT_SS_nldm_*.lib*", "fakeram_256x128.lib",
             "fakeregfile_64x64.lib"]
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print("find: " + message)
    sys.exit(1)


# cell functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.stateful = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# The kit's files put one attribute on a line, so a line reader with a brace count per group is enough.
def read_liberty(paths):
    cells = {}
    for path in paths:
        widths = {}
        type_name = None
        cell = None
        pin = None
        bus = None
        bus_bits = []
        depth = 0
        pin_depth = None
        with open_text(path) as liberty:
            for line in liberty:
                text = line.strip()
                match = re.match(r"type\s*\(\s*(\w+)\s*\)", text)
                if match:
                    type_name = match.group(1)
                match = re.match(r"bit_(from|to)\s*:\s*(\d+)", text)
                if match and type_name:
                    widths.setdefault(type_name, {})[match.group(1)] = int(match.group(2))
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = bus = None
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match and cell:
                    if match.group(1) == "bus":
                        bus = match.group(2)
                        bus_bits = []
                        pin = None
                    else:
                        pin = match.group(2)
                    pin_depth = depth
                match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", text)
                if match and bus:
                    bounds = widths.get(match.group(1), {})
                    low, high = sorted((bounds.get("from", 0), bounds.get("to", 0)))
                    bus_bits = ["%s[%d]" % (bus, index) for index in range(low, high + 1)]
                    if bus in cell.directions:
                        cell.directions.update((bit, cell.directions[bus]) for bit in bus_bits)
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and cell and (pin or bus):
                    direction = match.group(1).upper()
                    if pin:
                        cell.directions[pin] = direction
                    else:
                        cell.directions[bus] = direction
                        cell.directions.update((bit, direction) for bit in bus_bits)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and cell and pin:
                    cell.functions[pin] = match.group(1)
                match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", text)
                if match and cell:
                    cell.state = (match.group(1), match.group(2))
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", text)
                if match and cell:
                    cell.next_state = match.group(1)
                if re.match(r"(latch|statetable|memory)\s*\(", text) and cell:
                    cell.stateful = True
                depth += text.count("{") - text.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = bus = None
                    pin_depth = None
    return cells


def python_text(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b1\b", "MASK", text)


def truth(function, values):
    return bool(eval(python_text(function), {"__builtins__": {}, "MASK": 1}, dict(values)) & 1)


# A register's value is what it took from D in functional mode. The first state variable holds that value or
# its complement, as the next state function shows with the scan enable low.
def register_polarity(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "INPUT"]
    values = {pin: 0 for pin in inputs}
    results = []
    for data in (0, 1):
        values["D"] = data
        results.append(truth(cell.next_state, values))
    if results == [False, True]:
        return False
    if results == [True, False]:
        return True
    fail("cell %s does not store D" % cell.name)


# netlist

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.registers = {}
        self.inverted = set()
        self.copies = {}
        for instance, pins in netlist.pins.items():
            cell = cells[netlist.masters[instance]]
            for pin, net in pins.items():
                if cell.directions.get(pin) == "INPUT":
                    self.loads[net].append((instance, pin))
            if cell.state and "D" in cell.directions:
                name = REGISTER_SUFFIX.sub("", instance)
                if name in self.registers:
                    fail("two registers are named %s" % name)
                self.registers[name] = instance
        for port in netlist.outputs:
            self.loads[port].append(("port", port))
        self.input_ports = {pin for driver, pin in netlist.drivers.values() if driver == "port"}

    # A register's name for an instance, with "inverted" where the flop holds the register's complement
    def alias(self, path):
        with open(path) as table:
            for line in table:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) not in (2, 3) or fields[2:] not in ([], ["inverted"], ["copy"]):
                    fail("alias line is not understood: %s" % line.strip())
                if fields[1] not in self.netlist.masters:
                    fail("alias %s names no instance %s" % tuple(fields[:2]))
                # a copy holds the same value as the register of that name, which keeps its own instance
                if fields[2:] == ["copy"]:
                    self.copies[fields[1]] = fields[0]
                    continue
                self.registers[fields[0]] = fields[1]
                if fields[2:]:
                    self.inverted.add(fields[0])

    def register(self, name):
        instance = self.registers.get(name, name if name in self.netlist.masters else None)
        if instance is None or self.cells[self.netlist.masters[instance]].state is None:
            fail("no register %s" % name)
        return instance


# leaves and their random words

class Stimulus:
    def __init__(self, design, width, seed):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.generator = random.Random(seed)
        self.values = {}

    def word(self, probability=0.5):
        if probability == 0.5:
            return self.generator.getrandbits(self.width)
        value = 0
        for index in range(self.width):
            if self.generator.random() < probability:
                value |= 1 << index
        return value

    # a leaf is a register by its name, an input port bit, or an instance output pin as INSTANCE/PIN
    def key(self, name):
        if name in self.design.input_ports:
            return ("port", name)
        if "/" in name and name.rsplit("/", 1)[0] in self.design.netlist.masters:
            return tuple(name.rsplit("/", 1))
        return ("register", self.design.register(name))

    def leaf(self, key):
        if key not in self.values:
            self.values[key] = self.word()
        return self.values[key]

    def bias(self, names, probability):
        for name in names:
            self.values[self.key(name)] = self.word(probability)

    # Each group after the first takes the first group's bits in about half of the patterns, so that compares
    # between the groups are often true. Half of those copies then get one bit flipped, so that a net that
    # compares only part of the bits is told apart from the whole compare.
    def alike(self, groups):
        first = [self.leaf(self.key(name)) for name in groups[0]]
        for group in groups[1:]:
            if len(group) != len(groups[0]):
                fail("alike groups differ in width: %s" % " ".join(group[:1] + groups[0][:1]))
            copy = self.word()
            flips = [0] * len(group)
            for pattern in range(self.width):
                if copy >> pattern & 1 and self.generator.random() < 0.5:
                    flips[self.generator.randrange(len(group))] |= 1 << pattern
            for name, reference, flip in zip(group, first, flips):
                key = self.key(name)
                self.values[key] = ((reference ^ flip) & copy) | (self.leaf(key) & ~copy & self.mask)


def expand(text):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", text)
    if not match:
        return [text]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return ["%s[%d]" % (match.group(1), index) for index in range(low, high + 1)]


# simulation

def compile_function(function, pins, mask):
    text = function.strip()
    if text in ("0", "1"):
        value = mask if text == "1" else 0
        return lambda *values: value
    return eval("lambda %s: (%s) & MASK" % (", ".join(pins) or "_=0", python_text(text)),
                {"__builtins__": {}, "MASK": mask})


def simulate(design, stimulus):
    netlist = design.netlist
    cells = design.cells
    mask = stimulus.mask
    compiled = {}
    values = {}

    polarity = {}

    def sequential_output(instance, pin):
        cell = cells[netlist.masters[instance]]
        if cell.state is None or pin not in cell.functions:
            return stimulus.leaf((instance, pin))
        if cell.name not in polarity:
            polarity[cell.name] = register_polarity(cell)
        if instance in design.copies:
            value = stimulus.leaf(("register", design.register(design.copies[instance])))
        else:
            value = stimulus.leaf(("register", instance))
        first = value ^ mask if polarity[cell.name] else value
        states = {cell.state[0]: first, cell.state[1]: first ^ mask}
        return compile_function(cell.functions[pin], list(states), mask)(*states.values())

    def leaf_value(net):
        if net.startswith("const:"):
            return mask if net[6:] == "1" else 0
        if net.startswith("open:"):
            return stimulus.leaf(("open", net))
        driver = netlist.drivers.get(net)
        if driver is None:
            return stimulus.leaf(("open", net))
        instance, pin = driver
        if instance == "port":
            return stimulus.leaf(("port", pin))
        cell = cells[netlist.masters[instance]]
        if cell.state or cell.stateful or pin not in cell.functions:
            return sequential_output(instance, pin)
        return None

    # an input left open gets a word of its own
    def inputs_of(instance):
        cell = cells[netlist.masters[instance]]
        connected = netlist.pins[instance]
        return {pin: connected.get(pin, "open:%s/%s" % (instance, pin))
                for pin, direction in cell.directions.items() if direction == "INPUT"}

    for start in list(netlist.drivers) + [net for pins in netlist.pins.values() for net in pins.values()]:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = leaf_value(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            instance, out_pin = netlist.drivers[net]
            pins = inputs_of(instance)
            missing = [other for other in pins.values() if other not in values]
            if missing:
                if len(stack) > len(netlist.drivers):
                    fail("combinational loop through %s" % instance)
                stack.extend(missing)
                continue
            master = netlist.masters[instance]
            names = sorted(pins)
            key = (master, out_pin)
            if key not in compiled:
                compiled[key] = compile_function(cells[master].functions[out_pin], names, mask)
            values[net] = compiled[key](*[values[pins[name]] for name in names])
            stack.pop()
    return values


# target expressions

class Bit:
    def __init__(self, value, mask):
        self.value = value & mask
        self.mask = mask

    def other(self, operand):
        if isinstance(operand, Bit):
            return operand.value
        if operand in (0, 1, True, False):
            return self.mask if operand else 0
        raise TypeError("a bit meets %r" % (operand,))

    def __and__(self, operand):
        return Bit(self.value & self.other(operand), self.mask)

    def __or__(self, operand):
        return Bit(self.value | self.other(operand), self.mask)

    def __xor__(self, operand):
        return Bit(self.value ^ self.other(operand), self.mask)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__

    def __invert__(self):
        return Bit(self.value ^ self.mask, self.mask)

    def __eq__(self, operand):
        return ~(self ^ operand)

    def __ne__(self, operand):
        return self ^ operand

    # Python's and, or and not would take a whole word of patterns as one truth value.
    def __bool__(self):
        raise TypeError("use &, | and ~ on bits, not and, or and not")

    __hash__ = None


class Word:
    def __init__(self, bits):
        self.bits = list(bits)

    # both sides as bits of one width, a number taken as unsigned
    def pair(self, operand):
        mask = self.bits[0].mask
        if isinstance(operand, Word):
            other = operand.bits
        elif isinstance(operand, int) and operand >= 0:
            other = [Bit(mask if operand >> index & 1 else 0, mask) for index in range(operand.bit_length())]
        else:
            raise ValueError("a word meets %r" % (operand,))
        width = max(len(self.bits), len(other))
        zero = Bit(0, mask)
        return self.bits + [zero] * (width - len(self.bits)), other + [zero] * (width - len(other))

    def __eq__(self, operand):
        left, right = self.pair(operand)
        result = ~Bit(0, left[0].mask)
        for first, second in zip(left, right):
            result = result & ~(first ^ second)
        return result

    def __ne__(self, operand):
        return ~(self == operand)

    def __lt__(self, operand):
        left, right = self.pair(operand)
        less = Bit(0, left[0].mask)
        for first, second in zip(left, right):
            less = (~first & second) | (~(first ^ second) & less)
        return less

    def __gt__(self, operand):
        left, right = self.pair(operand)
        return Word(right) < Word(left)

    def __le__(self, operand):
        return ~(self > operand)

    def __ge__(self, operand):
        return ~(self < operand)

    def __getitem__(self, index):
        if isinstance(index, slice):
            return Word(self.bits[index])
        return self.bits[index]

    def __len__(self):
        return len(self.bits)

    __hash__ = None


def environment(design, stimulus, values, names):
    mask = stimulus.mask

    def reg(name):
        value = Bit(stimulus.leaf(("register", design.register(name))), mask)
        return ~value if name in design.inverted else value

    def port(name):
        if name not in design.input_ports:
            fail("no input port %s" % name)
        return Bit(stimulus.leaf(("port", name)), mask)

    def net(name):
        if name not in values:
            fail("no net %s" % name)
        return Bit(values[name], mask)

    def d(name):
        instance = design.register(name)
        data = design.netlist.pins[instance].get("D")
        if data is None:
            fail("register %s has no D connection" % name)
        value = Bit(values[data], mask) if not data.startswith("const:") else Bit(mask if data[6:] == "1" else 0, mask)
        return ~value if name in design.inverted else value

    def word(name, width, low=0):
        return Word(reg("%s[%d]" % (name, index)) for index in range(low, low + width))

    def select(index, choices):
        result = None
        for number, choice in enumerate(choices):
            hit = index == number
            if isinstance(choice, Word):
                term = Word([hit & bit for bit in choice.bits])
                result = term if result is None else Word([a | b for a, b in zip(result.bits, term.bits)])
            else:
                term = hit & choice
                result = term if result is None else result | term
        return result

    table = {"reg": reg, "port": port, "net": net, "d": d, "word": word, "select": select, "range": range}
    table.update(names)
    return table


# Each line is a stimulus setting, a definition (let), a target that must match a net, an optional target, or
# an equality of two expressions. An included file gives its stimulus and, as definitions, its targets.
def read_targets(path, included=False):
    lines = []
    with open(path) as targets:
        for number, line in enumerate(targets, 1):
            text = line.split("#", 1)[0].strip()
            where = "%s:%d" % (os.path.basename(path), number)
            if not text:
                continue
            words = text.split()
            if words[0] == "include":
                lines.extend(read_targets(os.path.join(os.path.dirname(path), words[1]), True))
                continue
            if words[0] in ("bias", "alike"):
                lines.append((where, words[0], None, words[1:]))
                continue
            match = re.match(r"^(?:(let|optional|equal)\s+)?(\w+)\s*=\s*(.+)$", text)
            if not match:
                fail("%s is not understood: %s" % (where, text))
            kind = match.group(1) or "target"
            if included and kind == "equal":
                continue
            lines.append((where, "let" if included else kind, match.group(2), match.group(3)))
    return lines


# report

def describe(design, net):
    netlist = design.netlist
    driver = netlist.drivers.get(net)
    if driver is None:
        source = "undriven"
    elif driver[0] == "port":
        source = "port %s" % driver[1]
    else:
        source = "%s/%s %s" % (driver[0], driver[1], netlist.masters[driver[0]])
    return source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", help="table of the matches, for the ECO script")
    parser.add_argument("--loads", type=int, default=8, help="loads listed for each match")
    parser.add_argument("--alias", help="register names of instances, one pair a line")
    arguments = parser.parse_args()

    paths = arguments.liberty
    if not paths:
        folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
        paths = sorted(path for pattern in LIBRARIES for path in glob.glob(os.path.join(folder, pattern)))
    if not paths:
        fail("no Liberty files")
    cells = read_liberty(paths)
    directions = {name: cell.directions for name, cell in cells.items()}
    netlist = read_verilog(arguments.netlist, directions)
    for instance, master in netlist.masters.items():
        cell = cells[master]
        for pin, direction in cell.directions.items():
            if direction == "OUTPUT" and cell.state is None and not cell.stateful and pin not in cell.functions \
                    and pin in netlist.pins[instance] and not master.startswith("fake"):
                fail("no function for %s/%s" % (master, pin))
    design = Design(netlist, cells)
    if arguments.alias:
        design.alias(arguments.alias)
    print("find: %d cells, %d registers, %d nets driven, %d patterns" %
          (len(netlist.masters), len(design.registers), len(netlist.drivers), arguments.patterns))

    # stimulus shaping first, since it sets leaf words before the simulation reads them
    stimulus = Stimulus(design, arguments.patterns, arguments.seed)
    lines = read_targets(arguments.targets)
    for where, kind, name, words in lines:
        if kind == "bias":
            stimulus.bias([bit for text in words[:-1] for bit in expand(text)], float(words[-1]))
        elif kind == "alike":
            stimulus.alike([expand(text) for text in words])
    values = simulate(design, stimulus)
    holders = collections.defaultdict(list)
    for net, value in values.items():
        if not net.startswith(("const:", "open:")):
            holders[value].append(net)

    # Nets that hold the target or its complement on every pattern are matches. A target that is nearly
    # constant would match unrelated nets, so it gets none.
    least = max(arguments.patterns // 128, 8)
    names = {}
    taps = []
    missed = []
    counted = 0

    def bit_of(result, where, name):
        if isinstance(result, Word) and len(result) == 1:
            result = result[0]
        if not isinstance(result, Bit):
            fail("%s (%s) gives no single bit" % (where, name))
        return result

    def informative(bit, name):
        ones = bin(bit.value).count("1")
        print("%s: %d of %d patterns true" % (name, ones, arguments.patterns))
        if ones < least or ones > arguments.patterns - least:
            print("  too rarely true or false to tell nets apart (%d needed each way)" % least)
            return False
        return True

    for where, kind, name, expression in lines:
        if kind in ("bias", "alike"):
            continue
        try:
            table = environment(design, stimulus, values, names)
            table["__builtins__"] = {}
            result = eval(expression, table)
        except (TypeError, ValueError, NameError, SyntaxError) as error:
            fail("%s (%s): %s" % (where, name, error))
        if kind == "let":
            names[name] = result
            continue
        counted += 1
        if kind == "equal":
            if not isinstance(result, tuple) or len(result) != 2:
                fail("%s (%s) is not a pair of expressions" % (where, name))
            first, second = bit_of(result[0], where, name), bit_of(result[1], where, name)
            differ = bin(first.value ^ second.value).count("1")
            if not informative(second, "equal " + name):
                missed.append(name)
            elif differ:
                print("  differs on %d patterns" % differ)
                missed.append(name)
            else:
                print("  equal on every pattern")
            continue
        result = bit_of(result, where, name)
        names[name] = result
        if not informative(result, "target " + name):
            missed.append(name)
            continue
        found = [(net, "true") for net in holders.get(result.value, [])] + \
                [(net, "inverse") for net in holders.get(result.value ^ stimulus.mask, [])]
        if not found:
            print("  no net matches%s" % (", which is allowed" if kind == "optional" else ""))
            if kind != "optional":
                missed.append(name)
        for net, polarity in sorted(found, key=lambda item: (item[1], item[0])):
            loads = design.loads.get(net, [])
            print("  %-7s %-40s driven by %s, %d loads" % (polarity, net, describe(design, net), len(loads)))
            for instance, pin in loads[:arguments.loads]:
                master = "port" if instance == "port" else netlist.masters[instance]
                print("          load %s/%s %s" % (instance, pin, master))
            if len(loads) > arguments.loads:
                print("          and %d more loads" % (len(loads) - arguments.loads))
            driver = netlist.drivers.get(net, ("", ""))
            taps.append((name, polarity, net, driver[0], driver[1], len(loads)))

    if arguments.taps:
        with open(arguments.taps, "w") as table:
            for row in taps:
                print("\t".join(str(field) for field in row), file=table)
    print("find: %d targets, %d with matches, %d failed%s" %
          (counted, len(set(row[0] for row in taps)), len(missed), (": " + " ".join(missed)) if missed else ""))
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
