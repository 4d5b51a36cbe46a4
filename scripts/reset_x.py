#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
BENCH = os.path.join(HERE, "reset_x.sv")
SIM_MODELS = ["sim/fakeram7_256x32.sv", "sim/fakeram_256x128.sv", "sim/ICGx1_ASAP7_75t_R.sv"]


class CheckError(Exception):
    pass


def design_files(root):
    try:
        with open(os.path.join(root, "design.json")) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the file list of {root}/design.json: {error}")
    paths = [os.path.join(root, name) for name in files]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing design files: {', '.join(missing)}")
    return paths


def check(args):
    if not args.simulator:
        raise CheckError("no simulator command given")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = design_files(os.path.abspath(args.root)) + [os.path.join(ROOT, name) for name in SIM_MODELS] + [BENCH]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(work, "simulation.log")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "reset_x_tb", f"+reset_ns={args.reset_ns}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the simulator did not run: {error}")
    lines = open(log).read().splitlines()
    results = [line for line in lines if line.startswith("reset x: ")]
    for line in results:
        print(line)
    if status != 0:
        print("\n".join(lines[-15:]))
        raise CheckError(f"the simulator exited {status}, see {log}")
    if not results or results[-1] not in ("reset x: pass", "reset x: FAIL"):
        raise CheckError(f"no verdict from the bench, see {log}")
    return 0 if results[-1] == "reset x: pass" else 1


def break_reset(args):
    """Copy of the design into a scratch folder with one register's reset assignment taken out."""
    source = os.path.abspath(args.root)
    scratch = os.path.abspath(args.out)
    if os.path.exists(scratch):
        shutil.rmtree(scratch)
    for path in design_files(source):
        target = os.path.join(scratch, os.path.relpath(path, source))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
    shutil.copyfile(os.path.join(source, "design.json"), os.path.join(scratch, "design.json"))

    # the assignment must sit in the branch taken while rst_n is low
    target = os.path.join(scratch, args.file)
    lines = open(target).read().splitlines(keepends=True)
    statement = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
    in_reset = False
    removed = None
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and statement.match(line):
            removed = number
            break
    if removed is None:
        raise CheckError(f"no reset assignment of {args.register} in {args.file}")
    print(f"{args.file}:{removed + 1}: removed '{lines[removed].strip()}'")
    del lines[removed]
    with open(target, "w") as handle:
        handle.writelines(lines)
    return 0


def main():
    parser = argparse.ArgumentParser(description="control outputs known after reset from an all-X start")
    parser.add_argument("action", choices=("check", "break"))
    parser.add_argument("--root", default=ROOT)
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_SIMULATOR", ""))
    parser.add_argument("--reset-ns", type=float, default=40.0)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out")
    parser.add_argument("--file", default="rtl/bank/eca_bank_control.sv")
    parser.add_argument("--register", default="out_done")
    args = parser.parse_args()
    try:
        if args.action == "break":
            if not args.out:
                raise CheckError("break needs --out")
            return break_reset(args)
        return check(args)
    except CheckError as error:
        print(f"reset x: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
