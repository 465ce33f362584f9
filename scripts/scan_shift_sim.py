#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

import sim_cell_models

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(REPOSITORY, "tb", "scan_shift_tb.v")
CHAIN_COUNT = 8
EXTRA_CYCLES = 64
SIM_TIMEOUT = 1800


class ScanFailure(Exception):
    pass


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def load_chains(path, problems):
    try:
        description = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ScanFailure(f"cannot read {path}: {error}")
    chains = description.get("chains")
    if not isinstance(chains, list):
        raise ScanFailure(f"{path} has no chain list")
    if description.get("inverting") != "SDFH (QN)":
        problems.append(f"chain file says inverting {description.get('inverting')!r}, expected 'SDFH (QN)'")
    by_index = {}
    for chain in chains:
        index = chain.get("index")
        if index in by_index:
            problems.append(f"chain {index} is listed twice")
        by_index[index] = chain
    if sorted(by_index) != list(range(CHAIN_COUNT)):
        raise ScanFailure(f"chain indices {sorted(by_index)}, expected 0 to {CHAIN_COUNT - 1}")
    return [by_index[index] for index in range(CHAIN_COUNT)]


def check_structure(chains, instances, problems):
    seen = {}
    for chain in chains:
        index = chain["index"]
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            problems.append(f"chain {index} runs from {chain.get('scan_in')} to {chain.get('scan_out')}")
        for position, cell in enumerate(chain["cells"]):
            name = cell["inst"]
            if name in seen:
                problems.append(f"chain {index} position {position}: {name} is also at {seen[name]}")
            seen[name] = f"chain {index} position {position}"
            if name not in instances:
                problems.append(f"chain {index} position {position}: {name} is not in the netlist")
                continue
            master = instances[name][0]
            expected = {"flop": "SDFH", "lockup": "DLL"}.get(cell["kind"])
            if expected is None or not master.startswith(expected):
                problems.append(f"chain {index} position {position}: {name} is a {master}, listed as {cell['kind']}")
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        if chain.get("ctrl_flops") is not None and chain["ctrl_flops"] > flops:
            problems.append(f"chain {index} lists {chain['ctrl_flops']} ctrl flops of {flops}")

    # Every scan flop of the netlist must be on a chain
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    listed = {cell["inst"] for chain in chains for cell in chain["cells"] if cell["kind"] == "flop"}
    off_chain = sorted(scan_flops - listed)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, the first {off_chain[0]}")
    on_chain = {cell["inst"] for chain in chains for cell in chain["cells"]}
    plain = sorted(name for name, (master, _) in instances.items()
                   if re.match(r"DFF|DHL|DLL", master) and name not in on_chain)
    if plain:
        problems.append(f"{len(plain)} registers are not scan flops, the first {plain[0]}")
    return len(scan_flops)


