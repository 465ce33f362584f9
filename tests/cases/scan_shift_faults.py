#!/usr/bin/env python3
# Scan shift simulation faults

import argparse
import json
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "scripts"))
import sim_cell_models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["long_chain", "skipped_flop"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    print(f"scan_shift_faults: planting {args.fault}", flush=True)
    os.makedirs(args.out_dir, exist_ok=True)
    description = json.load(open(args.chains))
    chain = next(chain for chain in description["chains"] if chain["index"] == 0)
    netlist_out = os.path.join(args.out_dir, "netlist.v")
    chains_out = os.path.join(args.out_dir, "scan_chains.json")

    if args.fault == "long_chain":
        # List the last flop of chain 0 twice, one flop more than the netlist holds
        last = [cell for cell in chain["cells"] if cell["kind"] == "flop"][-1]
        chain["cells"].append(dict(last))
        shutil.copyfile(args.netlist, netlist_out)
        print(f"scan_shift_faults: chain 0 now ends with {last['inst']} twice")
    else:
        # Take the SI of a mid-chain flop from the SI of the flop before it
        cells = chain["cells"]
        position = next(position for position in range(len(cells) // 2, len(cells) - 1)
                        if cells[position]["kind"] == "flop" and cells[position + 1]["kind"] == "flop")
        skipped = cells[position]["inst"]
        follower = cells[position + 1]["inst"]
        instances = sim_cell_models.read_instances(args.netlist)
        net = sim_cell_models.pin_nets(instances[skipped][1])["SI"]
        text = sim_cell_models.reconnect(open(args.netlist).read(), follower, "SI", net)
        with open(netlist_out, "w") as handle:
            handle.write(text)
        print(f"scan_shift_faults: {follower} SI now reads {net}, skipping {skipped}")

    with open(chains_out, "w") as handle:
        json.dump(description, handle)


if __name__ == "__main__":
    sys.exit(main())
