#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
TOKEN = re.compile(r"\\\S+|\d+(?![\d'])|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[(){}.,;\[\]:]|\S")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush.sv")
MARKER = "11101"


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def parse_netlist(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if not PHYSICAL.match(line)]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    words = tokens_of("".join(lines))
    modules = {}
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position = words.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise CheckError(f"{path}: text outside a module near '{word}'")
        elif word in ("input", "output", "inout"):
            end = words.index(";", position)
            statement = words[position + 1:end]
            width = 1
            if statement and statement[0] == "[":
                width = abs(int(statement[1]) - int(statement[3])) + 1
                statement = statement[5:]
            for name in statement:
                if name != ",":
                    module.ports[name] = (word, width)
            position = end + 1
        elif word in ("wire", "assign", "supply0", "supply1"):
            if word == "assign":
                raise CheckError(f"{path}: assign statements are not handled")
            position = words.index(";", position) + 1
        else:
            end = words.index(";", position)
            module.instances.append(parse_instance(words[position:end], path))
            position = end + 1
    return modules


def parse_instance(words, path):
    cell = words[0]
    name = words[1].lstrip("\\")
    if words[2] != "(":
        raise CheckError(f"{path}: cannot read instance {name} of {cell}")
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            raise CheckError(f"{path}: unexpected '{words[position]}' in instance {name}")
        pin = words[position + 1]
        depth = 0
        nets = []
        position += 2
        while True:
            word = words[position]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            elif word not in ("{", "}", ","):
                nets.append(word.lstrip("\\"))
            position += 1
        # concatenations list the most significant bit first
        nets.reverse()
        pins[pin] = nets
    return (cell, name, pins)


def cell_directions(models_path):
    directions = {}
    try:
        text = open(models_path).read()
    except OSError as error:
        raise CheckError(f"cannot read {models_path}: {error}")
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        pins = {}
        for declaration in re.finditer(r"\b(input|output)\b(?:\s+(?:logic|wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]*);", match.group(3)):
            for name in declaration.group(2).split(","):
                if name.strip():
                    pins[name.strip()] = declaration.group(1)
        for declaration in re.finditer(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
            pins[declaration.group(2)] = declaration.group(1)
        directions[match.group(1)] = pins
    return directions


# loads and drivers of every net, by instance pin and port bit
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell not in directions:
                raise CheckError(f"no model of cell {cell} (instance {name})")
            for pin, nets in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CheckError(f"cell {cell} has no pin {pin}")
                for index, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{index}]"
                    table = self.loads if direction == "input" else self.drivers
                    table.setdefault(net, []).append((name, pin_bit))

    def net_of(self, instance, pin, index=None):
        cell, pins = self.instances[instance]
        nets = pins.get(pin)
        if not nets:
            return None
        if index is None:
            return nets[0] if len(nets) == 1 else None
        return nets[index] if index < len(nets) else None