def measure(inputs, outputs, cycles):
    """Return (delay, inverted) of the one shift that the output follows, or None."""
    found = []
    for delay in range(1, cycles - EXTRA_CYCLES // 2):
        for inverted in (0, 1):
            if all(outputs[cycle] == inputs[cycle - delay] ^ inverted for cycle in range(delay, cycles)):
                found.append((delay, inverted))
    return found[0] if len(found) == 1 else None


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # Read the chain description and the netlist
    log(f"netlist {args.netlist}")
    log(f"chains {args.chains}")
    for path in (args.netlist, args.chains, TESTBENCH):
        if not os.path.exists(path):
            raise ScanFailure(f"{path} does not exist")
    chains = load_chains(args.chains, problems)
    models, instances = sim_cell_models.generate(args.netlist, os.path.join(args.out, "models"))
    scan_flop_count = check_structure(chains, instances, problems)
    lengths = [sum(1 for cell in chain["cells"] if cell["kind"] == "flop") for chain in chains]
    lockups = [sum(1 for cell in chain["cells"] if cell["kind"] == "lockup") for chain in chains]
    log(f"{scan_flop_count} scan flops in the netlist, {sum(lengths)} on chains, {sum(lockups)} lockup latches")

    # Write a random stream for all chains at once
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    stimulus = [generator.randrange(256) for _ in range(cycles)]
    stimulus_path = os.path.join(args.out, "stimulus.hex")
    with open(stimulus_path, "w") as handle:
        handle.write("".join(f"{value:02x}\n" for value in stimulus))

    # Compile and run
    image = os.path.join(args.out, "scan_shift.vvp")
    trace_path = os.path.join(args.out, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    log("compiling with Icarus Verilog")
    compiled, messages, compile_seconds = sim_cell_models.compile_icarus(image, models + [args.netlist, TESTBENCH])
    if not compiled:
        print(messages)
        raise ScanFailure("compile failed")
    log(f"compiled in {compile_seconds:.0f} s, shifting {cycles} cycles at 10 ns")
    start = time.time()
    with open(os.path.join(args.out, "sim.log"), "w") as sim_log:
        result = subprocess.run(["vvp", "-n", image, f"+cycles={cycles}", f"+stimulus={stimulus_path}",
                                 f"+trace={trace_path}"], stdout=sim_log, stderr=subprocess.STDOUT,
                                timeout=SIM_TIMEOUT)
    run_seconds = time.time() - start
    done = f"scan_shift_tb: done after {cycles} cycles"
    if result.returncode != 0 or done not in open(os.path.join(args.out, "sim.log")).read():
        raise ScanFailure(f"simulation did not finish, see {args.out}/sim.log")
    log(f"simulated in {run_seconds:.0f} s")

    # Read the chain outputs back
    outputs = [[None] * cycles for _ in range(CHAIN_COUNT)]
    lines = open(trace_path).read().split()
    if len(lines) != 2 * cycles:
        raise ScanFailure(f"trace holds {len(lines) // 2} cycles, expected {cycles}")
    for cycle in range(cycles):
        if int(lines[2 * cycle]) != cycle or len(lines[2 * cycle + 1]) != CHAIN_COUNT:
            raise ScanFailure(f"trace line {cycle} unreadable")
        for index in range(CHAIN_COUNT):
            value = lines[2 * cycle + 1][CHAIN_COUNT - 1 - index]
            outputs[index][cycle] = int(value) if value in "01" else value

    # Compare every chain with its own input stream
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverted':>8} {'measured':>9}  result")
    failed = bool(problems)
    for index in range(CHAIN_COUNT):
        length = lengths[index]
        inverted = length % 2
        inputs = [(value >> index) & 1 for value in stimulus]
        mismatch = None
        for cycle in range(length, cycles):
            expected = inputs[cycle - length] ^ inverted
            if outputs[index][cycle] != expected:
                mismatch = f"first mismatch at cycle {cycle}: expected {expected}, got {outputs[index][cycle]}"
                break
        found = measure(inputs, outputs[index], cycles)
        measured = "none" if found is None else f"{found[0]}{' inv' if found[1] else ''}"
        if found is None:
            mismatch = (mismatch + "; " if mismatch else "") + "no single shift matches the output"
        elif found != (length, inverted):
            mismatch = (mismatch + "; " if mismatch else "") + \
                f"simulation shows {found[0]} stages{', inverted' if found[1] else ''}"
        failed |= mismatch is not None
        result = mismatch or "matches"
        print(f"{index:>5} {length:>6} {lockups[index]:>7} {'yes' if inverted else 'no':>8} {measured:>9}  {result}")

    for problem in problems:
        print(f"problem: {problem}")
    log(f"{len(chains)} chains, longest {max(lengths)} flops, {cycles} cycles, "
        f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


def main():
    try:
        return run()
    except (ScanFailure, SystemExit, subprocess.TimeoutExpired, AttributeError, KeyError, TypeError, ValueError) as error:
        print(f"scan_shift_sim: {error}")
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
