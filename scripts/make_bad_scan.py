#!/usr/bin/env python3
"""Faulty copies of a slice or top netlist for the scan checks to fail on."""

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
    parser.add_argument("--fault", choices=["enable", "order", "lockup"], required=True)
    parser.add_argument("--top", default="mce_slice")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks, read and left as they are")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    modules = {}
    for path in options.blocks + [options.netlist]:
        scan_chains.parse_netlist(path, modules)
    scan_chains.connect(modules, scan_chains.read_directions(options.models))
    module = modules[options.top]
    steps = []
    _, flops, _ = scan_chains.Tracer(modules).back(module, "scan_out[1]", steps)
    with open(options.netlist) as handle:
        text = handle.read()

    if options.fault == "lockup":
        # Chain 1's last lockup latch becomes a buffer, so the chain changes
        # clock branch without one.
        latches = [instance for kind, instance, _ in steps if kind == "latch"]
        if not latches:
            raise SystemExit("chain 1 has no lockup latch")
        victim = latches[-1]
        start, end = statement_span(text, victim.name)
        statement = text[start:end]
        pins = {pin: re.search(r"\." + pin + r"\(([^)]*)\)", statement).group(1) for pin in ("D", "Q")}
        head = statement[:statement.index("(")].replace(victim.master, "BUFx2_ASAP7_75t_L", 1)
        text = text[:start] + f"{head}(.A({pins['D']}), .Y({pins['Q']}))" + text[end:]
        print(f"chain 1: lockup latch {victim.name} replaced by a buffer")
    elif options.fault == "enable":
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
