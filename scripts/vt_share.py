#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count(netlist):
    flavors = {name: 0 for name in FLAVORS.values()}
    physical = 0
    others = {}
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            flavor = STANDARD.search(cell)
            if flavor is None:
                others[cell] = others.get(cell, 0) + 1
            elif PHYSICAL.match(cell):
                physical += 1
            else:
                flavors[FLAVORS[flavor.group(1)]] += 1
    return flavors, physical, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest share in percent")
    args = parser.parse_args()

    failed = 0
    rows = []
    for item in args.netlists:
        level, _, netlist = item.partition("=")
        try:
            flavors, physical, others = count(netlist)
        except OSError as error:
            print(f"vt share: FAIL: cannot read {netlist}: {error}")
            return 1
        cells = sum(flavors.values())
        if cells == 0:
            print(f"vt share: FAIL: no standard cells in {netlist}")
            return 1
        share = 100.0 * flavors["SLVT"] / cells
        verdict = "pass" if share <= args.max_slvt else "FAIL"
        failed += verdict != "pass"
        rows.append((level, cells, flavors, share, verdict, physical, others))

    print(f"{'level':<10} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT share':>11}  limit {args.max_slvt:.0f}%")
    for level, cells, flavors, share, verdict, physical, others in rows:
        print(f"{level:<10} {cells:>7} {flavors['RVT']:>7} {flavors['LVT']:>7} {flavors['SLVT']:>7} {share:>10.1f}%  {verdict}")
    for level, cells, flavors, share, verdict, physical, others in rows:
        macros = ", ".join(f"{number} {cell}" for cell, number in sorted(others.items())) or "none"
        print(f"{level}: {physical} fill, tap and decap cells left out; macros not counted: {macros}")
    print(f"vt share: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
