#!/usr/bin/env python3
# Four-state simulation faults

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "scripts"))
import sim_cell_models

PASS_THROUGH = re.compile(r"(BUF|HB|INV)")
REGISTER = re.compile(r"(DFFHQN|SDFH)")


def register_behind(instances, port):
    """Follow buffers and inverters back from an output port to its register."""
    drivers = {}
    for name, (cell, connections) in instances.items():
        pins = sim_cell_models.pin_nets(connections)
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pins)
    net = port
    for _ in range(16):
        if net not in drivers:
            raise SystemExit(f"four_state_faults: no driver for {net}")
        name, cell, pins = drivers[net]
        if REGISTER.match(cell):
            return name, pins
        if not PASS_THROUGH.match(cell):
            raise SystemExit(f"four_state_faults: {net} is driven by {cell} {name}, not a register")
        net = pins["A"]
    raise SystemExit(f"four_state_faults: no register within 16 cells of {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["pf_valid_no_reset"])
    parser.add_argument("netlist")
    parser.add_argument("faulty_netlist")
    args = parser.parse_args()
    print(f"four_state_faults: planting {args.fault} in {args.netlist}", flush=True)
    instances = sim_cell_models.read_instances(args.netlist)

    # Feed the pf_valid register from its own output, so that no reset reaches it
    register, pins = register_behind(instances, "pf_valid")
    text = sim_cell_models.reconnect(open(args.netlist).read(), register, "D", pins["QN"])
    print(f"four_state_faults: {register} D now reads its own QN {pins['QN']}")

    with open(args.faulty_netlist, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
