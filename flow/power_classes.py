#!/usr/bin/env python3
import argparse
import csv
import json
import sys

ORDER = [
    "clock tree",
    "clock gates",
    "flops",
    "hold, scan shift",
    "hold, register to register",
    "hold, input ports",
    "hold, output ports",
    "hold, macro inputs",
    "hold, others",
    "hold cells",
    "port buffers",
    "other logic",
    "decap, tap and fill",
    "macros",
]
PHYSICAL = "decap, tap and fill"


def fail(message):
    print(f"power classes: FAIL, {message}")
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    if not rows or rows[0][: len(columns)] != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            fail(f"{path} line {number} has {len(row)} fields, not {len(rows[0])}")
        if row[0] in table:
            fail(f"{path} line {number} repeats instance {row[0]}")
        table[row[0]] = row
    return table


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"'{text}' in {where} is not a number")


def main():
    parser = argparse.ArgumentParser(description="power, leakage and area of a layout by cell class")
    parser.add_argument("instances", help="instances.tsv of the sign-off power check")
    parser.add_argument("cells", help="leakage_cells.tsv of the leakage step, on the same layout")
    parser.add_argument("report", help="report.json of the same sign-off run")
    parser.add_argument("--masters", type=int, default=15, help="standard-cell masters to list by power")
    args = parser.parse_args()

    power = read_tsv(args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    cells = read_tsv(args.cells, ["instance", "master", "vt", "class", "area_um2", "leakage_ss_w"])
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.report} gives no figures ({error})")

    # The two tables must hold the same cells of the same masters.
    missing = sorted(set(power) - set(cells))
    extra = sorted(set(cells) - set(power))
    if missing or extra:
        fail(f"{len(missing)} instances have no class (first {missing[:3]}), "
             f"{len(extra)} classed cells have no power (first {extra[:3]})")
    differ = [name for name in power if power[name][1] != cells[name][1]]
    if differ:
        fail(f"{len(differ)} instances differ in master, first {differ[0]}: "
             f"{power[differ[0]][1]} against {cells[differ[0]][1]}")

    sums = {}
    by_vt = {}
    by_master = {}
    totals = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    for name, row in power.items():
        internal, switching, leakage, total = (number(value, args.instances) for value in row[2:6])
        master, vt, cell_class, area, leakage_ss = cells[name][1:6]
        if cell_class not in ORDER:
            fail(f"class '{cell_class}' of {name} is unknown")
        entry = sums.setdefault(cell_class, [0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, number(area, args.cells), total, leakage,
                                       number(leakage_ss, args.cells))):
            entry[index] += value
        totals["internal"] += internal
        totals["switching"] += switching
        totals["leakage"] += leakage
        totals["total"] += total
        if cell_class not in ("macros", PHYSICAL):
            vt_entry = by_vt.setdefault(vt, [0, 0.0, 0.0, 0.0])
            for index, value in enumerate((1, total, leakage, number(leakage_ss, args.cells))):
                vt_entry[index] += value
            master_entry = by_master.setdefault(master, [0, 0.0, 0.0])
            master_entry[0] += 1
            master_entry[1] += total
            master_entry[2] += leakage

    # classes
    standard = sum(entry[2] for cell_class, entry in sums.items() if cell_class != "macros")
    print(f"{'class':28} {'cells':>7} {'area um2':>10} {'power mW':>9} {'share':>6} {'leak TT uW':>10} "
          f"{'leak SS uW':>10}")
    for cell_class in ORDER:
        if cell_class not in sums:
            continue
        count, area, total, leakage, leakage_ss = sums[cell_class]
        share = f"{100 * total / standard:5.1f}%" if cell_class != "macros" else "-"
        print(f"{cell_class:28} {count:7d} {area:10.2f} {total * 1e3:9.3f} {share:>6} {leakage * 1e6:10.2f} "
              f"{leakage_ss * 1e6:10.2f}")
    hold = [entry for cell_class, entry in sums.items() if cell_class.startswith("hold")]
    if hold:
        print(f"{'hold cells, all classes':28} {sum(e[0] for e in hold):7d} {sum(e[1] for e in hold):10.2f} "
              f"{sum(e[2] for e in hold) * 1e3:9.3f} {100 * sum(e[2] for e in hold) / standard:5.1f}% "
              f"{sum(e[3] for e in hold) * 1e6:10.2f} {sum(e[4] for e in hold) * 1e6:10.2f}")
    placed = [entry for cell_class, entry in sums.items() if cell_class not in ("macros", PHYSICAL)]
    print(f"{'standard cells, placed':28} {sum(e[0] for e in placed):7d} {sum(e[1] for e in placed):10.2f} "
          f"{sum(e[2] for e in placed) * 1e3:9.3f} {'':>6} {sum(e[3] for e in placed) * 1e6:10.2f} "
          f"{sum(e[4] for e in placed) * 1e6:10.2f}")

    # threshold voltages of the placed standard cells
    print()
    cells_all = sum(entry[0] for entry in by_vt.values())
    leakage_all = sum(entry[2] for entry in by_vt.values())
    leakage_ss_all = sum(entry[3] for entry in by_vt.values())
    for vt in sorted(by_vt):
        count, total, leakage, leakage_ss = by_vt[vt]
        print(f"vt {vt:5} {count:6d} cells ({100 * count / cells_all:4.1f}%), {total * 1e3:7.3f} mW "
              f"({100 * total / standard:5.1f}% of the "
              f"standard-cell power), leakage {leakage * 1e6:8.2f} uW at TT ({100 * leakage / leakage_all:5.1f}%) "
              f"and {leakage_ss * 1e6:8.2f} uW at SS ({100 * leakage_ss / leakage_ss_all:5.1f}%)")

    # masters
    print()
    print(f"{'master':28} {'cells':>7} {'power mW':>9} {'share':>6} {'leak TT uW':>10}")
    ranked = sorted(by_master.items(), key=lambda item: -item[1][1])
    for master, (count, total, leakage) in ranked[: args.masters]:
        print(f"{master:28} {count:7d} {total * 1e3:9.3f} {100 * total / standard:5.1f}% {leakage * 1e6:10.2f}")

    # against the sign-off figures
    print()
    def class_power(*names):
        return sum(sums[name][2] for name in names if name in sums) * 1e3

    macros = sums.get("macros", [0, 0.0, 0.0, 0.0, 0.0])
    clock = class_power("clock tree", "clock gates")
    checks = [
        ("power_mw", totals["total"] * 1e3),
        ("internal_power_mw", totals["internal"] * 1e3),
        ("switching_power_mw", totals["switching"] * 1e3),
        ("leakage_power_mw", totals["leakage"] * 1e3),
        ("macro_power_mw", macros[2] * 1e3),
        ("power_mw less macro_power_mw", standard * 1e3),
        ("clock_power_mw", clock),
        ("sequential_power_mw", class_power("flops")),
        ("combinational_power_mw", standard * 1e3 - clock - class_power("flops")),
        ("cell_area_um2", sum(e[1] for e in placed)),
        ("placed_cells", sum(e[0] for e in placed)),
    ]
    for key, value in checks:
        if key == "power_mw less macro_power_mw":
            reported = figures.get("power_mw", 0.0) - figures.get("macro_power_mw", 0.0)
        elif key in figures:
            reported = figures[key]
        else:
            fail(f"{args.report} has no figure {key}")
        print(f"{key:30} report {reported:12.3f}   tables {value:12.3f}   difference {value - reported:+10.3f}")


if __name__ == "__main__":
    main()
