#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

FILL = re.compile(r"^FILLER")
TAP = re.compile(r"^TAPCELL")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", read_text(path), re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes


def measure(def_path, sizes, spare_prefix):
    text = read_text(def_path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{def_path}: no UNITS or DIEAREA")
    scale = float(units.group(1))

    # the core is the box around every placement row
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{def_path}: no rows")
    spans, ys = [], []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        spans.append((x, x + count_x * step_x))
        ys.append(y)
    levels = sorted(set(ys))
    if len(levels) < 2:
        raise CheckError(f"{def_path}: cannot tell the row height")
    row_height = min(b - a for a, b in zip(levels, levels[1:]))
    core = (min(x for x, _ in spans), min(ys), max(x for _, x in spans), max(ys) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{def_path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{def_path}: {len(components)} components read, {section.group(1)} declared")
    groups = {"standard cells": [0, 0.0], "spare cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill": [0, 0.0]}
    unplaced = 0
    for name, master, rest in components:
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)", rest):
            unplaced += 1
        width, height = sizes[master]
        if FILL.match(master):
            group = "fill"
        elif TAP.match(master):
            group = "taps"
        elif master.startswith("fakeram"):
            group = "macros"
        elif name.startswith(spare_prefix):
            group = "spare cells"
        else:
            group = "standard cells"
        groups[group][0] += 1
        groups[group][1] += width * height
    if unplaced:
        raise CheckError(f"{def_path}: {unplaced} components not placed")
    return groups, core, core_area, scale


def main():
    parser = argparse.ArgumentParser(description="bank utilization: cells, taps and macros over the core")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()
    try:
        sizes = macro_sizes(args.lef)
        groups, core, core_area, scale = measure(args.def_path, sizes, args.spare_prefix)
    except CheckError as error:
        print(f"utilization: FAIL: {error}")
        return 1

    used = sum(area for name, (count, area) in groups.items() if name != "fill")
    share = 100.0 * used / core_area
    spare_share = 100.0 * groups["spare cells"][1] / core_area
    low, high = args.target - args.tolerance, args.target + args.tolerance
    width, height = (core[2] - core[0]) / scale, (core[3] - core[1]) / scale
    print(f"utilization of {args.def_path}")
    print(f"{'item':<16} {'count':>7} {'area (um2)':>11}")
    for name in ("standard cells", "spare cells", "taps", "macros"):
        count, area = groups[name]
        print(f"{name:<16} {count:>7} {area:>11,.1f}")
    print(f"{'total':<16} {'':>7} {used:>11,.1f}")
    print(f"{'core':<16} {'':>7} {core_area:>11,.1f}  ({width:.3f} x {height:.3f} um)")
    print(f"utilization without spare cells: {share - spare_share:.1f}%")
    verdict = "pass" if low <= share <= high else "FAIL"
    print(f"utilization: {share:.1f}% against {low:.1f} to {high:.1f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
