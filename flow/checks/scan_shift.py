#!/usr/bin/env python3
"""Scan shift testbench from a netlist and its chains report, after checking the two agree."""

import argparse
import random
import re
import sys
from collections import Counter, defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf4s\w*)_\d+$")
INVERTER = re.compile(r"(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"s?dlclkp_\d+$")
SCAN_FLOP = re.compile(r"(sdf|sedf)\w+_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r")?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class CheckError(Exception):
    pass


def plain(name):
    """Netlist or database name as one plain string, without Verilog or odb escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+" + top + r"\b", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {top}")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    ports = [(m.group(1), m.group(4), int(m.group(2)) if m.group(2) else None) for m in PORT.finditer(body)]
    instances = {}
    for m in INSTANCE.finditer(body):
        cell, name, pins = m.group(1), plain(m.group(2)), m.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        instances[name] = (cell, {pin: plain(net) if net else None for pin, net in CONNECTION.findall(pins)})
    return ports, instances


def count_by_clock(ports, instances):
    """Scan flops of each clock port, traced back through buffers, inverters and clock gates."""
    inputs = {name for direction, name, _ in ports if direction == "input"}
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and (pin in OUTPUT_PINS or pin.startswith("dout")):
                driver[net] = (name, pin)

    def source(net):
        inversions = 0
        while net not in inputs:
            if net is None or net not in driver:
                return f"undriven net {net}"
            name, _ = driver[net]
            cell, pins = instances[name]
            kind = cell[len(CELL_PREFIX):]
            if CLOCK_GATE.match(kind):
                net = pins.get("CLK")
            elif BUFFER.match(kind) or INVERTER.match(kind):
                inversions += bool(INVERTER.match(kind))
                net = pins.get("A")
            else:
                return f"{name} ({cell})"
        return net if inversions % 2 == 0 else f"falling {net}"

    flops = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell.startswith(CELL_PREFIX) and SCAN_FLOP.match(cell[len(CELL_PREFIX):]):
            clock = source(pins.get("CLK")) if "CLK" in pins else f"no CLK pin on {cell}"
            flops[clock].append(name)
    return flops


def read_chains(chains_path, order_path):
    chains = {}
    for line in open(chains_path):
        if line.startswith("#") or not line.strip():
            continue
        index, clock, length, first, last = line.split()[:5]
        chains[int(index)] = {"clock": clock, "length": int(length), "first": plain(first), "last": plain(last)}
    order = defaultdict(list)
    for line in open(order_path):
        if line.startswith("#") or not line.strip():
            continue
        index, position, name = line.split()
        order[int(index)].append((int(position), plain(name)))
    if not chains:
        raise CheckError(f"{chains_path} lists no chain")
    for index, chain in chains.items():
        positions = sorted(order[index])
        if [p for p, _ in positions] != list(range(chain["length"])):
            raise CheckError(f"chain {index}: {order_path} has {len(positions)} positions, report says {chain['length']}")
        chain["flops"] = [name for _, name in positions]
        if chain["flops"][0] != chain["first"] or chain["flops"][-1] != chain["last"]:
            raise CheckError(f"chain {index}: first or last flop differs between {chains_path} and {order_path}")
    return chains


def cross_check(chains, flops, instances):
    for clock, names in sorted(flops.items()):
        print(f"netlist: {len(names)} scan flops on {clock}")
    expected = Counter()
    for chain in chains.values():
        expected[chain["clock"]] += chain["length"]
    found = Counter({clock: len(names) for clock, names in flops.items()})
    if expected != found:
        raise CheckError(f"chains report counts {dict(expected)} scan flops per clock, the netlist {dict(found)}")
    in_chains = [name for chain in chains.values() for name in chain["flops"]]
    if len(set(in_chains)) != len(in_chains):
        raise CheckError("a flop stands twice in the chain order")
    missing = [name for name in in_chains if name not in instances]
    if missing:
        raise CheckError(f"{len(missing)} flops of the chain order are not in the netlist, first {missing[0]}")
    for clock, names in flops.items():
        stray = set(names) - set(in_chains)
        if stray:
            raise CheckError(f"{len(stray)} scan flops on {clock} are in no chain, first {sorted(stray)[0]}")


def testbench(ports, chains, cycles, seed):
    held = {"rst_n": 1, "s_axil_aresetn": 1, "scan_mode": 1, "scan_en": 1}
    clocks = ("clk", "s_axil_aclk")
    width = max(chains) + 1
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]

    # Ports
    for direction, name, msb in ports:
        vector = f"[{msb}:0] " if msb is not None else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks or name == "scan_in":
            lines.append(f"  reg {vector}{name} = 0;")
        else:
            lines.append(f"  reg {vector}{name} = {held.get(name, 0)};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += ["", f"  satun_wf dut (\n{connections}\n  );", ""]

    # Both clocks in phase at 40 ns
    lines += ["  always #20 clk = ~clk;", "  always #20 s_axil_aclk = ~s_axil_aclk;", ""]

    # Patterns, one bit per shift cycle, bit t entering at the t-th rising edge
    generator = random.Random(seed)
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{width - 1}];")
    lines.append(f"  integer length [0:{width - 1}];")
    lines.append(f"  integer errors [0:{width - 1}];")
    lines.append(f"  integer flop_errors [0:{width - 1}];")
    lines += ["  integer t;", "  integer c;", "  integer failed;", ""]

    lines.append("  initial begin")
    for index, chain in sorted(chains.items()):
        bits = generator.getrandbits(cycles)
        lines.append(f"    pattern[{index}] = {cycles}'h{bits:x};")
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    errors[{index}] = 0;")
        lines.append(f"    flop_errors[{index}] = 0;")
    lines.append("    for (c = 0; c < %d; c = c + 1) scan_in[c] = pattern[c][0];" % width)

    # After t rising edges the last flop holds bit t - length, read before the next edge
    lines += [
        f"    for (t = 1; t <= {cycles}; t = t + 1) begin",
        "      @(negedge clk);",
        f"      for (c = 0; c < {width}; c = c + 1) begin",
        "        if (t >= length[c] && scan_out[c] !== pattern[c][t - length[c]]) begin",
        "          errors[c] = errors[c] + 1;",
        "          if (errors[c] == 1)",
        '            $display("SCAN chain %0d: cycle %0d scan_out %b, expected %b", c, t, scan_out[c],'
        " pattern[c][t - length[c]]);",
        "        end",
        f"        if (t < {cycles}) scan_in[c] = pattern[c][t];",
        "      end",
        "    end",
        "",
    ]

    # Every flop at its place: position p holds bit cycles - 1 - p
    for index, chain in sorted(chains.items()):
        for position, name in enumerate(chain["flops"]):
            bit = cycles - 1 - position
            reference = f"dut.{verilog_name(name)}.Q"
            lines += [
                f"    if ({reference} !== pattern[{index}][{bit}]) begin",
                f"      flop_errors[{index}] = flop_errors[{index}] + 1;",
                f"      if (flop_errors[{index}] == 1)",
                f'        $display("SCAN chain {index}: position {position} ({name}) holds %b, expected %b",'
                f" {reference}, pattern[{index}][{bit}]);",
                "    end",
            ]

    lines += [
        "",
        "    failed = 0;",
        f"    for (c = 0; c < {width}; c = c + 1) begin",
        "      if (errors[c] == 0 && flop_errors[c] == 0)",
        '        $display("SCAN chain %0d length %0d PASS", c, length[c]);',
        "      else begin",
        '        $display("SCAN chain %0d length %0d FAIL (%0d of %0d bits at scan_out wrong, %0d flops wrong)",'
        f" c, length[c], errors[c], {cycles} - length[c] + 1, flop_errors[c]);",
        "        failed = failed + 1;",
        "      end",
        "    end",
        '    if (failed == 0) $display("SCAN PASS");',
        '    else $display("SCAN FAIL");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--top", default="satun_wf")
    parser.add_argument("--extra", type=int, default=128, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--testbench", required=True)
    args = parser.parse_args()

    try:
        ports, instances = read_netlist(args.netlist, args.top)
        chains = read_chains(args.chains, args.order)
        if sorted(chains) != list(range(len(chains))):
            raise CheckError(f"chains report numbers its chains {sorted(chains)}")
        scan_ports = {name: msb for _, name, msb in ports if name in ("scan_in", "scan_out")}
        if any(scan_ports.get(name) != len(chains) - 1 for name in ("scan_in", "scan_out")):
            raise CheckError(f"scan ports {scan_ports} do not match {len(chains)} chains")
        cross_check(chains, count_by_clock(ports, instances), instances)
    except (CheckError, OSError) as error:
        print(f"scan_shift: {error}")
        return 1

    cycles = max(chain["length"] for chain in chains.values()) + args.extra
    with open(args.testbench, "w") as out:
        out.write(testbench(ports, chains, cycles, args.seed))
    print(f"scan_shift: {len(chains)} chains, {cycles} shift cycles, testbench {args.testbench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
