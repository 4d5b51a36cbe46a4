"""Nets of the routed top that the read-only write error is built from, found by function.

Reads the base netlist, evaluates every net whose cone holds only apb_paddr[11:2] and
apb_pwrite, and writes a Tcl file of candidate nets for each role of the patch:

  upper_zero   paddr[11:8] all zero
  not_id       any of paddr[11:2] set (the address is not ID)
  stripe       the STRIPE_STATE, STRIPE_SEEN and STRIPE_CFG decode wherever upper_zero holds
  write        apb_pwrite

together with the net that drives the apb_pslverr output chain (old) and the buffer pin that
it feeds (sink). The patch computes

  read_only = NAND2(not_id, NAND2(upper_zero, stripe))
  pslverr   = AO22(write, read_only, old, old)

and this script proves that composition against the rule before it writes anything.
"""
import re
import sys

ADDRESS = [f"apb_paddr[{bit}]" for bit in range(2, 12)]
INPUTS = ADDRESS + ["apb_pwrite"]
WIDTH = len(INPUTS)
ALL = (1 << (1 << WIDTH)) - 1
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells, driver, loads = {}, {}, {}
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        sys.exit(f"find_nets: no cells read from {path}")
    return cells, driver, loads


def kind(master):
    base = master.split("_ASAP7")[0]
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def evaluate(base, values):
    if base in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return values["A"]
    if base == "INV":
        return ~values["A"]
    simple = re.match(r"(AND|OR|NAND|NOR|XOR|XNOR)(\d)$", base)
    if simple:
        operator, count = simple.group(1), int(simple.group(2))
        inputs = [values[pin] for pin in "ABCDE"[:count]]
        result = inputs[0]
        for value in inputs[1:]:
            if operator in ("AND", "NAND"):
                result &= value
            elif operator in ("OR", "NOR"):
                result |= value
            else:
                result ^= value
        return ~result if operator in ("NAND", "NOR", "XNOR") else result
    compound = re.match(r"(AO|OA|AOI|OAI)(\d+)$", base)
    if not compound:
        raise KeyError(base)
    operator, groups = compound.groups()
    terms = []
    for index, size in enumerate(groups):
        letter = "ABCDEF"[index]
        pins = [letter] if size == "1" and letter in values else [f"{letter}{k + 1}" for k in range(int(size))]
        term = values[pins[0]]
        for pin in pins[1:]:
            term = term & values[pin] if operator.startswith("AO") else term | values[pin]
        terms.append(term)
    result = terms[0]
    for term in terms[1:]:
        result = result | term if operator.startswith("AO") else result & term
    return ~result if operator.endswith("I") else result


def table(rule):
    mask = 0
    for row in range(1 << WIDTH):
        bits = {name: (row >> index) & 1 for index, name in enumerate(INPUTS)}
        if rule(lambda bit: bits[f"apb_paddr[{bit}]"], bits["apb_pwrite"]):
            mask |= 1 << row
    return mask


def port_functions(cells, loads):
    values = {}
    for index, name in enumerate(INPUTS):
        values[name] = sum(1 << row for row in range(1 << WIDTH) if (row >> index) & 1)
    pending = list(INPUTS)
    while pending:
        net = pending.pop()
        for cell, _ in loads.get(net, []):
            master, connections = cells[cell]
            outputs = [connections[pin] for pin in OUTPUT_PINS if pin in connections]
            inputs = {pin: value for pin, value in connections.items() if pin not in OUTPUT_PINS}
            if len(outputs) != 1 or outputs[0] in values or not all(value in values for value in inputs.values()):
                continue
            try:
                result = evaluate(kind(master), {pin: values[value] for pin, value in inputs.items()}) & ALL
            except KeyError:
                continue
            values[outputs[0]] = result
            pending.append(outputs[0])
    return values


def output_chain(cells, driver, port):
    net, sink = port, None
    while net in driver:
        cell, _ = driver[net]
        master, connections = cells[cell]
        if kind(master) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return net, sink
        sink = (cell, "A")
        net = connections["A"]
    sys.exit(f"find_nets: {port} is not driven by logic through buffers")


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    cells, driver, loads = read_netlist(netlist)
    values = port_functions(cells, loads)
    upper_zero = table(lambda p, w: not (p(8) or p(9) or p(10) or p(11)))
    identity = table(lambda p, w: not any(p(bit) for bit in range(2, 12)))
    stripe = table(lambda p, w: not (p(8) or p(9) or p(10) or p(11)) and p(7) and not (p(6) and p(5)))
    write = table(lambda p, w: w)
    rule = table(lambda p, w: w and (not any(p(bit) for bit in range(2, 12))
                                     or (not (p(8) or p(9) or p(10) or p(11)) and p(7) and not (p(6) and p(5)))))

    roles = {
        "upper_zero": [net for net, value in values.items() if value == upper_zero],
        "not_id": [net for net, value in values.items() if value == ~identity & ALL],
        "stripe": [net for net, value in values.items() if value & upper_zero == stripe and not net.startswith("apb_")],
        "write": [net for net, value in values.items() if value == write and net != "apb_pwrite"],
    }
    for role, nets in roles.items():
        if not nets:
            sys.exit(f"find_nets: no net of {netlist} serves as {role}")
        nets.sort()

    for role in roles:
        value = values[roles[role][0]]
        for net in roles[role]:
            if role != "stripe" and values[net] != value:
                sys.exit(f"find_nets: candidates for {role} differ")
    for net in roles["stripe"]:
        term = ~(values[roles["upper_zero"][0]] & values[net]) & ALL
        read_only = ~(values[roles["not_id"][0]] & term) & ALL
        if values[roles["write"][0]] & read_only != rule:
            sys.exit(f"find_nets: with {net} the gates do not give the read-only write rule")

    old, sink = output_chain(cells, driver, "apb_pslverr")
    if sink is None:
        sys.exit("find_nets: apb_pslverr has no output buffer to take the new net")
    with open(out, "w") as handle:
        handle.write(f"# generated by eco/find_nets.py from {netlist}\n")
        for role, nets in roles.items():
            handle.write(f"set eco_candidates({role}) {{{' '.join(nets)}}}\n")
        handle.write(f"set eco_old {{{old}}}\n")
        handle.write(f"set eco_sink {{{sink[0]} {sink[1]}}}\n")
    for role, nets in roles.items():
        print(f"{role}: {' '.join(nets)}")
    print(f"old: {old}, sink: {sink[0]}/{sink[1]}")


if __name__ == "__main__":
    main()
