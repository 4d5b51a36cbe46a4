#!/usr/bin/env python3
import re
import sys

USAGE = """usage: eqcheck_netlist.py strip IN OUT PORT..   outputs PORT.. become inner wires
       eqcheck_netlist.py break IN OUT          the first XOR2x2 becomes an XNOR2x2"""


def strip_ports(text, ports):
    for port in ports:
        header = re.compile(r",\s*" + re.escape(port) + r"\s*(?=[,)])")
        text, count = header.subn("", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_netlist: no port {port} in the module header")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_netlist: no output declaration of {port}")
    return text


def break_gate(text):
    gate = re.compile(r"^(\s*)XOR2x2_ASAP7_75t_(\w+)(\s+)(\S+)", re.M)
    match = gate.search(text)
    if not match:
        sys.exit("eqcheck_netlist: no XOR2x2 to break")
    print(f"eqcheck_netlist: {match.group(4)} turned from XOR2x2 to XNOR2x2")
    return text[:match.start()] + gate.sub(r"\1XNOR2x2_ASAP7_75t_\2\3\4", text[match.start():], count=1)


def main(argv):
    if len(argv) < 3 or argv[0] not in ("strip", "break") or (argv[0] == "strip" and len(argv) < 4):
        sys.exit(USAGE)
    with open(argv[1]) as source:
        text = source.read()
    text = strip_ports(text, argv[3:]) if argv[0] == "strip" else break_gate(text)
    with open(argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
