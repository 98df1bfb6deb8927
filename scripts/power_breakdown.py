#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict


def read_units(path):
    units = {}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            name, cell, unit, cls = row
            units[name] = (cell, unit, cls)
    return units


def column(header, *names):
    lowered = [field.strip().lower() for field in header]
    for name in names:
        for index, field in enumerate(lowered):
            if field == name or field.startswith(name):
                return index
    sys.exit(f"power table has no column {' or '.join(names)}: {header}")


def read_power(path, scale):
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    header = rows[0]
    name = column(header, "instance", "name")
    parts = {part: column(header, part) for part in ("internal", "switching", "leakage", "total")}
    power = {}
    for row in rows[1:]:
        if not row:
            continue
        try:
            power[row[name].replace("\\", "")] = {part: float(row[index]) * scale for part, index in parts.items()}
        except (ValueError, IndexError):
            sys.exit(f"unreadable power row: {row}")
    return power


def table(title, sums, counts, total):
    print(f"\n{title:24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for key in sorted(sums, key=lambda item: -sums[item]["total"]):
        part = sums[key]
        print(f"{key:24s} {counts[key]:7d} {part['internal']:9.3f} {part['switching']:9.3f} {part['leakage']:9.3f} "
              f"{part['total']:9.3f} {100 * part['total'] / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description="instance power summed by unit and by cell class")
    parser.add_argument("power", help="instance power table, tab-separated with a header")
    parser.add_argument("units", help="instance, cell, unit and class from scripts/power_units.tcl")
    parser.add_argument("--scale", type=float, default=1.0, help="factor from the table's unit to mW")
    args = parser.parse_args()

    units = read_units(args.units)
    power = read_power(args.power, args.scale)
    unknown = [name for name in power if name not in units]
    if unknown:
        sys.exit(f"{len(unknown)} instances of the power table are not in the database, first {unknown[0]}")

    by_unit = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(lambda: defaultdict(float))
    unit_count = defaultdict(int)
    class_count = defaultdict(int)
    by_pair = defaultdict(float)
    for name, figures in power.items():
        cell, unit, cls = units[name]
        unit_count[unit] += 1
        class_count[cls] += 1
        by_pair[unit, cls] += figures["total"]
        for part, value in figures.items():
            by_unit[unit][part] += value
            by_class[cls][part] += value
    total = sum(figures["total"] for figures in power.values())
    cells = sum(figures["total"] for name, figures in power.items() if units[name][2] != "SRAM")
    print(f"instances {len(power)}, total {total:.3f} mW, standard cells {cells:.3f} mW")
    table("unit", by_unit, unit_count, total)
    table("class", by_class, class_count, total)

    classes = sorted(by_class, key=lambda item: -by_class[item]["total"])
    print(f"\n{'unit by class, total':24s} " + " ".join(f"{cls[:9]:>9s}" for cls in classes))
    for unit in sorted(by_unit, key=lambda item: -by_unit[item]["total"]):
        print(f"{unit:24s} " + " ".join(f"{by_pair[unit, cls]:9.3f}" for cls in classes))


if __name__ == "__main__":
    main()
