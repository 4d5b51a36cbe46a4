#!/usr/bin/env python3
"""Inputs for a static drop solve of the top grid (scripts/grid_drop.tcl), used to compare grid
options between sign-off runs. It is no sign-off check: the figures it gives steer the grid, and
only the sign-off's ir check judges it.

  grid_drop.py POWER_TSV BANK_MW OUT_DIR

POWER_TSV is power/instances.tsv of a sign-off run of the top; each eca_bank instance is given
BANK_MW (the power of the bank's own run), each coefficient ram at least 1 mW. OUT_DIR receives
power.tcl (instance power in watts) and sources.tcl (the bump feed points of scripts/bump_sources.py).
"""
import csv
import json
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    tsv, bank_mw, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    os.makedirs(out, exist_ok=True)
    count = 0
    with open(tsv) as f, open(os.path.join(out, "power.tcl"), "w") as o:
        rows = csv.reader(f, delimiter="\t")
        header = next(rows)
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("grid_drop: unexpected header in %s: %s" % (tsv, header))
        o.write("set ::watts [dict create")
        for row in rows:
            watts = float(row[-1])
            if row[1] == "eca_bank":
                watts = bank_mw / 1000.0
            elif row[1].startswith("fakeram7"):
                watts = max(watts, 0.001)
            if watts > 0:
                o.write(" {%s} %g" % (row[0].replace("\\", ""), watts))
                count += 1
        o.write("]\n")
    here = os.path.dirname(os.path.abspath(__file__))
    lines = subprocess.run([sys.executable, os.path.join(here, "bump_sources.py"), "toml"],
                           check=True, capture_output=True, text=True).stdout.split("\n")
    with open(os.path.join(out, "sources.tcl"), "w") as o:
        for line in lines:
            if not line:
                continue
            name, value = line.split(" = ", 1)
            points = json.loads(value)
            o.write("set ::src(%s) {%s}\n" % (name.split(".")[1],
                    " ".join("{%s %g %g}" % tuple(p) for p in points)))
    print("grid_drop: %d instances with power, bank at %g mW" % (count, bank_mw))


if __name__ == "__main__":
    main()