def next_stops(connectivity, net, out_ports, level_chains):
    """Scan inputs reached from net through buffers and inverters: (kind, where, inversions)."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_ports:
            stops.append(("port", current, inversions))
        for instance, pin in connectivity.loads.get(current, []):
            cell = connectivity.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif level_chains is not None and cell in level_chains and pin.startswith("scan_in["):
                stops.append(("bank", (instance, int(pin[8:-1])), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = connectivity.net_of(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return stops


def trace_chains(module, directions, level_chains=None):
    """Follow each chain from scan_in[k]: flops, inversions and the flops met, or an error per chain."""
    connectivity = Connectivity(module, directions)
    width = module.ports.get("scan_in", (None, 0))[1]
    if width == 0 or module.ports.get("scan_out", (None, 0))[1] != width:
        raise CheckError(f"{module.name}: scan_in and scan_out ports missing or of different widths")
    out_ports = {f"scan_out[{k}]": k for k in range(width)}
    chains = []
    on_chain = {}
    for chain in range(width):
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        members = []
        error = None
        while True:
            stops = next_stops(connectivity, net, out_ports, level_chains)
            if len(stops) != 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4]) or "nothing"
                error = f"net {net} after {flops} flops reaches {len(stops)} scan inputs ({names})"
                break
            kind, where, steps = stops[0]
            inversions += steps
            if kind == "port":
                if out_ports[where] != chain:
                    error = f"ends on {where} after {flops} flops"
                break
            if kind == "flop":
                if where in on_chain:
                    error = f"meets {where} of chain {on_chain[where]} again"
                    break
                on_chain[where] = chain
                members.append(where)
                flops += 1
                inversions += 1
                net = connectivity.net_of(where, "QN")
            else:
                instance, bank_chain = where
                length, parity = level_chains[connectivity.instances[instance][0]][bank_chain]
                flops += length
                inversions += parity
                net = connectivity.net_of(instance, "scan_out", bank_chain)
            if net is None:
                error = f"{where} has no scan output net"
                break
        chains.append({"flops": flops, "parity": inversions % 2, "members": members, "error": error})
    scan_flops = {name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)}
    missing = sorted(scan_flops - set(on_chain))
    return chains, len(scan_flops), missing


def macro_models(sim_dir):
    return [os.path.join(os.path.abspath(sim_dir), name)
            for name in ("ICGx1_ASAP7_75t_R.sv", "fakeram_256x128.sv", "fakeram7_256x32.sv")]


def write_models(work, lib_dir, netlist_cells):
    """Cell models from the typical Liberty of each Vt, and the clock gates on a behavioural gate."""
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavor in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no typical Liberty for {group} {flavor} in {lib_dir}")
            libraries.append(found[0])
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], os.path.join(work, "cells.log"))
    gates = sorted(cell for cell in netlist_cells if cell.startswith("ICG"))
    with open(models) as handle:
        text = handle.read()
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
        for gate in gates:
            if gate == "ICGx1_ASAP7_75t_R":
                continue
            handle.write(f"\nmodule {gate}(output GCLK, input ENA, input SE, input CLK);\n"
                         f"  ICGx1_ASAP7_75t_R gate(.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
    return models


def run(command, log, timeout=900):
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{command[0]} did not run: {error}")
    if status != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited {status}, see {log}\n" + "\n".join(tail))


def stripped_copy(source, target):
    try:
        with open(source) as reader, open(target, "w") as writer:
            for line in reader:
                if not PHYSICAL.match(line):
                    writer.write(line)
    except OSError as error:
        raise CheckError(f"cannot copy {source}: {error}")
    return target


def stimulus(chains, cycles):
    """Each chain gets a marker, its own number in binary, then 0011 repeated."""
    streams = []
    for chain in range(chains):
        head = MARKER + format(chain, "06b") + "0"
        body = "0011" * (cycles // 4 + 1)
        streams.append((head + body)[:cycles])
    return streams


def measure(streams, samples):
    """Lag and polarity of each chain's output against its own input, from the first known sample."""
    results = []
    for chain, stream in enumerate(streams):
        column = [sample[chain] for sample in samples]
        first = next((index for index, value in enumerate(column) if value in "01"), None)
        if first is None:
            results.append({"error": "output never known"})
            continue
        polarity = 0 if column[first] == stream[0] else 1
        compared = 0
        error = None
        for index in range(first, len(column)):
            expected = str(int(stream[index - first]) ^ polarity)
            if column[index] != expected:
                error = f"sample {index} is {column[index]}, expected {expected} for lag {first}"
                break
            compared += 1
        if error is None and compared < len(MARKER) + 7 + 16:
            error = f"only {compared} samples after lag {first}"
        results.append({"lag": first, "polarity": polarity, "compared": compared, "error": error})
    return results


def simulate(args, work, top, files, chains, cycles):
    streams = stimulus(chains, cycles)
    stimulus_path = os.path.join(work, "stimulus.mem")
    samples_path = os.path.join(work, "samples.txt")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[chain][cycle] for chain in reversed(range(chains))) + "\n")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [BENCH]) + "\n")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", top,
                                              f"+stimulus={stimulus_path}", f"+samples={samples_path}",
                                              f"+cycles={cycles}"]
    start = time.time()
    run(command, os.path.join(work, "simulation.log"), timeout=args.timeout)
    seconds = time.time() - start
    try:
        rows = [line.strip() for line in open(samples_path) if line.strip()]
    except OSError as error:
        raise CheckError(f"no samples from the simulation: {error}")
    if len(rows) != cycles + 1 or any(len(row) != chains for row in rows):
        raise CheckError(f"{samples_path}: expected {cycles + 1} rows of {chains} bits, got {len(rows)}")
    # rows hold scan_out[chains-1] first
    samples = [row[::-1].lower() for row in rows]
    return streams, measure(streams, samples), seconds


def report(level, traced, measured, total, missing):
    failures = 0
    print(f"{level}: {len(traced)} chains, {total} scan flops")
    print(f"{'chain':>5} {'traced':>7} {'shifted':>8} {'inverts':>8}  result")
    for chain, (trace, shift) in enumerate(zip(traced, measured)):
        problems = []
        if trace["error"]:
            problems.append("netlist: " + trace["error"])
        if shift["error"]:
            problems.append("simulation: " + shift["error"])
        if not problems:
            if shift["lag"] != trace["flops"]:
                problems.append(f"shifted {shift['lag']} cycles for {trace['flops']} flops")
            if shift["polarity"] != trace["parity"]:
                problems.append("polarity differs from the netlist's inversions")
        failures += bool(problems)
        lag = shift.get("lag", "-")
        inverts = "yes" if trace["parity"] else "no"
        print(f"{chain:>5} {trace['flops']:>7} {lag!s:>8} {inverts:>8}  {'; '.join(problems) or 'pass'}")
    if missing:
        failures += 1
        print(f"{level}: {len(missing)} scan flops on no chain, first {missing[0]}")
    return failures


