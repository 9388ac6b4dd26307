#!/usr/bin/env python3
"""Copy of a netlist with broken scan links, for the scan shift check's own test."""

import argparse
import re
import sys

from scan_shift import CheckError, read_chains, verilog_name


def instance_span(text, name):
    start = text.find(verilog_name(name) + " (")
    if start < 0:
        raise CheckError(f"instance {name} not found")
    return start, text.index(");", start) + 2


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise CheckError(f"{name} has no {pin} connection")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise CheckError(f"{name} has no {pin} connection")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--skip", nargs=2, type=int, metavar=("CHAIN", "POSITION"), action="append", default=[],
                        help="the flop at POSITION takes its SCD from two places back, so the chain loses one")
    parser.add_argument("--cut", nargs=2, type=int, metavar=("CHAIN", "POSITION"), action="append", default=[],
                        help="the flop at POSITION has its SCD left open")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains, args.order)
        text = open(args.netlist).read()
        for chain, position in args.skip:
            flops = chains[chain]["flops"]
            text = reconnect(text, flops[position], "SCD", pin_text(text, flops[position - 2], "Q"))
            print(f"scan_fault: chain {chain} position {position} ({flops[position]}) skips position {position - 1}")
        for chain, position in args.cut:
            flops = chains[chain]["flops"]
            text = reconnect(text, flops[position], "SCD", "")
            print(f"scan_fault: chain {chain} position {position} ({flops[position]}) has SCD open")
    except (CheckError, OSError, KeyError, IndexError) as error:
        print(f"scan_fault: {error}")
        return 1
    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
