#!/usr/bin/env python3

import argparse
import re
import sys

# Fault test: a cell and a replacement with the same pins
FAULT_CELL = ("sg13g2_nand2_1", "sg13g2_nor2_1")


def module_text(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b.*?^\s*endmodule\b", text, re.S | re.M)
    if not match:
        sys.exit(f"netlist_copy: no module {top}")
    return match


def remove_port(module, port):
    header_end = module.index(";") + 1
    header = module[:header_end]
    body = module[header_end:]

    names = re.search(r"\((.*)\)", header, re.S)
    kept = [name.strip() for name in names.group(1).split(",") if name.strip() != port]
    header = header[:names.start()] + "(" + ",\n    ".join(kept) + ")" + header[names.end():]

    declaration = re.compile(r"^(\s*)output\s+(\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(body):
        sys.exit(f"netlist_copy: no output {port}")
    wire = re.compile(r"^\s*wire\s+(\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(body):
        body = declaration.sub("", body, count=1)
    else:
        body = declaration.sub(lambda found: found.group(1) + "wire " + (found.group(2) or "") + port + ";", body, count=1)
    return header + body


# The changed gate is the first one that drives a flip-flop's D pin, so the
# fault lands in the data and not in the reset network, where the prover
# finds no pairing of the registers and gives no answer.
def change_one_gate(module):
    data_nets = set(re.findall(r"\.D\(\s*([^()\s]+(?:\s*\[[^]]*\])?)\s*\)", module))
    gate = re.compile(r"^(\s*)" + FAULT_CELL[0] + r"\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    for match in gate.finditer(module):
        output = re.search(r"\.Y\(\s*([^()\s]+(?:\s*\[[^]]*\])?)\s*\)", match.group(3))
        if output and output.group(1) in data_nets:
            print(f"changed {match.group(2)} from {FAULT_CELL[0]} to {FAULT_CELL[1]}")
            start = match.start() + len(match.group(1))
            return module[:start] + FAULT_CELL[1] + module[start + len(FAULT_CELL[0]):]
    sys.exit(f"netlist_copy: no {FAULT_CELL[0]} that drives a flip-flop's D pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.source) as netlist:
        text = netlist.read()
    span = module_text(text, args.top)
    module = span.group(0)

    for port in args.remove_port:
        module = remove_port(module, port)
    if args.fault:
        module = change_one_gate(module)

    with open(args.copy, "w") as copy:
        copy.write(text[:span.start()] + module + text[span.end():])


if __name__ == "__main__":
    main()