def main_check(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if not args.simulator:
        raise CheckError("no simulator command given")
    netlists = [args.netlist] + ([args.bank_netlist] if args.level == "eca" else [])
    cells = set()
    copies = []
    parsed = []
    for index, netlist in enumerate(netlists):
        if not os.path.isfile(netlist):
            raise CheckError(f"cannot read {netlist}")
        copies.append(stripped_copy(netlist, os.path.join(work, f"netlist_{index}.v")))
        parsed.append(parse_netlist(copies[-1]))
        cells |= {cell for module in parsed[-1].values() for cell, name, pins in module.instances}
    models = write_models(work, args.lib_dir, cells)
    macros = macro_models(args.sim_models)
    directions = cell_directions(models)
    for path in macros:
        directions.update(cell_directions(path))

    if args.level == "bank":
        bank = parsed[0].get("eca_bank")
        if bank is None:
            raise CheckError(f"{args.netlist}: no module eca_bank")
        traced, total, missing = trace_chains(bank, directions)
        top_name = "scan_flush_bank_tb"
    else:
        top_modules = parsed[0]
        bank = parsed[1].get("eca_bank")
        if "eca" not in top_modules or bank is None:
            raise CheckError("top netlist without module eca, or bank netlist without eca_bank")
        bank_traced, bank_total, bank_missing = trace_chains(bank, directions)
        if any(chain["error"] for chain in bank_traced) or bank_missing:
            raise CheckError("the bank's own chains are broken: run the bank level first")
        directions["eca_bank"] = {name: direction for name, (direction, width) in bank.ports.items()}
        level_chains = {"eca_bank": [(chain["flops"], chain["parity"]) for chain in bank_traced]}
        traced, total, missing = trace_chains(top_modules["eca"], directions, level_chains)
        banks = sum(1 for cell, name, pins in top_modules["eca"].instances if cell == "eca_bank")
        total += banks * bank_total
        top_name = "scan_flush_eca_tb"

    chains = len(traced)
    known = [chain["flops"] for chain in traced if not chain["error"]]
    cycles = max(known + [total // chains]) + 64
    files = [models] + macros + copies
    streams, measured, seconds = simulate(args, work, top_name, files, chains, cycles)
    failures = report(args.level, traced, measured, total, missing)
    print(f"{args.level}: {cycles} shift cycles simulated in {seconds:.0f} s")
    print(f"{args.level} scan flush: " + (f"FAIL ({failures} faults)" if failures else "pass"))
    return 1 if failures else 0


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def main_break(args):
    """Copy of the bank netlist with one flop's SI moved onto another chain's scan path."""
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    copy = stripped_copy(args.netlist, os.path.join(work, "eca_bank_stripped.v"))
    bank = parse_netlist(copy).get("eca_bank")
    if bank is None:
        raise CheckError(f"{args.netlist}: no module eca_bank")
    cells = {cell for cell, name, pins in bank.instances}
    models = write_models(work, args.lib_dir, cells)
    directions = cell_directions(models)
    for path in macro_models(args.sim_models):
        directions.update(cell_directions(path))
    traced, total, missing = trace_chains(bank, directions)
    victim_chain, donor_chain = args.chain, (args.chain + 2) % len(traced)
    for chain in (victim_chain, donor_chain):
        if traced[chain]["error"]:
            raise CheckError(f"chain {chain} is already broken: {traced[chain]['error']}")
    victim = traced[victim_chain]["members"][traced[victim_chain]["flops"] // 2]
    donor = traced[donor_chain]["members"][traced[donor_chain]["flops"] // 2]
    instances = {name: pins for cell, name, pins in bank.instances}
    old_net, new_net = instances[victim]["SI"][0], instances[donor]["SI"][0]
    text = open(args.netlist).read()
    pattern = re.compile(r"(\s" + re.escape(verilog_name(victim)) + r"\s+\([^;]*?\.SI\()"
                         + re.escape(verilog_name(old_net)) + r"(\s*\))", re.S)
    changed, count = pattern.subn(lambda match: match.group(1) + verilog_name(new_net) + match.group(2), text, count=1)
    if count != 1:
        raise CheckError(f"could not reconnect SI of {victim}")
    with open(args.out, "w") as handle:
        handle.write(changed)
    print(f"chain {victim_chain}: SI of {victim} moved from {old_net} to {new_net}, "
          f"the scan input of {donor} on chain {donor_chain}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan flush of the routed netlists")
    parser.add_argument("level", choices=("bank", "eca", "break"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_SIMULATOR", ""))
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM"))
    parser.add_argument("--sim-models", default="sim")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()
    try:
        if args.level == "break":
            if not args.out:
                raise CheckError("break needs --out")
            return main_break(args)
        if args.level == "eca" and not args.bank_netlist:
            raise CheckError("the top level needs --bank-netlist")
        return main_check(args)
    except (CheckError, ValueError, IndexError, KeyError) as error:
        print(f"scan flush: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
