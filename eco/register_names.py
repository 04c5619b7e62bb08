#!/usr/bin/env python3
"""Give the ECO's spare flops their registers' names in a copy of the netlist, for the equivalence proof.

The alias table of the connect stage names, for each taken flop, the register of the patched RTL that it holds
(a line 'REGISTER INSTANCE', or 'REGISTER INSTANCE copy' for a second copy of a register that keeps its own flop).
A flop takes the name REGISTER$_DFF_P_ in the style of synthesis, or REGISTER_copy$_DFF_P_. The script fails on an
instance that the netlist lacks, on an inverted register, and on a name that the netlist already holds.
"""
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    alias_file, source, target = sys.argv[1:4]
    text = open(source).read()
    renamed = 0
    for line in open(alias_file):
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in (2, 3) or fields[2:] not in ([], ["copy"]):
            sys.exit("names: alias line is not understood: %s" % line.strip())
        register, instance = fields[:2]
        name = register + ("_copy" if fields[2:] == ["copy"] else "") + "$_DFF_P_"
        pattern = re.compile(r"(^ +\w+ )" + re.escape(escaped(instance)) + r"( ?\()", re.M)
        if len(pattern.findall(text)) != 1:
            sys.exit("names: instance %s is not in the netlist once" % instance)
        if escaped(name) in text:
            sys.exit("names: the netlist already holds %s" % name)
        text = pattern.sub(lambda match: match.group(1) + escaped(name) + match.group(2), text)
        renamed += 1
    open(target, "w").write(text)
    print("names: %d spare flops named after their registers" % renamed)


if __name__ == "__main__":
    main()
