#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import subprocess
import sys
import time

import sim_cell_models

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(REPOSITORY, "tb", "four_state_tb.v")
SIM_TIMEOUT = 1800


def log(message):
    print(f"four_state_sim: {message}", flush=True)


def fail(message):
    print(f"four_state_sim: {message}")
    print("FOUR STATE FAIL")
    return 1


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Build the models and compile
    log(f"netlist {args.netlist}")
    for path in (args.netlist, TESTBENCH):
        if not os.path.exists(path):
            return fail(f"{path} does not exist")
    models, _ = sim_cell_models.generate(args.netlist, os.path.join(args.out, "models"))
    image = os.path.join(args.out, "four_state.vvp")
    log("compiling with Icarus Verilog")
    compiled, messages, compile_seconds = sim_cell_models.compile_icarus(image, models + [args.netlist, TESTBENCH])
    if not compiled:
        print(messages)
        return fail("compile failed")
    log(f"compiled in {compile_seconds:.0f} s")

    # Run from an all-unknown state
    start = time.time()
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as sim_log:
        result = subprocess.run(["vvp", "-n", image], stdout=sim_log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT)
    run_seconds = time.time() - start
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith("four_state_tb:") and "reset cycles" in line:
            log(line.split(": ", 1)[1])
    summary = [line for line in lines if line.startswith("four_state_tb: SUMMARY")]
    if result.returncode != 0 or len(summary) != 1:
        return fail(f"simulation did not finish, see {log_path}")
    log(f"simulated in {run_seconds:.0f} s")
    figures = dict(re.findall(r"(\w+) (\d+)", summary[0].split("SUMMARY", 1)[1]))
    needed = ("cycles", "accesses", "prefetches", "transfers", "of", "bad_responses", "control_x", "data_x_valid",
              "data_x_idle")
    if any(name not in figures for name in needed):
        return fail(f"summary line unreadable: {summary[0]}")
    figures = {name: int(value) for name, value in figures.items()}

    # Sort the events
    events = {"CONTROL_X": [], "DATA_X_VALID": [], "DATA_X_IDLE": [], "READ_MISMATCH": []}
    for line in lines:
        match = re.match(r"four_state_tb: (CONTROL_X|DATA_X_VALID|DATA_X_IDLE|READ_MISMATCH) cycle (\d+) (.*)", line)
        if match:
            events[match.group(1)].append((int(match.group(2)), match.group(3)))
        elif re.match(r"four_state_tb: (WRITE|READ) ", line):
            print(line)
    macro_warnings = sum(1 for line in lines if line.startswith("warning: ce_in=1"))

    # Report
    failed = False
    print(f"cycles {figures['cycles']}, accesses {figures['accesses']}, prefetches taken {figures['prefetches']}, "
          f"AXI transfers {figures['transfers']} of {figures['of']}")
    if events["CONTROL_X"]:
        cycle, what = min(events["CONTROL_X"])
        print(f"control output unknown in {figures['control_x']} checks, first at cycle {cycle}: {what}")
        failed = True
    else:
        print("control outputs known in every checked cycle")
    if events["DATA_X_VALID"]:
        cycle, what = min(events["DATA_X_VALID"])
        print(f"data unknown while valid in {figures['data_x_valid']} checks, first at cycle {cycle}: {what}")
        failed = True
    if events["DATA_X_IDLE"]:
        cycle, what = min(events["DATA_X_IDLE"])
        print(f"note: data unknown while not valid in {figures['data_x_idle']} checks, first at cycle {cycle}: {what}")
    if figures["transfers"] != figures["of"] or figures["bad_responses"]:
        print(f"AXI: {figures['transfers']} of {figures['of']} transfers answered, {figures['bad_responses']} bad")
        for cycle, what in events["READ_MISMATCH"]:
            print(f"AXI read at cycle {cycle}: {what}")
        failed = True
    if figures["prefetches"] == 0:
        print("note: no prefetch was taken, so pf_addr, pf_low and pf_core were never checked with pf_valid high")
    if macro_warnings:
        print(f"note: the macro models saw an unknown address or write enable with chip enable high "
              f"{macro_warnings} times")
    log(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    print("FOUR STATE FAIL" if failed else "FOUR STATE PASS")
    return 1 if failed else 0


def main():
    try:
        return run()
    except (SystemExit, subprocess.TimeoutExpired) as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
