#!/usr/bin/env python3
"""Faulty copies of a slice netlist for the scan checks to fail on."""

import argparse
import re
import sys

import scan_chains


def statement_span(text, name):
    """Start and end of the instance statement named name."""
    token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    found = list(re.finditer(r"^ *\w+ " + re.escape(token) + r" *\(", text, re.M))
    if len(found) != 1:
        raise SystemExit(f"cannot find {name} once in the netlist")
    start = found[0].start()
    return start, text.index(";", start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fault", choices=["enable", "order"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    modules = {}
    scan_chains.parse_netlist(options.netlist, modules)
    scan_chains.connect(modules, scan_chains.read_directions(options.models))
    module = modules["mce_slice"]
    _, flops, _ = scan_chains.Tracer(modules).back(module, "scan_out[1]")
    with open(options.netlist) as handle:
        text = handle.read()

    if options.fault == "enable":
        # One flop in the middle of chain 1 loses its scan enable, so it
        # captures functional data at every shift.
        victim = flops[len(flops) // 2]
        start, end = statement_span(text, victim)
        statement, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
        if count != 1:
            raise SystemExit(f"{victim} has no SE pin")
        text = text[:start] + statement + text[end:]
        print(f"chain 1: scan enable of {victim} (position {len(flops) // 2}) tied low")
    else:
        # Two flops of chain 1 take each other's scan input. The chain then
        # skips the flops between them, which close into a loop.
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        spans = sorted([statement_span(text, first), statement_span(text, second)])
        inputs = [re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1) for start, end in spans]
        for (start, end), source in [(spans[1], inputs[0]), (spans[0], inputs[1])]:
            statement = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({source})", text[start:end])
            text = text[:start] + statement + text[end:]
        print(f"chain 1: scan inputs of {first} and {second} exchanged")

    with open(options.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
