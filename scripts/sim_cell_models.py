#!/usr/bin/env python3
# Simulation models for the gate netlists

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
MACRO_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""

# The kit models OR the write data into the old word, so a written zero
# would leave an unknown word unknown. They are rewritten to store the data.
MACRO_WRITE_KIT = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
MACRO_WRITE_FIXED = "mem[addr_in] <= wd_in;"


def log(message):
    print(f"sim_cell_models: {message}", flush=True)


def liberty_files():
    files = sorted(glob.glob(os.path.join(LIBERTY_DIR, "asap7sc7p5t_*_TT_nldm_*.lib*")))

    # Skip the kit's placeholder multi-bit flops, which no netlist here uses
    files = [path for path in files if "FAKE" not in path]
    if not files:
        raise SystemExit(f"sim_cell_models: no TT Liberty files in {LIBERTY_DIR}")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_instances(netlist):
    """Return {instance: (cell, connection text)} of the netlist's single module."""
    text = strip_comments(open(netlist).read())
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head in KEYWORDS or head.startswith("endmodule"):
            continue
        if match is None:
            raise SystemExit(f"sim_cell_models: cannot parse in {netlist}: {statement[:120]}")
        cell, name, connections = match.groups()
        if name.startswith("\\"):
            name = name[1:]
        instances[name] = (cell, connections)
    if modules != 1:
        raise SystemExit(f"sim_cell_models: {netlist} holds {modules} modules, expected one flat module")
    if not instances:
        raise SystemExit(f"sim_cell_models: no instances parsed from {netlist}")
    return instances


def pin_nets(connections):
    """Map pin name to net text for one instance's connection list."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
        pins[match.group(1)] = match.group(2).strip()
    return pins


def reconnect(text, instance, pin, net):
    """Return the netlist text with one pin of one instance moved to another net."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        name = r"\b" + re.escape(instance)
    else:
        name = re.escape("\\" + instance) + r"\s"
    found = list(re.finditer(name + r"\s*\(", text))
    if len(found) != 1:
        raise SystemExit(f"sim_cell_models: instance {instance} found {len(found)} times")
    start = found[0].end()
    end = text.index(";", start)
    statement = text[start:end]
    connection = re.compile(r"\." + pin + r"\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
    if len(connection.findall(statement)) != 1:
        raise SystemExit(f"sim_cell_models: pin {pin} of {instance} not found")
    statement = connection.sub(lambda match: f".{pin}({net} )", statement)
    return text[:start] + statement + text[end:]


def icg_models(files):
    models = {}
    for path in files:
        text = read_text(path)
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if "clock_gating_integrated_cell" not in chunk:
                continue
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", chunk).group(1)
            table = re.search(r'statetable\s*\(\s*"CLK ENA SE"\s*,\s*"IQ"\s*\)\s*\{\s*\\?\s*table\s*:\s*"([^"]*)"', chunk)
            function = re.search(r'state_function\s*:\s*"([^"]*)"', chunk)
            if kind != "latch_posedge_precontrol" or table is None or function is None:
                continue
            rows = " ".join(table.group(1).replace("\\", " ").split())
            if rows.replace(" ,", ",") != ICG_TABLE.replace(" ,", ","):
                continue
            if function.group(1).replace(" ", "") != "CLK&IQ":
                continue
            models[name] = ICG_MODEL.format(name=name)
    return models


def macro_model(name):
    path = os.path.join(MACRO_DIR, f"{name}.v")
    if not os.path.exists(path):
        raise SystemExit(f"sim_cell_models: no kit model {path}")
    text = open(path).read()
    if text.count(MACRO_WRITE_KIT) != 1:
        raise SystemExit(f"sim_cell_models: write statement not found in {path}")
    text = text.replace(MACRO_WRITE_KIT, MACRO_WRITE_FIXED)

    # Drop the timing block, which Icarus cannot parse and a zero-delay run does not need
    return re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)


def compile_icarus(image, sources):
    """Compile the sources into an Icarus image; returns (ok, messages, seconds)."""
    start = time.time()
    result = subprocess.run(["iverilog", "-g2012", "-o", image] + sources, capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr, time.time() - start


def generate(netlist, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    files = liberty_files()

    # Read the TT Liberty files into models
    cells_path = os.path.join(out_dir, "cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(files)}; write_verilog -noattr {cells_path}"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"sim_cell_models: yosys failed\n{result.stdout}{result.stderr}")
    cells_text = open(cells_path).read()
    liberty_cells = set(re.findall(r"^module (\S+)\(", cells_text, re.M))
    log(f"{len(liberty_cells)} cells from {len(files)} Liberty files")

    # Write the clock gates by hand because yosys leaves statetables out
    icg = icg_models(files)
    icg = {name: text for name, text in icg.items() if name not in liberty_cells}
    log(f"{len(icg)} clock gate models")

    # Sort the netlist's cells by model source
    instances = read_instances(netlist)
    used = {}
    for name, (cell, connections) in instances.items():
        used.setdefault(cell, []).append(connections)
    macros = sorted(cell for cell in used if cell.startswith("fakeram"))
    missing = sorted(cell for cell in used if cell not in liberty_cells and cell not in icg and cell not in macros)
    physical = [cell for cell in missing if all(not connections.strip() for connections in used[cell])]
    unknown = [cell for cell in missing if cell not in physical]
    if unknown:
        raise SystemExit(f"sim_cell_models: no model for {', '.join(unknown)}")

    # Write the models
    with open(os.path.join(out_dir, "clock_gates.v"), "w") as handle:
        handle.write("".join(icg[name] for name in sorted(icg)))
    with open(os.path.join(out_dir, "macros.v"), "w") as handle:
        handle.write("".join(macro_model(name) for name in macros))
    with open(os.path.join(out_dir, "physical.v"), "w") as handle:
        handle.write("".join(f"module {name} ();\nendmodule\n" for name in physical))
    log(f"{len(instances)} instances of {len(used)} cells; macros {' '.join(macros) or 'none'}; "
        f"physical only {' '.join(physical) or 'none'}")
    return [os.path.join(out_dir, name) for name in ("cells.v", "clock_gates.v", "macros.v", "physical.v")], instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    generate(args.netlist, args.out_dir)


if __name__ == "__main__":
    sys.exit(main())
