#!/usr/bin/env python3
"""Budget view of the bank for the top's flow, and the budget file against the bank's sign-off
configuration."""
import argparse
import fnmatch
import re
import shlex
import sys
import tomllib


def read_budgets(path):
    budgets = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = shlex.split(line)
            if len(words) != 7 or words[0] != "bank_budget":
                sys.exit(f"{path}:{number}: can't read '{line}'")
            _, group, kind, mode, share, pins, reason = words
            budgets.append(dict(group=group, kind=kind, mode=mode, share=share, pins=pins.split(), reason=reason))
    if not budgets:
        sys.exit(f"{path}: no budgets")
    return budgets


def percent(share):
    match = re.fullmatch(r"([0-9.]+)%", share)
    return float(match.group(1)) if match else None


def read_number(path, pattern, what):
    with open(path) as file:
        match = re.search(pattern, file.read())
    if not match:
        sys.exit(f"{path}: no {what}")
    return float(match.group(1))


# group of a pin, by the func budgets
def group_of(pin, budgets):
    name = pin.split("[")[0]
    for budget in budgets:
        if budget["mode"] != "func" or budget["kind"] not in ("input", "output"):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in budget["pins"]):
            return budget
    return None


def scalar(name, value):
    return f'{name}(scalar) {{\n values("{value:.2f}");\n        }}'


def table_pattern(names):
    return re.compile(r"(%s)\(\w+\)\s*\{[^{}]*\}" % "|".join(names))


# each timing group of a pin of the bank's slow view, with the constraint or delay of its budget
def view(args):
    budgets = read_budgets(args.budgets)
    period = read_number(args.context, r"period ([0-9.]+)", "period")
    insertion = read_number(args.context, r"insertion ([0-9.]+)", "insertion")
    uncertainty = read_number(args.sdc, r"set_clock_uncertainty -setup ([0-9.]+)", "setup uncertainty")
    derate = read_number(args.sdc, r"set_timing_derate -late -cell_delay ([0-9.]+) \[get_lib_cells \*/eca_bank\]",
                         "late derate of the bank's views")
    with open(args.lib) as file:
        text = file.read()

    out = []
    changed = {"input": 0, "output": 0}
    position = 0
    pin_start = re.compile(r'pin\("([^"]+)"\)\s*\{')
    constraint = table_pattern(["rise_constraint", "fall_constraint"])
    delay = table_pattern(["cell_rise", "cell_fall"])
    while True:
        match = pin_start.search(text, position)
        if not match:
            out.append(text[position:])
            break
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        body = text[match.start():end + 1]
        budget = group_of(match.group(1), budgets)
        if budget:
            share = percent(budget["share"]) / 100.0 * period
            target = share - args.margin
            if budget["kind"] == "input":
                # setup against the clock pin, so that the pin's required time is the copy's mean
                # clock arrival plus the share less the margin
                value = period - uncertainty - insertion - target
                pieces = re.split(r"(timing\(\)\s*\{[^{}]*(?:\{[^{}]*\}[^{}]*)*\})", body)
                for index, piece in enumerate(pieces):
                    if "timing_type : setup_rising;" in piece:
                        pieces[index] = constraint.sub(lambda found: scalar(found.group(1), value), piece)
                        changed["input"] += 1
                body = "".join(pieces)
            else:
                # clock to output as the top may take it: the output is late by the bank's share,
                # and the top's constraints derate the view
                value = (insertion + period - uncertainty - target) / derate
                pieces = re.split(r"(timing\(\)\s*\{[^{}]*(?:\{[^{}]*\}[^{}]*)*\})", body)
                for index, piece in enumerate(pieces):
                    if "timing_type : rising_edge;" in piece:
                        pieces[index] = delay.sub(lambda found: scalar(found.group(1), value), piece)
                        changed["output"] += 1
                body = "".join(pieces)
        out.append(text[position:match.start()])
        out.append(body)
        position = end + 1

    result = "".join(out)
    result = re.sub(r"library\s*\(\s*(\w+)\s*\)", lambda found: f"library ({found.group(1)}_budget)", result, count=1)
    if not changed["input"] or not changed["output"]:
        sys.exit(f"bank budget view: {changed['input']} input and {changed['output']} output arcs replaced")
    with open(args.out, "w") as file:
        file.write(result)
    print(f"bank budget view: {changed['input']} setup and {changed['output']} clock-to-output arcs from the budgets, "
          f"period {period:.1f} ps, insertion {insertion:.1f} ps, uncertainty {uncertainty:.1f} ps, late derate {derate}, "
          f"margin {args.margin:.1f} ps")


# every input and output budget has [[timing.port]] entries of the same share and mode
def check(args):
    budgets = read_budgets(args.budgets)
    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    entries = config.get("timing", {}).get("port", [])
    faults = []
    for budget in budgets:
        if budget["kind"] not in ("input", "output"):
            continue
        key = "input_pct" if budget["kind"] == "input" else "output_pct"
        for pattern in budget["pins"]:
            found = [entry for entry in entries
                     if entry.get("name") == pattern and budget["mode"] in entry.get("modes", [budget["mode"]])
                     and key in entry]
            if len(found) != 1:
                faults.append(f"{budget['group']} {budget['mode']}: {len(found)} entries named {pattern} with {key}")
                continue
            share = found[0][key][1]
            if share != percent(budget["share"]):
                faults.append(f"{budget['group']} {budget['mode']}: {pattern} {key} {share} against {budget['share']}")
    for fault in faults:
        print(f"bank budgets: {fault}")
    print(f"bank budgets: {args.config} {'FAIL' if faults else 'pass'} against {args.budgets}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("view")
    make.add_argument("--lib", required=True)
    make.add_argument("--budgets", required=True)
    make.add_argument("--context", required=True)
    make.add_argument("--sdc", required=True)
    make.add_argument("--margin", type=float, required=True)
    make.add_argument("--out", required=True)
    compare = commands.add_parser("check")
    compare.add_argument("--budgets", required=True)
    compare.add_argument("--config", required=True)
    args = parser.parse_args()
    if args.command == "view":
        view(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
