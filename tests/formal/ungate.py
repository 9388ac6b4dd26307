#!/usr/bin/env python3
"""Turns every sky130 clock gate of a flat Yosys JSON netlist into clock enables on the registers it feeds.

A register on the gated clock of sdlclkp takes its D at a rising edge of CLK exactly when GATE was 1 in the
cycle that the edge ends, so with SCE tied to 0 it becomes the same register on CLK with GATE as its enable.
A gated clock that is a port is replaced by a port carrying the gate's enable.

usage: ungate.py IN.json OUT.json MODULE
"""

import json
import sys

GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def main(source, target, renamed):
    modules = json.load(open(source))["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"ungate: expected one top module in {source}, found {len(tops)}")
    module = tops[0]
    cells = module["cells"]
    gates = [name for name, cell in cells.items() if cell["type"] == GATE_CELL]
    if not gates:
        sys.exit(f"ungate: no {GATE_CELL} in {source}")

    for name in gates:
        pins = cells[name]["connections"]
        if pins["SCE"] != ["0"]:
            sys.exit(f"ungate: {name} has its test enable connected to {pins['SCE']}, not 0")
        gated = pins["GCLK"]

        # registers on the gated clock
        count = 0
        for other, cell in cells.items():
            if other == name:
                continue
            for port, bits in list(cell["connections"].items()):
                if not set(bits) & set(gated):
                    continue
                if port != "CLK" or bits != gated or cell["type"] not in ENABLED:
                    sys.exit(f"ungate: {other} ({cell['type']}) reads the gated clock of {name} at {port}")
                cell["type"] = ENABLED[cell["type"]]
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["CLK"] = pins["CLK"]
                cell["connections"]["EN"] = pins["GATE"]
                count += 1
        if count == 0:
            sys.exit(f"ungate: {name} clocks no register")

        # a gated clock at a port
        for port_name, port in list(module["ports"].items()):
            if set(port["bits"]) & set(gated):
                if port["bits"] != gated or port["direction"] != "output":
                    sys.exit(f"ungate: port {port_name} carries part of the gated clock of {name}")
                del module["ports"][port_name]
                module["ports"][f"{port_name}_enable"] = {"direction": "output", "bits": pins["GATE"]}
                print(f"ungate: port {port_name} replaced by {port_name}_enable")

        print(f"ungate: {name}: {count} registers take {GATE_CELL} enable")
        del cells[name]

    json.dump({"modules": {renamed: module}}, open(target, "w"))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().split("\n")[-1])
    main(*sys.argv[1:])
